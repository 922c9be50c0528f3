==================
Spare cell islands
==================

The first run of the spare islands took the base build of release 1.0
(route run 9's synthesis and floorplan) and ran the flow with
``flow/spares.tcl`` from placement to the final stage, on four threads
(``make THREADS=4 ...``), at commit 5d93d6c. Synthesis was skipped, and the
floorplan ran again because the thread count is part of its key. The
placement was run twice and gave the same DEF byte for byte.

Islands
-------

The placement log of the base reads::

    Spare islands: 31, 558 cells, 66.89 um2 (0.92% of the standard-cell area), list in .../spares.txt
    Spare reach: worst standard cell 26.7 um from an island, at (144.47, 75.17) um; 901 cells off the rows left out
    Spare reach: worst row site 26.9 um from an island, at (144.69, 75.47) um

The worst row site is on the east edge of the open area, 18.3 um across and
20 um along from its nearest island, as the specification expects there
(27.2 um). The 901 cells off the rows are cells that global placement left
over a macro or a keep-out, which legalization then moves. Every island
stands within 0.13 um of its point, and the route summary reports no
illegal placement.

The specification counts 33 islands in the base, 30 of them on the grid.
The rows of this floorplan give 28 grid islands:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region (rows)
     - Lines with rows
     - Islands
     - Packing
   * - South band, 233.28 x 28.89 um
     - middle line (15.53 um)
     - 6
     - 3 rows of up to 55 sites
   * - Five channels, 126.4 to 126.6 um tall
     - 55.5, 95.5, 135.5 um
     - 15
     - 6 rows of 25 sites
   * - Open area, 37.0 x 84.2 um
     - 55.5, 95.5 um
     - 2
     - 3 rows of up to 55 sites
   * - Two channels beside the level 6 banks, 42.1 um tall
     - 135.5 um
     - 2
     - 6 rows of 25 sites
   * - East band, 10.5 x 42.1 um
     - 55.5 um
     - 1
     - 3 rows of up to 55 sites
   * - East strip beside the dependency table, 2.1 x 84.2 um
     - 95.5, 135.5 um
     - 2
     - 5 rows of up to 35 sites

A channel's rows are 29 sites wide, but each row ends in a two-site tap
cell at both ends, so an island takes six rows of 25 free sites there. The
band's columns stand 40 um apart and 16.6 um in from each end of the core,
and a region narrower than the pitch takes one column at its centre. With
the publisher, register block and ingress islands the base has 31 islands
and 66.9 um2, against the specification's 33 and about 72 um2.

The unit islands stand at the centre of the cells that carry each unit's
name. Synthesis names only the registers, clock gates and synchronizers by
their unit, so these centres are those of the units' registers. The
netlist has no ECO level tie cells yet, and the register block's island
stands at the centre of ``u_regs``. The final revision's conflation buffer
is ``gen_conflation.u_conflate`` in its netlist; that revision was not run.

Flow results
------------

The figures are the flow's own, on the same stages of release 1.0's base
(route run 9) and of this run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Route run 9
     - Spares
   * - Placement, setup and hold (ideal clocks)
     - +6.9 and -5.8 ps
     - +6.8 and -5.6 ps
   * - Placed utilization (floorplan check)
     - 61.9%
     - 62.5%, of which the spares 0.57 points
   * - Clock pins on core_clk before the tree
     - 10,363
     - 10,425
   * - Tree latency and skew (tree builder)
     - 289.3 to 314.0 ps, 24.6 ps
     - 276.9 to 309.0 ps, 32.0 ps
   * - Tree wire
     - 33,327 um
     - 34,237 um
   * - Global route, last result line
     - 14 edges over by 14 tracks
     - 14 edges over by 15 tracks
   * - Hold buffers at global route
     - 2,235
     - 2,281
   * - Route summary, setup and hold
     - +53.7 and +6.1 ps
     - +60.9 and +5.6 ps
   * - Detailed route
     - 0 violations
     - 0 violations
   * - Standard-cell area, routed
     - 7,915.1 um2
     - 8,033.3 um2
   * - Clock tree check, skew at SS, TT and FF
     - 40.1, 33.1, 30.8 ps
     - 58.3, 39.3, 31.5 ps

The clock tree check passed on both, but the skew at SS grew by 18.2 ps to
within 1.7 ps of its 60 ps limit. The same check with the spare flops left
out of the sinks gives 58.3, 39.2 and 29.8 ps, so the spare flops add
nothing at SS and 1.7 ps at FF, and the growth comes from a different tree. The
earliest sink at SS is ``u_regs.staged[85]``; at TT and FF it is the spare
flop ``spare_channel_3_3_sdfh_0``. One leaf buffer drove a spare flop alone
25 um away and was moved beside it at global route::

    Clock leaf clkbuf_leaf_20_core_clk follows spare_channel_0_1_sdfh_1 over 25.0 um

Checks
------

On this layout the spares check, both of its broken copies, the floorplan
check, the clock tree check, the scan flush (10,447 flops on 16 chains, 62
spare flops off them), the four-state reset, ``signoff run --early`` on the
placed layout (SIGNOFF PARTIAL, 4 passed) and the equivalence checks of the
placed and final netlists passed. Without the changes to the checks, the
chain trace failed with 62 scan flops on no chain, and the clock tree check
with 31 clock pins that receive no clock (the spare clock gates).

The netlist has no ECO level tie cells yet, so four TIELOx1 cells with
their names (``u_regs.gen_eco_level[N].u_tie.u_cell``), each on a net of
its own, were added to release 1.0's global placement database for a trial
of the script there. They were placed in the register block island's row
beside its tie-high cell, 0.16 to 0.65 um from it, fixed and don't-touch,
and the placement stayed legal. The spares check found them there, and
failed with one of them moved 25.65 um away.

Not run: the ECO, the sign-off of the layout and the final revision.
