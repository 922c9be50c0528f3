====
Runs
====

One row a run of the flow at full size. Slacks are at the slow corner in the
functional mode for setup and at the fast corner for hold, in ps (from
release 1.4 on, setup in both functional modes where the row says so). Area is the
standard-cell area with scan flops, in um2, without the macros. Runs that
decided something have a record of their own.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 8 8 8 9 7 10 12

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Congestion, tracks over the derated capacity
     - DRC
     - Area
     - Record
   * - Synthesis 1, DEPTH 8
     - 04d5bff
     - synthesis
     - -209
     - -157,704
     - not run
     - not run
     - not run
     - 5,338 (plain flops)
     - ``first_synthesis.rst``
   * - Floorplan 1
     - b516962
     - floorplan, failed
     - not run
     - not run
     - not run
     - not run
     - not run
     - 6,761
     - ``floorplan_channels.rst``
   * - Placement 1
     - d97a4f0
     - placement
     - -61
     - -78
     - -9
     - not run
     - not run
     - 7,189
     - ``first_placement.rst``
   * - Global route 1
     - d97a4f0
     - global route
     - -183
     - -20,263
     - not read
     - 3,454 over the derated capacity, 0 short of tracks
     - not run
     - 8,672
     - ``first_global_route.rst``
   * - Placement 2
     - 7b33bab
     - placement
     - -43
     - -163
     - -0.1
     - not run
     - not run
     - not read
     - ``placement_fixes.rst``
   * - Placement 3, global route 2
     - f7433e3
     - global route
     - -59 (placed)
     - -179 (placed)
     - -7 (placed)
     - 5,050 over the derated capacity, 0 short of tracks
     - not run
     - not read
     - ``placement_fixes.rst``
   * - Placement 4, global route 3
     - a2ca045
     - global route
     - -18 (placed)
     - -54 (placed)
     - -6 (placed)
     - 515 over the derated capacity on 491 edges, 0 short of tracks
     - not run
     - not read
     - ``placement_fixes.rst``
   * - Route run 1
     - c170a40
     - detailed route, final report refused
     - +27 (global route)
     - 0 (global route)
     - not read
     - 661 over the derated capacity, 0 short of tracks
     - 16
     - not read
     - ``first_route.rst``
   * - Route run 2, sign-off run 1
     - 51684d0
     - GDS, sign-off
     - +68.0
     - 0
     - +6.1 (func), -161 (shift)
     - 222 over the derated capacity, 0 short of tracks
     - 0
     - 8,340
     - ``first_route.rst``
   * - Route run 3, sign-off run 2
     - b9c7a30
     - GDS, sign-off
     - +33.3
     - 0
     - +1.9 (func), -2,566 setup (shift)
     - 188 over the derated capacity, 0 short of tracks
     - 0
     - 8,385
     - ``first_route.rst``
   * - Route run 4, sign-off run 3
     - 5a9c09a
     - GDS, sign-off (SIGNOFF PASS)
     - +38.4
     - 0
     - +4.8
     - 89 over the derated capacity, 0 short of tracks
     - 0
     - 8,551
     - ``first_route.rst``
   * - Trials of the column plan and the scan stitch (20 runs, not
       committed)
     - on 3047eaa to dae6ad8
     - global route
     - not read
     - not read
     - not read
     - 13 to 96 over the derated capacity, 0 short of tracks
     - not run
     - not read
     - ``open_area.rst``
   * - Route run 5, sign-off run 4 (stopped after 20 checks)
     - dae6ad8
     - GDS, part of sign-off (crossings and electrical failed)
     - +65.0 (flow)
     - 0 (flow)
     - +8.4 (flow)
     - 13 over the derated capacity, 0 short of tracks
     - 0
     - not read
     - ``open_area.rst``
   * - Route run 6, sign-off run 5
     - b10f740
     - GDS, sign-off (clock slew failed)
     - +58.7
     - 0
     - +6.4
     - 11 over the derated capacity, 0 short of tracks
     - 0
     - 8,202
     - ``open_area.rst``
   * - Route run 7, sign-off run 6
     - a2cb592
     - GDS, sign-off (SIGNOFF PASS)
     - +58.4
     - 0
     - +8.0
     - 8 over the derated capacity, 0 short of tracks
     - 0
     - 8,202
     - ``open_area.rst``
   * - Trials on route run 7's flow (31 runs and one of the unchanged
       flow, not committed)
     - on acdd4e6
     - global route
     - not read
     - not read
     - not read
     - 7 to 141 over the derated capacity, 0 short of tracks
     - not run
     - not read
     - ``open_area.rst``
   * - Router diagnostics on route run 7's tree database (nine global
       routes) and trials of a scan reorder and a turned bank (13 runs),
       not committed
     - on 4499389
     - global route
     - not read
     - not read
     - not read
     - 0 to 31 over the derated capacity (0 and 3 only with less M6
       derating), 0 short of tracks
     - not run
     - not read
     - ``open_area.rst``
   * - ECO stage on route run 7, as it was and with 18 hold buffers
       taken out (two runs)
     - 8b9f5b3
     - ECO and part of sign-off
     - +58.4
     - 0
     - +8.0 (no change), +1.2 (after the repair)
     - not run
     - 0
     - not read
     - ``eco_trial.rst``

   * - Scan reorder by clock leaf with a hold margin of 4 ps (route run 8
       without the scan enable repair), sign-off limited to slack, clocks
       and electrical
     - 27d0beb
     - GDS, part of sign-off (slew of the scan enable tree failed)
     - +57.4
     - 0
     - +6.1
     - 14 over the derated capacity, 0 short of tracks
     - 0
     - not read
     - ``scan_reorder.rst``
   * - Route run 8, sign-off run 7
     - 43527ce
     - GDS, sign-off (SIGNOFF PASS)
     - +58.4
     - 0
     - +5.8
     - 14 over the derated capacity, 0 short of tracks
     - 0
     - 7,915
     - ``scan_reorder.rst``
   * - Final revision with the base's netlist standing in (final
       revision's flow)
     - bf3e89a
     - placement
     - +35.2 (placed)
     - 0 (placed)
     - -10.6 (placed)
     - not run
     - not run
     - not read
     - ``final_revision.rst``
   * - Final route run 1, RTL 1d64d55
     - bf3e89a
     - global route
     - +22.1
     - 0
     - +4.2
     - 19 over the derated capacity, 0 short of tracks
     - not run
     - not read
     - ``final_revision.rst``
   * - Final route run 2, RTL 084fe37, with its ECO, sign-off limited
       to slack and electrical
     - bf3e89a
     - GDS, ECO, part of sign-off (slack and electrical passed)
     - +53.1
     - 0
     - +5.5 (-1.8 before the ECO)
     - 32 over the derated capacity, 0 short of tracks
     - 0
     - 8,634
     - ``final_revision.rst``
   * - Route run 9, sign-off run 8 and the release run (route run 8's
       flow rebuilt from an empty build folder on another machine)
     - eebd776, release run at 084fe37
     - GDS, ECO (no change), sign-off (SIGNOFF PASS, also with
       ``--release``)
     - +58.4
     - 0
     - +5.8
     - 14 over the derated capacity, 0 short of tracks
     - 0
     - 7,915
     - ``release.rst``
   * - Final route run 2 with its ECO, sign-off run F1
     - 438b2bc
     - GDS, ECO, sign-off (clock slew at TT failed)
     - +53.1
     - 0
     - +5.5
     - 32 over the derated capacity, 0 short of tracks
     - 0
     - 8,634
     - ``release.rst``
   * - Final route run 3, hold margin 10 ps
     - f7ef587
     - GDS, route check (flow's report)
     - +45.2 (flow)
     - 0 (flow)
     - +3.1 (flow)
     - 41 over the derated capacity, 0 short of tracks
     - 0
     - not read
     - ``release.rst``
   * - ECO broken case, route run 3 with its worst clock leaf's driver
       swapped for BUFx2 (``make REVISION=final eco-broken-clock``)
     - bcaf7b3
     - ECO (clock pins 101.4 and 102.1 ps over 60 at TT, one driver made
       BUFx5, 0 pins over after)
     - +45.2 (flow)
     - 0 (flow)
     - +3.1 (flow)
     - not read
     - 0
     - not read
     - ``release.rst``
   * - Final route run 3 with its ECO (no change), sign-off run F2 with
       ``--record``
     - 91ec3e8
     - GDS, ECO, sign-off (SIGNOFF PASS, 29 checks, record written),
       own checks passed
     - +49.4
     - 0
     - +1.2
     - 41 over the derated capacity, 0 short of tracks
     - 0
     - 8,689
     - ``release.rst``
   * - Base and final rebuilt from an empty build folder in a fresh clone
       (``make eco``, ``make REVISION=final eco``)
     - 91ec3e8
     - ECO (no change); DEF and netlist equal to route runs 9 and 3 byte
       for byte
     - as route runs 9 and 3
     - 0
     - as route runs 9 and 3
     - as route runs 9 and 3
     - 0
     - 7,915 and 8,689
     - ``release.rst``
   * - Base release run
     - 91ec3e8
     - ``signoff run --release`` (SIGNOFF PASS, record 21 of 21)
     - +58.4
     - 0
     - +5.8
     - 14 over the derated capacity, 0 short of tracks
     - 0
     - 7,915
     - ``release.rst``
   * - ``make signoff`` in a fresh clone, both revisions
     - 7473f9d (layouts built at 91ec3e8)
     - ECO (no change), whole sign-off of each (SIGNOFF PASS, record 21 of
       21, lock not applicable), own checks passed; 110 minutes
     - +58.4 and +49.4
     - 0
     - +5.8 and +1.2
     - 14 and 41 over the derated capacity, 0 short of tracks
     - 0
     - 7,915 and 8,689
     - ``release.rst``
   * - Final release run, with the views of final route run 3
     - 31aca48
     - ``make REVISION=final release-one``: views, interface timing,
       ``signoff run --release`` (SIGNOFF PASS, record 21 of 21)
     - +49.4
     - 0
     - +1.2
     - 41 over the derated capacity, 0 short of tracks
     - 0
     - 8,689
     - ``release.rst``
   * - Spare islands on route run 9's synthesis and floorplan (base, four
       threads)
     - 5d93d6c
     - GDS, no ECO or sign-off
     - +60.9 (flow)
     - 0 (flow)
     - +5.6 (flow)
     - 15 over the derated capacity, 0 short of tracks
     - 0
     - 8,033
     - ``spare_islands.rst``
   * - Diagnostics on final route run 3's databases: run 2's tree and
       routes rebuilt from run 3's placement with a hold margin of 4 ps,
       tree stage repairs with registers held, the global route hook with
       its second hold repair on run 3's tree database (not committed)
     - on 1b6db01 to c4604ba
     - global route, detailed route
     - +29.0 to +36.3 (global route)
     - 0 (global route)
     - +10.1 (global route, after the second hold repair)
     - 27 to 32 over the derated capacity, 0 short of tracks
     - not read
     - not read
     - ``clock_margins.rst``
   * - ECO with a 5 ps hold margin on final route run 3's layout, sign-off
       limited to slack and electrical
     - 6ee4734
     - ECO (four hold buffers), part of sign-off (slack and electrical
       passed)
     - +49.4
     - 0
     - +8.6 (+1.2 before the ECO)
     - 41 over the derated capacity, 0 short of tracks
     - 0
     - not read
     - ``clock_margins.rst``
   * - Final route run 4, registers held in place from the tree stage to
       the end of the global route stage, with its ECO (no change),
       sign-off limited to clocks, slack and electrical
     - c4604ba, ECO at 6ee4734
     - GDS, ECO, part of sign-off (clocks, slack and electrical passed;
       clock slew 30.2 ps at TT, skew 37.0 ps at SS)
     - +40.4
     - 0
     - +6.3
     - 27 over the derated capacity, 0 short of tracks
     - 0
     - not read
     - ``clock_margins.rst``
   * - Route run 10, base with registers held in place from the tree
       stage to the end of the global route stage, on four threads, with
       its ECO (no change), sign-off limited to clocks, slack and
       electrical
     - 6ee4734
     - GDS, ECO, part of sign-off (clocks, slack and electrical passed;
       clock slew 31.7 ps at TT, skew 33.1 ps at SS)
     - +42.3
     - 0
     - +5.8
     - 8 over the derated capacity, 0 short of tracks
     - 0
     - not read
     - ``clock_margins.rst``

   * - Route run 11 and final route run 5 (release 1.1 flow: REVISION,
       spare islands, pins from the pin order, registers held after the
       tree), ``make ci`` and ``make eco`` in the project's checkout
     - 437906c
     - GDS, ECO (base 44 hold buffers, final no change), parasitics, slack
       and electrical of sign-off passed
     - +48.1 and +39.6
     - 0
     - +5.8 and +7.8
     - 8 and 15 over the derated capacity, 0 short of tracks
     - 0
     - 7,981 and 8,762
     - ``release_1_1.rst``
   * - Final route run 5, whole sign-off in the project's checkout before
       ``make pin-order`` had run
     - 437906c
     - sign-off (SIGNOFF FAIL: rebuilt could not find the built pin order;
       30 other checks passed)
     - +39.6
     - 0
     - +7.8
     - 15 over the derated capacity, 0 short of tracks
     - 0
     - 8,762
     - ``release_1_1.rst``
   * - Sign-off runs 9 (base) and F3 (final) with ``--record``, ``make
       signoff`` in a fresh clone from an empty build folder
     - 437906c
     - GDS, ECO, whole sign-off of each (base SIGNOFF PASS, 29 checks;
       final SIGNOFF PASS, 30 checks), own checks passed; 121.8 minutes
     - +48.1 and +39.6
     - 0
     - +5.8 and +7.8
     - 8 and 15 over the derated capacity, 0 short of tracks
     - 0
     - 7,981 and 8,762
     - ``release_1_1.rst``
   * - Release runs of route run 11 and final route run 5
     - 860bdb1
     - views, interface timing, chip-level route of the abstract and its
       broken case, ``signoff run --release`` (base SIGNOFF PASS, 30
       checks; final SIGNOFF PASS, 31 checks; record 21 of 21 each)
     - +48.1 and +39.6
     - 0
     - +5.8 and +7.8
     - 8 and 15 over the derated capacity, 0 short of tracks
     - 0
     - 7,981 and 8,762
     - ``release_1_1.rst``
   * - Metal change trials 1 to 3 on the rebuilt release 1.1 final layout
       (``signoff run --only parasitics,slack,electrical``)
     - e3f20be to e8bc173
     - 28 to 31 spares, 49 to 52 nets rerouted, 0 router markers
     - -93.9, +2.8, +37.6
     - 64 ends (trial 1)
     - +7.8
     - not judged
     - not run
     - release 1.1's
     - ``release_1_2.rst``
   * - Fresh-clone ``make signoff`` with ``--record``, first call
     - c0daa4c
     - base SIGNOFF PASS (29 checks); final SIGNOFF FAIL, equivalence, size
       and gate-level checks without the synthesized netlist (27 passed)
     - +48.1 and +37.6
     - 0
     - +5.8 and +7.8
     - release 1.1's
     - 0
     - 7,981 and 8,762
     - ``release_1_2.rst``
   * - Sign-off of release 1.2 with ``--record``, ``make signoff`` in a
       fresh clone from an empty build folder
     - 25a7bf9
     - base SIGNOFF PASS, 29 checks; final SIGNOFF PASS, 30 checks
       (``[frozen]`` 13 of 13, 52 nets rerouted, 0 cells moved or
       resized); own checks passed; 123.3 minutes
     - +48.1 and +37.6
     - 0
     - +5.8 and +7.8
     - release 1.1's
     - 0
     - 7,981 and 8,762
     - ``release_1_2.rst``
   * - Release runs of release 1.2
     - 25a7bf9 (base), 82c9e5b (final)
     - views, interface timing, chip-level route of the abstract and its
       broken case, ``signoff run --release`` (base SIGNOFF PASS, 30
       checks; final SIGNOFF PASS, 31 checks; record 21 of 21 each)
     - +48.1 and +37.6
     - 0
     - +5.8 and +7.8
     - release 1.1's
     - 0
     - 7,981 and 8,762
     - ``release_1_2.rst``
   * - Release 1.3 route run 1, both revisions (gates alone), with ECO
     - d3dba2e
     - routed, ECO; base ``signoff --only power`` 56.2 mW
     - base +34.9 (sign-off's extraction)
     - 0
     - base +4.1, +5.1 after the ECO (flow)
     - 15 (base), 23 (final), none short of tracks
     - 0
     - 7,978 (base), 8,834 (final)
     - ``release_1_3.rst``
   * - Release 1.3 route run 2, both revisions (hold margin without
       padding, leaf-by-leaf scan order), with ECO
     - 1b29fea
     - routed, ECO (37 and 6 cells); own checks passed, the final's spares
       broken case once its level case took a tie-high cell
     - +40.9 and +34.3 (sign-off's extraction)
     - 0
     - +1.8 and +4.5, +5.1 and +7.8 after the ECO (flow)
     - 22 and 17, none short of tracks
     - 0
     - 7,579 and 8,283
     - ``release_1_3.rst``
   * - Sign-off of release 1.3 with ``--record``, ``make signoff`` in a
       fresh clone from an empty build folder (route run 2, byte for byte)
     - 843a87a
     - base SIGNOFF PASS, 29 checks; final SIGNOFF PASS, 30 checks
       (``[frozen]`` outline, pins and pin order unchanged); base own
       checks passed, the final's after the fix of a broken case
       (3f0b0aa); 108.6 minutes
     - +40.9 and +34.3
     - 0
     - +6.4 and +5.7
     - 22 and 17, none short of tracks
     - 0
     - 7,579 and 8,283
     - ``release_1_3.rst``
   * - Release runs of release 1.3
     - 5dcd60e (base), 81accf5 (final)
     - views, interface timing, chip-level route of the abstract and its
       broken case, ``signoff run --release`` (base SIGNOFF PASS, 30
       checks, record 21 of 21; final SIGNOFF PASS, 31 checks, record 21
       of 21)
     - +40.9 and +34.3
     - 0
     - +6.4 and +5.7
     - 22 and 17, none short of tracks
     - 0
     - 7,579 and 8,283
     - ``release_1_3.rst``
   * - Release 1.3 layouts timed at 800 ps (``func_1250``), both revisions
     - 908bcf6
     - sign-off timing only, the signed release 1.3 layouts
     - -6.1 and -12.7 at 800 ps (+40.9 and +34.3 at 847 ps)
     - -9.3 and -47.7
     - +6.4 and +5.7
     - not run
     - not run
     - 7,579 and 8,283
     - ``release_1_4.rst``
   * - Release 1.4 route run 1, both revisions, synthesis and repair at
       800 ps, ECO with a 5 ps hold margin
     - 4112a00
     - routed, ECO (7 and 0 cells); fresh-clone sign-off of the base
       SIGNOFF PASS, 29 checks, hold +4.9 ps under the 5 ps goal
     - +50.9 (base, after the ECO) and +25.3 (final) at 800 ps, +73.9 and
       +48.3 at 847 ps
     - 0
     - +4.9 (base, after the ECO) and +8.4
     - 12 and 25, none short of tracks
     - 0
     - 7,728 and 8,345
     - ``release_1_4.rst``
   * - Release 1.4 route run 1 with the ECO's 6 ps hold margin, both
       revisions, fresh clone of f8e08b1
     - f8e08b1
     - routed, ECO (9 and 0 cells); ``make signoff`` with ``--record``:
       base SIGNOFF PASS, 29 checks, final SIGNOFF PASS, 30 checks, own
       checks passed; release runs at 1e2cfb6 and 3e1ffb9
     - +50.9 and +25.3 at 800 ps, +73.9 and +48.3 at 847 ps
     - 0
     - +5.3 and +8.4
     - 12 and 25, none short of tracks
     - 0
     - 7,728 and 8,345
     - ``release_1_4.rst``
   * - Release 1.5 route run 1, both revisions, repaired RTL, ``scan_en``
       free in ``shift`` and no buffer at its pin
     - 8ed8a55 with the constraints of f54381c
     - routed, ECO (7 and 5 cells) for 1 and 32 ``shift`` hold ends at SE
       pins (-58.9 and -45.1 ps); not signed off
     - +31.6 and +26.2 at 800 ps (ECO, before its repairs)
     - 0
     - +0.6 and +6.7 (ECO, before its repairs)
     - not read
     - 0
     - not read
     - ``release_1_5.rst``
   * - Release 1.5 route run 2, both revisions, with the ``scan_en`` pin
       buffer, fresh clone of 812a25d
     - 812a25d
     - routed, ECO (7 and 3 cells); ``make signoff`` with ``--record``:
       base SIGNOFF PASS, 29 checks, final SIGNOFF PASS, 30 checks, four
       modes, own checks passed; release runs at 75aace0 and fd251e6
     - +28.2 and +21.0 at 800 ps, +55.0 and +44.0 at 847 ps
     - 0
     - +6.4 and +7.6
     - 15 and 18, none short of tracks
     - 0
     - 7,780 and 8,367
     - ``release_1_5.rst``

The congestion column counts the tracks by which the global route's last
result exceeds the router's derated capacity. That derating is a reserve
that the global router keeps back for the detailed router, so the figure
measures congestion and is not a target. A gcell edge with more wires than
real tracks, or a marker of the detailed router, stays a miss.

The synthesis slacks are the synthesis tool's own estimate with ideal clocks
and wires by fan-out, before any repair. The placement slacks are estimated
from placement with ideal clocks, and those of the global route from its
wires with the clock tree built. The route runs give the sign-off
command's slacks where a sign-off run judged them, and otherwise the flow's
final report ("flow"), with one set of extracted parasitics for both
corners.

``runs/signoff.csv`` holds the main figures of both revisions' sign-off
runs of release 1.5 (commit 812a25d) as ``signoff run --record`` wrote them.
Later runs are held to within 2% of them.
