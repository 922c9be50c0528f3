===========
Release 1.4
===========

Release 1.4 adds a 1.25 GHz grade (``core_clk`` at 800 ps, mode
``func_1250``) to both revisions, on one layout per revision that is
signed off in ``func``, ``func_1250`` and ``shift``. The testbench is the
locked one of release 1.2, so function, registers, REVISION values and the
cycle counts stay as they are. This record starts with the release 1.3
layouts timed at 800 ps, written before any release 1.4 layout.

Release 1.3 at 800 ps
---------------------

Both signed release 1.3 layouts (DEF ff7cc52c3b43 and 85b4fecf3cbd) were
timed by the sign-off alone (``signoff run --only timing``, each with its
own ``--out``) with the configuration of commit 908bcf6, which holds the
new mode. Parasitics were extracted afresh by that run. Slacks are in ps.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Mode
     - Base setup SS
     - Base hold FF
     - Final setup SS
     - Final hold FF
     - Base setup TT
     - Final setup TT
   * - ``func`` (847 ps)
     - +40.9
     - +6.4
     - +34.3
     - +5.7
     - +143.6
     - +143.5
   * - ``func_1250`` (800 ps)
     - -6.1
     - +6.4
     - -12.7
     - +5.7
     - +116.5
     - +96.5
   * - ``shift``
     - +532.6
     - +6.4
     - +609.5
     - +5.7
     - +622.3
     - +673.4

Only setup at SS fails, at 2 ends in the base and 9 in the final revision.
Every other check of the timing group passed, the clock checks included.
``scripts/grade_classes.py`` sorts every setup end of the SS table into the
classes below (failing ends, worst slack in ps). An end at a register's
scan input counts as a scan input. The scan inputs that end in the fabric
domain count as crossings.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Base
     - Final
   * - Publish ready into the output registers
     - 0, 34.1
     - 0, 2.0
   * - Update inputs and ready
     - 0, 161.1
     - 0, 189.8
   * - Same-side insert loop (L2 result)
     - 0, 62.7
     - 0, 32.2
   * - Mirror buffer and forwarding
     - 0, 45.6
     - 0, 11.3
   * - Implied lanes
     - 0, 32.8
     - 0, 3.5
   * - Macro clock gate enables
     - 0, 62.0
     - 0, 49.0
   * - Macro read data
     - 0, 46.9
     - 0, 12.3
   * - Macro address, data and enables
     - 2, -6.1
     - 3, -10.6
   * - Crossing between core_clk and ahb_hclk
     - 0, 19.8
     - 0, 51.4
   * - Scan inputs in the functional mode
     - 0, 167.3
     - 0, 142.0
   * - Status counters
     - 0, 44.5
     - 6, -12.7
   * - Publish outputs
     - 0, 77.5
     - 0, 64.5
   * - Other, u_walker
     - 0, 25.2
     - 0, 10.7
   * - Other, u_publisher
     - 0, 104.0
     - 0, 15.1
   * - Other, gen_conflation
     - -, -
     - 0, 25.3

The status counters (``u_regs``) fail in the final revision only, where their
32-bit increment runs through 25 cells after the first bit. The same
counters have +44.5 ps in the base. Of the 153 final ends under +20 ps, 101
run from ``pub_ready`` into the conflation buffer's output registers.

Worst 20 paths
--------------

``scripts/grade_paths.tcl`` reads the sign-off's DEF and SS parasitics of
each layout, times it at 800 ps and lists the worst end of each of the 20
worst paths. Levels count the cells after the launching register, hold
buffers included, and wire is the distance from each driver to its next
pin along x and y. The clock columns are the arrival at the launching and
at the capturing clock pin, in ps.

Base revision:

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 6 6 6 7 7

   * - Slack
     - From
     - To
     - Levels
     - Wire, um
     - Fan-out
     - Launch clock
     - Capture clock
   * - -6.1
     - ``u_walker.gen_set[1].event_1_index[0]$_DFF_P_/QN``
     - ``u_walker.u_def_table.u_macro/addr_in[2]``
     - 21
     - 53
     - 9
     - 314.9
     - 277.3
   * - -3.2
     - ``u_walker.gen_set[1].event_1_index[0]$_DFF_P_/QN``
     - ``u_walker.u_def_table.u_macro/addr_in[1]``
     - 23
     - 90
     - 9
     - 314.9
     - 277.3
   * - 6.8
     - ``u_walker.gen_set[1].event_1_index[0]$_DFF_P_/QN``
     - ``u_walker.u_def_table.u_macro/addr_in[7]``
     - 22
     - 57
     - 16
     - 314.9
     - 277.3
   * - 19.8
     - ``scan_in[14]``
     - ``u_ahb.phase_size[1]$_SDFF_PP0_/SI``
     - 1
     - 45
     - 1
     - 0.0
     - 57.5
   * - 21.6
     - ``u_walker.gen_set[1].event_1_index[0]$_DFF_P_/QN``
     - ``u_walker.u_def_table.u_macro/addr_in[0]``
     - 21
     - 51
     - 9
     - 314.9
     - 277.3
   * - 25.2
     - ``u_walker.gen_set[0].group_above[0]$_SDFFE_PP0P_/QN``
     - ``u_walker.gen_set[0].found_index[0]$_SDFF_PP0_/D``
     - 18
     - 36
     - 20
     - 315.5
     - 275.9
   * - 25.5
     - ``u_walker.gen_set[0].group_above[0]$_SDFFE_PP0P_/QN``
     - ``u_walker.gen_set[0].found_index[2]$_SDFF_PP0_/D``
     - 16
     - 30
     - 20
     - 315.5
     - 275.8
   * - 27.9
     - ``u_walker.gen_set[0].group_above[0]$_SDFFE_PP0P_/QN``
     - ``u_walker.gen_set[0].found_index[1]$_SDFF_PP0_/D``
     - 19
     - 36
     - 20
     - 315.5
     - 275.9
   * - 32.8
     - ``u_mirror.a_ask[32]$_SDFF_PP0_/QN``
     - ``u_lane_ask.s4_price_00[31]$_SDFF_PP0_/D``
     - 19
     - 18
     - 4
     - 321.3
     - 278.9
   * - 32.9
     - ``u_walker.gen_set[0].group_above[0]$_SDFFE_PP0P_/QN``
     - ``u_walker.gen_set[0].found_index[3]$_SDFF_PP0_/D``
     - 18
     - 35
     - 20
     - 315.5
     - 275.8
   * - 33.3
     - ``scan_in[15]``
     - ``u_ahb.phase_addr[6]$_SDFF_PP0_/SI``
     - 1
     - 4
     - 1
     - 0.0
     - 57.2
   * - 33.3
     - ``core_rst_n``
     - ``u_core_reset_sync.sync_meta$_DFF_P_/D``
     - 1
     - 18
     - 1
     - 0.0
     - 273.0
   * - 34.1
     - ``pub_ready``
     - ``u_publisher.pub_data[113]$_SDFFE_PP0P_/D``
     - 7
     - 163
     - 14
     - 0.0
     - 272.2
   * - 34.1
     - ``pub_ready``
     - ``u_publisher.pub_data[116]$_SDFFE_PP0P_/D``
     - 7
     - 161
     - 14
     - 0.0
     - 272.2
   * - 34.7
     - ``pub_ready``
     - ``u_publisher.pub_data[72]$_SDFFE_PP0P_/D``
     - 9
     - 142
     - 15
     - 0.0
     - 276.7
   * - 37.1
     - ``u_walker.gen_set[1].group_above[11]$_SDFFE_PP0P_/QN``
     - ``u_walker.gen_set[1].found_index[0]$_SDFF_PP0_/D``
     - 19
     - 30
     - 15
     - 315.5
     - 270.0
   * - 37.6
     - ``pub_ready``
     - ``u_publisher.pub_data[75]$_SDFFE_PP0P_/D``
     - 8
     - 156
     - 13
     - 0.0
     - 275.2
   * - 39.4
     - ``u_mirror.b_bid[44]$_SDFF_PP0_/QN``
     - ``u_lane_ask.s4_price_10[31]$_SDFF_PP0_/D``
     - 16
     - 30
     - 7
     - 324.6
     - 270.6
   * - 40.4
     - ``u_walker.gen_set[1].group_above[11]$_SDFFE_PP0P_/QN``
     - ``u_walker.gen_set[1].found_index[3]$_SDFF_PP0_/D``
     - 18
     - 24
     - 15
     - 315.5
     - 270.0
   * - 43.1
     - ``pub_ready``
     - ``u_publisher.gen_output_stage.u_skid_gate.u_icg/ENA``
     - 4
     - 99
     - 5
     - 0.0
     - 184.1

Final revision:

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 6 6 6 7 7

   * - Slack
     - From
     - To
     - Levels
     - Wire, um
     - Fan-out
     - Launch clock
     - Capture clock
   * - -12.7
     - ``u_regs.gen_counter[3].count[0]$_SDFF_PP0_/QN``
     - ``u_regs.gen_counter[3].count[31]$_SDFF_PP0_/D``
     - 25
     - 38
     - 5
     - 290.8
     - 246.3
   * - -10.6
     - ``u_mirror.gen_side[0].head[0]$_SDFFE_PP0P_/QN``
     - ``u_mirror.u_mirror_bid_0.u_macro/wd_in[90]``
     - 13
     - 147
     - 29
     - 286.7
     - 247.5
   * - -8.1
     - ``u_regs.gen_counter[3].count[0]$_SDFF_PP0_/QN``
     - ``u_regs.gen_counter[3].count[30]$_SDFF_PP0_/D``
     - 24
     - 38
     - 5
     - 290.8
     - 246.3
   * - -7.9
     - ``u_regs.gen_counter[0].count[0]$_SDFF_PP0_/QN``
     - ``u_regs.gen_counter[0].count[31]$_SDFF_PP0_/D``
     - 25
     - 36
     - 5
     - 291.9
     - 245.4
   * - -3.8
     - ``u_regs.gen_counter[6].count[0]$_SDFF_PP0_/QN``
     - ``u_regs.gen_counter[6].count[31]$_SDFF_PP0_/D``
     - 25
     - 22
     - 5
     - 288.7
     - 243.5
   * - -2.9
     - ``u_regs.gen_counter[10].count[1]$_SDFF_PP0_/QN``
     - ``u_regs.gen_counter[10].count[31]$_SDFF_PP0_/D``
     - 26
     - 44
     - 5
     - 290.8
     - 247.1
   * - -1.5
     - ``u_mirror.gen_side[1].head[0]$_SDFFE_PP0P_/QN``
     - ``u_mirror.u_mirror_ask_0.u_macro/wd_in[16]``
     - 14
     - 136
     - 40
     - 289.9
     - 253.1
   * - -0.3
     - ``u_regs.gen_counter[6].count[0]$_SDFF_PP0_/QN``
     - ``u_regs.gen_counter[6].count[30]$_SDFF_PP0_/D``
     - 25
     - 22
     - 5
     - 288.7
     - 243.5
   * - -0.0
     - ``u_mirror.gen_side[0].head[0]$_SDFFE_PP0P_/QN``
     - ``u_mirror.u_mirror_bid_0.u_macro/wd_in[29]``
     - 13
     - 141
     - 29
     - 286.7
     - 247.5
   * - 0.1
     - ``u_mirror.gen_side[1].head[0]$_SDFFE_PP0P_/QN``
     - ``u_mirror.u_mirror_ask_0.u_macro/wd_in[17]``
     - 14
     - 128
     - 40
     - 289.9
     - 253.1
   * - 1.5
     - ``u_walker.gen_set[0].found_index[0]$_SDFF_PP0_/QN``
     - ``u_walker.u_dep_table.u_macro/addr_in[2]``
     - 17
     - 131
     - 7
     - 293.5
     - 249.4
   * - 2.0
     - ``pub_ready``
     - ``gen_conflation.u_conflate.pub_data[93]$_SDFFE_PP0P_/D``
     - 10
     - 166
     - 20
     - 0.0
     - 240.4
   * - 2.7
     - ``pub_ready``
     - ``gen_conflation.u_conflate.pub_data[91]$_SDFFE_PP0P_/D``
     - 10
     - 166
     - 20
     - 0.0
     - 240.4
   * - 2.7
     - ``pub_ready``
     - ``gen_conflation.u_conflate.pub_data[86]$_SDFFE_PP0P_/D``
     - 10
     - 165
     - 20
     - 0.0
     - 240.3
   * - 2.8
     - ``u_regs.gen_counter[10].count[1]$_SDFF_PP0_/QN``
     - ``u_regs.gen_counter[10].count[30]$_SDFF_PP0_/D``
     - 25
     - 42
     - 5
     - 290.8
     - 247.1
   * - 2.9
     - ``pub_ready``
     - ``gen_conflation.u_conflate.pub_data[69]$_SDFFE_PP0P_/D``
     - 10
     - 164
     - 20
     - 0.0
     - 240.4
   * - 3.0
     - ``pub_ready``
     - ``gen_conflation.u_conflate.pub_data[71]$_SDFFE_PP0P_/D``
     - 10
     - 163
     - 20
     - 0.0
     - 240.5
   * - 3.0
     - ``pub_ready``
     - ``gen_conflation.u_conflate.pub_data[75]$_SDFFE_PP0P_/D``
     - 10
     - 163
     - 20
     - 0.0
     - 240.4
   * - 3.2
     - ``pub_ready``
     - ``gen_conflation.u_conflate.pub_data[79]$_SDFFE_PP0P_/D``
     - 10
     - 163
     - 20
     - 0.0
     - 240.5
   * - 3.2
     - ``pub_ready``
     - ``gen_conflation.u_conflate.pub_data[89]$_SDFFE_PP0P_/D``
     - 10
     - 163
     - 20
     - 0.0
     - 240.5

Causes and fixes
----------------

Into the macros. Every failing macro end is an address or write data pin.
The launching registers are clocked 290 to 325 ps after the edge, and the
macro's clock pin 38 to 45 ps before them, as the tree balances the gated
SRAM pins to the early side of the registers' mean. The path then has the
macro's 55 ps setup with its 10% derate. The base's definition table
address carries two hold buffers that the macro's 50 ps hold needed. The
final's mirror write data (``head`` to ``wd_in``) crosses 130 to 150 um from
the coalescing buffer to the bid and ask copy 0 macros through a select of
six entries with a fan-out of 29 to 40. Fix: repair against 800 ps from
placement on, which buffers and sizes these paths that the 847 ps flow never
saw failing. Expected slack at SS: 0 to +10 ps. Clocking the SRAM pins
earlier, which would take hold buffers off their inputs, would cost these
paths setup, so it does not pay at 800 ps.

Status counters. Logic depth, 25 cells in 37 um of wire. Synthesis at
800 ps sees these ends at its own period and can build a shorter
increment, and the repair sizes what remains. Expected: over +10 ps.

``pub_ready``. Wire and fan-out. The pin is on the east edge and the output
registers of the publisher or conflation buffer sit up to 165 um away
behind ten levels with a fan-out of 20. The input budget is 425 ps in
absolute time, so the grade takes 47 ps from the logic behind it. Fix: the
flow's repair at 800 ps, which buffers the ready's tree. Expected: +5 ps or
more. A registered ready would change the port's cycle and is not used.

Lanes, walker and mirror forwarding. No failing end, the worst at +3.5 ps
(final lane, ``s4_quantity`` to ``s5_push``). The repair at 800 ps covers them.

The same-side insert loop (+62.7 and +32.2), the macro clock gates' enables
(+62.0 and +49.0), the update ports (+161.1 and +189.8), the crossing and the
scan inputs keep their margin at 800 ps and need no change.

Hold does not depend on the period, so it stays as in release 1.3 (+6.4 and
+5.7 ps at FF) until the layout changes. Synthesis with the 800 ps
constraints of commit 908bcf6 reports a worst slack of -98.6 ps by ideal
clocks and fan-out wires (-96.6 ps at 847 ps in release 1.3), with 38,557
cells in the base.

Route run 1
-----------

Both revisions were synthesized and laid out anew with ``MBP_CORE_PERIOD``
at 800 ps (commit 908bcf6 on), so that synthesis, the floorplan's repair,
the tree stage's repair and the global route stage's repair all worked to
the faster grade. Nothing else changed: outline, pins, pin order, macro
places, tree settings, margins (5 ps setup, 9 ps hold) and the spare
islands are release 1.3's. The base took its eight threads and the final
revision its four, side by side, and ``make eco`` took 9.4 and 10.4 minutes
from the synthesized netlists, the sign-off's extraction included. A fresh clone of commit 4112a00 built both again and gave the same
routed DEF byte for byte (sha256 2d9513ccbd76 for the base).

.. list-table:: The flow's own estimate, worst setup at SS at 800 ps (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Base
     - Final
   * - Synthesis (ideal clocks, fan-out wires)
     - -98.6
     - not read
   * - Placement, before the tree
     - -50.1
     - -65.1
   * - Tree stage, after repair
     - +9.2
     - +0.7
   * - Global route, after repair
     - +20.1
     - -6.4
   * - Final report on the routed layout
     - +52.4
     - +23.8

Then the sign-off's extraction of the routed layouts (``make
eco-parasitics``, the parasitics, slack and electrical checks) read, at
SS and FF:

.. list-table:: Sign-off on the routed layouts before the ECO (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Mode
     - Base setup SS
     - Base hold FF
     - Final setup SS
     - Final hold FF
   * - ``func_1250``
     - +49.3
     - +3.1
     - +25.3
     - +8.4
   * - ``func``
     - +72.3
     - +3.1
     - +48.3
     - +8.4
   * - ``shift``
     - +564.5
     - +3.1
     - +519.7
     - +8.4

Every class closed with room. The worst ends at 800 ps are no longer logic
but the scan inputs that end in the fabric domain and ``core_rst_n``, whose
bounds leave only the half period less the insertion delay (design review
H2), and then ``pub_ready``:

.. list-table:: Worst setup slack by class at 800 ps, SS (ps)
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Base, release 1.3 to 1.4
     - Final, release 1.3 to 1.4
   * - Crossing and scan inputs into the fabric domain
     - +19.8 to +49.3
     - +51.4 to +25.3
   * - ``pub_ready`` into the output registers
     - +34.1 to +55.0
     - +2.0 to +48.6
   * - Implied lanes
     - +32.8 to +61.2
     - +3.5 to +54.7
   * - Status counters
     - +44.5 to +62.0
     - -12.7 to +58.4
   * - Mirror buffer and forwarding
     - +45.6 to +65.8
     - +11.3 to +59.0
   * - Macro address, data and enables
     - -6.1 to +77.1
     - -10.6 to +62.2
   * - Macro read data
     - +46.9 to +80.0
     - +12.3 to +59.7
   * - Macro clock gate enables
     - +62.0 to +92.9
     - +49.0 to +75.1
   * - Same-side insert loop
     - +62.7 to +126.0
     - +32.2 to +96.7

The final revision's crossing class fell from +51.4 to +25.3 ps. Its worst
end is ``scan_in[14]`` into ``u_ahb.phase_size[1]``, one buffer and 46 um of
wire, whose bound counts from the core tree's reference register (H2). That
register is clocked later on the new layout, and the end keeps a 25 ps
reserve against more insertion delay.

The repairs got there by sizing and threshold swaps more than by buffers.
The tree stage resized 11,345 cells in the base (6,441 of them to another
threshold) and 16,091 in the final revision (10,633), and the SLVT share of
the routed netlists rose from 10.0% to 10.5% (base) and from 6.8% to 13.5%
(final), against the 35% limit (``make vt-share-routed``). The faster cells
cost hold buffers: 2,616 in the base (1,239 in release 1.3) and 3,128 in
the final revision (2,777), within the release goals of 3,333 and 4,323.

.. list-table:: Routed layouts before and after
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Base 1.3
     - Base 1.4
     - Final 1.3
     - Final 1.4
   * - Standard cells (no fill, decap or tap)
     - 45,787
     - 47,228
     - 49,816
     - 50,887
   * - Hold buffers
     - 1,239
     - 2,616
     - 2,777
     - 3,128
   * - of them at scan inputs
     - 382
     - 430
     - 521
     - 546
   * - of them reaching a macro input
     - 299
     - 1,806
     - 1,786
     - 1,813
   * - SLVT share of the routed netlist
     - 10.0%
     - 10.5%
     - 6.8%
     - 13.5%
   * - Row-area utilization of the synthesized netlist
     - 58.0%
     - 57.8%
     - 62.3%
     - 62.5%
   * - Global route, gcell edges over the derated capacity
     - 22
     - 12
     - 17
     - 25
   * - Gcell edges short of real tracks, router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

SRAM inputs and the tree
------------------------

In release 1.3 most of the final revision's hold buffers stood before SRAM
inputs (1,786 of 2,777), and the base had 299 there. In release 1.4 both
revisions have about 1,810. The macros need 50 ps of hold (55 ps with the
typical view's 10% derate) and the tree clocks each SRAM pin with the
registers that drive it, so an input whose driver got a faster cell or a
shorter wire from the setup repair at 800 ps now needs a buffer where it
did not before. The 800 ps paths also show why clocking the SRAM pins
earlier does not pay. Every setup end that failed first at 800 ps was an
SRAM address or write data pin, because the tree already clocks the SRAM
pins 38 to 45 ps before their driving registers at SS (worst 20 paths
above). An earlier SRAM clock would take hold buffers off these inputs and
give the same amount of setup back on the paths that bound the grade.

ECO hold margin
---------------

The base's first ECO repaired the four ends that its own timing, on the
sign-off's parasitics, read under 5 ps at FF (7 cells). The sign-off of the
result then read +4.9 ps at ``u_walker.u_def_table.u_macro/addr_in[4]``,
which the ECO had read at +5.3 ps: the ECO times with the kit's libraries
and the sign-off with its own copies, 0.4 ps apart on this end. The run
passed (SIGNOFF PASS, 29 checks, fresh clone of 4112a00) but missed the
5 ps goal by 0.1 ps. The ECO's margin is now 6 ps (commit f8e08b1). On the
same routed layout it repaired seven ends under 6 ps with 9 cells, and the
final revision, whose worst hold end is +8.4 ps, is unchanged.

Power at 1.25 GHz
-----------------

``make power-1250`` runs the sign-off's power step on the signed layout
with the power mode ``func_1250`` and the workload at an 800 ps core
period. The workload is not a fixed number of core cycles, because part of
it follows the fabric clock, so the figure is measured and not scaled.

.. list-table:: Workload power at TT (mW) and the workload's length (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Revision
     - 847 ps, mW
     - 847 ps, ns
     - 800 ps, mW
     - 800 ps, ns
   * - base
     - 56.64
     - 30,006.6
     - 57.29
     - 29,206.6
   * - final
     - 56.66
     - 31,549.1
     - 57.26
     - 30,701.6

The 847 ps figures are those of the signing runs in the fresh clone of
f8e08b1, and the 800 ps figures come from ``make power-1250`` on the same
layouts (DEF 632ac2c03bf3 and 810e012f898a). On the base's route run 1
layout before its second ECO the 800 ps figure was the same, 57.29 mW.

Sign-off of release 1.4
-----------------------

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit
f8e08b1 with an empty home folder and an empty build folder. It built both
revisions, ran the whole sign-off on each in its three modes, and then the
project's own checks on the same layouts. The base's routed layout was the
one of route run 1 (DEF 2d9513ccbd76 before the ECO), and its ECO at the
6 ps margin added 9 cells (DEF 632ac2c03bf3). The final revision's ECO found
no end under 6 ps and left its routed layout as it was (DEF 810e012f898a),
byte for byte the layout that the fresh clone of 4112a00 had signed.

.. list-table:: Sign-off of the release 1.4 layouts (ps, mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Base 1.3
     - Base 1.4
     - Final 1.3
     - Final 1.4
   * - Setup, ``func_1250``, SS
     - -6.1
     - +50.9
     - -12.7
     - +25.3
   * - Setup, ``func``, SS
     - +40.9
     - +73.9
     - +34.3
     - +48.3
   * - Setup, ``shift``, SS
     - +532.6
     - +564.5
     - +609.5
     - +519.7
   * - Hold, every mode, FF
     - +6.4
     - +5.3
     - +5.7
     - +8.4
   * - Power on the workload, 847 ps
     - 56.54
     - 56.64
     - 56.45
     - 56.7
   * - IR drop, % of the supply
     - 0.95
     - 1.04
     - 0.87
     - 0.90
   * - Clock slew at TT
     - 29.3
     - 24.7
     - 25.2
     - 26.5
   * - Standard-cell area, um2
     - 7,579.1
     - 7,727.9
     - 8,282.9
     - 8,345.4
   * - Signal wire, um
     - 609,192
     - 617,533
     - 642,841
     - 637,940
   * - Synthesized cells
     - 38,616
     - 38,529
     - 40,763
     - 41,044

The base's worst hold end is now a port input (``upd_data[117]`` into the
ingress buffer, +5.3 ps), and its macro address end ``addr_in[4]`` took a
buffer in the ECO. Every own check passed on both layouts: the clock tree
(insertion delay and skew at every corner below), scan flush, four-state
reset, floorplan and route checks, spares (all unused), macro gating on the
routed netlist, the SLVT share of the signed netlist, and for the base the
equivalence with its frozen RTL, and for the final revision its utilization
and the layout compare with the base, each with its broken case.

.. list-table:: ``make clock-tree`` on the signed layouts (ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Base insertion
     - Base skew
     - Final insertion
     - Final skew
   * - SS
     - 300.9
     - 32.8
     - 327.3
     - 33.1
   * - TT
     - 225.5
     - 25.8
     - 248.1
     - 30.2
   * - FF
     - 183.3
     - 24.5
     - 204.3
     - 30.1

Release runs
------------

Each revision's record was committed from the clone (base 1e2cfb6, final
3e1ffb9), and ``make release-one`` ran at that clean commit in the same
clone: the views with the SDC of ``func``, ``func_1250`` and ``shift``, the
interface timing of both grades at both corners, the chip-level route of
the abstract and its broken case, and ``signoff run --release``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Revision
     - Commit
     - Result
   * - base
     - 1e2cfb6
     - views name 1e2cfb6; abstract route pass, the release 1.0 abstract
       fails as it must (5 failures); SIGNOFF PASS, 30 checks, record 21 of
       21
   * - final
     - 3e1ffb9
     - views name 3e1ffb9; abstract route pass, the release 1.0 abstract
       fails as it must (5 failures); SIGNOFF PASS, 31 checks, record 21 of
       21

``.ci/run`` passed from a clean clone of commit 63ddaef in 20.6 minutes with
an empty home folder, beside the sign-off runs of the clone, and again from
a clean clone of c14cc8b, with both records and all documents, in 18.7
minutes on an otherwise idle machine. Later commits change documents only.
