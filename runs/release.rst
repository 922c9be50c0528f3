Release runs of both revisions
==============================

Base
----

The base was built again from an empty build folder at commit eebd776, on a
machine that had none of the earlier builds, by ``make signoff``: route run
9, its ECO and sign-off run 8. The flow is that of route run 8 and gave the
same layout figure for figure (setup +58.4 ps, hold +5.8 ps, 7,915.1 um2 of
cells, 608,182 um of wire), so runs at a fixed thread count repeat across
machines. The ECO found no violation and left the routed layout as it was::

    Violations: before 0, after 0
    No violation: the ECO changed nothing, and its outputs are the routed layout's.
    SIGNOFF PASS yardang_mbp: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks then passed on the ECO's layout: scan flush of the
sixteen chains, the four-state reset check, the clock tree (321.8 ps of
insertion and 40.1 ps of skew at SS, 30.8 ps at FF), the floorplan and route
checks, the SLVT share (6.4% routed) and the equivalence with the frozen RTL,
each with its broken case failing as it must.

At commit 084fe37 the release run, ``signoff run --release``, judged the same
layout and held its figures to ``runs/signoff.csv``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yardang_mbp: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run --release --record`` is refused ("CI and releases compare
figures with the record; write it in a run of your own"), so the record of
sign-off run 7 stands, which these figures equal.

.. list-table:: Worst slack of the release run (ns)
   :header-rows: 1
   :widths: 16 14 70

   * - Check
     - Slack
     - Path
   * - setup, func, SS
     - 0.0584
     - ``pub_ready`` to ``u_publisher.pub_data[63]``
   * - hold, func, FF
     - 0.0058
     - ``u_publisher.gen_imp_entry[7].data[83]`` to
       ``u_publisher.gen_imp_entry[3].data[83]`` (scan input)
   * - hold, func, SS
     - 0.0175
     - ``u_level_pipe.gen_read[5].read_word[33]`` to
       ``u_level_pipe.gen_result[4].result_word[54]`` (scan input)
   * - setup, shift, SS
     - 0.5294
     - ``u_core_reset_sync.sync_out`` to ``u_ahb.u_reset_sync.sync_meta``

``make handoff`` and ``make interface-timing`` then wrote the base's views at
commit 084fe37 from the same layout.

At commit 91ec3e8, whose ECO stage also repairs clock pins over the
sign-off's 60 ps at TT, the base's ECO ran again on the sign-off's
parasitics, found no violation and no clock pin over 60 ps, and left the
layout as it was. A fresh clone of that commit, built from an empty build
folder by ``make eco``, gave the same DEF and netlist byte for byte
(sha256 61ff7ea92f9d and c1218fac9676). ``make release-one`` at that commit
then ran the release bars again on it, with the same figures::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yardang_mbp: 30 passed; not applicable: frozen, antenna, levels, faults

The views were not written again, since their inputs had not changed.

``make eco-broken`` could not build its case on route run 9: the 40 worst
hold ends at FF held only four hold buffers, and with them taken out hold
was still met (``FLW-0930``). The case now searches the 2,000 worst ends
(commit b591554). Two buffers taken out gave -6.0 ps at FF, and the ECO
repaired the eight misses with two cells::

    Router violations after the ECO's detailed route: 0
    Violations: before 8, after 0

Final revision
--------------

Sign-off run F1 on final route run 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision's first whole sign-off, sign-off run F1, judged final
route run 2 with its ECO (see ``final_revision.rst``), built from the
conflation RTL of commit 084fe37 on the flow of commit bf3e89a, and was
started at commit 438b2bc::

    FAIL  clocks       14 of 16 items passed, 1692 s
            fail slew/func/TT: 63.39 ps (at most 60), u_level_pipe.l1_side_level[4]$_SDFF_PP0_/CLK; 2 of 11430 pins over
            fail slew/shift/TT: 63.39 ps (at most 60), u_level_pipe.l1_side_level[4]$_SDFF_PP0_/CLK; 2 of 11430 pins over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for yardang_mbp_final: run once with --record, and commit it
    SIGNOFF FAIL yardang_mbp_final (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, levels, faults

Every other check passed (setup +53.1 ps, hold +5.5 ps, DRC clean, IR drop
2.32%). The two pins hang on one leaf, a BUFx4f that drives two flops 58 um
apart, and the ECO of the time read only the Liberty slew limits, which are
looser than the clocks check's 60 ps at TT.

Final route run 3
~~~~~~~~~~~~~~~~~

CI's route check on final route run 2, which judges the flow's own report
before the ECO, failed on hold::

    pass    route_setup          setup slack 46.9 ps
    FAIL    route_hold           hold slack -0.2 ps

The worst end, a mirror data input of a macro, had met hold by 7.2 ps at
global route and missed it by 1.8 ps at sign-off, a gap of 9 ps where the
base's was under 4 ps. The final revision's hold repair margin is therefore
10 ps (commit f7ef587). Final route run 3 keeps the placement and gives::

    pass    route_setup          setup slack 45.2 ps
    pass    route_hold           hold slack 3.1 ps
    pass    route_tracks         0 gcell edges short of tracks at the end of the global route

with 0 router markers and 41 tracks over the derated capacity.

Clock slew in the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage now measures every register clock pin at TT, in both modes,
on the sign-off's parasitics, and gives the driver of each leaf whose pins
exceed 60 ps the smallest stronger cell of its family and threshold voltage
at which they meet 56 ps (commit bcaf7b3). Setup and hold are then counted
again before their repairs, because the leaf's arrival moves. ``make
REVISION=final eco-broken-clock`` swaps the worst leaf's driver of route run
3 for a BUFx2 and requires the ECO to repair it::

    Before the ECO, on the sign-off's parasitics: 2 clock pins over 60.0 ps at TT
      u_level_pipe.l1_side_level[1]$_SDFF_PP0_/CLK                  101.4 ps
      u_level_pipe.l1_side_level[4]$_SDFF_PP0_/CLK                  102.1 ps
    Clock leaf drivers made stronger: 1
      clkbuf_leaf_8__13652_ BUFx2_ASAP7_75t_L -> BUFx5_ASAP7_75t_L, worst load 51.9 ps at TT on the sign-off's parasitics
    After the ECO, extracted by the flow: 0 clock pins over 60.0 ps at TT
    Violations: before 4, after 0

On route run 3 itself the same leaf measured 58.8 ps, so the ECO found
nothing to repair::

    Before the ECO, on the sign-off's parasitics: 0 clock pins over 60.0 ps at TT
    Violations: before 0, after 0

Route run 3 keeps route run 2's placement, and its hold repair differs.
Why the same leaf measures 4.6 ps less there was not traced. The step
remains in the ECO for any later layout that misses the limit.

Sign-off run F2 and the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make REVISION=final signoff-one SIGNOFF_RECORD=--record``, started at
commit 91ec3e8, ran the whole sign-off on route run 3's ECO output (sign-off
run F2) and wrote the final revision's figures to ``runs/signoff.csv``
(commit 31aca48)::

    PASS  clocks       16 of 16 items passed, 1630 s
    PASS  drc          3 of 3 items passed, 2558 s
    PASS  mutants      2 of 2 items passed, 2930 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS yardang_mbp_final: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Worst slack of sign-off run F2 (ns)
   :header-rows: 1
   :widths: 16 14 70

   * - Check
     - Slack
     - Path
   * - setup, func, SS
     - 0.0494
     - ``pub_ready`` to ``gen_conflation.u_conflate.pub_data[56]``
   * - hold, func, FF
     - 0.0012
     - ``u_mirror.gen_side[0].gen_entry[3].data[64]`` to the data input
       ``wd_in[64]`` of ``u_mirror.u_mirror_bid_0.u_macro``
   * - hold, func, SS
     - 0.0189
     - ``u_publisher.gen_out_entry[7].data[82]`` to
       ``u_publisher.gen_out_entry[3].data[82]`` (scan input)
   * - setup, shift, SS
     - 0.4778
     - ``u_core_reset_sync.sync_out`` to ``u_ahb.u_reset_sync.sync_meta``

The other figures: clock slew 58.8 ps at TT (at most 60), 0 DRC violations,
IR drop 2.32% on both rails (16.2 mV), 145.9 mW on the workload with
conflation switched at each phase, 8,689.3 um2 of cells and 630,333 um of
wire, coverage 99.6% of lines and 99.4% of branches, 30 of 30 mutants and
19 of 20 in control caught, and the goals of 5, 11 and 2 cycles. The worst
hold end at FF is a macro data input, whose 1.2 ps rest on the fakeram's
typical-only view with its 10% derate.

The project's own checks then passed on the same layout (``make -k
own-checks`` within ``signoff-one``): 62.3% of the row area for the netlist,
the layout compare against the base's release layout (die, core, 396 pins,
28 macros) with the moved macro and the moved pin failing as they must, the
floorplan check (66.8% placed, at most 71%), the route check, scan flush of
the sixteen chains (714 to 715 flops each), the four-state reset check, and
the clock tree with 326.8 ps of insertion and 53.0 ps of skew at SS, 41.3 ps
at FF (at most 380 and 60), each with its broken cases failing. The SLVT
share is 4.0% synthesized and 8.7% routed (``scripts/vt_share.py`` on the
ECO's netlist).

A fresh clone of commit 91ec3e8, built from an empty build folder by ``make
REVISION=final eco``, gave route run 3's DEF and netlist byte for byte
(sha256 6e67679c8a47 and 67e44132b94e). Its GDS differs only in the time
stamps of the library and its structures.

``make REVISION=final release-one`` at commit 31aca48 then wrote the final
revision's views from the same layout (``make handoff``, pin order equal to
the committed copy, interface timing at both corners) and ran the release
bars on it, holding its figures to the record of sign-off run F2::

    PASS  clocks       16 of 16 items passed, 2197 s
    PASS  mutants      2 of 2 items passed, 3336 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yardang_mbp_final: 30 passed; not applicable: frozen, antenna, levels, faults

Its worst setup and hold paths are those of sign-off run F2 above, to the
digit (setup 0.049402 ns at ``pub_ready``, hold 0.001176 ns at the mirror
macro's ``wd_in[64]``).

``make signoff`` in a fresh clone
---------------------------------

The fresh clone that rebuilt both layouts at commit 91ec3e8 was brought to
commit 7473f9d, whose changes after 91ec3e8 are records, notes and the ECO
hold case, and ``make signoff`` ran there once, the base and then the final
revision, in 110 minutes with exit status 0. Each whole sign-off passed
with the figures recorded in ``runs/signoff.csv``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yardang_mbp: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yardang_mbp_final: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The project's own checks then passed on each layout, with every broken case
failing as it must. The lock check was not applicable there, because the
reference copy of the locked limits is kept outside the repository and the
clone had none. In the project's own checkout the lock check passed in
every run above.

