===========================================
Clock tree and hold margins, final revision
===========================================

The final revision's release layout, final route run 3, passed sign-off run
F2 with thin margins where the base has room: hold +1.2 ps at FF (base +5.8),
clock slew 58.8 ps at TT against the sign-off's 60 ps (base 40.7), and 53.0
ps of skew at SS by the project's clock tree check (base 40.1). We traced all
three to the flow, changed the flow, and ran the final revision again from
the clock tree stage on its release placement (final route run 4). The aim
for the next layouts of both revisions is a clock slew under 55 ps at TT,
skew under 50 ps at every corner and at least 5 ps of hold at FF.

Registers moved away from their leaves
--------------------------------------

The worst clock pins at TT hung on one leaf of the level pipe's gated tree,
``clkbuf_leaf_8__13652_``, a BUFx4f that drove ``l1_side_level[1]`` 59 um
away and ``l1_side_level[4]`` 90 um away, over 150 um of wire on M6 and M7.
At placement the two flops stood 3.5 um apart, and the tree builder had put
them on one leaf. The repairs that follow the tree then moved them: the tree
stage's repair took ``l1_side_level[4]`` 89 um to the east, and the global
route stage's repair took ``l1_side_level[1]`` 57 um to the south. Those
repairs moved registers that they sized up or gave another threshold
voltage, mostly by one macro column (54 um) to the next gap with room. In
the tree stage of run 3, 28 registers moved more than 20 um, up to 99 um
(21 of them with a new size or threshold voltage), and 11 more at the global
route stage, each with a new cell. The flow's leaf hook
(``flow/clock_leaves.tcl``) only moves a leaf that drives a single register,
so ``clkbuf_leaf_8__13652_`` stayed where it was.

The skew at SS had the same cause. The latest sink at every corner was
``l1_side_level[2]``, which the global route stage's repair had moved 128 um.
Its leaf drove it alone, so the hook moved the leaf after it::

    Clock leaf clkbuf_leaf_15__13652_ follows u_level_pipe.l1_side_level\[2\]$_SDFF_PP0_ over 126.2 um

The long wire then lay ahead of the leaf instead of behind it, and the flop
arrived 36 ps after the registers' mean at SS (326.8 against 290.5 ps).

Final route run 2 had the same placement and the same moves, and its leaf
measured 63.4 ps at TT where run 3's measured 58.8 ps. We built run 2's tree
and routes again from run 3's placement with the hold margin of 4 ps, which
gave run 2's congestion (32 edges over the derated capacity). Both leaf nets
run the same way within 2 um, and the flow's extraction read 61.4 ps for run
2 and 59.3 ps for run 3 at ``l1_side_level[4]``. Run 2's wire carried 24.1 fF
against run 3's 22.8 fF on the same route, so the difference lies in the
wires beside it, which the other hold repair laid differently, and its
``l1_side_level[4]`` was an SDFHx2 where run 3 has an SDFHx1. Either layout
sat near the limit because of the 150 um wire itself.

Hold at the mirror macro
------------------------

The worst hold end at FF was the write data input ``wd_in[64]`` of
``u_mirror.u_mirror_bid_0.u_macro``, launched by a flop behind a clock gate
whose clock arrives 31 ps before the macro's. We followed it through the
flow at FF:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Where
     - Hold at ``wd_in[64]``
   * - Global route stage, after its hold repair (flow's estimate)
     - +16.7 ps
   * - The same, after the global route hook's slew repair
     - +1.7 ps
   * - Flow's final report, extracted
     - +3.1 ps
   * - Sign-off run F2
     - +1.2 ps

The hook repairs the scan enable tree for slew with the case analysis of
``scan_en`` lifted, and with 10% of every limit in hand. That repair runs on
every net, not only on the scan enable tree, and it made the NAND2x1 that
drives the macro input (21 fF of wire) a NAND2x2 in SLVT. The data arrived
15 ps earlier, after the stage's last hold repair. The flow's estimates and
the sign-off's parasitics differ by about 2 ps at this end, and the macro's
typical-only view adds nothing to the gap: both read the view's 50 ps of
hold time, and the 10% derate on the macro applies to its own arcs, none of
which lies on this path. The ECO then repaired only ends that miss, and left
this one at +1.2 ps.

The final revision's hold margin of 10 ps (commit f7ef587) was sized from the
9 ps between the global route stage's report and sign-off at this kind of
end. That report is written before the hook runs, and in run 3 the hook's
slew repair alone took 15 ps at this end.

Changes
-------

``flow/cts_repair.tcl`` gives every instance with a clock pin the FIRM
placement status before the tree stage's repair, and ``flow/clock_leaves.tcl``
makes them PLACED again once the global route stage's repairs are done. The
repairs then neither move nor resize registers and clock gates, and the
leaves keep the sinks that the tree builder gave them. The tools' side of
this is in ``tools/README.rst``.

``flow/clock_leaves.tcl`` reads the worst hold again after the slew repair
and the leaf moves, and runs the stage's hold repair when an end lies under
the margin. On run 3's tree database it read 2.6 ps, added 537 buffers and
left 10.1 ps, with the two mirror macro inputs at +37.7 and +32.3 ps.

``flow/eco.tcl`` repairs every hold end under 5 ps on the sign-off's
parasitics, not only the ends that miss, and lists them in its record. On
run 3's layout it found::

    Before the ECO, on the sign-off's parasitics: 2 hold ends under 5.0 ps
      u_mirror.u_mirror_bid_0.u_macro/wd_in[64]                      +1.1 ps
      u_mirror.u_mirror_bid_0.u_macro/wd_in[19]                      +3.8 ps

It added four hold buffers and routed six nets again with no router marker,
and the sign-off's slack check on the result read hold +8.6 ps at FF and
setup +49.4 ps, as before.
On final route run 4's database, ``make REVISION=final eco-broken`` and
``eco-broken-clock`` still passed, each with 19 violations before and none
after, and no hold end under 5 ps after.

Results
-------

Final route run 4 starts from run 3's placement, with the changes above, and
ran the tree stage to the ECO on four threads. Its ECO found nothing to
repair::

    Before the ECO, on the sign-off's parasitics: 0 clock pins over 60.0 ps at TT
    Before the ECO, on the sign-off's parasitics: 0 hold ends under 5.0 ps
    Violations: before 0, after 0

``signoff run -j 4 signoff/yardang_mbp_final.toml --only
clocks,slack,electrical`` passed all three checks on its output::

    PASS  electrical   13 of 13 items passed, 338 s
    PASS  slack        36 of 36 items passed, 339 s
    PASS  clocks       16 of 16 items passed, 935 s
    figures: period_ns=0.847 setup_slack_ns=0.040373 hold_slack_ns=0.006307

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Final route run 3, sign-off run F2
     - Final route run 4
   * - Clock slew at TT, worst pin (sign-off)
     - 58.8 ps, ``l1_side_level[4]``
     - 30.2 ps, ``l3_mask[2]``
   * - Skew at SS, TT, FF (``scripts/clock_tree.tcl``)
     - 53.0, 45.4, 41.3 ps
     - 37.0, 35.2, 34.5 ps
   * - Sign-off's clock skew figure
     - 54.2 ps
     - 36.8 ps
   * - Insertion delay at SS
     - 326.8 ps
     - 311.1 ps
   * - Hold at FF (sign-off)
     - +1.2 ps, ``wd_in[64]`` of the mirror macro
     - +6.3 ps, ``wd_in[86]`` of the same macro
   * - Setup at SS (sign-off)
     - +49.4 ps
     - +40.4 ps
   * - Setup, hold at global route (flow, end of the stage)
     - +36.3, +2.6 ps
     - +29.0, +10.1 ps
   * - Setup, hold in the flow's final report
     - +45.2, +3.1 ps
     - +36.8, +6.4 ps
   * - Congestion, tracks over the derated capacity
     - 41 on 41 edges, none short of tracks
     - 27 on 27 edges, none short of tracks
   * - Router markers
     - 0
     - 0
   * - Hold buffers (``scripts/hold_buffers.py``)
     - 8,440
     - 8,348

Setup at SS lost 9 ps, since registers are no longer sized up after the
tree: the tree stage's repair ends at +22.2 ps in place of +26.7 ps, and no
end fails. All three aims are met, and the worst clock pin at TT now reads
half the limit.

Base revision
-------------

The base ran the same flow from its release build (route run 9) on four
threads in place of its usual eight, as route run 10. Its floorplan and
placement ran again for the new thread count and gave route run 9's placed
DEF byte for byte, so the two runs differ from the tree stage on, in the
flow and in the thread count. Its global route hook read a worst hold of
5.8 ps after the slew repair, above the base's margin of 4 ps, and its ECO
found nothing to repair. The sign-off's clocks, slack and electrical checks
passed.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Route run 9, sign-off run 8
     - Route run 10
   * - Clock slew at TT, worst pin (sign-off)
     - 40.7 ps
     - 31.7 ps
   * - Skew at SS, TT, FF (``scripts/clock_tree.tcl``)
     - 40.1, 33.1, 30.8 ps
     - 33.1, 31.1, 29.3 ps
   * - Sign-off's clock skew figure
     - 35.3 ps
     - 28.8 ps
   * - Hold at FF (sign-off)
     - +5.8 ps, a scan input in the publisher
     - +5.8 ps, ``ahb_hready`` to ``u_ahb.phase_ready``
   * - Setup at SS (sign-off)
     - +58.4 ps
     - +42.3 ps
   * - Setup, hold in the flow's final report
     - +53.7, +6.1 ps
     - +40.6, +6.0 ps
   * - Congestion, tracks over the derated capacity
     - 14 on 14 edges, none short of tracks
     - 8 on 8 edges, none short of tracks
   * - Router markers
     - 0
     - 0
   * - Hold buffers
     - 6,612
     - 6,804

The base meets the three aims as well, its hold at FF only just. Its setup
at SS lost 16 ps. The worst paths still run from ``pub_ready`` into the
publisher's output register, and in route run 9 the repairs after the tree
had given 58 of its 128 flops a larger size or SLVT. In route run 10 they
keep the cells that they had at placement (17 in SLVT, none larger).

What was not checked
--------------------

Only the clocks, slack and electrical checks of the sign-off ran on final
route run 4 and route run 10, and the ECO's hold margin was judged by the slack check alone on run 3's
layout. Routing, DRC, LVS, IR drop, power and the project's own checks other
than the clock tree were not run. Both runs keep the placer's default seed
and the placement of release 1.0. The hold repair after the slew repair did
not act in run 4, whose worst hold after the slew repair was 10.1 ps, so it
was exercised on run 3's tree database only. The final revision's hold
margin was left at 10 ps. Holding the registers costs setup (9 ps in the
final revision and 16 ps in the base); re-clustering the leaves after the
repairs instead, which would keep their sizing, was not tried. Route run 10
ran on four threads where the base's flow uses eight.
