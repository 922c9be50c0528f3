==============================
YARDANG-MBP integration notes
==============================

YARDANG-MBP builds market-by-price books with implied spread levels. It takes
decoded outright updates on a 128-bit valid/ready stream on its west edge,
publishes changed outright and implied levels on a second 128-bit stream on
its east edge, and is loaded and read over a 32-bit AHB-Lite slave on its
south edge. It is one flat hard block in ASAP7 with 28 fakeram macros. Its
core clock (``core_clk``) runs at 1.18 GHz (847 ps) or, in the faster
grade, at 1.25 GHz (800 ps), and its fabric clock (``ahb_hclk``) at
400 MHz. The gateway carries four copies, one for each product group. Every
copy is the same layout, so one set of views serves all four.

The figures in these notes come from the signed layouts of release 1.5, and
each table names the run behind it. Release 1.5 synthesizes and lays out
both revisions anew from the repaired RTL, with the core clock at 800 ps,
in the outline of release 1.0 and with its pins, pin order and macro
places. The base's layout has DEF sha256 f28f6d3c4ed5 and the final
revision's 8430f1a8dbc3. The base's ECO added 7 cells for its three ends
under 6 ps of hold, and the final revision's 3 cells for its 30 (each
ECO's ``eco.rpt``). Both layouts were built from an empty build folder at
commit 812a25d and signed off, with their figures recorded, by one call of
``make signoff SIGNOFF_RECORD=--record`` in a fresh clone
(``runs/release_1_5.rst``). Both sign-off runs gave SIGNOFF PASS in all four
modes, and the project's own checks passed on the same layouts.

The views of each revision were written by ``make release-one`` from the
layout that its sign-off run judged, at a clean commit that their record
(``handoff.txt``) names: 75aace0 for the base and fd251e6 for the final
revision. The outline, the pins and the pin order are those of release 1.0.
The abstract (``yardang_mbp.lef``) is one file for both revisions, and it is
byte for byte the abstract of releases 1.1 to 1.4 (sha256 30ee9d15b6de).
The GDS, the netlist, the parasitics and the Liberty views are new in both
revisions, because every layer was laid out again. One part is signed at
two grades, and the Liberty views serve both. The hand-off carries the
constraints of each mode in a file of its own: ``yardang_mbp_func.sdc`` for
``func`` (847 ps, the main mode), ``yardang_mbp_func_1250.sdc`` for
``func_1250`` (800 ps), ``yardang_mbp_shift.sdc`` for scan shift and
``yardang_mbp_capture.sdc`` for scan capture.

For the chip, release 1.5 changes two behaviours that software sees
(FABRIC_STATUS right after an AHB-Lite reset, and the first implied latency
of a leg change behind other updates), adds the scan capture mode with its
ATPG clock grouping, and changes timing, cells and power figures. On the
testbench's workload at TT the sign-off runs give 56.60 mW for the base and
56.55 mW for the final revision at 1.18 GHz, against 56.64 and 56.66 mW at
release 1.4, and ``make power-1250`` gives 57.25 and 57.29 mW at 1.25 GHz.
The base has 47,366 standard cells on 7,780.3 um2 (47,230 and 7,727.9 um2
at release 1.4) and the final revision 50,555 on 8,366.7 um2 (50,887 and
8,345.4 um2). Registers, reset values and REVISION are those of release
1.4. Section Release 1.5 changes gives the details.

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

In the release runs of release 1.5 it passed on the abstracts of both
revisions, which are the same file, with 22 of 22 straps joined, 0 markers,
394 of 394 nets routed and nothing over an obstruction, in 0.3 s on four
threads. An abstract written from the
same DEFs by the recipe of release 1.0 failed with no grid built, 0 of 22
straps joined and 394 chip wires over its obstructions, as ``make
abstract-route-broken`` requires. The check is described in the run record
Chip-level route of the abstract.

Pin order
---------

The pin order is committed as ``doc/pin_order.csv``. ``make pin-order``
writes it again from the routed DEF, and sign-off fails when the rebuilt copy
differs from the committed one. Both revisions give the same file, because
the layouts of both take their pins from this file rather than placing them
themselves. The pins of both release 1.5 layouts therefore stand where
release 1.0 put them, and the views of both carry the committed copy. The
final revision's sign-off also compares its outline, pins and pin order with
the base's layout, and found no change.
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
both clock pins take the tester's 100 MHz clock together. In scan capture
they take it too, but ATPG must pulse ``core_clk`` and ``ahb_hclk`` in
separate capture patterns, never both in one, because the paths between the
two domains have no hold check there (their trees' insertion delays differ
by about 200 ps at SS). ``scan_en`` is timed in shift from its 3 ns budget,
so the tester may change it at any point of that budget. One tree reaches all
registers and the 28 SRAM clock pins of ``core_clk`` from its pin. For
balancing with the neighbours, ``make clock-tree`` gives these figures of
``core_clk`` from the pin to its sinks, as late arrivals of the rising edge
with the 5% derate. They come from the check's own runs on the release 1.5
layouts of both revisions, each after its ECO, in the fresh-clone sign-off
at commit 812a25d. The period does not enter the tree, so the figures hold
at both grades.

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
     - 319.9
     - 281.1
     - 300.0
     - 38.8
   * - base
     - TT
     - 238.7
     - 210.1
     - 222.3
     - 28.6
   * - base
     - FF
     - 193.4
     - 167.4
     - 179.1
     - 26.0
   * - final
     - SS
     - 333.7
     - 293.7
     - 313.8
     - 40.0
   * - final
     - TT
     - 249.4
     - 217.6
     - 233.0
     - 31.8
   * - final
     - FF
     - 201.7
     - 173.8
     - 187.6
     - 28.0

The targets are at most 380 ps of insertion delay and 60 ps of skew at every
corner. The check extracts the clock nets itself. The final revision's tree
drives 11,554 sinks (11,526 registers and 28 SRAM clock pins) through 114
clock gates, against the base's 10,570 sinks (10,542 and 28) and 106 gates.
Release 1.5 added 145 flops of the walker and one clock gate to both
revisions.
Release 1.1's trees had 85 and 77 gates. The 28 gates added in release 1.3
are the SRAM wrappers' own, one beside each macro, and the tree balances
each SRAM clock pin behind its gate with the registers. Over both revisions
the SRAM pins arrive from 20.1 ps before to 10.2 ps after the register mean
at SS, and from 13.0 ps before to 7.5 ps after it at FF.

The Liberty views carry the tree as clock tree path arcs on each clock pin,
with early and late derates, which a chip-level tree builder can read. At
20 ps transition on the pin, ``make interface-timing`` reads these
insertion delays from the release 1.5 views (base at commit 75aace0, final
at fd251e6). It reads the same figures with the SDC of either grade.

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
     - 260.9
     - 309.4
     - 161.1
     - 194.8
   * - base
     - ``ahb_hclk``
     - 52.2
     - 59.6
     - 34.3
     - 39.0
   * - final
     - ``core_clk``
     - 269.9
     - 323.2
     - 167.2
     - 202.2
   * - final
     - ``ahb_hclk``
     - 51.3
     - 58.5
     - 33.7
     - 38.2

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

The block is signed off at two grades on one layout, ``func`` with
``core_clk`` at 847 ps and ``func_1250`` at 800 ps, with these external
delays. Each is counted from the mean clock arrival at the port registers,
so that the block's insertion delay is not part of them. The stream and
AHB-Lite delays are the same at both grades. Every minimum delay is 0. Inputs are driven by a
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
     - 424 (``func``), 400 (``func_1250``)
     - 424 (``func``), 400 (``func_1250``)
     - 5
   * - Every port in scan shift and capture (10 ns)
     - both
     - 3000
     - 3000
     - 5

``core_rst_n`` is bounded at one core period (847 or 800 ps) from its pin
to the first synchronizer stage and has no hold check. ``ahb_hresetn`` has
one core period more than its 1100 ps budget (1947 or 1900 ps) into the
core-domain synchronizer of the crossing. The paths between the two clocks
are bounded at one core period in each grade.

The mean clock arrival at the port registers differs between the revisions,
because each has its own tree, and the period does not change it. The clocks
check of each sign-off run gives it over the 381 port registers of
``core_clk`` in the base, the 416 in the final revision and the 108 of
``ahb_hclk`` in both, with the same figures in ``func`` and ``func_1250``:

.. list-table:: Mean clock arrival at the port registers (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Revision
     - ``core_clk`` SS
     - ``core_clk`` FF
     - ``ahb_hclk`` SS
     - ``ahb_hclk`` FF
   * - base (sign-off at 812a25d)
     - 285.7
     - 176.1
     - 61.7
     - 37.3
   * - final (sign-off at 812a25d)
     - 298.7
     - 183.4
     - 60.8
     - 36.7

Timing from the views
---------------------

``make interface-timing`` reads each corner's Liberty back in OpenSTA, with
the clocks propagated at 20 ps transition on every input and the loads above
on the outputs, once with the SDC of each grade. All times are in ps from
the clock edge at the block's clock pin. Setup and hold are the worst over
the interface's timed inputs, and clock to output is the latest (SS) and the
earliest (FF) over its outputs. The views are those of release 1.5, written
by the release runs at commit 75aace0 (base) and fd251e6 (final revision).
The Liberty views hold the block's arcs, which the period does not change,
so both grades read the same figures from them, and only the budgets of
``core_rst_n`` and the scan ports follow the grade.

.. list-table:: Base, views of commit 75aace0 (ps)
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
     - -15.4
     - -30.6
     - 214.7
     - 140.9
     - 486.4
     - 263.4
     - 340
   * - Publish
     - ``core_clk``
     - 7.4
     - -6.9
     - 201.8
     - 128.3
     - 528.0
     - 247.3
     - 425
   * - AHB-Lite
     - ``ahb_hclk``
     - 49.8
     - 21.8
     - 7.6
     - 12.5
     - 237.2
     - 92.9
     - 1100
   * - ``core_rst_n``
     - ``core_clk``
     - -218.7
     - -135.7
     - none
     - none
     -
     -
     - 424, 400
   * - ``ahb_hresetn``
     - ``ahb_hclk``
     - 181.5
     - 98.6
     - -14.5
     - -0.5
     -
     -
     - 1100
   * - Scan (``scan_in``, ``scan_out``)
     - ``core_clk``
     - -89.3
     - -70.9
     - 206.2
     - 138.8
     - 489.7
     - 215.3
     - 424, 400

.. list-table:: Final revision, views of commit fd251e6 (ps)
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
     - 12.3
     - -20.5
     - 228.2
     - 149.5
     - 515.4
     - 279.9
     - 340
   * - Publish
     - ``core_clk``
     - -31.5
     - -21.5
     - 222.2
     - 133.3
     - 522.4
     - 256.6
     - 425
   * - AHB-Lite
     - ``ahb_hclk``
     - 52.1
     - 23.4
     - 6.0
     - 11.7
     - 253.0
     - 93.9
     - 1100
   * - ``core_rst_n``
     - ``core_clk``
     - -225.1
     - -141.6
     - none
     - none
     -
     -
     - 424, 400
   * - ``ahb_hresetn``
     - ``ahb_hclk``
     - 209.0
     - 112.2
     - -1.2
     - 5.1
     -
     -
     - 1100
   * - Scan (``scan_in``, ``scan_out``)
     - ``core_clk``
     - -104.1
     - -81.0
     - 228.7
     - 148.7
     - 487.5
     - 222.9
     - 424, 400

Two of the sixteen scan chains start on ``ahb_hclk`` flops. Their
``scan_in`` pins have setup of -6.6 ps and hold of 50.3 ps at SS on that
clock in the base's views, and -5.7 ps and 48.3 ps in the final revision's.

A budget and a view figure compare through the mean clock arrival L. With
the period P, the budget D and the uncertainties, the margins are
P - 25 - setup - (L + D) for input setup, P - 25 + L - D - latest for output
setup, L - hold - 8 for input hold and earliest - L - 8 for output hold. For
the base's update inputs at SS, whose setup is -15.4 ps, the view accepts
data up to 847 - 25 + 15.4 = 837.4 ps after the clock edge at the pin, and
the budget lets the neighbour take 285.7 + 340 = 625.7 ps, which leaves
211.7 ps. At 800 ps the same sum leaves 164.7 ps. The hold margins do not
depend on the period, and the AHB-Lite margins depend on the fabric clock
alone.

.. list-table:: Margins against the budgets (ps)
   :header-rows: 1
   :widths: 14 10 13 13 13 13 12 12

   * - Interface
     - Revision
     - Input setup, SS, 847 ps
     - Input setup, SS, 800 ps
     - Output setup, SS, 847 ps
     - Output setup, SS, 800 ps
     - Input hold, FF
     - Output hold, FF
   * - Update
     - base
     - 211.7
     - 164.7
     - 281.3
     - 234.3
     - 27.2
     - 79.3
   * - Update
     - final
     - 171.0
     - 124.0
     - 265.3
     - 218.3
     - 25.9
     - 88.5
   * - Publish
     - base
     - 103.9
     - 56.9
     - 154.7
     - 107.7
     - 39.8
     - 63.2
   * - Publish
     - final
     - 129.8
     - 82.8
     - 173.3
     - 126.3
     - 42.1
     - 65.2
   * - AHB-Lite
     - base
     - 1263.5
     - 1263.5
     - 1199.5
     - 1199.5
     - 16.8
     - 47.6
   * - AHB-Lite
     - final
     - 1262.1
     - 1262.1
     - 1182.8
     - 1182.8
     - 17.0
     - 49.2

These margins are worked out from the view figures and the mean arrivals
above by those formulas. The sign-off runs timed the same paths on the
layouts themselves, in both functional modes.

Some ports have no arc in the views. ``scan_en`` is held at 0 in the
functional modes, so its timing is in the shift SDC alone. The inputs that
the block never reads (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]`` and
the reserved bits ``upd_data[116:96]``) have none either. The views also
time ``ahb_hresetn`` into the core-domain synchronizer as an ordinary
``core_clk`` input (setup -108.9 ps and hold 204.1 ps at SS in the base's
views, -91.2 ps and 196.9 ps in the final revision's), because the model
writer leaves out the exceptions of the crossing. At the chip, that path is
a crossing and should be bounded as in the block's own constraints.


Power
=====

The supply pins are straps on M9 that run from y = 1.071 to 156.609 um: 11
for ``VDD`` and 11 for ``VSS``, each 1.6 um wide at a pitch of 21.6 um, with
a ``VSS`` strap 3.2 um west of each ``VDD`` strap (``VDD`` centres at x =
10.22 um and every 21.6 um after it). The chip's grid must reach every strap,
as section Abstract under Outline and pins describes. Inside the block the
grid has M1 and M2 rails, M5 and M6 straps that cross the macros' M4 supply
pins, M7 straps, and an M8 and M9 mesh that carries power alone.

The sign-off runs of release 1.5 measured this static IR drop against a
limit of 3% on each rail:

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Base (sign-off at 812a25d)
     - Final (sign-off at 812a25d)
   * - ``VDD``
     - 1.04% (7.3 mV)
     - 0.99% (6.9 mV)
   * - ``VSS``
     - 1.03% (7.2 mV)
     - 0.94% (6.6 mV)

The analysis holds every M9 strap at the ideal supply and takes the power
of the testbench's workload at TT and 1.18 GHz, 56.60 mW in the base and
56.55 mW in the final revision, whose workload switches the conflation
enable at each checkpoint. The 28 macros take 48.83 mW of it in the base
and 48.55 mW in the final revision. The 90 mW goal is judged on this
figure.

The power at 1.25 GHz comes from ``make power-1250``, which runs the
sign-off's power step with the power mode ``func_1250`` and the workload's
core clock at 800 ps. It was run on both signed layouts
(``runs/release_1_5.rst``).
Part of the workload follows the 2.5 ns fabric clock, so at 800 ps it has
more core cycles than at 847 ps, and its length falls by 3.5% rather than by
the 5.5% of the period. The 1.25 GHz figures are therefore measured, not
scaled from the 1.18 GHz ones. ``scripts/power_groups.py`` splits each
run's power by group:

.. list-table:: Workload power at TT by group (mW)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Group
     - Base, 1.18 GHz
     - Base, 1.25 GHz
     - Final, 1.18 GHz
     - Final, 1.25 GHz
   * - Macro clock pins
     - 6.11
     - 6.35
     - 5.87
     - 6.16
   * - Macro other pins and leakage
     - 3.92
     - 3.93
     - 3.88
     - 3.90
   * - Macro estimates
     - 38.80
     - 38.80
     - 38.80
     - 38.80
   * - Clock tree buffers
     - 2.35
     - 2.48
     - 2.36
     - 2.49
   * - Clock gates
     - 0.07
     - 0.08
     - 0.08
     - 0.08
   * - Registers and lockup latches
     - 3.37
     - 3.55
     - 3.52
     - 3.71
   * - Hold buffers
     - 0.16
     - 0.17
     - 0.17
     - 0.18
   * - Other logic
     - 1.82
     - 1.90
     - 1.86
     - 1.96
   * - Total (``power_mw``)
     - 56.60
     - 57.25
     - 56.55
     - 57.29
   * - Workload length (ns)
     - 30,006.6
     - 28,966.6
     - 31,549.1
     - 30,454.1

The 1.18 GHz columns come from the fresh-clone sign-off at commit 812a25d,
and the 1.25 GHz columns from ``make power-1250`` on the same layouts, built
byte for byte in the project's build folder. The faster clock adds 0.65 mW
in the base and 0.74 mW in the final revision, most of it in the clock tree,
the registers and the macros' clock pins.

The macro figures are estimates. The macro model charges 1.345 pJ for each
edge at a macro's clock pin, and from release 1.3 on a pin sees an edge only
in a cycle that uses its port (Release 1.3 changes). The data pins and
leakage come from the typical Liberty view as well. The specification's
estimate then adds 1.2 mW to each 256x64 macro, 2.0 mW to each 256x128 and
0.8 mW to the 256x32 (38.8 mW for the 28) whatever the macro does, which is
about two thirds of the block's power. The chip's own drop to the straps
adds to the block's, so the chip's share of the supply budget must allow
for the block's worst drop, 1.04% on ``VDD`` in the base. At release 1.2
the worst drop was 2.46% (``runs/release_1_3.rst``).


Registers
=========

Tables are loaded and status is read through the AHB-Lite slave. The
address map, the reset values and the transfer rules (word transfers only,
ERROR reasons, wait states across the crossing) are given in the YARDANG-MBP
interface specification, sections AHB-Lite slave and Address map. The
conflation enable of the final revision is CONTROL bit 0 at 0x0104, and
implied-only conflation, from release 1.2 on, is CONTROL bit 1.
REVISION at 0x010C tells the revisions apart and gives the ECO level of the
metal layers (see ECO resources below). Release 1.4 keeps the map, the reset
values and the REVISION values of releases 1.2 and 1.3: 0x0000_0000 in the
base and 0x0000_0101 in the final revision.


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

.. list-table:: Islands of both revisions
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
place, with its inputs tied and its outputs open. From release 1.3 on every
spare is unused, because the change of release 1.2 is built from the RTL.
On the signed layouts of release 1.5 the check found all 558 spares of the
base and all 576 of the final revision in place, tied and open.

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
ECO level in bits [3:0], which reads 0 in the base and 1 in the final
revision from release 1.2 on. Each level bit is the net of a tie cell,
``u_regs.gen_eco_level[N].u_tie``, placed within 3 um of the tie-high cell
of the ``regs`` island (0.16 to 0.65 um on the release 1.5 layouts). A bit
that reads 0 comes from a tie-low cell (``gen_low.u_cell``). A metal change
raises the level by moving a bit's net from its tie-low cell to the
island's tie-high cell. The RTL of such a change sets that bit's
``mbp_tie`` to 1, so that the changed layout stays equal to its RTL.
Release 1.2 raised bit 0 of the final revision that way. From release 1.3
on the RTL sets it, so the final revision's bit 0 comes from a tie-high cell of
its own (``u_regs.gen_eco_level[0].u_tie.gen_high.u_cell``) and the
island's tie-high cell is free again.


Release 1.5 changes
===================

Release 1.5 repairs two faults in both revisions and adds a timed scan
capture mode. Each revision was laid out once more, in the release 1.0
outline, pins, pin order and macro places, and signed off at both grades
and in four modes: ``func``, ``func_1250``, ``shift`` and ``capture``.

* FABRIC_STATUS bits 0 and 1 now follow the core through an AHB-Lite reset,
  so the first read after one shows the core's state. It read 0x0000_0001
  (core in reset) with the core up. The read keeps its one wait state.
* The walker reads the dependency word of every update at I1 while it has
  no other work, not of one update in three cycles. A leg change one to
  three cycles behind an update without walker work reaches the first
  implied message of its first dependent spread in 10 or 11 cycles again,
  12 where the bank slot rule holds it a cycle, against 14 to 18 before.
  The workload figures and every other latency and rate are unchanged.
* Scan capture is timed (``yardang_mbp_capture.sdc``). ATPG must pulse one
  of ``core_clk`` and ``ahb_hclk`` in each capture pattern (Clocks). In
  shift, ``scan_en`` is now timed from its pin, which has a buffer of its
  own.

Registers, reset values and every software-visible rule but those two
repairs are those of release 1.4. REVISION reads as before, because its ECO
level counts metal-only changes and release 1.5 lays out every layer again,
so software cannot tell a release 1.5 part from a release 1.4 part by
REVISION.

.. list-table:: Release 1.4 and release 1.5
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Base, 1.4
     - Base, 1.5
     - Final, 1.4
     - Final, 1.5
   * - Worst setup at SS, 847 ps (ps)
     - +73.9
     - +55.0
     - +48.3
     - +44.0
   * - Worst setup at SS, 800 ps (ps)
     - +50.9
     - +28.2
     - +25.3
     - +21.0
   * - Worst hold at FF, every mode (ps)
     - +5.3
     - +6.4
     - +8.4
     - +7.6
   * - Workload power at TT, 1.18 GHz (mW)
     - 56.64
     - 56.60
     - 56.66
     - 56.55
   * - Workload power at TT, 1.25 GHz (mW)
     - 57.29
     - 57.25
     - 57.26
     - 57.29
   * - Standard cells (no fill, decap or tap)
     - 47,230
     - 47,366
     - 50,887
     - 50,555
   * - Standard-cell area (um2)
     - 7,727.9
     - 7,780.3
     - 8,345.4
     - 8,366.7
   * - Hold buffers
     - 2,618
     - 2,224
     - 3,128
     - 2,444
   * - SLVT share of the signed netlist
     - 10.5%
     - 13.0%
     - 13.5%
     - 16.0%
   * - Clock insertion delay and skew at SS (ps)
     - 300.9, 32.8
     - 319.9, 38.8
     - 327.3, 33.1
     - 333.7, 40.0
   * - Static IR drop, worse rail
     - 1.04%
     - 1.04%
     - 0.90%
     - 0.99%

The release 1.4 columns come from its fresh-clone sign-off at commit
f8e08b1 and the release 1.5 columns from the one at commit 812a25d, with
the power at 1.25 GHz from ``make power-1250``, the hold buffers counted by
``scripts/hold_buffers.py``, the SLVT share by ``make vt-share-routed`` and
the tree by ``make clock-tree`` on the signed layouts. Setup at 800 ps is
lower in both revisions, in the base at ``pub_ready`` into the output
register, while the hold buffers fell and the SLVT share rose. Both stay
within their limits.

The views compare with those of release 1.4 as follows:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Against release 1.4
   * - ``yardang_mbp.lef``, ``pin_order.csv``
     - The same files, in both revisions
   * - ``yardang_mbp.gds``, ``yardang_mbp.v``
     - New on every layer, from the repaired RTL with the ``scan_en`` pin
       buffer
   * - ``yardang_mbp_slow.lib``, ``yardang_mbp_fast.lib``
     - New timing (Clocks and Port timing above), which serves both grades,
       with every margin against the port budgets positive at both
   * - ``yardang_mbp_slow.spef``, ``yardang_mbp_fast.spef``
     - Extracted from the new layouts
   * - ``yardang_mbp_func.sdc``, ``yardang_mbp_func_1250.sdc``
     - The same budgets and exceptions, read on the new layouts
   * - ``yardang_mbp_shift.sdc``
     - ``scan_en`` is no longer held by case analysis, so its change is
       timed
   * - ``yardang_mbp_capture.sdc``
     - New. Scan capture with ``scan_en`` at 0, one clock pulsed in each
       pattern, and the paths between the clocks bounded at 10 ns without
       hold

Release 1.4 changes
===================

Release 1.4 adds a 1.25 GHz grade to both revisions. Each revision has one
layout, signed off in three modes: ``func`` with ``core_clk`` at 847 ps
(1.18 GHz), which stays the main mode, ``func_1250`` at 800 ps (1.25 GHz),
and ``shift``. Both functional modes come from the block's one functional
SDC, in which the core period also sets the half-period delays of the test
ports and ``core_rst_n`` and the one-period bounds of the reset and the
crossing (Port timing). The stream and AHB-Lite budgets and the fabric
clock are those of release 1.3.

To close the faster grade, synthesis and every repair of the flow work
against 800 ps, and the ECO repairs every hold end under 6 ps, 1 ps over
the 5 ps hold goal. The outline, the pins, the pin order, the macro
places, the tree's bounds, the spare islands and the scan structure are
those of release 1.3. So are the RTL, the testbench, the registers and the
REVISION values, and software needs no change.

The release 1.3 layouts missed 800 ps by 6.1 ps (base) and 12.7 ps (final)
at SRAM address and write data pins and, in the final revision, in the
status counters. The release 1.4 layouts meet it with room, and their
worst setup ends at SS are no longer logic but ``scan_in[14]`` into the
fabric domain, whose bound the insertion delay limits (Estimates and
unchecked items). The repairs at 800 ps sized cells and swapped them to
SLVT, and the faster cells cost hold buffers, more than half of them before
SRAM inputs (1,808 of 2,618 in the base, 1,813 of 3,128 in the final
revision). Power at 1.18 GHz rose by 0.10 mW in the base and 0.21 mW in the
final revision.

.. list-table:: Release 1.3 and release 1.4
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Base, 1.3
     - Base, 1.4
     - Final, 1.3
     - Final, 1.4
   * - Worst setup at SS, 847 ps (ps)
     - +40.9
     - +73.9
     - +34.3
     - +48.3
   * - Worst setup at SS, 800 ps (ps)
     - -6.1
     - +50.9
     - -12.7
     - +25.3
   * - Worst hold at FF (ps)
     - +6.4
     - +5.3
     - +5.7
     - +8.4
   * - Workload power at TT, 1.18 GHz (mW)
     - 56.54
     - 56.64
     - 56.45
     - 56.66
   * - Workload power at TT, 1.25 GHz (mW)
     - not measured
     - 57.29
     - not measured
     - 57.26
   * - Standard cells (no fill, decap or tap)
     - 45,787
     - 47,230
     - 49,816
     - 50,887
   * - Standard-cell area (um2)
     - 7,579.1
     - 7,727.9
     - 8,282.9
     - 8,345.4
   * - Hold buffers
     - 1,239
     - 2,618
     - 2,777
     - 3,128
   * - SLVT share of the signed netlist
     - 10.0%
     - 10.5%
     - 6.8%
     - 13.5%
   * - Static IR drop, worse rail
     - 0.95%
     - 1.04%
     - 0.87%
     - 0.90%

The release 1.3 columns come from its fresh-clone sign-off at commit
843a87a, except the setup at 800 ps, which the sign-off's timing gave on
the same layouts with the configuration of commit 908bcf6, and the SLVT
share, counted by ``scripts/vt_share.py`` (``runs/release_1_4.rst``,
sections Release 1.3 at 800 ps and Route run 1). No power at 1.25 GHz was
measured on them. The release 1.4 columns come from the fresh-clone
sign-off at commit f8e08b1, with the power at 1.25 GHz from ``make
power-1250`` (Power), the hold buffers counted by
``scripts/hold_buffers.py`` and the SLVT share by ``make vt-share-routed``
on the signed netlists. The SLVT limit is 35%.

The views compare with those of release 1.3 as follows:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Against release 1.3
   * - ``yardang_mbp.lef``, ``pin_order.csv``
     - The same files, in both revisions
   * - ``yardang_mbp.gds``
     - New on every layer
   * - ``yardang_mbp.v``
     - Synthesized and laid out again at 800 ps, with more SLVT cells and
       hold buffers
   * - ``yardang_mbp_slow.lib``, ``yardang_mbp_fast.lib``
     - New timing (Clocks and Port timing above), which serves both grades,
       with every margin against the port budgets positive at both
   * - ``yardang_mbp_slow.spef``, ``yardang_mbp_fast.spef``
     - Extracted from the new layouts
   * - ``yardang_mbp_func.sdc``, ``yardang_mbp_shift.sdc``
     - The same budgets and exceptions, read on the new layouts
   * - ``yardang_mbp_func_1250.sdc``
     - New. The constraints of the 1.25 GHz grade, which differ from those
       of ``func`` only in the core period and what follows from it


Release 1.3 changes
===================

Release 1.3 lays out both revisions anew from their RTL to take back power
and cells that the function does not need. Three changes make the
difference:

* Each SRAM wrapper clocks its macro through a clock gate of its own
  (``mbp_clock_gate``, an ICG cell beside the macro). The gate is enabled by
  the macro's port enable or by the clear sweep after a core reset, and held
  open in scan shift, so a macro's clock pin sees an edge only in a cycle
  that uses its port.
* Hold is repaired to a margin of 9 ps, with no padding of ends that
  already meet it.
* The scan chains are dealt out again leaf by leaf once the clock tree
  stands, so that few scan hops cross between clock leaves and need hold
  buffers.

The outline, the pins, the pin order, the macro places and the abstract stay
as they were. Function, registers and REVISION values are those of release
1.2. In the final revision the CONTROL bit 1 logic, which release 1.2 wired
from spare cells, is now synthesized from the RTL, and ECO level bit 0 is a
tie-high cell of the RTL. No software change is needed.

.. list-table:: Release 1.2 and release 1.3
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Base, 1.2
     - Base, 1.3
     - Final, 1.2
     - Final, 1.3
   * - Workload power at TT (mW)
     - 146.18
     - 56.54
     - 146.23
     - 56.45
   * - Of it, the macros' clock pins (mW)
     - 88.92
     - 6.09
     - 88.93
     - 5.85
   * - Of it, the 28 macros in all (mW)
     - 133.9
     - 48.8
     - 133.8
     - 48.6
   * - Standard cells (no fill, decap or tap)
     - 50,823
     - 45,787
     - 55,430
     - 49,816
   * - Standard-cell area (um2)
     - 7,980.8
     - 7,579.1
     - 8,762.0
     - 8,282.9
   * - Hold buffers
     - 6,666
     - 1,239
     - 8,646
     - 2,777
   * - Worst setup at SS (ps)
     - +48.1
     - +40.9
     - +37.6
     - +34.3
   * - Worst hold at FF (ps)
     - +5.8
     - +6.4
     - +7.8
     - +5.7
   * - Static IR drop, worse rail
     - 2.39%
     - 0.95%
     - 2.46%
     - 0.87%

The release 1.2 columns are the figures of its signed layouts as the record
of release 1.3 gives them (``runs/release_1_3.rst``, sections Power of
release 1.2 and Route run 2). The release 1.3 columns come from the
fresh-clone sign-off at commit 843a87a, with the power split by
``scripts/power_groups.py``. Most of the saving is at the macros' clock
pins. The rest is mainly read data that release 1.2's macro models toggled
at every idle edge, an artefact of those models (``runs/release_1_3.rst``,
Route run 1). The saving is what the macro model charges for each edge at a
macro's clock pin, 1.345 pJ whether or not the port is enabled. A macro with
an internally gated clock would save less.

Its views kept the abstract, the pin order and the constraints of release
1.2, and its GDS, netlist, parasitics and Liberty views were new.


Release 1.2 change
==================

Release 1.2 changed the final revision on metal alone, on the release 1.1
layout (final route run 5). The base revision, its layout and its views
were those of release 1.1. Releases 1.3 and 1.4 carry the same function,
synthesized from the RTL into their new layouts, so what this section says
of spares, masks and views holds for release 1.2 alone.

For software, CONTROL bit 1 (0x0104) selects implied-only conflation: with
bits 0 and 1 both 1, only implied levels are conflated and every outright
message leaves the block. The bit is 0 after a core reset, kept by an
AHB-Lite reset, and written together with bit 0. REVISION reads
0x0000_0101, the final revision at ECO level 1, so software can tell the
release 1.2 silicon from the release 1.1 one (0x0000_0100). Nothing else in
the register map, the streams or the port timing changes.

For the masks, the change added no cell and moved none. It used 31 spare
cells of five islands (``conflate``, ``publisher``, ``band_4``, ``band_5``
and ``regs``) and rewired 52 nets on M2 to M7. Compared with the release
1.1 GDS, the drawing layers V1 to V6 and M2 to M7 differ and M1, V7, M8, V8
and M9 do not (``make REVISION=final mask-compare``), so the change needed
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

The views of releases 1.1 to 1.4 are replaced by those of release 1.5,
whose figures the tables of these notes give.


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
   * - ``yardang_mbp_func.sdc``, ``yardang_mbp_func_1250.sdc``,
       ``yardang_mbp_shift.sdc``, ``yardang_mbp_capture.sdc``
     - Constraints of the 1.18 GHz grade, the 1.25 GHz grade, scan shift
       and scan capture
   * - ``pin_order.csv``
     - Pin order, equal to the committed copy
   * - ``handoff.txt``
     - The layout's files and sign-off verdict, the revision and the commit

The chip is timed with the Liberty views, which hold the block's arcs and
serve both grades. The four SDCs are the block's own
constraints as read on the routed layout, with every port budget tied to the
register clock pin nearest the mean clock arrival at both corners. They name
the block's internal pins, so they apply to this netlist alone. With the
netlist and the SPEF of each corner they time the block flat, in any mode,
as sign-off did, and they state the budgets and exceptions behind the views.
The two functional SDCs also set the port drivers and loads of the table
above, and differ only in the core period and what follows from it.

To rebuild the views of a revision, route it and run the whole sign-off
(``make signoff``, or with ``REVISION=final``), then ``make handoff`` and
``make interface-timing``, which times the views with the SDC of each grade.
The tools behind each step are listed in the
project's Tools notes, section Hand-off views.


Estimates and unchecked items
=============================

* The fakeram macros have typical Liberty views only, which are timed with a
  10% derate in place of the corners. Every timing figure that passes
  through a macro, its clock pin included, is an estimate.
* The macro power in the power and IR-drop analyses is the macros' typical
  Liberty power plus the specification's estimate, so both are estimates.
  The saving of release 1.3 rests on the model's charge for each edge at a
  macro's clock pin. Activity comes from a run without cell delays, so
  glitch power is left out.
* The 90 mW goal is judged at 1.18 GHz alone, and the 1.25 GHz figures
  are reported beside it.
* The views hold no power data, and the abstract holds no antenna data.
* The chip-level route took every pin straight out to the nearest edge,
  and no chip route over the block on M8 or M9 was tried. No chip GDS with
  the block was merged and checked for DRC. The abstract has no cut
  layers.
* The views leave out the bounds of the crossing (see Timing from the
  views), and no view covers the scan modes. The views are written at SS
  and FF only. The sign-off timed TT as well, but no view carries it.
* The margins against the budgets above were worked out from the views,
  not timed in a chip.
* ``core_rst_n`` and the scan inputs that end in the fabric domain are
  bounded at one core period, while their half-period input delay counts
  from the reference register's late clock arrival. Their first stage
  therefore has the half period less the insertion delay, not the half
  period (YARDANG-MBP specification, Clocks, and YARDANG-MBP design review,
  Release 1.4, H2). ``scan_in[14]`` is the worst setup end of the final
  revision at SS in both grades, with +21.0 ps into
  ``u_ahb.phase_size[1]`` at 800 ps, and has +32.0 ps into
  ``u_ahb.u_reset_sync.sync_meta`` in the base, whose worst end at 800 ps
  is ``pub_ready`` into the output register (+28.2 ps). ``core_rst_n`` into
  its synchronizer has +49.7 and +34.6 ps. Every ps of added insertion
  delay at SS comes off these slacks. The sign-off's setup items are their
  check.
* The worst hold slack at FF is +6.4 ps in the base, at the scan hop
  ``u_publisher.gen_imp_entry[3].data[59]`` to
  ``u_publisher.gen_imp_entry[6].data[47]``, and +7.6 ps in the final
  revision, at ``ce_in`` of ``u_walker.u_def_table.u_macro`` from
  ``u_regs.table_index[8]``. The worst end at a macro input in the base has
  +7.7 ps (``u_mirror.u_mirror_ask_1.u_macro``). Ends at macro inputs rest
  on the typical-only macro views. Hold is the same in every mode.
* The release runs of release 1.5 (commit 75aace0 for the base, fd251e6
  for the final revision) found every step up to the views up to date, so
  they judged the same DEFs as the sign-off runs (sha256 f28f6d3c4ed5 and
  8430f1a8dbc3). Their ``signoff run --release`` gave SIGNOFF PASS, with 30
  and 31 checks passed and the 21 recorded figures of each held to the
  record.
* The route check finds no gcell edge short of tracks at the end of the
  global route of either release 1.5 layout.
