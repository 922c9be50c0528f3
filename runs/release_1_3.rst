===========
Release 1.3
===========

Release 1.3 lays out both revisions anew, in the release 1.0 outline, pins,
pin order and macro places, to take back power and cells that the function
does not need. The testbench is release 1.2's, unchanged, so function,
registers and REVISION values stay those of release 1.2. This record starts
with the power of the release 1.2 layouts and the prediction that the plan was
made on, written before any release 1.3 layout.

Power of release 1.2
--------------------

The breakdown comes from the sign-off runs of release 1.2 (base at 25a7bf9,
final at 82c9e5b, ``runs/release_1_2.rst``), grouped by
``scripts/power_groups.py``, which reads the run's ``power/instances.tsv``,
its activity file and its macro Liberty. A macro's clock-pin power is the
clock pin's toggle rate from the activity file times the Liberty's 1.345 pJ
an edge. The macro estimates are the 1.2, 2.0 and 0.8 mW per macro of the
specification, which the sign-off adds to every macro instance whatever it
does. Hold buffers are the instances named ``hold<N>`` that the repairs
insert, and the clock tree the ``clkbuf`` cells of the tree builder.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group (TT, workload run)
     - Base, cells
     - Base, mW
     - Final, cells
     - Final, mW
   * - Macro clock pins
     - 28
     - 88.92
     - 28
     - 88.93
   * - Macro other pins and leakage
     - 28
     - 6.14
     - 28
     - 6.06
   * - Macro estimates
     - 28
     - 38.80
     - 28
     - 38.80
   * - Clock tree buffers
     - 815
     - 3.24
     - 899
     - 3.24
   * - Clock gates
     - 108
     - 0.05
     - 117
     - 0.05
   * - Registers and lockup latches
     - 10,511
     - 3.85
     - 11,494
     - 3.98
   * - Hold buffers
     - 6,666
     - 0.21
     - 8,646
     - 0.34
   * - Other logic (taps and fill at 0)
     - 84,713
     - 4.97
     - 81,125
     - 4.83
   * - Total (sign-off ``power_mw``)
     -
     - 146.18
     -
     - 146.23

The macros take 133.9 of the 146.2 mW, and two thirds of that is the clock
pin: every macro's pin toggles in every cycle, and the model charges 1.345 pJ
for each edge whether or not the port is enabled, which is
28 x 2 x 1.345 pJ x 1.18 GHz = 88.9 mW. The rest of the design, hold buffers
included, takes 12.3 mW. The hold buffers cost area and leakage rather than
power.

Prediction
----------

With a clock gate in each wrapper, a macro's clock pin toggles only in the
cycles in which its port is enabled. The port enables of each macro over the
workload run are counted by ``make macro-gating`` (``runs/macro_gating.rst``).
The other groups are taken as they are, because the gates change neither the
data pins' activity nor the logic. The 28 gates add an ICG cell each on the
ungated clock, which the prediction counts at the clock gates' present cost
per cell.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Base
     - Final
   * - Workload run, core cycles
     - 35,548
     - 37,295
   * - Port enables of the 28 macros, summed
     - 69,115
     - 68,863
   * - Mean enabled share of a macro's cycles
     - 6.94%
     - 6.59%
   * - Macro clock pins, 2 x 1.345 pJ an enable over the run (mW)
     - 6.18
     - 5.86
   * - 28 new clock gates (mW)
     - 0.02
     - 0.02
   * - Everything else, as in release 1.2 (mW)
     - 57.26
     - 57.30
   * - Predicted workload power at TT (mW)
     - 63.5
     - 63.2

The enable counts include the clear sweep of 256 cycles after the core reset,
in which every macro is enabled. The shares run from 4.1% (dependency table)
to 11.4% (bid mirrors) in the base and from 4.0% to 11.2% in the final
revision. The goal is at most 90 mW in each revision, and the result should
fall within 10% of the prediction (57.1 to 69.8 mW in the base). The saving is
what the macro model charges for an edge at its clock pin. A macro that gates
its own clock inside would save less.

Route run 1: the gates alone
----------------------------

The first layouts of release 1.3 (commit d3dba2e) took the gated RTL
through the flow of release 1.2, with the gates placed beside their macros'
clock pins (``flow/macro_gates.tcl``). The tree builder left every gate's
output within 4.3 um of its pin, put a buffer of its own behind each gate, and
balanced the gated SRAM pins with the registers (Specification, Clock
tree). The sign-off's extraction of the base (``make eco``) gave setup
+34.9 ps at SS and hold +4.1 ps at FF, and the ECO padded the one end under
5 ps with 10 cells. ``signoff run --only power`` on that layout read
56.2 mW on the workload:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group (TT, workload run)
     - Release 1.2, mW
     - Route run 1, mW
     - Change, mW
   * - Macro clock pins
     - 88.92
     - 6.09
     - -82.83
   * - Macro other pins and leakage
     - 6.14
     - 3.76
     - -2.38
   * - Macro estimates
     - 38.80
     - 38.80
     - 0
   * - Clock tree buffers
     - 3.24
     - 2.48
     - -0.76
   * - Clock gates
     - 0.05
     - 0.07
     - +0.02
   * - Registers and lockup latches
     - 3.85
     - 3.26
     - -0.59
   * - Hold buffers
     - 0.21
     - 0.23
     - +0.02
   * - Other logic
     - 4.97
     - 1.52
     - -3.45
   * - Total
     - 146.18
     - 56.22
     - -89.96

The macro clock pins came out within 1.5% of the prediction (6.09 against
6.18 mW), but the total fell 7.3 mW further than predicted, 11.5% under
63.5 mW. The difference lies in the groups that the prediction took as
unchanged. Release 1.2's macro models inverted the read data at every idle
edge, so that logic which used it late would fail, and the workload's
activity comes from those models. Every macro output therefore toggled in
some 93% of the cycles, and so did the logic that its read data fans out
to, although none of it was used. With the gates a macro sees no idle edge,
its outputs toggle only after an access, and the read data's fan-out (other
logic, -3.45 mW), the macros' output pins (-2.38 mW) and the registers that
the fan-out reaches (-0.59 mW) fall with it. The tree lost its 28 SRAM pins,
each a large load, to gates (-0.76 mW). The prediction missed these because
it took the data pins' activity from the models as a given. A real SRAM
holds its read data, so these 7 mW were an artefact of the models, and the
figure of release 1.2 was high by about as much.

The hold buffers stayed where they were: 6,244 in the base (4,093 at scan
inputs, 2,079 at functional inputs) and 9,086 in the final revision (5,211
and 3,801).

Hold buffers by cause
---------------------

We traced the hold buffers of route run 1 to the repairs that placed them
and to the endpoints that they feed (``scripts/hold_buffers.py``).

* Padding. The global route stage's repair found 19 ends under the 4 ps
  margin in the base, reached the margin after 342 buffers, and then went on
  padding ends that met it narrowly, to 2,165 buffers with the worst hold
  unchanged at +4.16 ps (the log in ``tools/README.rst``). That is the
  repair's own allowance for coupling and variation, which the sign-off does
  not model. The fix is a margin that carries the goal itself (5 ps at
  sign-off plus the 4 ps gap of the estimate, 9 ps) and no padding past it
  (``tools/hold_repair.tcl``). On the same placement the tree and global
  route stages then added 4,105 hold buffers in place of 6,281, and 883 ended
  at functional inputs in place of 2,079.
* Scan hops between clock leaves. On the release 1.2 base placement the
  4,146 hops between leaves carried 2,801 hold buffers of the tree stage
  and the hops within a leaf none. The chains are now dealt out leaf by leaf after
  the tree (``runs/scan_leaf_order.rst``, Specification, Hold repair).
* SRAM inputs. The models ask for 50 ps of hold at every corner (55 ps with
  the derate of a typical-only view), against about 20 ps for a register
  at FF, so an SRAM input driven straight from a register needs buffers
  whenever its SRAM is clocked at or after that register. The gated SRAM
  pins are balanced with the registers, as before, so this cause stays. In
  the final revision the write data of the mirrors, whose registers the
  tree happened to clock early, take most of these.
* Ports. An input port's budget counts from the mean clock arrival with a
  minimum of 0 ps, so an input register clocked after the mean needs delay
  on its port path. About 220 hold buffers of the base hang on input ports
  (``upd_data`` into the ingress skid buffer, AHB-Lite into the slave),
  counted on route run 2 by the first cell behind each chain of hold
  buffers. That follows from the port budgets of the specification and
  stays.

Route run 2: hold margin and leaf order
---------------------------------------

Route run 2 (commit 1b29fea) adds the hold margin without padding and the
leaf-by-leaf scan order. Placement is route run 1's, byte for byte, so the
changes start at the tree.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Base, release 1.2
     - Base, route run 2
     - Final, release 1.2
     - Final, route run 2
   * - Hold buffers, all
     - 6,666
     - 1,239
     - 8,646
     - 2,777
   * - At scan inputs alone
     - 3,867
     - 382
     - 5,007
     - 521
   * - At functional inputs alone
     - 2,763
     - 848
     - 3,575
     - 2,247
   * - At both, and other
     - 36
     - 9
     - 64
     - 9
   * - Hops between clock leaves after the reorder
     - 4,146
     - 623
     - 4,414
     - 774
   * - Scan wire between flops after the reorder
     - 20,806 um
     - 30,574 um
     - 22,913 um
     - 31,705 um
   * - Standard cells (no fill, decap or tap)
     - 50,823
     - 45,787
     - 55,430
     - 49,816
   * - Standard-cell area
     - 7,980.8 um2
     - 7,579.1 um2
     - 8,762.0 um2
     - 8,282.9 um2
   * - Setup at SS, sign-off's extraction before the ECO
     - +48.1 ps (signed)
     - +40.9 ps
     - +37.6 ps (signed)
     - +34.3 ps
   * - Hold at FF, the same
     - +5.8 ps (signed)
     - +1.8 ps
     - +7.8 ps (signed)
     - +4.5 ps
   * - ECO cells for hold ends under 5 ps
     - 44
     - 37
     - see release 1.1
     - 6
   * - Congestion, tracks over the derated capacity
     - 8 on 8 edges
     - 22 on 22 edges
     - 15 on 15 edges
     - 17 on 17 edges
   * - Router markers
     - 0
     - 0
     - 0
     - 0

The counts are taken after the ECO, in the ECO's netlist. Hold buffers at
scan inputs fell by 90% in both revisions and all hold buffers by 81% and
68%, against the goals of 80% and half. The release 1.2 columns come from
its signed layouts and their sign-off runs (slacks marked signed are after
the ECO), and its scan figures from the tree stage logs of the release 1.2
builds (the base's layout rebuilt, and the final's release 1.1 layout
rebuilt from commit 65240ef).

The base's worst hold ends before the ECO were input registers of the
ingress skid buffer (``u_ingress.entry_1[*]``, +3.1 to +4.3 ps) and one
accept flag (+1.8 ps), fed from ``upd_data`` and ``upd_valid``. Their port
budget counts from the mean clock arrival, which moved by a few ps between
the flow's estimate and the extraction, more than the 4 ps gap that the
margin allows for. The ECO repaired all 39 ends under 5 ps with 37 cells.
