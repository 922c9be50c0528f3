Columns around the open area: the global route of the frozen outline
=====================================================================

Route run 4 left the global route of the frozen outline 89 tracks over the
router's derated capacity (review case R6). This record follows the cause
through the trials that decided the present floorplan and scan stitch, and
the trials that did not help. Every run is the full design (RTL 9f5a81e,
38,486 cells) on the frozen outline, with eight threads for the flow, and
the figures are the global router's own count at the end of the global
route stage (the line that ``tools/README.rst`` quotes) unless a line says
otherwise.

Where the overflow sat
----------------------

In route run 4 every overflowing gcell edge was horizontal. Most had a
derated capacity of 7 tracks, which is M6 alone: over a fakeram only M5 to
M7 are free, and M6 is the one horizontal layer among them. They lay along
the edges of the columns at x = 108, 125 and 160 um, and in the south band
at x = 109 um where it meets the open area below the level-6 banks.

The open area is the one wide place for cells north of the south band. A
count of the named registers by 20 um of x showed that the placer had put
the mirror write buffer there (1,865 of its 2,267 flops at x = 80 to
120 um), while all four mirror copies stood in the two column pairs east of
it, one and three columns away, and the implied stores two pairs further.
The nets that crossed the hot edges were mostly the mirrors' write data and
address (each net goes to both copies of one side), their read data, and
logic between the open area and the channels east of it. Scan hops added to
them: the chains had been stitched after the first, rough global placement,
and the cells that moved afterwards left 75 hops with a macro wholly between
their two flops.

Trials
------

Each trial changed one thing on top of the one before it, unless it says
"instead". The trials ran in scratch copies of the project, not as commits;
those that were kept became commits 6036390, dae6ad8 and f8744a6.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Trial
     - Over the derated capacity (tracks)
     - Global-route wire (um)
     - Kept
   * - Route run 4 (3047eaa), the starting point
     - 89
     - 818,651
     -
   * - Mirror slots on both sides of the open area, copies paired as before
     - 41
     - 783,698
     - no (next line)
   * - The two copies of one side share a channel (they share write data)
     - 43
     - 773,643
     - no (superseded)
   * - Instead: gaps of 24 M4 tracks between stacked macros
     - 53
     - 773,903
     - no: the placer filled the gaps
   * - Scan chains stitched after the final global placement
     - 35
     - 751,888
     - no: the scan ports, unconnected when the pins were placed, stood far
       from their chains (setup -22.8 ps on ``scan_in[15]`` after the tree)
   * - Instead: chains stitched as before, reordered after global placement
       with the same members
     - 51
     - 786,106
     - no: the members had moved apart (34,251 um of scan wire)
   * - Instead: chains stitched as before, stitched again after global
       placement
     - 54
     - 775,439
     - no
   * - Stitched after global placement, then the pins placed again
     - 30
     - 752,763
     - yes
   * - Instead: narrower M6 straps over the macros (0.16 um every 21.6 um)
     - 38
     - 760,351
     - no
   * - The columns beside the open area turn their pins to it
     - 19
     - 747,362
     - yes
   * - Within a chain, the flops of one gap between columns kept together
     - 13
     - 742,951
     - yes: route run 5 (dae6ad8)
   * - Instead: the level-6 banks facing each other in a channel of their own
     - 96
     - 744,918
     - no
   * - Instead: narrower M6 straps over the macros, three placement draws
     - 23, 35, 32
     - 744,124 (first)
     - no (route run 5's flow gave 13, 24, 18)
   * - Instead: M6 straps 0.16 um wide everywhere, two placement draws
     - 27, 22
     - not kept
     - no
   * - Instead: the router given 100 rounds in place of 30
     - 13
     - not kept
     - no: it stopped after 22 rounds
   * - Instead: the router without timing weights, two placement draws
     - 22, 17
     - not kept
     - no
   * - Route run 6 (f8744a6): no synchronizer first stage before a lockup
       latch, buffers on the scan ports
     - 11
     - 734,334
     - yes
   * - Route run 7 (0ffbb3c): a clock leaf buffer follows the register that
       it drives alone when repair has moved it away
     - 8
     - 734,334 before the move
     - yes

"Placement draws" are runs of the same flow with the global placer's random
seed set to 2 and 3 (``GLOBAL_PLACEMENT_ARGS``); the flow itself uses the
placer's default. Three more trials moved the column east of the open area,
or its mirror alone, by less than a gcell (+0.108 and -0.216 um for the
column, +0.25 um for the mirror) and gave 59, 32 and 83 tracks. So below
about 30 tracks the count follows the draw of placement more than any
single change, and a change is judged over several draws.

What the kept changes did
-------------------------

The present column plan (``doc/specification.rst``, Macro columns) puts the
bid mirror copy 1 and the ask mirror copy 0 on the two sides of the open
area with their pins facing it, and the other copies one column further
out. Moving the mirror slots to the open area and pairing the copies of one
side took the overflow from 89 to 41 and the wire down by 5%. Stitching the
chains after the last global placement, with the pins placed again, cut the
scan wire from 33,117 um to 25,468 um and the hops with a macro wholly
between their flops from 75 to 5. Turning
the columns to the open area halved what was left, and keeping each gap's
flops together in a chain took the last scan hops off the columns.

Route run 5 (commit dae6ad8) then failed two items of a sign-off run that
was stopped after 20 checks: a chain carried the first stage of the fabric
reset synchronizer into its lockup latch (crossings), and the 14 scan ports
that were stitched after the port buffers met their flops directly
(electrical). Route run 6 (commit f8744a6) fixes both, and the floorplan
check now fails such a chain (commit 07d65ef). Sign-off run 5 on route run 6
(commit b10f740) passed every check but one: setup repair in the global
route stage had moved ``u_level_pipe.l1_side_level[1]`` 89 um from the leaf
buffer that drove it alone, and its clock slew at TT was 62.3 ps against
the limit of 60. The project's scan flush could not trace that layout's
chains either, because the scan outputs sat on nets named apart from their
ports. Route run 7 (commit 0ffbb3c) moves such a leaf buffer to its register
after the repairs (two leaves, 89.4 and 44.9 um) and names the nets as the
ports. Moving the two leaves and routing their nets again also took the
global route from 11 to 8 tracks over the derated capacity.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Route run 4
     - Route run 5
     - Route run 6
     - Route run 7
   * - Commit
     - 3047eaa
     - dae6ad8
     - f8744a6
     - 0ffbb3c
   * - Over the derated capacity (tracks)
     - 89
     - 13
     - 11
     - 8
   * - Global-route wire (um)
     - 818,651
     - 742,951
     - 734,334
     - 734,334 (before the leaf move)
   * - Detailed-route wire (um)
     - not kept
     - 617,581
     - 611,323
     - 611,341
   * - Router markers
     - 0
     - 0
     - 0
     - 0
   * - Setup, flow's final report (ps)
     - +38.7
     - +65.0
     - +52.6
     - +53.4
   * - Hold, flow's final report (ps)
     - +3.5
     - +8.4
     - +5.7
     - +7.5
   * - Hold buffers (after the tree, after global route)
     - 9,295, 3,976
     - 8,913, 2,249
     - 7,628, 2,260
     - 7,628, 2,260

What stays open
---------------

The overflow that is left lies, in the stage's first congestion report of
route runs 6 and 7, at the pin face of the column east of the open area (x =
144.8 to 145.9 um, y = 46 to 85 um), where the gcells that hold the pins
keep only M6 for the horizontal wires, with a few edges over that column and
in the south band, where the level datapath runs east and west below the
bank columns. Every such edge is one track over its derated capacity and has
free tracks, and the detailed router leaves no marker. The M6 tracks at that
face carry the wires to the pins of the ask mirror copy 0 and bid bank 8,
and the nets between the open area and everything east of it: the ask mirror
copy 1, the implied stores, the tables, banks 8 and 9 and the publish pins.
Adding M6 capacity there (narrower or sparser straps) did not lower the
count over two or three draws, and neither did more rounds of the router.
Route run 6's flow with the placer's seed at 2 and 3 gave 33 and 17 tracks,
and route run 7's 31 and 17. The trials below did not lower it either. R6
stays open in ``signoff/pending`` with route run 7's figure.

Trials on the flow of route run 7
---------------------------------

Thirty-one more runs to the end of the global route stage, from the same
netlist and the flow of commit acdd4e6 (the same flow as route run 7), tried
eleven more ideas in a scratch copy of the project, each with the placer's
default seed and its seeds 2 and 3 but the last, whose first draw was far
worse. The unchanged flow, run there once more,
gave 8 tracks again, as in route run 7. Two runs that met in one scratch
folder were run again alone, and a first try of the vertically mirrored
macros stopped at the router's pin access, because their pins then lay off
the M4 tracks; the mirrored macros were moved by half a track and run
again.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Trial
     - Over the derated capacity, default seed, 2, 3 (tracks)
     - Global-route wire, default seed (um)
   * - Route run 7's flow (seeds 2 and 3 from the runs before)
     - 8, 31, 17
     - 734,334
   * - No rows in the channel between the ask mirror columns (channel 6):
       its cells move to channel 7
     - 25, 10, 15
     - 746,189
   * - No rows in channels 6 and 7
     - 20, 35, 20
     - 748,683
   * - A gap of 36 M4 tracks (1.73 um) without rows between the bank and
       the tall macro of every tall column, the banks moved down into the
       south band
     - 13, 12, 8
     - 739,571
   * - The same gap, and no rows in channel 6
     - 11, 7, 12
     - 740,817
   * - A gap of 72 M4 tracks (3.46 um) in every tall column
     - 22, 7, 18
     - 740,060
   * - A gap of 72 M4 tracks in the two ask mirror columns only
     - 7, 17, 13
     - 744,525
   * - The ask implied store facing the open area in place of the ask
       mirror copy 0, which moves beside the bid store
     - 26, 24, 18
     - 759,554
   * - The same, with the two ask mirror copies swapped
     - 35, 18, 12
     - 758,926
   * - Keep-out 1.51 um deeper in front of the column east of the open area
     - 16, 17, 21
     - 746,175
   * - The four tall macros east of the open area mirrored vertically, so
       that their read data pins sit at their north ends
     - 11, 15, 33
     - 751,112
   * - Instead: the open area one column pair further east (the level-6
       banks between the ask mirror columns and the store columns), so that
       all four mirror copies stand west of it and the stores face it from
       the east
     - 141 (default seed only)
     - not kept

The route guides of these runs show why none of them helped. Over the
column east of the open area, between y = 30 and 100 um, 95 of the 123
gcell rows carry 7 M6 wires across its pin face in route run 7's flow,
which is the derated capacity of a row there, and 10 of the others lie
under the straps. About two thirds of these wires turn onto M5 or M7 over
the column to reach their row further east, so the rows that they cross in
follow where the cells that talk to the east sit. Every trial left those
rows as full (715 to 790 M6 wires across the face in them with the
default seed, against 772 in route run 7's flow), and the tightest area
that the router names in its log (110 to 115% of what detailed routing can
fill) stayed at the same face, between y = 30 and 89 um, in every run.
Taking the store to the open area cut the nets that span the column from
1,156 to between 1,007 and 1,116, and the gaps carried 50 to 100 wires on
M2 and M4, but the freed tracks filled again with nets that had taken the
south band or the rows above. Only the two trials with the 36-track gap
kept all three draws at 13 tracks or less, with default draws no better
than route run 7's; no trial came near zero, so none was kept. Moving the
open area east took its west face to the columns of the ask mirrors, and
the overflow there (mostly at x = 136 to 143 um) rose to 141 tracks, since
every mirror copy then stood one to three columns from it.

Sign-off run 6
--------------

``signoff run -j 6 signoff/yardang_mbp.toml --record`` on route run 7
(commit a2cb592, whole level, both modes, SS, TT and FF) took 21 minutes.
Its last lines::

    PASS  clocks       16 of 16 items passed, 891 s
    PASS  ir           2 of 2 items passed, 956 s
    PASS  drc          3 of 3 items passed, 1107 s
    PASS  mutants      2 of 2 items passed, 1245 s
    SIGNOFF PASS yardang_mbp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its items give setup +58.4 ps (func, SS, a mirror read register into the
bid lane), hold +8.0 ps (FF, a scan input in the publish queue), the
``pub_data`` outputs +127.3 ps at SS, the clock slew at TT at most 42.8 ps,
IR drop 2.33% on VDD and 2.30% on VSS, 145.7 mW on the workload, coverage
99.6% of lines and 99.4% of branches, and 30 of 30 and 20 of 20 mutants.
``runs/signoff.csv`` holds its figures. ``make own-checks`` passed on the
same layout (clock tree 316.5 ps insertion and 36.6 ps skew at SS, 29.0 ps
at FF; sixteen chains of 652 or 653 flops flushed; no unknown control
output after reset; floorplan and route checks), and ``make handoff`` wrote
the hand-off views of route run 7.

``make signoff`` as one target then ran on commit 1093eee (the same layout,
``-j 4``) and ended: the whole sign-off gave SIGNOFF PASS with 29 checks,
the record check among them (its figures within 2% of ``runs/signoff.csv``),
and the project's own checks that it runs after it passed.

The router on route run 7's placement
-------------------------------------

Because every floorplan trial also draws a new placement, we then held the
placement still. Scratch scripts, not kept in the project, read route run
7's clock-tree database, changed one thing, and ran the global route as the
stage runs its first one (the same layers, derating and 30 rounds, but on
four threads). As built this gave 18 tracks over the derated capacity,
where the stage itself, on eight threads, gives 14 before its repairs and 8
at its end. The second figure counts the M6 wires that the route guides
take across the pin face of the column east of the open area (x = 145.35
um) in the 137 gcell rows between y = 30 and 108 um.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Change to the database or the router (diagnosis only)
     - Over the derated capacity (tracks)
     - M6 wires across the face, y = 30 to 108 um
   * - None
     - 18
     - 852
   * - M6 not derated
     - 0
     - 881
   * - M6 derated by 0.05 or 0.10 in place of 0.15
     - 3 and 3
     - 879 (0.10)
   * - M6 straps and their vias taken off the macros
     - 17
     - not counted
   * - M6 straps and their vias taken off everywhere
     - 14
     - 876
   * - The 7,628 hold buffers of the tree stage taken out, their nets joined
     - 5
     - not counted
   * - The same, M6 not derated
     - 1
     - 873
   * - M6 capacity over the column cut by a further 5% between y = 30 and
       108 um
     - 198 against the cut capacity, 16 against the flow's, most in the
       south band
     - 779

At the flow's derating these rows carry 852 wires, about what they hold, and
with M6 not derated 881, so the nets whose shortest way crosses there want
about 3% more than the band gives. Free tracks at the strap rows alone do
not help (17 and 14), since the rows between the straps stay full. One more
track in every row (M6 derated by 0.10, which makes 8 of a row's 9) leaves 3
tracks. Cutting the band's capacity further pushes nets out of it (779
wires, and no M6 edge in the column above the flow's capacity), but the
south band then takes the overflow. Taking the hold buffers out hardly
changes the band (873) but leaves 5 tracks. They stand mostly in the south
band (6,365 of the 9,863 at the end of route run 7's global route stage),
where the router puts the nets that the band can't hold, and 7,202 of the
9,863 end at a scan input. In the tree database 3,102 of the 10,447 scan
hops join two flops on one clock leaf, and they have 2 hold buffers between
them. The 7,345 hops between leaves have 5,775, because of the skew between
leaves in shift.

Trials on those findings
------------------------

Three changes followed from this, in scratch copies of commit 4499389,
each routed globally with the placer's default seed and, where the first
draw gave no reason to stop, seeds 2 and 3. The unchanged flow gave 8, 31
and 17 again.

The first reorders each scan chain once the tree stands. A run of flops in
one gap between columns keeps its members and its first and last flop, and
in between the next flop is the cheapest of the next candidates in stitch
order, where a hop to another leaf costs as much as 2 um more wire (a hop
between leaves took 0.79 hold buffers with about 1.5 um of wire each). The
second turns the bid bank of level 8 to channel 6, so that both banks of
the level face one channel as those of levels 0 to 5 and 9 do, and their
write data and read data leave the face. The third bounds the tree's skew
at 15 ps in place of 35, to shrink the skew between leaves.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Trial
     - Over the derated capacity, seeds 1, 2, 3 (tracks)
     - Other figures, default seed
   * - Scan reorder, 16 candidates
     - 14, 21, 10
     - hold buffers at the tree 5,248 (7,628), scan wire 17.2 mm (22.0),
       hops between leaves 4,182 (7,139)
   * - Scan reorder, 64 candidates
     - 9, 17, 15
     - 4,948 hold buffers, 18.0 mm, 3,837 hops
   * - Scan reorder, 64 candidates, a leaf hop costing 4 um
     - 10
     - 4,189 hold buffers, 20.4 mm, 2,955 hops
   * - Scan reorder leaf by leaf (the nearest flop on the leaf, then the
       nearest on another)
     - 8
     - 3,201 hold buffers, 26.1 mm, 1,772 hops
   * - The same with the leaves taken by their mean height
     - 16
     - 3,220 hold buffers, 27.5 mm, 1,772 hops
   * - Bid bank 8 facing channel 6
     - 18
     - with M6 not derated, 908 M6 wires across the face (881), and 187
       level-pipe nets among the nets across it (150)
   * - Tree skew bounded at 15 ps
     - not routed
     - 8,937 hold buffers at the tree stage (7,628), 680 setup buffers

The scan reorder with 64 candidates takes a third of the tree's hold buffers
and a fifth of the scan wire away, and lowered the mean over three draws
from 18.7 to 13.7 tracks, but no draw came below route run 7's 8. A full
leaf order takes more hold buffers away, but its longer scan wire gives back
what they freed. With bank 8 turned away from the open area more level-pipe
nets crossed the face (187 against 150), not fewer. A tighter skew bound
took more hold buffers, not fewer. None of the three was kept, since none
changes R6's figure and each would change the signed layout.

Together with the trials above, this places the cause in the netlist and the
outline, not in one arrangement. The band of M6 rows at the face is the
shortest way for about 3% more nets than it holds at the flow's derating,
the other ways across the column are longer, and the router ends a few
tracks over in that band whatever the arrangement and the draw. Only more M6
tracks in every row, that is a lighter derating than the flow's reserve,
took it to 3 tracks or none. R6 stays open in ``signoff/pending`` with route
run 7's figure. The scan reorder is worth taking into the flow of the final
revision, whose routed layout has yet to be built.