Macro channels at the real cell count
=====================================

The first floorplan at DEPTH 10 (flow of commit b516962 before its channel
change) stopped in its own check::

    Outline: core 241.380 x 160.920 um (38842.9 um2), die 244.620 x 163.080 um
    Outline: cells 6761.2 um2, macros 24227.3 um2, keep-outs 2843.9 um2, rows 11771.7 um2
    [ERROR FLW-0906] The core is 241.38 um wide and the columns and channels need 269.47 um.

The outline follows from 58% utilization of the row area, so with 6,761 um2
of cells against 24,227 um2 of macros the core is dominated by the twelve
macro columns (200.6 um of macro width). The channel rule took every net of
the pins that face a channel to leave it along the channel, on M3, M5 and M7,
so the six channels needed 69 um together.

M6 runs east and west over the macros, which block M1 to M4 only, and carries
nothing there but the straps. We now count the M6 tracks across a column pair
as an escape for its two channels, half to each. The channels then need far
less, the keep-outs fall to 283 um2, and the outline becomes 233.28 x 155.52
um at 57.4% of the row area. Whether the channels really route is for a
global route to show, which is the check of record for this rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Core (um)
     - 241.38 x 160.92
     - 233.28 x 155.52
   * - Columns and channels needed (um)
     - 269.47
     - fits
   * - Keep-outs (um2)
     - 2,844
     - 283
