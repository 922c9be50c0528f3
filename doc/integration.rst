==============================
YARDANG-MBP integration notes
==============================

YARDANG-MBP builds market-by-price books with implied spread levels. It takes
decoded outright updates on a 128-bit valid/ready stream on its west edge,
publishes changed outright and implied levels on a second 128-bit stream on
its east edge, and is loaded and read over a 32-bit AHB-Lite slave on its
south edge. It is one flat hard block in ASAP7 with 28 fakeram macros, clocked
at 1.18 GHz (``core_clk``, 847 ps) with a 400 MHz fabric clock (``ahb_hclk``).
The gateway carries four copies, one for each product group. Every copy is
the same layout, so one set of views serves all four.

The figures in these notes come from the release 1.2 layouts of the two
revisions, and each table names the run behind it. The base's layout is
release 1.1's, byte for byte (DEF sha256 0acf13cce2f5): route run 11 with
its ECO, which padded the 41 hold ends that had less than 5 ps of margin
with 44 cells. The final revision's layout is release 1.1's (final route
run 5, DEF sha256 95cbebf6ef6d) with the metal-only change of release 1.2
(DEF sha256 cfb8d4ec6302, see Release 1.2 change below). Both were built
from an empty build folder and signed off with their figures recorded by
``make signoff SIGNOFF_RECORD=--record`` in a fresh clone (``runs/release_1_2.rst``).

The views of each revision were written by ``make release-one`` from the
layout that its sign-off run judged, at a clean commit, which their record
(``handoff.txt``) names. Except for the time stamps in the headers of the
GDS and the SPEF files, the base's views are those of release 1.1. The
abstract (LEF) of both revisions is the same file.

Revisions
=========

Two revisions are built from one tree with the same top ``yardang_mbp``, the
same outline, the same pins and the same macro placement, so they are
interchangeable in the floorplan of the chip.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Revision
     - Content
     - Built with
   * - base
     - The design without publish conflation. CONTROL bit 0 reads 0.
     - ``make handoff``, views in ``build/handoff``
   * - final
     - Adds an eight-entry coalescing buffer ahead of ``pub_*``. While the
       output is stalled, a new message for a level that already waits
       takes the waiting one's place, at the tail or in its slot, unless a
       message behind it prevents that. It is enabled by CONTROL bit 0
       (address 0x0104), which resets to 0. From release 1.2 on, CONTROL
       bit 1 restricts it to implied levels.
     - ``make REVISION=final handoff``, views in ``build/final/handoff``

Take the final revision where the exchange operator has approved conflated
feeds, and the base revision otherwise. Both are signed off, and the base
stays the fallback, since the two are interchangeable in the chip's
floorplan. In the final revision, conflation
is off after every core reset until software writes 1 to CONTROL bit 0. The
rules of conflation are given in the YARDANG-MBP specification, section
Publish conflation in the final revision. Where the exchange operator allows
conflation of implied levels only, software writes 0x3 to CONTROL: every
outright message then leaves the block, and only implied levels are
conflated.


Outline and pins
================

The die is 236.52 x 157.68 um, and the core is 233.28 x 155.52 um with its
lower left corner at (1.62, 1.08) um. The macros stand in columns along the
north edge, and the standard cells fill the band along the south edge.

.. list-table::
   :header-rows: 1
   :widths: 14 32 10 12 32

   * - Edge
     - Pins
     - Layer
     - Count
     - Span (um)
   * - West
     - ``upd_valid``, ``upd_ready``, ``upd_data``
     - M4
     - 130
     - y = 0.78 to 30.16, below the first macro column
   * - East
     - ``pub_valid``, ``pub_ready``, ``pub_data``
     - M4
     - 130
     - y = 1.74 to 156.78
   * - South
     - ``core_clk``, ``core_rst_n``, AHB-Lite, scan
     - M5
     - 134
     - x = 0.78 to 234.64
   * - Over the block
     - ``VDD``, ``VSS``
     - M9
     - 11 straps each
     - see Power

``core_clk`` is placed at the southwest corner, at x = 1.692 um on the south
edge (M5), so that it meets the end of the gateway's clock spine. The
AHB-Lite pins that the block reads gather at the east end of the south edge
(x = 221.96 to 234.64 um, ``ahb_hclk`` at 227.63 um), and the unread
``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` sit west of ``core_clk``.
The scan pins spread along the edge between them, with ``core_rst_n`` at
x = 87.37 um. Signal pins are 0.084 x 0.024 um on M4 and 0.024 x 0.084 um
on M5.

Abstract
--------

The abstract covers each layer where the block has metal. M1 to M7, which
carry its signal wires, cells and macros, are covered over the whole block,
so nothing of the chip is routed across it below M8. M8 is covered only over
the block's own M8 straps, 1.6 um wide in pairs 3.2 um apart every 21.6 um
(the first pair centred 6.48 and 9.68 um above the block's lower edge), and
M9 not at all, since its only shapes are the supply straps, which are pins.

Each pin shape is cut out of the cover with the minimum spacing of its layer
around it, 24 nm on M4 and M5. A chip wire comes in along the pin's own
track, from outside the die edge, and ends on the pin. The cover of M4 and M5
carries a design rule width of 24 nm, so that a router asks the minimum
spacing of it rather than the 72 nm of wide metal. Cut-outs of 72 nm around
pins two tracks apart would open the track between them, where the block has
wires of other nets. The hand-off checks that no cut-out holds metal of
another net and that no wide metal of the block lies within 48 nm of the
edge, which that narrow width would hide.

The supply straps are reached from below. The chip can run M8 straps across
the block halfway between its M8 pairs and put vias from them up to its M9
straps, as the route below does.

Chip-level route
~~~~~~~~~~~~~~~~

``make abstract-route`` tries the abstract in a chip. It places the block at
(34.56, 34.56) um in a die of 305.64 x 226.80 um, routes each of the 394
signal pins to a pin on the die's edge on M2 to M7, and builds an M8 and M9
grid of 1.6 um straps every 21.6 um whose M8 straps join all 22 M9 straps of
the block through vias. It requires every strap joined, both supplies
connected, no marker in the detailed router's report, every net routed with
no open, and no chip metal over an obstruction.

In the release runs of release 1.1 it passed on the abstracts of route run
11 and final route run 5, which are the same file, with 22 of 22 straps
joined, 0 markers, 394 of 394 nets routed and nothing over an obstruction,
in 0.3 s on four threads. An abstract written from the same DEFs by the
recipe of release 1.0 failed with no grid built, 0 of 22 straps joined and
394 chip wires over its obstructions, as ``make abstract-route-broken``
requires. The check is described in the run record Chip-level route of the
abstract.

Pin order
---------

The pin order is committed as ``doc/pin_order.csv``. ``make pin-order``
writes it again from the routed DEF, and sign-off fails when the rebuilt copy
differs from the committed one. Both revisions give the same file, because
the layouts of both take their pins from this file rather than placing them
themselves. The pins of route run 11 and final route run 5 therefore stand
where release 1.0 put them, and the views of both carry the committed copy.
The file starts with comment lines (``#``) that say how it was made,
followed by one row for each pin shape:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Content
   * - ``port``
     - Port name, one bit a row (``upd_data[17]``)
   * - ``direction``, ``use``
     - ``input``, ``output`` or ``inout``, and ``signal``, ``power`` or
       ``ground``
   * - ``edge``
     - ``west``, ``south``, ``east``, ``north``, or ``area`` for the supply
       straps, which touch no edge
   * - ``order``
     - Position along the edge, from 1. The west and east edges count from
       their south end, the south and north edges from their west end, and
       the area pins from west to east.
   * - ``layer``
     - Metal layer of the shape
   * - ``x``, ``y``
     - Centre of the shape in um, from the die's lower left corner
   * - ``width``, ``height``
     - Size of the shape in um

For example, ``core_clk,input,signal,south,9,M5,1.692,0.042,0.024,0.084`` is
the ninth pin from the west end of the south edge.


Clocks
======

``core_clk`` and ``ahb_hclk`` are asynchronous to each other. In scan shift
both clock pins take the tester's 100 MHz clock. One tree reaches all
registers and the 28 SRAM clock pins of ``core_clk`` from its pin. For
balancing with the neighbours, ``make clock-tree`` gives these figures of
``core_clk`` from the pin to its sinks, as late arrivals of the rising edge
with the 5% derate. They come from the check's own runs on route run 11 and
final route run 5, each after its ECO, in the sign-off of release 1.1.

.. list-table:: ``core_clk`` tree, from ``make clock-tree`` (ps)
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Revision
     - Corner
     - Insertion delay
     - Earliest sink
     - Register mean
     - Skew
   * - base
     - SS
     - 330.4
     - 285.5
     - 308.9
     - 44.9
   * - base
     - TT
     - 250.5
     - 214.6
     - 230.0
     - 35.8
   * - base
     - FF
     - 205.1
     - 171.3
     - 185.8
     - 33.9
   * - final
     - SS
     - 317.6
     - 276.1
     - 293.4
     - 41.4
   * - final
     - TT
     - 243.7
     - 208.6
     - 222.2
     - 35.1
   * - final
     - FF
     - 204.2
     - 168.1
     - 182.2
     - 36.1

The targets are at most 380 ps of insertion delay and 60 ps of skew at every
corner. The check extracts the clock nets itself. The final revision's tree
drives 11,408 sinks through 85 clock gates, against the base's 10,425 sinks
and 77 gates.

The Liberty views carry the tree as clock tree path arcs on each clock pin,
with early and late derates, which a chip-level tree builder can read. At
20 ps transition on the pin, ``make interface-timing`` reads these
insertion delays from the views of route run 11 and final route run 5:

.. list-table:: Clock tree arcs of the views (ps)
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Revision
     - Clock
     - SS earliest
     - SS latest
     - FF earliest
     - FF latest
   * - base
     - ``core_clk``
     - 261.9
     - 317.0
     - 163.9
     - 203.4
   * - base
     - ``ahb_hclk``
     - 55.0
     - 63.8
     - 35.9
     - 42.7
   * - final
     - ``core_clk``
     - 256.0
     - 308.0
     - 163.8
     - 205.0
   * - final
     - ``ahb_hclk``
     - 53.5
     - 63.7
     - 34.9
     - 41.6


Resets
======

Every flop resets synchronously. ``core_rst_n`` is asynchronous at the pin
and enters the core domain through a two-flop synchronizer. ``ahb_hresetn``
must be deasserted on an ``ahb_hclk`` edge, as AHB-Lite requires, and resets
the AHB-Lite slave directly. Each reset also reaches the other domain through
a synchronizer there.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Reset
     - Minimum low time
     - What it resets
   * - ``core_rst_n``
     - 20 ``core_clk`` cycles and 8 ``ahb_hclk`` cycles (20 ns at the
       nominal clocks)
     - The whole core domain, then the SRAM clear sweep of 256 ``core_clk``
       cycles. Books, tables and implied levels are lost.
   * - ``ahb_hresetn``
     - 4 ``ahb_hclk`` cycles and 12 ``core_clk`` cycles (5 ``ahb_hclk``
       cycles, 12.5 ns, at the nominal clocks)
     - The AHB-Lite slave and the core half of the crossing. Books, tables,
       registers and both streams are kept.

The resets need no order of release. Either can be asserted and released
alone, also while an access crosses between the clocks, and both can be
asserted together. After ``core_rst_n`` is released, ``upd_ready`` stays low
until the clear sweep has ended, and the slave answers ERROR to core-domain
addresses until FABRIC_STATUS bit 1 has returned to 0. The slave takes an
access in the first ``ahb_hclk`` cycle after ``ahb_hresetn`` rises. The
effects are given in full in the YARDANG-MBP specification, sections Resets
and SRAM clear sweep, and the cases where the resets meet transfers in the
YARDANG-MBP interface specification, section Where requests meet.


Port timing
===========

Budgets and loads
-----------------

The block was signed off with these external delays, each counted from the
mean clock arrival at the registers, so that the block's insertion delay is
not part of them. Every minimum delay is 0. Inputs are driven by a
``BUFx4_ASAP7_75t_R``, clocks included. Uncertainty is 25 ps for setup and
8 ps for hold on both clocks, with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 16 12

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Load (fF)
   * - ``upd_valid``, ``upd_data``, ``upd_ready``
     - ``core_clk``
     - 340
     - 340
     - 2
   * - ``pub_ready``, ``pub_valid``, ``pub_data``
     - ``core_clk``
     - 425
     - 425
     - 10
   * - AHB-Lite (``ahb_*``)
     - ``ahb_hclk``
     - 1100
     - 1100
     - 5
   * - ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 424
     - 424
     - 5
   * - Every port in scan shift (10 ns)
     - both
     - 3000
     - 3000
     - 5

``core_rst_n`` is bounded at 847 ps from its pin to the first synchronizer
stage and has no hold check. ``ahb_hresetn`` has one core period more than
its 1100 ps budget (1947 ps) into the core-domain synchronizer of the
crossing.

The mean clock arrival at the registers differs between the revisions,
because each has its own tree. The clocks check of each sign-off run gives:

.. list-table:: Mean clock arrival at the registers (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Revision
     - ``core_clk`` SS
     - ``core_clk`` FF
     - ``ahb_hclk`` SS
     - ``ahb_hclk`` FF
   * - base (sign-off run 9)
     - 294.7
     - 181.9
     - 65.1
     - 39.3
   * - final (sign-off run F3)
     - 281.3
     - 179.7
     - 64.8
     - 38.6

Timing from the views
---------------------

``make interface-timing`` reads each corner's Liberty back in OpenSTA, with
the clocks propagated at 20 ps transition on every input and the loads above
on the outputs. All times are in ps from the clock edge at the block's clock
pin. Setup and hold are the worst over the interface's timed inputs, and
clock to output is the latest (SS) and the earliest (FF) over its outputs.
The views are those written at commit 437906c from route run 11 and final
route run 5.

.. list-table:: Base, views of route run 11 (ps)
   :header-rows: 1
   :widths: 18 12 10 10 10 10 10 10 10

   * - Interface
     - Clock
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Output SS latest
     - Output FF earliest
     - Budget
   * - Update
     - ``core_clk``
     - -15.7
     - -36.9
     - 210.0
     - 140.4
     - 493.8
     - 270.4
     - 340
   * - Publish
     - ``core_clk``
     - 11.3
     - -10.0
     - 229.3
     - 142.5
     - 558.3
     - 245.4
     - 425
   * - AHB-Lite
     - ``ahb_hclk``
     - 52.5
     - 24.1
     - 21.4
     - 18.6
     - 293.6
     - 93.2
     - 1100
   * - ``core_rst_n``
     - ``core_clk``
     - -226.4
     - -145.6
     - none
     - none
     -
     -
     - 424
   * - ``ahb_hresetn``
     - ``ahb_hclk``
     - 245.0
     - 126.8
     - 10.7
     - 10.7
     -
     -
     - 1100
   * - Scan (``scan_in``, ``scan_out``)
     - ``core_clk``
     - -92.9
     - -76.0
     - 217.4
     - 144.8
     - 528.0
     - 222.0
     - 424

.. list-table:: Final revision, views of final route run 5 (ps)
   :header-rows: 1
   :widths: 18 12 10 10 10 10 10 10 10

   * - Interface
     - Clock
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Output SS latest
     - Output FF earliest
     - Budget
   * - Update
     - ``core_clk``
     - 33.0
     - -18.0
     - 159.0
     - 123.6
     - 424.3
     - 243.7
     - 340
   * - Publish
     - ``core_clk``
     - 55.2
     - 10.6
     - 174.0
     - 127.2
     - 564.2
     - 247.5
     - 425
   * - AHB-Lite
     - ``ahb_hclk``
     - 45.1
     - 19.8
     - 12.7
     - 14.3
     - 292.8
     - 93.6
     - 1100
   * - ``core_rst_n``
     - ``core_clk``
     - -206.2
     - -137.1
     - none
     - none
     -
     -
     - 424
   * - ``ahb_hresetn``
     - ``ahb_hclk``
     - 253.6
     - 137.6
     - 11.0
     - 11.7
     -
     -
     - 1100
   * - Scan (``scan_in``, ``scan_out``)
     - ``core_clk``
     - -43.2
     - -57.0
     - 204.2
     - 138.6
     - 527.4
     - 224.8
     - 424

Two of the sixteen scan chains start on ``ahb_hclk`` flops. Their
``scan_in`` pins have setup of -11.5 ps and hold of 54.4 ps at SS on that
clock in the base's views, and -11.0 ps and 54.8 ps in the final revision's.

A budget and a view figure compare through the mean clock arrival L. With
the period P, the budget D and the uncertainties, the margins are
P - 25 - setup - (L + D) for input setup, P - 25 + L - D - latest for output
setup, L - hold - 8 for input hold and earliest - L - 8 for output hold. For
the base's update inputs at SS, whose setup is -15.7 ps, the view accepts
data up to 847 - 25 + 15.7 = 837.7 ps after the clock edge at the pin, and
the budget lets the neighbour take 294.7 + 340 = 634.7 ps, which leaves
203.0 ps.

.. list-table:: Margins against the budgets (ps)
   :header-rows: 1
   :widths: 20 12 17 17 17 17

   * - Interface
     - Revision
     - Input setup, SS
     - Output setup, SS
     - Input hold, FF
     - Output hold, FF
   * - Update
     - base
     - 203.0
     - 282.9
     - 33.5
     - 80.5
   * - Update
     - final
     - 167.7
     - 339.0
     - 48.1
     - 56.0
   * - Publish
     - base
     - 91.0
     - 133.4
     - 31.4
     - 55.5
   * - Publish
     - final
     - 60.5
     - 114.1
     - 44.5
     - 59.8
   * - AHB-Lite
     - base
     - 1257.4
     - 1146.5
     - 12.7
     - 45.9
   * - AHB-Lite
     - final
     - 1265.1
     - 1147.0
     - 16.3
     - 47.0

These margins are worked by hand from the view figures and the mean
arrivals above. Sign-off runs 9 and F3 timed the same paths on the layouts
themselves.

Some ports have no arc in the views. ``scan_en`` is held at 0 in the
functional mode, so its timing is in the shift SDC alone. The inputs that the
block never reads (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]`` and the
reserved bits ``upd_data[116:96]``) have none either. The views also time
``ahb_hresetn`` into the core-domain synchronizer as an ordinary ``core_clk``
input (setup -132.3 ps and hold 222.3 ps at SS in the base's views,
-27.2 ps and 140.7 ps in the final revision's), because the model writer
leaves out the exceptions of the crossing. At the chip, that path is a
crossing and should be bounded as in the block's own constraints.


Power
=====

The supply pins are straps on M9 that run from y = 1.071 to 156.609 um: 11
for ``VDD`` and 11 for ``VSS``, each 1.6 um wide at a pitch of 21.6 um, with
a ``VSS`` strap 3.2 um west of each ``VDD`` strap (``VDD`` centres at x =
10.22 um and every 21.6 um after it). The chip's grid must reach every strap,
as section Abstract under Outline and pins describes. Inside the block the
grid has M1 and M2 rails, M5 and M6 straps that cross the macros' M4 supply
pins, M7 straps, and an M8 and M9 mesh that carries power alone.

The sign-off runs measured this static IR drop against a limit of 3% on
each rail:

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Base (sign-off run 9)
     - Final (sign-off run F3)
   * - ``VDD``
     - 2.33% (16.3 mV)
     - 2.46% (17.2 mV)
   * - ``VSS``
     - 2.39% (16.7 mV)
     - 2.43% (17.0 mV)

The analysis holds every M9 strap at the ideal supply and takes the power
of the testbench's workload at TT. That is 146.2 mW in both revisions, and
the final revision's workload switches the conflation enable at each
checkpoint. The 28 macros take 133.9 mW of it in the base and 133.8 mW in
the final revision. This is their typical Liberty power plus the
specification's estimate, which adds 1.2 mW to each 256x64 macro, 2.0 mW
to each 256x128 and 0.8 mW to the 256x32 (38.8 mW for the 28). The chip's
own drop to the straps adds to the block's, so the chip's share of the
supply budget must allow for the block's worst drop, 2.46% on ``VDD`` in
the final revision.


Registers
=========

Tables are loaded and status is read through the AHB-Lite slave. The
address map, the reset values and the transfer rules (word transfers only,
ERROR reasons, wait states across the crossing) are given in the YARDANG-MBP
interface specification, sections AHB-Lite slave and Address map. The
conflation enable of the final revision is CONTROL bit 0 at 0x0104, and
implied-only conflation, from release 1.2 on, is CONTROL bit 1.
REVISION at 0x010C tells the revisions apart and gives the ECO level of the
metal layers (see ECO resources below).


ECO resources
=============

From release 1.1 on, both revisions carry islands of spare cells, so that a
late change can be made on metal and vias alone. The islands are placed by
the flow and are not in the RTL. Every island holds the same 18 LVT cells:
four INVx1, two BUFx2, two NAND2x1, two NOR2x1, one AOI21x1, one OAI21x1,
one XOR2x1, two SDFHx1 flops, one ICGx1 clock gate, one TIEHIx1 and one
TIELOx1. Every spare input is tied to the island's tie-low cell and every
output is open. The spare flops are on the ``core_clk`` tree, with D, SI and
SE tied low and QN open, and the spare clock gate has its clock pin tied
low. No unused spare is on a scan chain. Instance names are
``spare_<island>_<cell>_<index>``, for example ``spare_band_3_nand2_1``.

.. list-table:: Islands of release 1.1
   :header-rows: 1
   :widths: 34 16 50

   * - Where
     - Islands
     - Names
   * - South band, every 40 um along its middle line
     - 6
     - ``band_0`` to ``band_5``
   * - Channels between macro columns, open area, east band and the strip
       east of the dependency table, every 40 um north of the band
     - 22
     - ``channel_<channel>_<line>`` (channels 0 to 7, west to east, lines 1
       to 3 at 40, 80 and 120 um north of the band's middle line) and
       ``wide_<area>_<line>`` (the open area and the east band)
   * - Beside the publisher, the register block and the ingress unit
     - 3
     - ``publisher``, ``regs``, ``ingress``
   * - Beside the conflation buffer, final revision only
     - 1
     - ``conflate``

The base has 31 islands and the final revision 32. Every standard cell
lies within about 27 um of an island. ``make spares`` writes the list of
every spare with its island, place and nearest unit to
``build/spares/summary.txt`` and draws the islands on the layout, and
``make spares-check`` finds each listed spare in the routed layout at its
place, with its inputs tied and its outputs open.

To use a spare, an ECO cuts the inputs it needs off the island's tie-low
net, joins them to the signals of the change and joins the output to the
load. A flop needs only D and QN rewired, since its clock pin is already on
a leaf of the tree; QN is inverted, so a stage of true polarity takes one
of the island's inverters as well. The clock gate needs its clock pin wired
to a leaf net with its loads. Every change keeps the base layers, and the
routed layout's own sign-off judges it with a ``[frozen]`` table that keeps
the cells and their places.

The ECO writes a record of the spares it used, with one tab-separated row
for each wired pin: instance, island, pin and net. Nets are named as in the
DEF without its escapes, and lines that begin with ``#`` are comments.

.. code-block:: text

   spare_band_5_sdfh_0	band_5	CLK	clknet_leaf_44_core_clk
   spare_band_5_sdfh_0	band_5	D	eco_implied_only_next
   spare_regs_tiehi_0	regs	H	u_regs.gen_eco_level[0].u_tie.value

With the record given as ``SPARES_USED``, ``make spares-check`` requires
every wired pin of a used spare on its recorded net, no input of it left on
the tie net or open, and every other spare tied and open as before. A row
that names an unlisted spare or a pin the cell does not have fails. A level
bit whose net the record gives to a tie-high cell passes with its old
tie-low cell's output open. The check finds the bit by the name of its net
(``u_regs.gen_eco_level[0].u_tie.value``), so the ECO must keep that name.
``make spares`` counts and lists the used spares by island and draws them in
a colour of their own, and ``make scan-flush`` lets a used spare flop stand
on a chain, and requires it there when the record wires its SI.

REVISION reads the revision code in bits [11:8] (0 base, 1 final) and the
ECO level in bits [3:0], which reads 0 at release 1.1 and 1 in the final
revision from release 1.2 on. Each level bit is a
net from a tie-low cell, ``u_regs.gen_eco_level[N].u_tie.gen_low.u_cell``,
placed within 3 um of the tie-high cell of the ``regs`` island. A metal
change raises the level by moving a bit's net from its tie-low cell to that
tie-high cell. The RTL of such a change sets that bit's ``mbp_tie`` to 1,
so that the changed layout stays equal to its RTL.


Release 1.2 change
==================

Release 1.2 changes the final revision on metal alone. The base revision,
its layout and its views are those of release 1.1.

For software, CONTROL bit 1 (0x0104) selects implied-only conflation: with
bits 0 and 1 both 1, only implied levels are conflated and every outright
message leaves the block. The bit is 0 after a core reset, kept by an
AHB-Lite reset, and written together with bit 0. REVISION reads
0x0000_0101, the final revision at ECO level 1, so software can tell the
release 1.2 silicon from the release 1.1 one (0x0000_0100). Nothing else in
the register map, the streams or the port timing changes.

For the masks, the change adds no cell and moves none. It uses 31 spare
cells of five islands (``conflate``, ``publisher``, ``band_4``, ``band_5``
and ``regs``) and rewires 52 nets on M2 to M7. Compared with the release
1.1 GDS, the drawing layers V1 to V6 and M2 to M7 differ and M1, V7, M8, V8
and M9 do not (``make REVISION=final mask-compare``), so the change needs
new masks for M2 to M7 and V1 to V6. The ECO's record lists every spare
used with its pins and nets, the scan chain that the new flop joined
(chain 8, now 715 flops and inverting), and every changed net with its
length (``build/final/eco/eco.rpt`` and ``spares_used.tsv``).

The final revision's views of release 1.2, written at commit 82c9e5b,
compare with those of release 1.1 as follows:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Against release 1.1
   * - ``yardang_mbp.lef``, ``pin_order.csv``
     - The same files (the LEF is also the base's)
   * - ``yardang_mbp.gds``
     - New wires and vias on M2 to M7 and V1 to V6
   * - ``yardang_mbp.v``
     - The 31 used spares wired, the tie-low cell of ECO level bit 0 open
   * - ``yardang_mbp_slow.lib``, ``yardang_mbp_fast.lib``
     - Interface timing within 2 ps of release 1.1's: at SS the publish
       interface's setup margin grew from 55.2 to 57.0 ps, and every other
       figure of ``make interface-timing`` moved by 0.7 ps or less
   * - ``yardang_mbp_slow.spef``, ``yardang_mbp_fast.spef``
     - Extracted again from the changed layout, with the 52 changed nets
   * - ``yardang_mbp_func.sdc``, ``yardang_mbp_shift.sdc``
     - The same budgets and exceptions; only the register clock pin that
       the port budgets refer to is another flop of the same clock gate

The timing tables further on in these notes give release 1.1's figures
(sign-off runs 9 and F3, views of commit 437906c). The base's are unchanged
in release 1.2, and the final revision's interface timing moved as the table
above says.


Hand-off views
==============

``make handoff`` writes the views of one revision from its routed layout and
the whole sign-off run of that layout. It refuses a layout whose DEF and GDS
the sign-off report did not judge, or a report that says other than SIGNOFF
PASS or SIGNOFF OPEN. The views are built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``yardang_mbp.gds``
     - The routed and signed layout
   * - ``yardang_mbp.lef``
     - Abstract with pins, supply straps and obstructions by layer (see
       Abstract)
   * - ``yardang_mbp_slow.lib``, ``yardang_mbp_fast.lib``
     - Timing models at SS and FF, each written in a session of its own from
       the functional constraints without their port drivers
   * - ``yardang_mbp.v``
     - Netlist of the routed layout
   * - ``yardang_mbp_slow.spef``, ``yardang_mbp_fast.spef``
     - Parasitics of the sign-off run at SS and FF
   * - ``yardang_mbp_func.sdc``, ``yardang_mbp_shift.sdc``
     - Constraints of the functional and the shift mode
   * - ``pin_order.csv``
     - Pin order, equal to the committed copy
   * - ``handoff.txt``
     - The layout's files and sign-off verdict, the revision and the commit

The chip is timed with the Liberty views. The two SDCs are the block's own
constraints as read on the routed layout, with every port budget tied to the
register clock pin nearest the mean clock arrival at both corners. They name
the block's internal pins, so they apply to this netlist alone. With the
netlist and the SPEF of each corner they time the block flat, in either mode,
as sign-off did, and they state the budgets and exceptions behind the views.
The functional SDC also sets the port drivers and loads of the table above.

To rebuild the views of a revision, route it and run the whole sign-off
(``make signoff``, or with ``REVISION=final``), then ``make handoff`` and
``make interface-timing``. The tools behind each step are listed in the
project's Tools notes, section Hand-off views.


Estimates and unchecked items
=============================

* The fakeram macros have typical Liberty views only, which are timed with a
  10% derate in place of the corners. Every timing figure that passes
  through a macro, its clock pin included, is an estimate.
* The macro power in the power and IR-drop analyses is the macros' typical
  Liberty power plus the specification's estimate, so both are estimates.
* The views hold no power data, and the abstract holds no antenna data.
* The chip-level route took every pin straight out to the nearest edge,
  and no chip route over the block on M8 or M9 was tried. No chip GDS with
  the block was merged and checked for DRC. The abstract has no cut
  layers.
* The views leave out the bounds of the crossing (see Timing from the
  views), and no view covers the shift mode.
* The margins against the budgets above were worked by hand from the views.
* The final revision's worst hold slack at FF is +7.8 ps in sign-off run
  F3. It ends at the data input ``wd_in[63]`` of the macro in
  ``u_level_pipe.gen_bank[10]``. The base's is +5.8 ps in sign-off run 9,
  at the data input ``wd_in[81]`` of the mirror macro
  ``u_mirror.u_mirror_bid_0``. Both rest on the typical-only macro views.
* The release runs of release 1.1 (commit 860bdb1) found every step up to
  the views up to date, so they judged the same DEFs as sign-off runs 9 and
  F3 (sha256 0acf13cce2f5 and 95cbebf6ef6d). Both gave SIGNOFF PASS with
  their figures held to the record.
* The route check finds no gcell edge short of tracks at the end of the
  global route of route run 11 or of final route run 5.
