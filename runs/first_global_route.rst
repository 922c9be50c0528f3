First clock tree and global route
=================================

The stock clock tree and global route steps ran on placement run 1 (commit
d97a4f0) in 1.5 minutes on eight threads. The run was made to see whether
the outline routes (the review's case R6) and what the tree does to the port
budgets.

Congestion. The global router ends with no gcell edge short of tracks, but
with 3,337 edges over the capacity that its 0.25 routing adjustment leaves,
by 3,454 tracks in all; its final congestion table gave 39.63% of all
routing resources in use (``tools/README.rst`` quotes the router's lines).

The worst edges are horizontal, around x = 109 um and y = 20 to 31 um, in the
band of standard cells south of the macro columns. That band holds most of
the logic, because the columns take the north 126 um of a 155.5 um core. So
the outline has not yet been shown to route without overflow, and R6 stays
open. The next attempt spreads the band (a lower placement density and the
keep-outs in front of the macro pins), before any change of the outline.

Timing. After the tree the worst setup slack is -161 ps, and -183 ps at
global route, on the publish outputs (``pub_data``). The tree adds about
300 ps of insertion delay, and the port budgets are still counted from the
ideal clock edge, because the flow does not read the constraints again after
the tree is built. The sign-off counts the budgets from the mean clock
arrival at the port registers, so the constraints must be read again after
the tree (with the tree marked as built) before timing repair. Until that is
done these slacks say nothing about the design's paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Global route
   * - Worst setup slack (ps)
     - -61
     - -183 (port budgets from the ideal edge)
   * - Tracks over the derated capacity
     - not run
     - 3,454
   * - Edges short of tracks
     - not run
     - 0
   * - Standard-cell area (um2)
     - 7,189
     - 8,672

Not checked: hold after the tree, clock insertion delay and skew against
their 380 ps and 60 ps (the stock skew report mixes clock gates with flops).
