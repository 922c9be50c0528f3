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

Sign-off of release 1.3
-----------------------

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit
843a87a, from an empty build folder, and took 108.6 minutes. It rebuilt both
revisions' layouts byte for byte as route run 2 (DEF sha256 ff7cc52c3b43
for the base and 85b4fecf3cbd for the final revision, the same as in the
project's build) and signed both off::

    SIGNOFF PASS yardang_mbp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS yardang_mbp_final: 30 passed; not applicable: antenna, levels, faults, record

Each run's goals include the power goal of release 1.3 (``power_mw
56.544 (at most 90)`` and ``56.453 (at most 90)``), and the final
revision's ``[frozen]`` table found 0 changes to the outline, the pins and
the pin order against the base's signed layout. The base's own checks passed
in the same call. The final revision's stopped on the floorplan check's new
broken case, whose copy moved the first instance named ``u_gate.u_icg``,
which in the final revision is a publisher entry's gate and not a macro's,
so the check passed that copy and the target failed as it must. Commit
3f0b0aa takes the gate from the macro's clock pin, and the final
revision's own checks then passed on the same layout in the clone. The
records of both revisions are commits 5dcd60e and 81accf5.

.. list-table::
   :header-rows: 1
   :widths: 34 16 17 16 17

   * - Figure (sign-off)
     - Base, release 1.2
     - Base, release 1.3
     - Final, release 1.2
     - Final, release 1.3
   * - Setup at SS
     - +48.1 ps
     - +40.9 ps
     - +37.6 ps
     - +34.3 ps
   * - Hold at FF, both modes
     - +5.8 ps
     - +6.4 ps
     - +7.8 ps
     - +5.7 ps
   * - Workload power at TT
     - 146.18 mW
     - 56.54 mW
     - 146.23 mW
     - 56.45 mW
   * - Static IR drop, worst rail
     - 2.39%
     - 0.95%
     - 2.46%
     - 0.87%
   * - Clock slew at the clock pins, TT
     - 30.9 ps
     - 29.3 ps
     - 25.5 ps
     - 25.2 ps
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
   * - Cells, taps and macros over the core
     - 89.4%
     - 88.3%
     - 91.6%
     - 90.2%
   * - Synthesized cells
     - 38,285
     - 38,616
     - 40,808
     - 40,763
   * - Signal wire
     - 608,689 um
     - 609,192 um
     - 626,684 um
     - 642,841 um
   * - Mutants caught, all and control
     - 30 and 20
     - 30 and 20
     - 30 and 19
     - 30 and 19

The synthesized netlists grew by the 28 gates and the logic of CONTROL bit 1
in the final revision, and the layouts shrank by the hold buffers. The
final revision's signal wire grew by 2.6%, most of it the longer scan
chains (scan wire 31,705 um against 22,913 um). The one surviving mutant of
the final revision's control draw is release 1.0's (the reset term of
publisher outright entry 7's clock gate enable, whose data is always written
before it is read).

The power of the signed layouts by group (``scripts/power_groups.py``), with
the macro models of commit d44062d, which spoil read data after a read:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Group (TT, workload run)
     - Base, mW
     - Final, mW
   * - Macro clock pins
     - 6.09
     - 5.85
   * - Macro other pins and leakage
     - 3.89
     - 3.92
   * - Macro estimates
     - 38.80
     - 38.80
   * - Clock tree buffers
     - 2.48
     - 2.50
   * - Clock gates
     - 0.07
     - 0.08
   * - Registers and lockup latches
     - 3.31
     - 3.45
   * - Hold buffers
     - 0.13
     - 0.15
   * - Other logic
     - 1.77
     - 1.70
   * - Total
     - 56.54
     - 56.45

Both totals lie 11% under the prediction (63.5 and 63.2 mW), just outside
the 10% that the plan allowed. The macro clock pins match the prediction
(6.09 against 6.18 mW, 5.85 against 5.86 mW), and the difference is the
read data's activity traced under route run 1 above. The spoiled read data
of the new models adds 0.3 mW to route run 1's figure.

The base's worst hold end at FF is now a macro input again,
``u_lane_ask.u_store.u_macro/addr_in[1]`` at +6.4 ps, 1.4 ps over the goal
(release 1.1 and 1.2 gave +5.8 ps at a macro data input). Its SRAM clock
pin is one of the latest of the 28, 6.8 ps after the registers' mean at FF
by the clock tree check, and the address comes from a register clocked
earlier, so the end needs most of the SRAM's 55 ps of hold from its path.
The flow's repairs aim at 9 ps by their estimate, which ran ahead of the
extraction here, and the ECO takes only ends under 5 ps, so the end keeps
what lies between. The final revision's worst end is at +5.7 ps.

Release runs
------------

``make release-one`` of the base ran at commit 5dcd60e in the same clone
(34.0 minutes): the views, the interface timing, the chip-level route of
the abstract (394 nets, no violation) and its broken case, and ``signoff run
--release``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yardang_mbp: 30 passed; not applicable: frozen, antenna, levels, faults

The final revision's ``make REVISION=final release-one`` ran at commit
81accf5 in the same clone. Its first run wrote the views and the interface
timing and then stopped in ``signoff run --release``, when the machine's
disk filled with the build folders of earlier releases (``Error: close for
final.odb failed``). Once those were deleted, the same target ran again in
38.4 minutes, took the views as written, routed the abstract at chip level
(no violation) and its broken case, and passed::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yardang_mbp_final: 31 passed; not applicable: antenna, levels, faults

Both views name clean commits (``handoff.txt``: "views written at commit
5dcd60e" and "81accf5"). The abstract LEF is byte for byte the one of
releases 1.1 and 1.2, since pins, outline and obstructions are unchanged.

Continuous integration
----------------------

``.ci/run`` passed from a clean clone of commit 28f304d in 24.1 minutes and
from one of commit 3721dfa in 19.4 minutes, both with an empty home folder
and an empty build folder, beside the sign-off runs. The later commits
change documents and records only.

Earlier releases
----------------

The lock check of the sign-off compares the testbench with the locked one
when a clone stands beside ``../shared/lock``. At commit e31b8cd (release
1.2) it passed there, and at commits 65240ef (release 1.1) and 1b6db01
(release 1.0) it failed on ``tb/mbp_reference.sv`` and
``tb/yardang_mbp_tb.sv``, whose older versions those releases carry. In a
clone elsewhere the check is not applicable (``there is no
../shared/lock, so nothing was compared``), and the rest of their sign-off
runs as their records give it. Only the lock check was run at those commits
in this release.
