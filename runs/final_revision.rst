Final revision on the base's outline and pins
=============================================

The final revision adds publish conflation and must keep the base's outline,
pins and macro places exactly. The outline and the macro places follow from
the frozen core and the macros' roles, so they came out equal without any
change. The pins did not, because the pin placer puts them after global
placement, beside whatever they connect to, and a new netlist moves them.

The final revision's flow (commits 8caf781 and bf3e89a) therefore fixes every
signal pin at the place, layer and size of the base's pin order
(``doc/pin_order.csv``) right after the floorplan, and looks at them again
after the scan hook. The base's stages hash the same inputs as at commit
eebd776. Every run below used four threads for the flow.

Pins
----

``flow/pins_base.tcl`` places each pin with ``place_pin`` at the centre and
size of its row, fixed. The pin placer leaves fixed pins alone, so the
global placement without pins is skipped (every pin is placed), the pin
placement step finds nothing to place, and the scan hook's own pin
placement moves nothing::

    Base pins: 394 from .../doc/pin_order.csv, 394 placed anew      (floorplan)
    [INFO PPL-0002] Number of I/O             0                     (pin placement, scan hook)
    Base pins: 394 from .../doc/pin_order.csv, 0 placed anew        (after the scan hook)

The script stops the flow when a port of the netlist has no row, when a row
names a port that the netlist lacks, or when a port has two rows. Copies of
the pin order with one row taken out, one row added and one row given twice
each stopped it with its own message (FLW-0931, FLW-0932 and FLW-0930).

To see the base's stages unchanged, the digests that the stages would form
were computed from this branch's input lists, with the worktree's paths
replaced by those of the base's build, and compared with the stamps of the
base's build at commit eebd776. The floorplan, placement, clock tree, global
route, detailed route and final stages all matched, before and after the
change. With a copy of that build, ``make REVISION=base floorplan`` skipped
synthesis and the floorplan ("inputs unchanged, step skipped").

First, the base's netlist stood in for the final's through the floorplan and
placement (``make REVISION=final BUILD=build/standin
SYNTH_NETLIST=build/synth/yardang_mbp.v -o synth place``). Its placed DEF
passed the layout compare against the base's routed DEF, and ``make
REVISION=final layout-compare-broken`` failed on the moved macro and the
moved pin, as it must::

    die area (0.000 0.000 236.520 157.680) um in both
    core (1.620 1.080 234.900 156.600) um in both, by the rows' extent
    pins: 396 in base, 396 in other; macros: 28 in base, 28 in other
    layout compare: pass

Placement density
-----------------

The final netlist fills more of the same rows, and the base's density of
0.62 is below what the global placer would measure for it. We keep the
base's ratio of the target density to the utilization of the row area:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Standard cells (um2, scan twins)
     - Row area used
     - Global placer's utilization
     - Target density
   * - Base (RTL 9f5a81e)
     - 6,786.4
     - 57.7%
     - 60.2%
     - 0.62
   * - Final (RTL 1d64d55)
     - 7,330.7
     - 62.4%
     - 65.0%
     - 0.62 x 62.4 / 57.7 = 0.67
   * - Final (RTL 084fe37)
     - 7,317.6
     - 62.3%
     - 64.9%
     - 0.67

Final route runs
----------------

Final route run 1 took the first conflation RTL (1d64d55, 40,905 cells) to
global route. The second RTL (084fe37, 40,889 cells) replaced it before the
detailed route, and final route run 2 took that one through the detailed
route, the final stage and the ECO stage. Both placed the level pipe's insert
loop as the worst path (``u_level_pipe.l2_better[6]`` and ``[7]``, about
-12.5 ps at placement with ideal clocks, against +6.9 ps in the base), and the
repairs of the tree stage took it up. At global route the worst setup path
ran into a clock gate of the conflation stage (``gen_entry[6].u_gate.u_icg``),
and the global route ended with::

    [INFO GRT-9011] Tightest area (144.8, 87.8) (147.1, 90.1) um: 111% of what detailed routing can fill; 1.6% of the die is above 100%.
    [INFO GRT-9010] 32 gcell edges exceed the adjusted capacity by 32 tracks; all have free tracks.

No edge was short of tracks and setup was met at global route, so run 2 went
on to the detailed route, which left no marker after 4 optimization rounds
(47 s with the final stage).

The flow's final report read setup +46.9 ps and hold -0.2 ps at FF. The one
hold miss is the mirror's write data into a 256x128 macro
(``u_mirror.gen_side[0].gen_entry[5].data[25]`` to
``u_mirror_bid_0.u_macro/wd_in[25]``), whose last net carries 21.9 fF. The
global route stage's report had no core clock hold end under +7.2 ps, so that
estimate ran at least 9 ps ahead of sign-off at this end, more than the 4 ps
margin covers. A scratch session that loaded the global route database again
and estimated from its routes read -5.3 ps there. We did not find out why the
two estimates differ.

The ECO stage (``make REVISION=final eco``) extracted the layout with the
sign-off's rules, found the miss and put one buffer in front of the macro
pin::

    FF             +200.7        0          0.0       -1.7        1         -1.7
    Cells added: 1, of them buffers at ends that hold repair left: 0
    Nets rerouted: 2
    Router violations after the ECO's detailed route: 0

On the ECO's DEF and GDS, ``signoff run -j 4 signoff/yardang_mbp_final.toml
--only slack,electrical`` passed all 36 slack items and all 13 electrical
items in 6.3 minutes::

    figures: period_ns=0.847 setup_slack_ns=0.053146 hold_slack_ns=0.0055

.. list-table::
   :header-rows: 1

   * - Figure
     - Final route run 1
     - Final route run 2
     - Base, route run 8
   * - Synthesized cells
     - 40,905
     - 40,889
     - 38,486
   * - Setup at placement, hold at placement (ps)
     - -12.6, -7.9
     - -12.4, -11.0
     - +6.9, -5.8
   * - Hold buffers of the tree stage and of the global route stage
     - 5,905, 2,442
     - 5,463, 2,303
     - 4,394, 2,235
   * - Setup, hold at global route (flow's estimate, ps)
     - +22.1, +4.2
     - +33.7, +4.3
     - not read
   * - Over the derated capacity, short of tracks
     - 19 tracks on 19 edges, 0
     - 32 tracks on 32 edges, 0
     - 14 tracks on 14 edges, 0
   * - Router markers
     - not run
     - 0
     - 0
   * - Detailed-route wire
     - not run
     - 631,784 um
     - 608,181 um
   * - Setup, hold after routing (flow's final report, ps)
     - not run
     - +46.9, -0.2
     - +53.7, +6.1
   * - Setup at SS, hold at FF, sign-off's parasitics before the ECO (ps)
     - not run
     - +54.6, -1.7 (sign-off's slack item: +53.1, -1.8)
     - +58.4, +5.8
   * - Setup at SS, hold at FF after the ECO, sign-off's slack item (ps)
     - not run
     - +53.1, +5.5
     - no ECO needed
   * - Standard-cell area without fill and taps
     - not read
     - 8,634 um2
     - 7,915 um2

The routed DEF of run 2, before and after the ECO, passed the layout compare
against the base's routed DEF with the same lines as above, and ``make
REVISION=final layout-compare-broken`` failed on its moved copies as it
must. ``make REVISION=final utilization`` reads 62.3% of the row area. The
route check passed every item of run 2's routed layout except its hold
(-0.2 ps), which the ECO stage is there to mend.

``make REVISION=final pin-order`` wrote the pin order of the ECO's DEF
byte for byte equal to ``doc/pin_order.csv``, which is what sign-off's
rebuilt item compares.

Floorplan check
---------------

``make REVISION=final floorplan-check`` fails on run 2's placed layout, on
its utilization alone::

    core 233.28 x 155.52 um, macros 24227.3 um2, keep-outs 412.3 um2, cells 7770.7 um2, utilization 66.8% of the row area
    FAIL utilization 66.8% of the row area

The check allows 66% on the placed layout, "some points above the 58% of
the outline". The base's placed layout reads 61.9% there. Both grow about
6% in cell area from the netlist to placement, nearly all of it buffers that
the timing-driven global placement keeps (4,425 new ``rebuffer`` cells,
385 um2, in run 2, and 4,444 cells, 352 um2, in the base), so a netlist at
62.3% of the row area places at about 66.8%. The limit was not changed, so
CI fails this step for the final revision until the limit for the final
revision, or its netlist, is settled.

What was not checked
--------------------

Only the placer's default seed was run. No whole sign-off has judged the
final revision. The ECO's output was judged by sign-off's slack and
electrical checks alone. Its routing, DRC, LVS, antenna, IR drop, power
and the project's own checks (scan flush, reset, clock tree, floorplan,
equivalence of the routed netlist) were not checked. The flow's own
IR estimate read 3.69% on VDD against 3.55% for the base on the same model.
Run 2 carries 7,673 hold buffers (5,208 of them on scan inputs alone), against
6,612 in the base, which was not looked into.
