========================
Scan chains leaf by leaf
========================

The base layout that release 1.2 signed carries 6,666 hold buffers (route
run 11 in "Release 1.1 of both revisions"), and most of them sit on
scan hops. The reorder of "Scan chains by clock leaf" had brought the hops
between clock leaves down to about 4,100, but such a hop still costs hold
buffers where a hop within a leaf costs none. A leaf here is the clock net
that drives a flop's CLK pin. On the release 1.2 base placement, run again
with that reorder, the 4,146 hops between leaves carried 2,801 hold buffers
of the tree stage and the 6,283 hops within a leaf carried none, and after
the global route stage 3,862 of the 6,622 hold buffers (58%) fed scan
inputs alone. Release 1.3 therefore orders every chain leaf by leaf, so
that a chain leaves a leaf only when its flops there are done.

Leaf order
----------

``flow/scan_reorder.tcl`` still runs in the tree stage's repair hook, once
the tree stands. The stitch cut the 16 chains from west to east, and with
those members most leaves are shared: on the release 1.2 base placement
391 of the 603 leaves had flops in two to six parts of chains, so that
even a perfect order within each part would leave 1,223 hops between
leaves. The leaf order tried on route run 7's placement kept those members
and left 1,772 hops ("Columns around the open area", under "Trials on those
findings"). The reorder therefore deals the flops out again:

* The last part of every chain (after its lockup latch, if it has one)
  joins a pool with the last parts of the other chains on the same clock.
  On this design that is one pool on ``core_clk`` with all 16 chains.
* Every part keeps its length, its first flop and its last flop. The other
  flops of the pool are taken leaf by leaf, the leaves from west to east by
  their centre, and dealt to the parts in chain order. A part that has room
  for only some of a leaf's flops takes its westmost ones, so that apart
  from the ends at most one leaf is split at each boundary between chains.
* Parts before a lockup latch (the ``ahb_hclk`` flops of chains 14 and 15)
  keep their flops and are only reordered.

Within a part the flops of one leaf form a group. The group of the first
flop comes first and the group of the last flop closes the part. The other
groups are put in the order that costs least, where a step costs the wire
between the groups' centres and, if the next leaf is reached later by the
clock at the fast corner, 5 um more for every ps
(``MBP_SCAN_SKEW_COST`` in ``flow/route.mk``). In shift a step to a leaf
clocked later needs hold buffers, while a step to an earlier leaf does not.
Within a group the path runs from the flop before to the next group's
centre. Wire is counted around the macro columns that stand between two
points, through the columns' feet or over their tops.

So the chains stay balanced to one flop exactly as the stitch made them,
the lockup latches stay where they were, and no part ends on a flop other
than the one that the stitch chose for it, which keeps synchronizer first
stages off the ends of parts. The script traces every chain again and stops
the flow if a chain breaks or does not end (FLW 930, 931), if it has a
different number of parts (FLW 932), if a part does not trace as planned or
changed its length, its ends or, before a lockup latch, its flops
(FLW 933), or if the chains no longer carry every scan flop exactly once
(FLW 935).

Scan wire
---------

Leaf by leaf costs wire. The tree gives each clock gate's flops leaves of
their own, and those leaves interleave with their neighbours. On the
release 1.2 base placement the spanning trees of the leaves add up to
about 21,800 um, which no order that finishes one leaf before the next can go
below, against 20,806 um for the whole scan wire of the old order. The new
order takes 30,720 um. The global route's wire grows by 7,436 um on that
placement and by 3,490 um on the release 1.3 placement.

The skew cost changes little. With 0.5, 2 and 5 um per ps the tree stage
left 382, 376 and 357 hold buffers on scan inputs on the release 1.2
placement, and with 1,000 um per ps 310 for 38,376 um of scan wire. About
half the hops between leaves still go to a later leaf, mostly by a ps or
two, because the order among the leaves of a chain is bound by where they
lie.

Runs
----

Both placements were taken as they stand and run through the tree stage
and the global route stage with the flow's settings (4 threads), once with
the reorder of release 1.2 (commit 9c931fd) and once with the new one
(commit afccefe). The release 1.2 base placement is that of its release
run. The release 1.3 placement is the base placement built on main with
the macro clock gates (``3_place.odb``, sha256 8d30c85dba20f77d). On both
placements the old reorder gave the same scan reorder line, hold buffer
counts, slacks and congestion lines as the logs of the build that made
the placement. Hold buffers are counted by
``scripts/hold_buffers.py`` on netlists written from the stages'
databases.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Release 1.2 placement, old
     - Release 1.2 placement, new
     - Release 1.3 placement, old
     - Release 1.3 placement, new
   * - Hops between clock leaves
     - 4,146
     - 615
     - 3,988
     - 623
   * - Scan wire between flops
     - 20,806 um
     - 30,720 um
     - 21,263 um
     - 30,574 um
   * - Flops moved to another chain
     - none
     - 3,051
     - none
     - 2,907
   * - Hold buffers of the tree stage
     - 4,400
     - 1,928
     - 4,116
     - 1,510
   * - Of them on scan inputs alone
     - 2,836
     - 357
     - 2,878
     - 323
   * - Hold buffers after the global route stage
     - 6,622
     - 2,921
     - 6,244
     - 2,833
   * - Of them on scan inputs alone, on functional data inputs alone, other
     - 3,862, 2,724, 36
     - 549, 2,366, 6
     - 4,093, 2,079, 72
     - 541, 2,271, 21
   * - Global route wire
     - 728,744 um
     - 736,180 um
     - 731,222 um
     - 734,712 um
   * - Congestion, last line of the global route stage
     - 8 edges over by 8 tracks
     - 20 edges over by 20 tracks
     - 15 edges over by 15 tracks
     - 13 edges over by 13 tracks
   * - Setup, hold after the global route stage
     - +3.9 ps, +5.0 ps
     - +2.5 ps, +4.9 ps
     - +13.3 ps, +4.2 ps
     - +4.8 ps, +4.2 ps

On the release 1.3 placement the new reorder printed::

    Scan reorder: 9558 scan inputs moved, 2907 flops to another chain, 9 buffers removed; scan wire 30573.7 um (was 25634.4), hops between clock leaves 623 (was 7527), 303 of them to a later leaf (was 3749)
    [INFO RSZ-0032] Inserted 1510 hold buffers.

and the global route stage ended with::

    [INFO GRT-9011] Tightest area (144.8, 79.8) (147.1, 82.1) um: 110% of what detailed routing can fill; 1.8% of the die is above 100%.
    [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.

In the tree stage's netlist the 615 hops between leaves of the release 1.2
placement carry 305 hold buffers and the 9,814 hops within a leaf carry
none (before: 2,801 on 4,146 and none on 6,283). So the hold buffers on
scan inputs fall by 86% on the release 1.2 placement and by 87% on the
release 1.3 placement after the global route stage, and all hold buffers
fall by 56% and 55%, below half of release 1.2's 6,666.

The congestion figure rose on one placement and fell on the other, and
every edge kept free tracks. On the release 1.3 placement setup after the
global route fell from +13.3 to +4.8 ps. The worst path is the same in both
runs, ``scan_in[14]`` into the scan input of ``u_ahb.phase_size[1]``, which
is the first flop of chain 14 and did not move. Its input delay counts
from the mean clock arrival, and that arrival came 8.5 ps later in the new
run.

The detailed router then ran on the new order of the release 1.3
placement and ended with no violation and 611,701 um of wire, against
608,818 um in the build on main with the old order::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 611701 um.

``scripts/scan_chains.py`` on the global route netlists of both
placements found 16 chains of 652 or 653 flops, one lockup latch on each of
chains 14 and 15, and no chain that ends on a synchronizer's first stage.
A copy of the script that planned one order and wired another stopped the
tree stage with FLW 933.

What was not checked
--------------------

Past the global route only the detailed router ran, on the release 1.3
placement alone. The final report and sign-off did not run on the new
order, so hold at FF on extracted wires is not known, and neither is the
flow's final hold buffer count. The chains were not flushed in simulation
(``make scan-flush``), and the final revision was not run. FLW 934 (no
clock port behind a leaf) and FLW 935 were not seen to fail. Only the
placer's default seed was run on each placement.
