===========
Release 1.2
===========

Release 1.2 adds CONTROL bit 1, implied-only conflation, to the final
revision by a change of metal and vias alone on its release 1.1 layout. The
base revision is left as release 1.1 signed it. This record covers the runs
that decided the change, in the order in which they were made.

Release 1.1 rebuilt from its commit
-----------------------------------

``make REVISION=final release-1.1-layout`` extracts commit 65240ef with git,
runs that release's own ``make REVISION=final eco`` in it, with its build
folder beside the extracted tree, and compares the DEF with the signed
one's sha256. In the project's checkout, from an empty folder, it took 16.1
minutes (synthesis, the flow to the routed layout, the sign-off's
extraction and the ECO, which changed nothing) and matched::

    build/final/release-1.1/build/final/eco/final.def: OK

The metal-only change
---------------------

``flow/eco_implied_only.tcl`` finds the CONTROL logic, the eight slot gates
and their slots' outright flags from register names, picks the nearest
unused spares by query, wires them, and routes only the changed nets, with
every other net held as a special net so that the router takes its wires as
fixed shapes. Each trial was timed by ``signoff run --only
parasitics,slack,electrical`` on its DEF.

.. list-table::
   :header-rows: 1
   :widths: 10 46 16 14 14

   * - Trial
     - Structure
     - Setup, func, SS
     - Hold, FF
     - Router markers
   * - 1
     - Flop in ``band_5`` beside the register block, the bit carried 125 um
       to the slot gates through two repeaters
     - -93.9 ps, 64 ends
     - +7.8 ps
     - 0
   * - 2
     - Flop in the ``conflate`` island beside the slot gates, next state
       and read in ``band_5``, one inverter each for the bit and the
       enable's complement for all eight slots
     - +2.8 ps
     - +7.8 ps
     - 0
   * - 3
     - As 2, with the bit and the enable's complement made in each of the
       two islands
     - +37.6 ps
     - +7.8 ps
     - 0

In trial 1 the worst path ran from the new flop through the two repeaters
(76 ps for the second, with 138 ps of slew over 85 um), an inverter driving
four gates in two islands (101 ps) and a NAND2 pair to slot 7's gate, which
must settle by 634 ps. Moving the flop beside the slot gates took the long
wire off that path. In trial 2 the worst path ran from the enable through
the shared inverter of its complement, which drove four gates in two
islands (94 ps). Trial 3 is the release 1.2 layout; the release 1.1 layout
had +39.6 ps and +7.8 ps. The hold figure is the same end in all three, a
macro input that the change does not touch.

The change of trial 3 uses 31 spares in five islands and touches 52 nets:
30 new and 22 existing ones whose pins changed, which are routed again
whole. ``scripts/eco_compare.py`` found every other net byte for byte as in
the start (57,563 nets), and the rest of the DEF unchanged::

    Nets: 57585 in the start, 30 added, 22 changed, 57563 unchanged
    Layers with changed shapes: M2 (556), M3 (614), M4 (542), M5 (427), M6 (94), M7 (30),
      V1 (318), V2 (459), V3 (386), V4 (406), V5 (119), V6 (54)

Equivalence
-----------

The equivalence checker found no partner for the spare flop that became
``implied_only`` and ended without an answer after 13.6 minutes on trial 1::

    registers without partner (none found): candidate scan_lockup_14, candidate scan_lockup_15,
      candidate spare_band_5_sdfh_0
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

With the flop given its RTL name in a copy of the netlist
(``scripts/eco_registers.py``, from the change's record) it proved trial 2's
netlist equal to the release 1.2 RTL, and ``make REVISION=final
equiv-final`` proved trial 3's::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

Masks and the frozen layers
---------------------------

A trial sign-off of trial 3 failed its ``[frozen]`` table on M1 alone::

    fail layer/M1: 51 changes: _00565_ (VIA12 new at 219.483 15.471), _17661_ (VIA12 new at
      112.401 14.967), ...

The 51 nets are those that the change joins to cell pins, and each change is
a new VIA12 on a pin. The table counts a via as a shape of both its layers.
``make REVISION=final mask-compare`` compares the drawing layers of the two
GDS files by area, and found M1 unchanged, because a VIA12's M1 (18 x 22
nm) lies within the pin's 18 nm line::

    M1         0 pieces     0.000000 um2 differ
    V1       266 pieces     0.086184 um2 differ
    ...
    M7        84 pieces     1.894912 um2 differ
    V7         0 pieces     0.000000 um2 differ
    M8         0 pieces     0.000000 um2 differ
    M9         0 pieces     0.000000 um2 differ

The table now excepts those nets from its layers, with that reason, and then
passed its 13 items (``signoff run --only frozen``). The rest of the trial
sign-off passed, DRC, LVS, equivalence with the synthesized and the RTL
netlist, slack, clocks and IR drop among them, but for the checks that run
the testbench (bench, coverage, mutants and gate-level simulation): the
trial started before the release 1.2 testbench was merged, and the old one
expected REVISION 0x0000_0100. The sign-off runs below use the release 1.2
testbench.

Own checks on the changed layout
--------------------------------

In the project's checkout, on trial 3:

* ``make spares-check``: pass, 576 spares in 32 islands, 31 used, 86 pins;
  ``spares-check-broken``: each of its six cases failed on its own spare.
* ``make scan-flush``: SCAN FLUSH PASS, chains of 715 and 714 flops (11,429
  in all), chain 8 inverting; ``scan-flush-broken`` failed as required.
* ``make xprop-reset``, ``clock-tree``, ``floorplan-check``,
  ``route-check`` and ``layout-compare`` passed, each broken case failed.
* ``make utilization``: 62.2% of the row area, 62.8% with the spares.

The base layout
---------------

The base's RTL change of release 1.2 is none: its synthesized netlist came
out byte for byte as release 1.1's, so no later stage ran again, and ``make
base-unchanged`` found its ECO DEF equal to release 1.1's (sha256
0acf13cce2f5). ``make eco-broken`` and ``make eco-broken-clock`` ran on that
layout:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Broken input
     - ECO
   * - ``eco-broken``
     - 4 hold buffers removed, hold at FF -35.1 ps
     - 7 violations before, 0 after; 47 cells added, 90 nets rerouted, 0
       router markers (57.5 s)
   * - ``eco-broken-clock``
     - leaf driver ``clkbuf_0__12719_`` BUFx24 swapped for BUFx2, worst
       load 166.4 ps at TT
     - 84 violations before, 0 after; one leaf driver made stronger, 42
       cells added, 86 nets rerouted, 0 router markers (54.6 s)

Sign-off with the record
------------------------

A first ``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of
commit c0daa4c from an empty build folder. The base passed as in release
1.1 (sign-off SIGNOFF PASS, 29 checks; ``make base-unchanged`` found its DEF
equal to release 1.1's). The final revision's own stages all ran (the
rebuild matched its hash, and the change came out byte for byte as in the
checkout, DEF sha256 cfb8d4ec6302), but its sign-off failed three checks
for one cause::

    ERROR size         0 of 1 items passed, 0 s
    ERROR equiv        0 of 1 items passed, 40 s
    ERROR gatesim      12 of 13 items passed, 1636 s
            error run: files.synth: there is no file build/final/synth/yardang_mbp.v

The final revision's layout no longer comes from its own synthesis, so
nothing had built the netlist that the sign-off compares with. Commit
25a7bf9 makes ``signoff-one`` and ``release-one`` build it first. The other
27 checks passed, the ``[frozen]`` table among them (13 items, the 51 pin
vias excepted from M1).

The second call ran in a fresh clone of commit 25a7bf9, from an empty
build folder, and took 123.3 minutes and exited 0:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Figure
     - Base
     - Final
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup slack, func, SS
     - +48.1 ps
     - +37.6 ps, ``pub_ready`` to ``pub_data[125]``
   * - Hold slack, FF
     - +5.8 ps
     - +7.8 ps
   * - Clock slew, TT
     - 30.9 ps
     - 25.5 ps
   * - IR drop
     - 2.39% (VSS)
     - 2.46% (VDD)
   * - Power, TT
     - 146.2 mW
     - 146.2 mW
   * - ``[frozen]``
     - none
     - 13 of 13 items; cells added 1, removed 1, resized 0, moved 0, nets
       rerouted 52
   * - Mutants
     - 30 of 30, 20 of 20 in control
     - 30 of 30, 19 of 20 in control (survivor: the core reset term of
       publisher outright entry 7's clock gate enable)

The frozen table's placement and base-layer items found no cell changed, and
the netlists that it compares hold every cell of the start. Its figures
still count one cell added and one removed: in the netlist, the tie-low cell
of ECO level bit 0 lost its only net and the spare tie-high cell gained
one. Trials after the release found the rule (How the frozen table counts
cells, below).

The base's figures equal release 1.1's, and the record did not change them.
The final revision's record changed in setup slack (+37.6 ps from +39.6),
power (146.233 mW from 146.231), timed endpoints (50,296 from 50,292), wire
length (626,684 um from 626,182) and synthesized standard cells (40,808 from
40,826).

The project's own checks passed on both layouts. For the final revision:
the clock tree (insertion 317.6 ps and skew 41.4 ps at SS, as in release
1.1), the scan flush (sixteen chains, 715 and 714 flops), the four-state
reset, the floorplan and route checks of the rebuilt layout, the SLVT share
(3.6% of the synthesized netlist), the spares with the change's record, its
utilization (62.2%, 62.8% with the spares), the layout compare with the
base, and::

    ECO nets func SS setup: 52 nets, worst +53.2 ps
    ECO nets func FF hold: 52 nets, worst +26.6 ps
    ECO nets shift SS setup: 52 nets, worst +6696.4 ps
    ECO nets shift FF hold: 52 nets, worst +26.6 ps
    mask compare: 0 failures

each with the broken case that it must fail.

Release runs
------------

The base's ``make REVISION=base release-one`` ran in the first clone at
commit 25a7bf9, clean, on the base's sign-off of that clone, and took 30.2
minutes: the views (whose record names commit 25a7bf9), the interface
timing, the chip-level route of the abstract (pass) and its broken case
(the release 1.0 abstract, 5 failures as required), and ``signoff run
--release``: SIGNOFF PASS, 30 checks, record 21 of 21. Its views equal
release 1.1's except for time stamps: the SPEF files differ in their date
line and the GDS in the date fields of its library and structure headers.

The final revision's ``make REVISION=final release-one`` ran in the second
clone at commit 82c9e5b, clean, which adds the record, on that clone's
sign-off, and took about 45 minutes beside other work: the views (whose
record names commit 82c9e5b), the interface timing, the chip-level route of
the abstract (pass) and its broken case (5 failures as required), and
``signoff run --release``: SIGNOFF PASS, 31 checks, record 21 of 21. Its
abstract and pin order equal release 1.1's, and its interface timing moved
by less than 2 ps (integration notes, Release 1.2 change).

How the frozen table counts cells
---------------------------------

The ``[frozen]`` table takes its cell figures from the netlists that it
writes of the start and the final DEF, and a cell stands in those netlists
only while at least one of its pins is on a net. A cell that loses its last
connection counts as removed, and one that gains its first counts as added,
although the DEF keeps both where they were, so the placement and
base-layer items find no change. Pins that move between nets on a cell that
keeps some connection are not counted. ``nets_rerouted`` follows the wires,
not the pins: a net whose pins changed under the same wires did not count,
and a renamed net counted twice.

In release 1.2 the tie-low cell of ECO level bit 0 lost its only net and the
spare tie-high cell ``spare_regs_tiehi_0``, which had none, gained it. The
check's own netlists show exactly these two cells without connections, one
on each side::

    start.v   TIEHIx1_ASAP7_75t_L spare_regs_tiehi_0 ();
    final.v   TIELOx1_ASAP7_75t_L \u_regs.gen_eco_level[0].u_tie.gen_low.u_cell  ();

The other 30 used spares already had their inputs on their island's tie-low
net in the start, so they were in both netlists. In the start, every one of
the 32 spare tie-high cells has no connection. The next metal change can
therefore predict the figures from its record: one cell added for each
spare that had no connection before (every tie-high spare), and one removed
for each cell that it leaves with none.

Each trial edited the connection lists of the NETS section in a copy of the
rebuilt release 1.1 DEF (sha256 95cbebf6ef6d), leaving every wire alone,
and ran ``signoff run CONFIG --only frozen --out build/frozen-trial-N`` on a
copy of ``signoff/yardang_mbp_final.toml`` whose ``files.def`` named the
copy and whose ``frozen.start`` named the rebuilt DEF. That check read only
those two DEFs: the build folder had neither the GDS nor the synthesized
netlist that the configuration names. Each run took 98 to 109 s on one
thread. The sign-off refuses a start that is the final layout itself, so no
empty trial was run.

.. list-table::
   :header-rows: 1
   :widths: 8 56 12 12 12

   * - Trial
     - Edit of the start
     - Added
     - Removed
     - Rerouted
   * - 1
     - ECO level bit 1's net driven by ``spare_regs_tiehi_0`` instead of
       its tie-low cell, as the release did for bit 0
     - 1
     - 1
     - 0
   * - 2
     - Input A of ``spare_regs_nand2_0`` moved from ``spare_regs_tie_low``
       to ECO level bit 2's net
     - 0
     - 0
     - 0
   * - 3
     - Input A of ``spare_regs_inv_0``, its only connected pin, taken off
       ``spare_regs_tie_low``
     - 0
     - 1
     - 0
   * - 4
     - ``spare_regs_tie_low`` renamed ``spare_regs_tie_zero``
     - 0
     - 0
     - 2
   * - 5
     - ``spare_regs_tiehi_0`` joined to ECO level bit 1's net, nothing
       taken off
     - 1
     - 0
     - 0
   * - Release 1.2
     - The signed change (sign-off of commit 25a7bf9)
     - 1
     - 1
     - 52

Every trial passed the table's twelve items on layers, placement, clock
tree, pins, pin order, outline and ports, and failed the ``listed`` item
alone, because none of the 19 names that the configuration excepts matches
a change in these edits::

    fail listed: 19 frozen.except names that match no change: eco_*, _00565_, _17661_, _17664_, _17672_ and 14 more

No item fails on these figures and the sign-off does not record them, so
release 1.2's figures stand as signed. Its 52 rerouted nets are the 30 new
nets and the 22 existing ones routed again. We did not try a change that
moves a wire without touching any pin.
