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

Final revision
--------------

The final revision's layout is final route run 2 with its ECO (see
``final_revision.rst``), built from the conflation RTL of commit 084fe37 on
the flow of commit bf3e89a. Its whole sign-off, sign-off run F1, was started
at commit 438b2bc:

::

    FAIL  clocks       14 of 16 items passed, 1692 s
            fail slew/func/TT: 63.39 ps (at most 60), u_level_pipe.l1_side_level[4]$_SDFF_PP0_/CLK; 2 of 11430 pins over
            fail slew/shift/TT: 63.39 ps (at most 60), u_level_pipe.l1_side_level[4]$_SDFF_PP0_/CLK; 2 of 11430 pins over
    PASS  mutants      2 of 2 items passed, 3096 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for yardang_mbp_final: run once with --record, and commit it
    SIGNOFF FAIL yardang_mbp_final (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, levels, faults

Every other check passed: setup +53.1 ps (func, SS), hold +5.5 ps (FF), 0 DRC
violations, IR drop 2.32% (16.2 mV), 145.9 mW, 40,861 synthesized cells,
coverage 99.6% of lines and 99.4% of branches, 28 of 30 mutants caught, and
the goals of 5, 11 and 2 cycles. The bench that this run took was that of
commit 438b2bc; the directed conflation cases added after it were not part
of it. The clock slew at TT misses on one clock leaf, and the ECO stage does
not repair it, because it reads the Liberty slew limits and not the clocks
check's 60 ps. The record fails because the final revision has never had a
run with ``--record``, which the signed layout should get. Both stand in
``signoff/pending``.

Final route run 3
-----------------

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

with 0 router markers and 41 tracks over the derated capacity. It has had no
ECO, no sign-off run and no own checks beyond the route check.

The project's own checks on route run 2's ECO layout (``make REVISION=final
own-checks``) gave 62.3% of the row area for the netlist, the layout compare
against the base's ECO layout passing on the die, the core, 396 pins and 28
macros, and the copies with a moved macro and a moved pin failing as they
must. Scan flush of the sixteen chains and the four-state reset check
passed. The clock tree has 327.7 ps of insertion and 55.1 ps of skew at SS
(42.9 ps at FF), against 380 and 60 ps. The SLVT share is 4.0% synthesized
and 7.8% routed.

Not run for the final revision: the release run, its views, and a sign-off
of route run 3.
