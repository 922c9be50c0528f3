=========================
Scan chains by clock leaf
=========================

Route run 7 carried 9,863 hold buffers, about a quarter of its cells, and
7,209 of them fed scan inputs alone. The chains are stitched after global
placement, before the clock tree exists, so a chain hops freely between
flops on different leaves of the tree. A scan hop has no logic between the
two flops, and in shift the skew between two leaves is enough to break hold
on it. In route run 7's tree database the 7,345 hops between leaves carried
5,775 hold buffers, and the 3,102 hops within one leaf carried 2
(the record "Columns around the open area", under "The router on route run
7's placement").

Route run 8 takes the scan reorder of those trials into the flow and sizes
the hold repair margin from what route run 7 measured. Placement is the one
of route run 7, byte for byte, so the changes start at the clock tree.

Scan reorder
------------

``flow/scan_reorder.tcl`` runs in the tree stage's repair hook, once the
tree stands and before the stage repairs timing. It traces every chain from
its scan input and cuts it into runs of flops that lie in one gap between
macro columns. A run keeps its members and its first and last flop, so that
the chain still crosses each column where the stitch put it and every part
of a chain (before a lockup latch or the scan output) ends on the flop it
ended on. In between, the next flop is the cheapest of the next 64 in stitch
order, where the cost is the distance between the two flops plus 2 um if
they hang on different clock leaves. The scan inputs then move to their new
predecessors. The script traces each chain again and stops the flow if the
order, the members or the ends of a part differ from what it meant.

On route run 7's placement it printed::

    Scan reorder: 7967 scan inputs moved, 3 buffers removed; scan wire 21073.2 um (was 24983.6), hops between clock leaves 4098 (was 7305)

The scan wire here is the sum of the distances between consecutive flops of
a part. The three buffers stood between a flop and the scan input that
moved away from it, and had no other load.

Hold margin
-----------

The hold margin had been 10 ps, and sign-off run 6 found +8.0 ps at FF. We
compared, endpoint by endpoint, the flow's estimate of hold at FF at the end
of route run 7's global route stage (the last repair, on the router's
wires) with sign-off run 6 on the same layout. The estimate ran 2.1 ps
ahead at the worst endpoint (+10.05 against +7.96 ps). Where the repair had
left an endpoint close to its margin the gap is what decides, and there it
was at most 3.9 ps:

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - Endpoints by the flow's estimate
     - Count
     - Estimate ahead of sign-off, largest
   * - +10 to +11 ps
     - 48
     - 2.3 ps
   * - +10 to +12 ps
     - 144
     - 3.9 ps
   * - +10 to +15 ps
     - 1,151
     - 5.5 ps (3.1 ps for 99 in 100)

A margin of 4 ps covers the largest gap that we saw within 2 ps of the
margin, and we took no more. The flow's final report, on extracted wires,
stayed within 1.9 ps of sign-off at those endpoints (+7.49 against +7.96 ps
at the worst), so it is a fair guide to the result. On route run 8 the
repairs left no endpoint below +6.0 ps by the global route's estimate, and
sign-off found +5.8 ps at FF, 2.3 ps at most below the estimate at the 51
endpoints that it put under +9 ps.

Scan enable slews
-----------------

The first build of route run 8 (the two changes above) passed every slack of
a sign-off run limited to slack, clocks and electrical, but failed the
slew at SS in both modes::

    fail slew/func/SS: 62 pins over; worst u_publisher.skid_data[119]$_SDFF_PP0_/SE 0.3346 ns (at most 0.32), u_publisher.pub_data[119]$_SDFFE_PP0P_/SE 0.3346 ns (at most 0.32)

A BUFx4 of the scan enable tree drove 62 scan enable pins of the publisher.
In route run 7 a slew buffer of the global route stage had taken 7 of them
(the worst pin of that tree then read 261.7 ps). The constraints hold
scan_en by case analysis in both modes, and under it the flow's timer shows
that branch at 84 ps, so no repair ever looks at the tree. With the case
lifted the same timer reads 337 ps, as sign-off does. The hook after the
global route stage's repairs now lifts the case, runs the design repair with
10% of every slew limit in hand and sets the case back
(``flow/scan_enable.tcl``). It split that one net, and after detailed
routing the flow reads 121 ps on those pins with no slew over its limit
anywhere.

Results
-------

Hold buffers are counted in the final netlist by
``scripts/hold_buffers.py``, which follows each buffer's output through
combinational cells to the endpoints that it feeds. Congestion is the last
line of the global route stage, and the scan figures come from the reorder
and from ``scripts/scan_chains.py`` on the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Route run 7, sign-off run 6
     - Route run 8, sign-off run 7
   * - Hold buffers, all
     - 9,863
     - 6,612
   * - Ending at scan inputs alone
     - 7,209
     - 3,947
   * - Ending at functional data inputs alone (flop, macro or output)
     - 2,575
     - 2,632
   * - Ending at both
     - 79
     - 33
   * - Inserted by the tree stage, by the global route stage
     - 7,628, 2,260
     - 4,394, 2,235
   * - Hold at FF, sign-off (flow's final report)
     - +8.0 ps (+7.5)
     - +5.8 ps (+6.1)
   * - Setup at SS, sign-off (flow's final report)
     - +58.4 ps (+53.4)
     - +58.4 ps (+53.7)
   * - Congestion, tracks over the derated capacity
     - 8 on 8 edges, none short of tracks
     - 14 on 14 edges, none short of tracks
   * - Router markers
     - 0
     - 0
   * - Scan wire between flops
     - 24,984 um
     - 21,073 um
   * - Hops between clock leaves
     - 7,305
     - 4,098
   * - Chains
     - 16 of 652 or 653 flops
     - 16 of 652 or 653 flops
   * - Global-route wire, detailed-route wire
     - 734,334 um, 611,341 um
     - 728,230 um, 608,181 um

The global route stage ended with::

    [INFO GRT-9011] Tightest area (144.8, 54.7) (147.1, 57.0) um: 111% of what detailed routing can fill; 1.6% of the die is above 100%.
    [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.

So the reorder takes 3,262 buffers off the scan inputs, and the lower margin
takes about 600 more at the tree. The congestion figure rose from 8 to 14
tracks. The router's derated capacity is a reserve for the detailed router,
and every edge still has free tracks and the detailed router left no
marker, so we keep the change. The trials of the same reorder gave 9, 17
and 15 over three placement draws, and with the margin left at 10 ps this
reorder gave 13 (5,003 and 2,414 hold buffers), so the figure follows the
draw of the repairs more than the margin.

Sign-off run 7
--------------

``signoff run -j 6 signoff/yardang_mbp.toml --record --out build/signoff``
on route run 8 (commit 43527ce) took 23 minutes and ended::

    PASS  mutants      2 of 2 items passed, 1387 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS yardang_mbp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its items give setup +58.4 ps (func, SS, ``pub_ready`` into the publisher's
output register), hold +5.8 ps in both modes at FF (a scan input in the
implied store of the publisher), clock slew at TT at most 40.7 ps, IR drop
2.33% on VDD and 2.30% on VSS, 145.6 mW on the workload, 38,441 synthesized
cells against the ceiling of 77,000, the die at its frozen 37,294.5 um2, no
router marker and no judged DRC marker. ``runs/signoff.csv`` holds its
figures. ``make own-checks`` passed on the same layout: the clock tree,
sixteen chains of 652 or 653 flops flushed in simulation, no unknown control
output after reset, the floorplan check, the route check with its new item
(``route_tracks``: no edge short of tracks) and the SLVT share, each broken
case failing for its own reason.

What was not checked
--------------------

The floorplan check runs on the placed layout, before the reorder, so the
rule that no part of a chain ends on a synchronizer's first stage was
checked on the final layout only by the reorder's own trace and by the
chain trace of ``make scan-flush``, which checks the scan outputs but not
the lockup latches. A scratch copy of the floorplan check's scan trace,
run on the final DEF, found the 16 chains and no such end. Only the
placer's default seed was run, and the gap between the flow's hold estimate
and sign-off was measured on route run 7 alone.
