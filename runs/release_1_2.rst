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
