Chip-level route of the abstract
================================

The block reaches the chip through 394 signal pins at its die edges (M4 on
the west and east edges, M5 on the south edge) and 22 supply straps on M9.
The abstract of release 1.0 was written with ``write_abstract_lef
-bloat_occupied_layers``, which covers every layer in use (the four implant
layers and M1 to M9) with one rectangle over the whole die. Every pin and
every M9 strap lay under an obstruction of its own layer, and no chip-level
route had been tried against it.

Fix
---

``flow/abstract.tcl`` now writes the abstract in the hand-off. It covers a
layer from edge to edge where the block has signal wires or cell and macro
geometry (the implant layers and M1 to M7). M8 holds only the grid, so it
gets the block's own 14 M8 straps (13.1% of the block). M9 holds only the
supply straps, which are the pins, so it gets no obstruction at all. Each pin
shape is cut out with the minimum spacing of its layer around it (24 nm on M4
and M5). The router reads the cover of M4 and M5 as wide metal and would ask
72 nm, so those layers are written with a design rule width of 24 nm.

The script stops if a cut-out would hide metal of another net, or if metal
wider than the minimum lies so close to the edge that the narrow design rule
width would understate it. It was seen to stop on two altered copies of route
run 9's DEF, one with the pin ``upd_valid`` moved one track up onto a wire of
``upd_data[59]`` (two shapes found), and one with a 100 nm ``VDD`` wire
20 nm from the west edge (one shape found).

Two earlier versions failed. With the same cut-outs and no design rule
width, the test's detailed route left 348 violations at the block's edges on
both layouts, and 4 pieces of its metal over obstructions. With cut-outs of
72 nm the script stopped, since they held 10 shapes of 4 other nets on route
run 9 and 24 shapes of 7 nets on final route run 3. An example is the wire
of ``upd_data[59]`` on the track next to ``upd_valid``, 24 nm from that pin.

Test
----

``make abstract-route`` places the abstract as ``u_mbp`` at (34.56, 34.56)
um in a die of 305.64 x 226.80 um, so that the block's pins stay on the
chip's tracks. The pin placer puts a chip pin on the die's edge for each
signal pin (M4 and M5), and the nets are routed on M2 to M7. The chip grid
has 1.6 um straps in pairs every 21.6 um, on M9 in line with the block's
straps and on M8 halfway between the block's own M8 pairs, and vias from
those M8 straps up to the block's M9 straps. The test fails on any M9 strap
without such a via, on a supply net that is not connected throughout, on a
global or detailed route that stops, on any marker in the detailed router's
report, on a net that its own metal does not carry from pin to pin, and on
any chip metal over an obstruction. It runs on four threads, and a session
that runs past ten minutes fails. The trace was seen to fail with one net's
wire taken out and another's cut short after routing (392 of 394 nets), and
the time limit with a limit of 0.2 s. ``make abstract-route-broken`` writes
the release 1.0 abstract again from the same DEF (byte for byte the release
views' LEF) and requires the test to fail on the M9 straps and on the
obstructions.

Results
-------

Both targets were run at commit 99ced22 on release 1.0 of both revisions,
the base's route run 9 (ECO DEF sha256 61ff7ea92f9d) and the final
revision's final route run 3 (6e67679c8a47), with views written by the
hand-off's recipe at the same commit. The two layouts have the same pins and
straps and gave the same abstract (sha256 30ee9d15b6de) and the same
figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 abstract
     - New abstract
   * - Obstructions
     - 13 layers, each over the whole die
     - M1 to M7 and the implants over the whole die, less 394 pin cut-outs
       on M4 and M5 (423 and 136 rectangles), 14 rectangles on M8, none on
       M9
   * - Chip grid
     - not built
     - built
   * - M9 straps of the block joined
     - 0 of 22
     - 22 of 22
   * - ``VDD`` and ``VSS`` connected
     - no (no grid)
     - yes
   * - Global route
     - 394 nets
     - 394 nets
   * - Markers of the detailed route
     - 0
     - 0
   * - Nets routed from pin to pin
     - 394 of 394
     - 394 of 394
   * - Chip metal over obstructions
     - 394 pieces (260 on M4, 134 on M5)
     - 0
   * - Verdict
     - 5 failures
     - pass
   * - Wall time of the make target
     - 2.5 s (base), 2.7 s (final)
     - 1.8 s (base), 1.8 s (final)

The test's report on the new abstract of route run 9::

    PASS grid: 22 of 22 M9 straps of the block joined
    PASS detailed route: 0 violations in the router's report
    PASS wiring: 394 of 394 nets routed from pin to pin, 0 without wire, 0 open
    PASS obstructions: 0 pieces of chip metal over the block's obstructions
    abstract route: pass

and on the release 1.0 abstract of the same layout::

    FAIL grid: 0 of 22 M9 straps of the block joined
    PASS detailed route: 0 violations in the router's report
    FAIL obstructions: 394 pieces of chip metal over the block's obstructions
    abstract route: 5 failures
    release 1.0 abstract: fails as it must

Note that the router itself passed the signal route of the release 1.0
abstract. It takes each wire 24 nm into its pin, under the obstruction, so
the test compares the chip's metal with the obstructions on its own. The
grid's failure does not rest on the router: with M8 and M9 blocked over the
whole block, no chip metal can reach the straps without crossing an
obstruction.

Not checked
-----------

The hand-off's recipe (``make pnr-handoff``) was run on copies of the
release 1.0 layouts and sign-off runs, the base on four threads rather than
its flow's eight. ``make handoff`` itself was not run, because the copied
build's stamps did not cover this tree (the final revision's held only up to
the floorplan), so make would have rebuilt both layouts. The Liberty, SDC,
netlist, GDS and SPEF views came out byte for byte equal to those of release
1.0, and only the LEF changed.

The abstract has no cut layers and no antenna data. The chip-level route
takes every pin straight out to the nearest edge, and routing over the block
on M8 and M9 was not tried. No chip GDS was merged or checked for DRC.

Earlier versions of both scripts, which read wires by their paths alone,
gave the same abstract and the same verdicts in OpenROAD 26Q2. The present
ones also read the wires' patches, which that OpenROAD cannot return to a
script, so there they stop at the first patch, and only the team's tool has
run them to the end.
