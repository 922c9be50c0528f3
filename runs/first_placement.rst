First placement
===============

Placement of the full design at DEPTH 10 (commit d97a4f0, the run of
``make ci`` from a clean clone, six minutes on eight threads) reached a
legal placement with the sixteen scan chains stitched and balanced to one
flop (651 and 652 flops), twelve synchronizer first stages kept off the chain
ends, and seven lockup latches where chains pass from fabric-clock to
core-clock flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 233.28 x 155.52 um, 1.5:1
   * - Utilization of the row area, placed
     - 59.6% (57.4% planned from the netlist)
   * - Worst setup slack, SS, func
     - -61 ps
   * - Total negative setup slack
     - -78 ps
   * - Worst hold slack, FF
     - -9 ps (no hold repair yet)
   * - SLVT share
     - 9.7% of the standard cells
   * - Cells with taps and fill
     - 51,388

Only two endpoints miss setup::

    u_level_pipe.l2_better[2]$_SDFF_PP0_/D   required 796.96  actual 857.97  slack -61.01
    u_lane_bid.s5_push_1$_SDFF_PP0_/D        required 797.80  actual 814.61  slack -16.81

The first is the insert loop of the level pipeline (comparison of the price
against a level, the flag that the next cycle's position logic reads). The
second is the implied lane's compare in S4 feeding the push flag of S5. The
goal at placement is -42 ps, so the insert loop is 19 ps short. Every other
core path has at least 5 ps.

The early sign-off on the placed DEF passed its sdc, constrained, exceptions
and tap checks, and the placed netlist was proved equal to the RTL with the
scan enable held low. The floorplan check passed on this layout and failed,
as it must, on the same layout with a macro turned round and an update pin
moved east.

Not run yet: clock tree, global route (the no-overflow showing of the
outline), routing and the whole sign-off.
