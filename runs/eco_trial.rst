ECO stage on route run 7
========================

The ECO stage (``make eco``, ``flow/eco.tcl``) was tried on a copy of route
run 7's build, as it was and with hold buffers taken out. Both runs used
eight threads.

On the routed layout as it was, the sign-off's parasitics run (``--only
parasitics,slack,electrical``) took 5.5 minutes and wrote SPEFs equal to
those of sign-off run 6. The ECO then read setup and hold in both modes at
SS, TT and FF and the three electrical limits, found no violation and left
the layout alone, so its DEF, GDS and netlist are byte for byte the routed
ones. Its own timing of the sign-off's parasitics agrees with sign-off run 6
within 0.1 ps on every hold figure and on setup at SS, and reads setup 3.2 ps
better at TT and 1.9 ps better at FF.

For the broken case, ``tests/cases/eco_hold_removed.tcl`` took the hold
buffer out of the data input of one hold end after another, worst first at
FF, until hold failed. That took 18 buffers, and left 18 nets without wires.
The ECO found the one end that missed (at FF in both modes), and hold repair
put one buffer in front of it::

    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.

Only the new buffer was legalized (0.10 um2 of movable cells), and 19 nets
were routed again. The whole stage, GDS merge included, took 54 s. The
sign-off then passed routing, electrical, parasitics and slack on the patched
DEF and GDS (``--only parasitics,slack,electrical,routing``, 7 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Route run 7
     - Hold buffers taken out
     - After the ECO
   * - Setup, func, SS (ps)
     - +58.4
     - +58.4
     - +58.4
   * - Hold, FF (ps)
     - +8.0
     - -1.5
     - +1.2
   * - Hold ends that miss
     - 0
     - 1 (2 scenes)
     - 0
   * - Nets without wires
     - 0
     - 18
     - 0
   * - Router markers
     - 0
     - not routed
     - 0

The first and third columns are the sign-off's, the second is the ECO's
reading of the sign-off's parasitics of route run 7 on the broken database.
The ECO's own slacks after the change come from the flow's extraction, which
read the unchanged layout 5.0 ps worse at SS setup and 0.5 ps worse at FF
hold than the sign-off's.

Hold repair aims only at the ends that miss (``-hold_missed_only``), so the
ends that still met hold by less than the flow's 10 ps margin kept what they
had, and the end at +1.2 ps is one of them. A first try without that option
and without the flow's barred cells added 2,538 cells and resized 3,360 hold
buffers to delay cells for the same single miss, which is why the ECO now
reads ``DONT_USE_CELLS``. Setup repair and ``repair_design`` were not
exercised, since neither layout broke setup or a limit, and the whole
sign-off was not run on either layout.
