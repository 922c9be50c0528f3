=============================
Release 1.1 of both revisions
=============================

Both revisions of release 1.1 were built and signed off by one call of
``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of commit 437906c,
beside the project's checkout and with an empty build folder. The clone
held everything of release 1.1 that changes a layout or a sign-off input:
the REVISION register, the spare islands, both revisions' pins from the pin
order, the registers held in place after the tree, the ECO's 5 ps hold
margin and the final revision's ``[frozen]`` table. The base is route run 11
and the final revision final route run 5. The project's checkout built the
same commit's layouts from its own empty build folder (``make ci`` and
``make eco``), and both ECO DEFs came out byte for byte the same as the
clone's (sha256 0acf13cce2f5 for the base, 95cbebf6ef6d for the final
revision).

Base
----

The ECO found 41 hold ends under its 5 ps margin on the sign-off's
parasitics, none of them failing, and padded them::

    Before the ECO, on the sign-off's parasitics: 41 hold ends under 5.0 ps
    Cells added: 44, of them buffers at ends that hold repair left: 0
    Nets rerouted: 88
    Router violations after the ECO's detailed route: 0
    After the ECO, extracted by the flow: 0 hold ends under 5.0 ps

Sign-off run 9 then judged the ECO's layout and wrote its figures to
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 686 s
    PASS  clocks       16 of 16 items passed, 1244 s
    PASS  mutants      2 of 2 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS yardang_mbp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks passed on the same layout: the floorplan and route
checks, the scan flush of the sixteen chains, the four-state reset, the
clock tree (330.4 ps of insertion at SS, skew 44.9 ps at SS, 35.8 at TT and
33.9 at FF), the spares check (31 islands), the SLVT share and the
equivalence with the frozen RTL of commit 9381090, each with its broken
cases failing as they must.

Final revision
--------------

The ECO found no end under 5 ps and no clock pin over 60 ps, and left the
routed layout as it was. Sign-off run F3 judged it, compared its outline,
pins and pin order with the base's signed layout, and wrote its figures::

    PASS  frozen       3 of 3 items passed, 117 s
    PASS  slack        36 of 36 items passed, 602 s
    PASS  clocks       16 of 16 items passed, 1334 s
    PASS  mutants      2 of 2 items passed, 2874 s
    SIGNOFF PASS yardang_mbp_final: 30 passed; not applicable: antenna, levels, faults, record

The own checks passed on the same layout as for the base, with the
utilization (62.2% of the row area, 62.8% with the spares) and the layout
compare with the base in place of the frozen RTL. The clock tree check gave
317.6 ps of insertion at SS and a skew of 41.4 ps at SS, 35.1 at TT and 36.1
at FF. The whole ``make signoff`` took 121.8 minutes and exited 0.

The spares check was made stricter after this run, at commit ae2440c: each
ECO level tie cell must now drive read logic, with a third broken case. It
passed on both layouts in the project's checkout, whose DEFs are the same
as the clone's.

.. list-table:: Worst slacks of sign-off runs 9 and F3 (ns)
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Slack
     - Path
   * - base setup, func, SS
     - 0.0481
     - ``scan_in[14]`` to ``u_ahb.phase_size[1]`` (scan input)
   * - base hold, func, FF
     - 0.0058
     - ``u_mirror.gen_side[0].gen_entry[5].data[81]`` to
       ``u_mirror.u_mirror_bid_0.u_macro/wd_in[81]``
   * - final setup, func, SS
     - 0.0396
     - ``pub_ready`` to ``gen_conflation.u_conflate.pub_data[125]``
   * - final hold, func, FF
     - 0.0078
     - ``u_level_pipe.gen_result[0].result_word[63]`` to
       ``u_level_pipe.gen_bank[10].u_bank.u_macro/wd_in[63]``

Before and after
----------------

Release 1.0 had no spares, and release 1.1 changed the flow after the tree
as well (``clock_margins.rst``), so the table gives both changes together.
The effect of the spares alone on the base is in ``spare_islands.rst``
(2,235 to 2,281 hold buffers at global route, 14 to 15 tracks over the
derated capacity). Hold buffers are counted by ``scripts/hold_buffers.py``
on each ECO netlist, by the kind of timing end that each feeds.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base 1.0 (route run 9)
     - Base 1.1 (route run 11)
     - Final 1.0 (final route run 3)
     - Final 1.1 (final route run 5)
   * - Hold buffers
     - 6,612
     - 6,666
     - 8,440
     - 8,646
   * - feeding a scan input
     - 3,947
     - 3,867
     - 5,648
     - 5,007
   * - feeding a functional data input
     - 2,632
     - 2,763
     - 2,755
     - 3,575
   * - other
     - 33
     - 36
     - 37
     - 64
   * - Hold at FF (sign-off)
     - +5.8 ps
     - +5.8 ps
     - +1.2 ps
     - +7.8 ps
   * - Setup at SS (sign-off)
     - +58.4 ps
     - +48.1 ps
     - +49.4 ps
     - +39.6 ps
   * - Clock slew at TT (sign-off)
     - 40.7 ps
     - 30.9 ps
     - 58.8 ps
     - 25.5 ps
   * - Congestion, tracks over the derated capacity
     - 14
     - 8
     - 41
     - 15
   * - Standard-cell area, routed
     - 7,915.1 um2
     - 7,980.8 um2
     - 8,689.3 um2
     - 8,762.0 um2

The final revision gained 820 hold buffers at functional data inputs and
lost 641 at scan inputs. The second hold repair of the global route stage
pads the ends that the scan enable's slew repair sped up, and most of those
are functional. Setup fell by about 10 ps in both revisions, at ``pub_ready``
and the scan inputs, because registers held in place after the tree are no
longer sized up there.

Spares
------

``make spares`` on the final revision's signed layout gives 32 islands of 18
cells, 576 cells and 69.05 um2 in all (the base has the same islands less
``conflate``, 558 cells and 66.89 um2). Its summary, with the grid islands of each kind taken together on one
line::

    island           cells area um2     x um     y um     w x h um  nearest unit
    publisher           18     2.16   111.16    14.98  2.97 x 0.81  u_publisher
    conflate            18     2.16   127.95     6.62  2.97 x 0.81  gen_conflation.u_conflate
    regs                18     2.16   226.34    45.23  2.97 x 0.81  u_regs
    ingress             18     2.16    17.20    11.21  2.97 x 0.81  u_ingress
    band_0 .. band_5    18     2.16    18.28 .. 218.24, 15.52        2.97 x 0.81
    channel_*_*         18     2.16    in the channels at 55.6, 95.6, 135.5   1.35 x 1.62
    wide_0_1, wide_0_2  18     2.16   126.44    55.48, 95.44  2.97 x 0.81  u_mirror
    wide_1_1            18     2.16   229.69    55.48  2.97 x 0.81  u_regs
    32 islands, 576 cells, 69.05 um2

The picture is ``doc/spares_final.png``.

Not run
-------

Release runs
------------

The clone was then brought to commit 860bdb1, which commits the record, and
``make release-one`` ran for both revisions side by side. The views had
already been written by a first start of the same step, which was stopped
because the clone still held the record as an uncommitted change, so
``handoff.txt`` names commit 437906c as changed. 860bdb1 changes no input of
the views, and the second start found them up to date. The chip-level route
passed on both abstracts and failed on the release 1.0 abstract written from
the same DEFs, and the release bars passed::

    abstract route: pass
    release 1.0 abstract: fails as it must
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yardang_mbp: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yardang_mbp_final: 31 passed; not applicable: antenna, levels, faults

The base's release step took 42.4 minutes and the final's 50.7 minutes.

Not run
-------

No metal-only change was made with the spares. Only the default placement
seed was run. ``make eco-broken`` and ``make eco-broken-clock`` were last run
on final route run 4 (``clock_margins.rst``), not on these layouts.
