First full pass: clock tree, routing, GDS and sign-off
======================================================

Four route runs took the base revision from placement to GDS, and three
whole sign-off runs judged the last three. Each run used eight threads for the
flow and four for sign-off.

Clock tree
----------

The tree is built from the southwest pin with clock wires estimated on M5
and a skew bound of 35 ps, and the constraints are read again once it
stands. The tree builder reports for route run 3::

    [INFO CTS-0901]  Latency 292.7 - 326.1 ps, skew 33.4 ps, largest slew at a register 39.3 ps, wire 38156 um

Setup met after the tree in every run (+23.6 ps at the estimate in route run
1). Hold repair after the tree inserted 8,614 buffers in route run 1 and 9,448
in route run 3, and another 2,699 after global routing. The worst hold
endpoints before repair were scan inputs (``.../SI``), because each flop's
output feeds the next flop of its chain with no logic between them.

``scripts/clock_tree.tcl`` measured the routed clock of route run 2 with
parasitics extracted from its wires. Its first version counted the clock
gates' own pins as sinks and failed the skew (178 ps at SS, the earliest pin
being a clock gate at 120 ps). A clock gate is a node of the tree, so the
check now lists the gates apart and measures the registers and SRAMs:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Registers (ps)
     - SRAMs (ps)
   * - SS
     - 297.8
     - 45.5
     - 256.9 to 297.8
     - 252.3 to 279.9
   * - TT
     - 221.5
     - 30.5
     - 191.0 to 221.5
     - 191.5 to 212.7
   * - FF
     - 181.9
     - 29.1
     - 152.8 to 181.9
     - 155.4 to 174.7

On route run 3, with the registered publish outputs, the same check gave
328.4 ps of insertion delay and 46.5 ps of skew at SS, 33.5 ps at TT and
26.8 ps at FF, within both targets.

Global route
------------

Route run 1 (macros abutting in their columns) ended global routing with 661
tracks over the router's derated capacity on 622 gcell edges, none short of
tracks, mostly horizontal in the band of cells at x = 100 to 140 um. An
attempt to give M6 a smaller reserve over the macros
(``set_global_routing_region_adjustment`` of 0.05 on each macro) cut the M6
resource from 725,097 to 632,531 tracks instead, and ended with 6,770 tracks
over, so it was dropped. The detailed router then finished route run 1 in 45
s with 16 markers, all metal spacing on M4 where two macros of a column meet::

    violation type: Metal Spacing
        srcs: net:_11185_ inst:u_level_pipe.gen_bank\[0\].u_bank.u_macro
        bbox = (18.3160, 72.5760) - (18.3400, 72.6240) on Layer M4

The lowest pin of the upper macro lies 48 nm above its edge, and the wire
into it came too close to the M4 obstruction of the macro below. The final
report's extraction refused the layout (``RCX-0577``, a net touching another
net's metal). Route run 2 leaves a gap of four M4 tracks between stacked
macros. The global route then ended with 222 tracks over the derated
capacity, and the detailed router with no marker.

Route run 3 took the RTL with the registered publish outputs (commit
9f5a81e). Its global route ended with 188 tracks over the derated capacity on
187 edges, none short of tracks, and its detailed route with no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route run 1
     - Route run 2
     - Route run 3
   * - RTL commit
     - c170a40
     - c170a40
     - 9f5a81e
   * - Tracks over the derated capacity
     - 661
     - 222
     - 188
   * - Router markers
     - 16
     - 0
     - 0
   * - Setup slack, SS (ps)
     - not reached
     - +56.9
     - +32.5
   * - Hold slack, FF (ps)
     - not reached
     - +5.7
     - +1.2
   * - Standard-cell area (um2)
     - not reached
     - 8,556
     - 8,340 (sign-off's figure)

Route run 4 took the frozen outline and a placement density of 0.62 in
place of 0.68 (commit 5a9c09a). The overflow of route run 3 sat where the
placer had packed the cells of the converging data paths, at the east corner
of the open area below the level-6 bank pair (x = 100 to 120 um). With the
lower target the placer's routability passes still raised the density to
0.64, and the global route ended with 89 tracks over the derated capacity
on 89 edges. Of the overflow in the last congestion report (93 tracks, 70
of them on M6), 41 lies over macro columns, most at x = 160 to 180 um, where
only M6 runs east and west and spreading cells cannot help, and the rest in
the rows at x = 100 to 120 um (``tools/README.rst`` quotes the router's
line).

The flow's final report gave +38.7 ps of setup and +3.5 ps of hold (+32.5
and +1.2 in route run 3), and the detailed route again ended with no
marker. The outline is the same, because the frozen ``CORE_AREA`` equals
what the floorplan script derived (route run 3 with the frozen outline gave
the same DEF as before).

The slacks of this table come from the flow's final report, with one set of
extracted parasitics for both corners.

Sign-off
--------

Sign-off run 1 on route run 2 took 59 minutes and failed four checks:

* structure: the two lockup latches and 29 unread inputs (the AHB-Lite burst
  and protection signals, ``ahb_htrans[0]`` and the reserved bits of the
  update message) were not listed;
* crossings: no crossing between the clocks was listed;
* slack: hold in the shift mode at all corners, -161 ps at SS on 43
  endpoints, from ``u_ahb.held_addr[5]`` to ``u_regs.access_addr[5]``. In
  shift both clock ports take one tester clock, so the functional crossings
  were timed as synchronous paths with 200 ps of clock skew between the
  domains;
* record: no row in ``runs/signoff.csv`` yet.

Everything else passed, among them bench, gate simulation, coverage (98.2%
of lines, 98.5% of branches), mutants (28 of 30, 16 of 20), equivalence,
timing in the functional mode (setup +68.0 ps at SS, hold +6.1 ps at FF),
clocks, electrical, routing, DRC, the grid, power (146.2 mW, 135.2 mW of it
in the macros' Liberty views) and static IR drop (2.69%, 18.85 mV).

The fixes were entries for the latches, the unread inputs and the crossings
in ``signoff/yardang_mbp.toml``, each with its reason, and, in the shift
constraints, the functional mode's bound without a hold check on the
crossings that end at D. The scan hops through the lockup latches end at SI
and keep their hold check.

Sign-off run 2 on route run 3 then found that the request and fabric-reset
synchronizers are also cleared by the core-down flag, which their entries
had not named.

Sign-off run 2 also failed setup in the shift mode by 2.57 ns, because the
new crossing exception started at the fabric clock and so took
``ahb_hresetn``'s input path into the core synchronizer under the 847 ps
bound. The exceptions now start at each clock's registers, and
``ahb_hresetn`` keeps one tester period to the core, as ``core_rst_n`` does.
A sign-off run of the timing checks and crossings on route run 3 then passed
every item. Sign-off run 2 passed everything else, with setup +33.3 ps at SS
and hold +1.9 ps at FF in the functional mode, IR drop 2.81%, and mutants 27
of 30 and 18 of 20 (the five survivors got tests afterwards).

Sign-off run 3 on route run 4 (commit 5a9c09a, with ``--record``) took 48
minutes and ended::

    SIGNOFF PASS yardang_mbp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run 1
     - Sign-off run 2
     - Sign-off run 3
   * - Setup, func, SS (ps)
     - +68.0
     - +33.3
     - +38.4
   * - Hold, func, FF (ps)
     - +6.1
     - +1.9
     - +4.8
   * - Hold, shift, worst corner (ps)
     - -161
     - +1.9
     - +4.8
   * - IR drop
     - 2.69%
     - 2.81%
     - 2.89%
   * - Power (mW)
     - 146.2
     - 146.9
     - 147.0
   * - Standard-cell area (um2)
     - 8,340
     - 8,385
     - 8,551
   * - Mutants caught
     - 28 of 30, 16 of 20
     - 27 of 30, 18 of 20
     - 30 of 30, 20 of 20

The project's own checks (``make own-checks``) on route run 4 passed, once
the floorplan check also traced the chains through ``CKINV`` cells, which
placement's repair had put on one chain net: before that fix it stopped
chain 3 after 326 flops. ``make handoff`` wrote the hand-off views of route
run 3. Not checked: the hand-off views of route run 4, and anything beyond
the sign-off command's own checks on the Liberty and LEF abstracts.
