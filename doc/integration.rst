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

Every figure in these notes comes from the base revision's route run 7
(commit a2cb592) and sign-off run 6 on it, unless another run is named. The
release 1.0 layout of the base is route run 9, which sign-off run 8 and the
release run passed at commit 084fe37, and whose views ``make handoff`` wrote
at that commit. Its pins, outline and macros are those of route run 7, but
its clock tree, hold buffers and timing differ, and the detailed figures
below have not yet been measured again on it. The final revision is not
signed off (its clock slew at TT is open), and its views have not been
built.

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
       (address 0x0104), which resets to 0.
     - ``make REVISION=final handoff``, views in ``build/final/handoff``

Take the final revision where the exchange operator has approved conflated
feeds, and the base revision otherwise. The base is also the fallback if the
final revision does not sign off. In the final revision, conflation is off
after every core reset until software writes 1 to CONTROL bit 0. The rules
of conflation are given in the YARDANG-MBP specification, section Publish
conflation in the final revision.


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

The abstract blocks M1 to M9 over the whole block, so nothing of the chip is
routed across it. The chip's wires meet the signal pins at the die edge and
the supply straps on M9.

Pin order
---------

The pin order is committed as ``doc/pin_order.csv``. ``make pin-order``
writes it again from the routed DEF, and sign-off fails when the rebuilt copy
differs from the committed one. Both revisions give the same file, because
the final revision's layout takes its pins from this file rather than placing
them itself. It starts with comment lines (``#``) that say how it was made,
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
with the 5% derate:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Insertion delay (ps)
     - Earliest sink (ps)
     - Register mean (ps)
     - Skew (ps)
   * - SS
     - 316.5
     - 279.8
     - 295.4
     - 36.6
   * - TT
     - 238.6
     - 207.8
     - 220.6
     - 30.8
   * - FF
     - 196.9
     - 167.8
     - 178.6
     - 29.0

The targets are at most 380 ps of insertion delay and 60 ps of skew at every
corner. The check extracts the clock nets itself. With sign-off run 6's
parasitics, which add the via resistance, the same check gives 327.1, 249.7
and 206.9 ps of insertion delay and 37.8, 32.5 and 29.7 ps of skew.

The Liberty views carry the tree as clock tree path arcs on each clock pin,
with early and late derates, which a chip-level tree builder can read. At
20 ps transition on the pin they give 256.5 to 307.2 ps for ``core_clk`` and
55.3 to 61.4 ps for ``ahb_hclk`` at SS, and 162.3 to 197.0 ps and 35.2 to
39.8 ps at FF.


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
crossing. Sign-off run 6 put the mean clock
arrival at the registers at 282.3 ps (SS) and 175.4 ps (FF) for ``core_clk``,
and at 64.1 ps and 38.6 ps for ``ahb_hclk``.

Timing from the views
---------------------

``make interface-timing`` reads each corner's Liberty back in OpenSTA, with
the clocks propagated at 20 ps transition on every input and the loads above
on the outputs. All times are in ps from the clock edge at the block's clock
pin. Setup and hold are the worst over the interface's timed inputs, and
clock to output is the latest (SS) and the earliest (FF) over its outputs.

.. list-table::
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
     - -7.8
     - -27.4
     - 181.8
     - 128.4
     - 448.8
     - 249.4
     - 340
   * - Publish
     - ``core_clk``
     - 32.2
     - 10.0
     - 191.3
     - 126.2
     - 543.8
     - 244.1
     - 425
   * - AHB-Lite
     - ``ahb_hclk``
     - 40.5
     - 18.7
     - 9.1
     - 13.3
     - 250.8
     - 93.3
     - 1100
   * - ``core_rst_n``
     - ``core_clk``
     - -214.3
     - -137.8
     - none
     - none
     -
     -
     - 424
   * - ``ahb_hresetn``
     - ``ahb_hclk``
     - 209.8
     - 104.6
     - -32.8
     - -12.9
     -
     -
     - 1100
   * - Scan (``scan_in``, ``scan_out``)
     - ``core_clk``
     - -73.0
     - -64.9
     - 202.6
     - 134.9
     - 524.0
     - 212.7
     - 424

Two of the sixteen scan chains start on ``ahb_hclk`` flops, and their
``scan_in`` pins have setup of -13.7 ps (SS) and hold of 52.5 ps (SS) on that
clock.

A budget and a view figure compare through the mean clock arrival L. With
the period P, the budget D and the uncertainties, the margins are
P - 25 - setup - (L + D) for input setup, P - 25 + L - D - latest for output
setup, L - hold - 8 for input hold and earliest - L - 8 for output hold. For
the update inputs at SS, the view accepts data up to 847 - 25 + 7.8 =
829.8 ps after the clock edge at the pin, and the budget lets the neighbour
take 282.3 + 340 = 622.3 ps, which leaves 207.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Interface
     - Input setup, SS
     - Output setup, SS
     - Input hold, FF
     - Output hold, FF
   * - Update
     - 207.5
     - 315.5
     - 39.0
     - 66.0
   * - Publish
     - 82.5
     - 135.5
     - 41.2
     - 60.7
   * - AHB-Lite
     - 1270.4
     - 1188.3
     - 17.3
     - 46.7

These margins (ps) are worked by hand from the view figures and the mean
arrivals above. Sign-off run 6 timed the same paths on the layout itself.

Some ports have no arc in the views. ``scan_en`` is held at 0 in the
functional mode, so its timing is in the shift SDC alone. The inputs that the
block never reads (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]`` and the
reserved bits ``upd_data[116:96]``) have none either. The views also time
``ahb_hresetn`` into the core-domain synchronizer as an ordinary ``core_clk``
input (setup -32.9 ps, hold 146.6 ps at SS), because the model writer leaves
out the exceptions of the crossing. At the chip, that path is a crossing and
should be bounded as in the block's own constraints.


Power
=====

The supply pins are straps on M9 that run from y = 1.071 to 156.609 um: 11 for
``VDD`` and 11 for ``VSS``, each 1.6 um wide at a pitch of 21.6 um, with a
``VSS`` strap 3.2 um west of each ``VDD`` strap (``VDD`` centres at
x = 10.22 um and every 21.6 um after it). The chip's grid must reach every
strap. Inside the block the grid has M1 and M2 rails, M5 and M6 straps that
cross the macros' M4 supply pins, M7 straps, and an M8 and M9 mesh that
carries power alone.

Sign-off run 6 measured a static IR drop of 2.33% on ``VDD`` (16.3 mV) and
2.30% on ``VSS``, against a limit of 3% on each rail. The analysis holds
every M9 strap at the ideal supply and takes 1.2 mW for each 256x64 macro,
2.0 mW for each 256x128 and 0.8 mW for the 256x32, 38.8 mW for the 28. The
power of the testbench's workload was 145.7 mW at TT. The chip's own drop to
the straps adds to the block's, so the chip's share of the supply budget must
allow for the 2.33%.


Registers
=========

Tables are loaded and status is read through the AHB-Lite slave. The
address map, the reset values and the transfer rules (word transfers only,
ERROR reasons, wait states across the crossing) are given in the YARDANG-MBP
interface specification, sections AHB-Lite slave and Address map. The
conflation enable of the final revision is CONTROL bit 0 at 0x0104.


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
     - Abstract with pins, supply straps and obstructions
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
* The macro power in the IR-drop analysis is the specification's estimate,
  so the IR drop is an estimate too.
* The views hold no power data, and the abstract holds no antenna data.
* No chip-level route or grid has been tried against the abstract. Its
  obstructions cover M1 to M9 over the whole block, the area of the M9 supply
  straps included.
* The views leave out the bounds of the crossing (see Timing from the
  views), and no view covers the shift mode.
* The margins against the budgets above were worked by hand from the views.
* The global route of route run 7 ends 8 tracks over the router's derated
  capacity, which stays open for the base revision, although the detailed
  route has no violation and DRC is clean.
* The final revision's views have not been built yet, and it is not
  signed off.
