RTL fixes from the first placement
==================================

Placement run 1 showed two setup misses, each traced to one structure in the
RTL.

* The L1 read, second-chain and side flags of the level pipeline were single
  registers whose selects spread over all ten levels (640 bits). The placer
  rebuffered them into a 400 ps chain ahead of the price compare into
  ``l2_better``. Each level now has its own copy of the three flags (commit
  7b33bab).
* The bid lane compared level 1 with the store only after the magnitude
  compare had chosen between the two cross candidates, so the two compares
  ran in series into ``s5_push_1``. Level 1 is now compared in each of its
  forms at once, and the price order only selects the result (commit
  60f87b1).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Worst setup slack at placement (ps)
     - Worst path
   * - Placement 1
     - d97a4f0
     - -61.0
     - ``l1_second_chain`` fan-out into ``l2_better[2]``
   * - Placement 2
     - 7b33bab
     - -43.1
     - price compare into ``l2_better``
   * - Placement 3
     - f7433e3
     - -58.6
     - bank read data through the side select and the price compare into
       ``l2_better[9]``

The lane path now meets with 3 ps to spare. Placement 3 also carries the
register block's change (one write enable per staged word, made for the
mutant check), and its worst path moved back to the L1 compare, now from the
bank read data: 240 ps of macro clock-to-output with its derate, the wire from
the bank columns, the side select and the 32-bit compare. The -42 ps goal is
met by neither run 2 (1 ps short) nor run 3, so it stays open. The next
step is to place the compare next to the bank channels, or to move the side
select ahead of the read by reading only the side's banks into one register.

The global route of run 3 left 5,050 tracks over the derated capacity on
4,514 gcell edges, again with no edge short of tracks, so the outline is
still not shown to route without overflow.

Placement 4 (commit a2ca045, the run of ``make ci`` from a clean clone) adds
the flow's keep-outs as row-free halos on the macro pin faces, with the first
column flush with the west core edge. Its worst setup slack at placement is
-18.1 ps (total -54.0 ps, hold -5.8 ps before any hold repair), inside the
-42 ps goal. Its global route (run 3) leaves 515 tracks over the derated
capacity on 491 gcell edges and none short of tracks, down from 5,050 in
run 2, so the outline is still not shown to route without overflow.
