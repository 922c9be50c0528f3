First synthesis and the book depth
==================================

The first synthesis of the complete RTL at DEPTH 8 (commit 04d5bff, with the
ingress and the AHB-Lite units as they then stood in the work tree) gave
35,988 cells with 10,146 registers. At DEPTH 10 the same RTL gave 37,557 cells
with 10,418 registers. The plan expected about 80,000 cells at DEPTH 8.

.. list-table::
   :header-rows: 1

   * - DEPTH
     - Cells
     - Registers
     - Area with macros (um2)
   * - 8
     - 35,988
     - 10,146
     - 26,755
   * - 10
     - 37,557
     - 10,418
     - 29,737

The count grows little with depth, because most registers sit in the
publish queues, the mirror write buffers and the walker's sets, which do not
depend on it. DEPTH is set to 10, the value within the accepted range that
comes nearest the planned size (commit b545b17). The block then has 28
macros, and the planned size in the specification is corrected to the
measured count. Nothing is padded.

The synthesis estimate showed the publish data path as the worst, -209 ps
into the implied queue entries and -78 ps from the output select to
``pub_data``, both with wires by fan-out and before repair. Placement later
showed neither of them (see ``first_placement.rst``).

With the RTL of commit d97a4f0 the count at DEPTH 10 is 37,826 cells, 10,420
registers and 78 clock gates, with 6.7% SLVT cells.
