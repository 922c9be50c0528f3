Bench run time
==============

The sign-off builds the YARDANG-MBP testbench once in Verilator and runs it
once for each plusargs entry of the design description, ten runs for the
base revision and twelve for the final revision. With release 1.3's macro
models the runs come to about 40 s (base) and 51 s (final), and the final
revision's bench check prints::

    note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow

We measured where that time goes and asked whether a run could be shortened
or dropped without losing line or branch coverage or a caught mutant. All
runs used the RTL, testbench and macro models of commit bd459d3 and two
threads.

Where the time goes
-------------------

The figures below come from ``signoff run -j 2 signoff/NAME.toml --only
design,bench`` for each revision, with nothing else running in the sign-off.
Compile time is taken once per revision. Verilator converts the sources in
about 2.5 s, and the C++ build takes 19.3 s (base) and 21.0 s (final) on two
make jobs. Run time is the walltime that Verilator reports for each run, and
these add up to the sign-off's ``rtl_simulation_s`` (39.97 s and 51.31 s).
The cycles are those that the bench prints at its end
(``NOTE TEST ran N core cycles``).

The runs simulate about 5,900 core cycles a second in the base revision
and 5,500 in the final one. Books, the shortest run, goes as fast as the
longest, so a run's time follows its cycle count and starting a run costs
next to nothing. The bench reads no plusarg that sets a length. Each test has fixed
counts of updates and directed cases, and ``+seed`` only changes the random
course of the random and stalls tests (for random, also the size of the
instrument pool and the length of its fourth phase). A run can therefore be
made shorter only by dropping it or, within a few percent, by another seed.

The final revision is 11.3 s slower. The two stalls runs add 6.8 s. Most
other runs take 8 to 17% longer, from up to 11% more cycles in the
conflation phases and about 7% more time per cycle with ``mbp_conflate`` in
the design. Random seed 1 takes the same time in both.

.. list-table:: Base revision, ``signoff/yardang_mbp.toml``
   :header-rows: 1
   :widths: 52 16 16 16

   * - Run
     - Compile, s
     - Run, s
     - Cycles
   * - Verilator and the C++ build, once
     - 21.8
     -
     -
   * - ``+test=workload``
     -
     - 5.87
     - 35,427
   * - ``+test=random +seed=1``
     -
     - 4.92
     - 27,186
   * - ``+test=random +seed=2``
     -
     - 4.37
     - 25,448
   * - ``+test=hazards``
     -
     - 1.76
     - 10,167
   * - ``+test=books``
     -
     - 0.55
     - 3,275
   * - ``+test=tables``
     -
     - 2.49
     - 15,146
   * - ``+test=resets`` (Verilator seed 11)
     -
     - 7.70
     - 44,858
   * - ``+test=review``
     -
     - 4.62
     - 27,511
   * - ``+test=edges``
     -
     - 2.07
     - 12,275
   * - ``+test=conflation``
     -
     - 5.62
     - 33,792
   * - All runs
     - 21.8
     - 39.97
     - 235,085

.. list-table:: Final revision, ``signoff/yardang_mbp_final.toml``
   :header-rows: 1
   :widths: 52 16 16 16

   * - Run
     - Compile, s
     - Run, s
     - Cycles
   * - Verilator and the C++ build, once
     - 23.4
     -
     -
   * - ``+test=workload``
     -
     - 6.62
     - 37,248
   * - ``+test=random +seed=1``
     -
     - 4.92
     - 26,785
   * - ``+test=random +seed=2``
     -
     - 4.91
     - 26,194
   * - ``+test=hazards``
     -
     - 2.06
     - 10,893
   * - ``+test=books``
     -
     - 0.65
     - 3,623
   * - ``+test=tables``
     -
     - 2.80
     - 15,684
   * - ``+test=resets`` (Verilator seed 11)
     -
     - 8.32
     - 46,460
   * - ``+test=review``
     -
     - 5.41
     - 29,344
   * - ``+test=edges``
     -
     - 2.38
     - 12,945
   * - ``+test=conflation``
     -
     - 6.50
     - 36,348
   * - ``+test=stalls +seed=1``
     -
     - 3.29
     - 17,523
   * - ``+test=stalls +seed=2 +implied_only``
     -
     - 3.47
     - 18,570
   * - All runs
     - 23.4
     - 51.32
     - 281,617

All runs but conflation and the stalls runs carry ``+conflation=phases`` on
the final revision, which is the bench's default. The ``[[extra_bench]]`` run
(``+test=stalls +seed=30 +implied_only``) is not part of the bench check. It
ran 18,364 cycles in 3.9 s in the mutant check's run without a mutant, on a
loaded machine.

The bench check itself took 62.7 s (base) and 69.1 s (final). The compile
comes first, and the runs then go two at a time.

Which runs add coverage or catch mutants
----------------------------------------

Each revision was signed with ``--only design,bench,coverage,mutants``.
Both passed, with these figures:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Revision
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - base
     - 759 of 763
     - 341 of 345
     - 30 of 30
     - 20 of 20
   * - final
     - 793 of 796
     - 360 of 362
     - 30 of 30
     - 19 of 20

The coverage check keeps one coverage file per run. Comparing their covered
points, only two runs of each revision reach a point that no other run
reaches. These are resets, with two arms of the AHB-Lite slave for a core that
goes down and the saturated quantity of the implied lane, and tables, with
two arms of the slave's FABRIC_STATUS access and the register block's arm
for table commands other than read and write. In the final revision
conflation also reaches one arm of the slave alone. Every other run covers nothing of its own.

The mutant check stops at the first run that fails, shortest first, so its
``mutants.csv`` shows one catching run per mutant, mostly books. To see
which runs catch each mutant, every drawn mutant that was not proved or set
aside was run against every run, with the mutant build and command lines
that the check left (500 runs for the base, 650 for the final revision with
its extra bench). The runs that alone catch a mutant are:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Base, mutants caught by it alone
     - Final, mutants caught by it alone
   * - edges
     - 3, 14, 21, 97, 99
     - 3, 22, 97, 99
   * - resets
     - 28
     - none
   * - tables
     - 11
     - 12
   * - conflation
     - none
     - 7, 109
   * - workload
     - none
     - 30

No other run is alone on any mutant. The two random runs catch 43 and 41 of
the base's 50 mutants and 40 each of the final's 50. The final revision's
survivor 112, where ``u_conflate.rst`` is stuck at 0 in the clock gate
enable of the publisher's output entry 7, passes every run.

Both checks are therefore close to saturated. They single out resets,
tables, edges, conflation and, through its figures, workload, but they
cannot tell whether the random, hazards, books and review runs still check
something. Those runs carry the bench's random courses and the directed
cases of the review findings, and we keep them. The one run that repeats
another is ``+test=random +seed=2``. It is the same test on a second random
course, adds no coverage point and catches no mutant alone in either
revision. The stalls run of seed 2 with ``+implied_only`` is as redundant
by these figures, but it is the only run of the design's own bench with
implied-only conflation on random traffic, and it counts at a release where
the extra bench does not, so it was left in.

Trial without the second random seed
------------------------------------

Copies of both configurations, whose design descriptions lacked only
``+test=random +seed=2`` (base) and ``+test=random +seed=2
+conflation=phases`` (final), went through the same groups.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Bench runs, s
     - Lines
     - Branches
     - Mutants, all and control
   * - base, as listed
     - 39.53
     - 759 of 763
     - 341 of 345
     - 30 of 30, 20 of 20
   * - base, without seed 2
     - 36.67
     - 759 of 763
     - 341 of 345
     - 30 of 30, 20 of 20
   * - final, as listed
     - 50.21
     - 793 of 796
     - 360 of 362
     - 30 of 30, 19 of 20
   * - final, without seed 2
     - 46.59
     - 793 of 796
     - 360 of 362
     - 30 of 30, 19 of 20

The bench times in this table come from runs that shared two threads with
the coverage and mutant checks, so they are less exact than the ones above.
From those, dropping the run saves 4.4 s in the base (39.97 s to 35.6 s, under
the 40 s) and 4.9 s in the final revision (51.3 s to 46.4 s, still over).
Gate-level simulation repeats each run from four starts on two netlists,
so it would save the run eight times over, which was not measured. The
mutant check barely changes, since it runs the shortest runs first and seed
2 was never the first to catch a mutant. Its time was 568 s and 555 s in
the base, and 863 s and 890 s in the final revision, which is within the
spread of a shared machine.

The uncovered lists and the verdicts in ``mutants.csv`` were identical with
and without the run, for both revisions, and so were the workload's
figures. The final revision's note still reads::

    note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow

No shortening brings the final revision under 40 s while keeping every run
that the checks single out and the directed and random runs that they cannot
judge. That would take another 6.4 s, about two more runs.

Decision
--------

We keep the run list as it is. Dropping the second random course would
bring the base under 40 s but not the final revision, it was judged on one
mutant draw only, and the random courses are what the saturated checks
cannot value. The sign-off's note on the bench time stays listed as open in
the README for both revisions.

Not run
-------

* Gate-level simulation (gatesim) was not run, with or without the run.
* Only the default mutant draw was checked. Another ``--seed`` could draw a
  mutant that only the second random seed catches.
* No seed was searched for shorter random or stalls runs, since seeds change
  a run's cycles by a few percent only.
* The runs were not timed in the team's simulator.
