=========================
YARDANG-MBP design review
=========================

Before any design work, the plan was checked against the requirements by
working concrete cases through it: area and pins against the floorplan, the
timing budgets, the clock and power plans, and the design's own hazards.
Every fault below was shown with a failing case and is fixed in the
specification. The last column names the testbench run (``+test=NAME``),
model check or flow run that covers it. The table records no result.


Faults found in the plan
========================

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An outright with three dependent spreads. With the stores read in S1
       and written in S5, job 0 wrote and job 2 read both single-port stores
       in cycle 9, and again every two cycles.
     - high
     - The stores are read in S2 and written in S5. A job for the same
       spread as the job one ahead compares against that job's result.
     - ``+test=review`` (a leg with 15 dependent spreads, one spread in both
       legs' lists), pipeline model
   * - R2
     - Three updates to one bid book in consecutive cycles. The third chained
       on the second while the first still held the book, which read
       literally deadlocked and read leniently gave two updates in five
       cycles.
     - high
     - A chain drops the earlier write-back and passes the book to the
       follower. The book-in-flight rule applies only to an update that does
       not chain.
     - ``+test=workload`` (``same_side_updates_per_cycle``), pipeline model
   * - R3
     - Bid X, bid Y, bid X, bid Y. The third update waited for the first
       write and then for the second write slot, so issues fell at 0, 1, 5,
       6, 10, 11, which is 0.4 per cycle.
     - high
     - Second chain. An update to the book of the job issued two cycles
       before takes that job's L3 result at L1 and issues with no read.
     - ``+test=workload`` (``new_side_updates_per_cycle`` with alternating
       pairs and three-book rotations), pipeline model
   * - R4
     - 200 changes at level 0 of a leg with 15 dependent spreads at one per
       cycle. The publisher alternated between the kinds, the outright queue
       filled and the update rate fell to about 0.5 with ``pub_ready`` high.
     - high
     - Outright messages have strict priority. Implied messages take the
       idle cycles, and the pending set holds the backlog.
     - ``+test=review`` (same-book burst on that leg, then every implied
       level delivered), ``+test=workload``
   * - R5
     - Bid book 100, 98, 96, 94. An add of 95 (banks 3 and 4) was followed
       by a chained change at 100 (bank 0). The dropped write-back lost 95
       in the banks although it had been published.
     - high
     - The changed-level mask and the level 0 or 1 flag are ORed along the
       run, and a rejected update in a run still lets the run write back.
     - ``+test=hazards`` (insert then change, insert then rejected update,
       read back by later deletes)
   * - R6
     - The original estimate of 80,000 cells gave a core of about 241 x
       161 um at 58%. Two 84 um
       macros do not stack, and 13 columns left under 5 um for each of six
       channels that carry 2 x 139 or 2 x 267 pins.
     - high
     - A column holds at most 126 um of macros, giving 11 columns in six
       channels at DEPTH 8. The floorplan script derives each channel's width from its
       pins and fails when the outline leaves less.
     - Floorplan check in CI, and at the frozen outline a global route with
       no gcell edge short of tracks, a detailed route with no router
       marker, and the sign-off's routing and DRC checks passed (route
       run 7, sign-off run 6). The router's derated capacity is a reserve
       and not a limit, so its overflow is kept as a congestion figure for
       every run in ``runs/runs.rst`` (8 tracks on route run 7, 89 before
       the columns were turned to the open area, ``runs/open_area.rst``).
   * - R7
     - Prices of +2^30 and -2^30 were accepted, and their difference 2^31
       wrapped to -2^31, so the bid lane ranked its best candidate last.
     - medium
     - Accepted prices are -(2^30 - 1) to 2^30 - 1 ticks.
     - ``+test=review`` (updates at both limits and one tick beyond, with
       spreads over them)
   * - R8
     - Spread 9 had published its levels and was then written with valid
       clear. No leg changed, so no job ran and its levels stayed. A
       redefinition, or a reload after a core reset, published nothing until
       a leg moved.
     - medium
     - Every definition write sets the spread's refresh bit, and a job for an
       invalid definition publishes clears.
     - ``+test=tables`` (disable, redefine and reload in mid-traffic),
       ``+test=resets`` (reload after a core reset)


Cases found when the plan was read again
========================================

These cases were found while the issue holds, the slot schedules and the
crossing were written down in detail, and the last two by the crossing model
and the first floorplan. Each was settled in the specification as the table
says.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - 1
     - Two spread jobs three cycles apart. The later job reads the implied
       stores in the cycle in which the earlier one writes them, on
       single-port macros.
     - high
     - Fixed by the job phase rule. Jobs enter S1 only when a free-running
       one-bit counter is 0, so store reads and writes fall in cycles of
       opposite phase.
     - ``+test=review``, ``+test=random``, pipeline model
   * - 2
     - Leg updates to several instruments of one side while spread jobs read
       the mirrors. The plan's two-entry write buffer overflows and a leg
       update is lost.
     - high
     - Fixed by a six-entry buffer per side and the mirror room issue hold.
     - ``+test=hazards``, ``+test=random``, pipeline model
   * - 3
     - A dependency word is written over AHB-Lite while its leg is quiet.
       The implied levels of the newly listed spreads stay stale until the
       leg moves.
     - medium
     - Fixed. Every write of a dependency word sets the instrument's pending
       bit, and table words are written whole from a staged 128-bit
       register, so a live word never holds a half-written list.
     - ``+test=tables``
   * - 4
     - An AHB-Lite access in the first cycles after ``ahb_hresetn`` rises.
       With the reset taken through a synchronizer, the slave is still in
       reset and the access is lost.
     - high
     - Fixed. The fabric-side slave resets directly from ``ahb_hresetn``,
       which AHB-Lite deasserts synchronously.
     - ``+test=resets``, crossing model
   * - 5
     - A run of updates on one book. Its leg change reaches the spreads only
       when the run ends, and implied messages carry a sequence number that
       the mirrors do not yet reflect.
     - high
     - Fixed. L3 sends a mirror request for every job that changes level 0
       or 1, even when its bank write-back is dropped.
     - ``+test=hazards``, pipeline model
   * - 6
     - Conflation replaces a waiting implied message in place, ahead of the
       outright message that caused the newer one.
     - high
     - Settled for the final revision. The waiting entry is removed and the
       newer message is appended at the tail, and an insert or delete
       waiting behind the entry prevents replacement. Not built in the base.
     - ``+test=random`` and ``+test=workload`` on the final revision with
       conflation enabled
   * - 7
     - A job can publish four messages, and three jobs can be in flight at
       one job every two cycles. The plan's eight-entry implied queue cannot
       hold their messages, so jobs would stop at the room rule.
     - medium
     - The implied queue has 16 entries, and a job enters S1 only when the
       queue has room for its messages and those of the jobs in flight.
     - ``+test=workload`` (``spread_jobs_per_cycle``), ``+test=review``,
       pipeline model
   * - 8
     - A core reset while a register access crosses. The crossing model
       showed that the plan's two-phase toggles deadlock after the reset
       unless the fabric clears its request toggle when it sees the core
       down, the fabric reset indication reaches the core and writes are
       confirmed on four edges.
     - high
     - Fixed by a four-phase handshake of levels, which needs none of the
       three. The core confirms each request and the fabric each read's
       acknowledge on four edges, and each side resets its incoming
       synchronizer to 1.
     - Crossing model, ``+test=resets``, the unit testbench of the AHB-Lite
       slave
   * - 9
     - The first floorplan at DEPTH 10. At the real cell count the outline at
       58% was 241.4 um wide, and the columns and channels needed 269.5 um.
     - high
     - Fixed. A channel also counts the M6 tracks across the columns that
       face it, half to each of the two channels that a back-to-back pair of
       columns serves, because M6 over a macro is free but for the straps.
     - Floorplan check and a global route, not yet run


Review of publish conflation
============================

Conflation changes the architecture, so its specification was checked in
the same way before its RTL was written, against the requirements alone.
The cases worked through it were the orders of the stream, stalls of every
length, a full buffer, the enable switched in a stall, both resets, the
drained view of the receiver, and the publish output budget. No fault was
found in the orders, the drained view, the resets or the budget arithmetic.
The faults below were shown with a failing case and are fixed in the
specification. Entries are listed oldest first, with the enable at 1 and
the output register not taken.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Spread 9 has leg A at bid level 0 of instrument 12, and that level
       changes in every other cycle of a stall. The buffer holds the change
       of 501 and the implied set of 501. The change of 502 matches the
       first entry, but the set behind it prevents appending, so the change
       is added. The buffer grows by one change of one level every two
       cycles, and a leg level is never conflated.
     - medium
     - An outright change with only implied messages behind it is replaced
       in place, and the new change keeps its age. No outright message is
       passed, and the implied messages stay behind it. With an outright
       message also behind it, the replacement is prevented (case 2).
     - Conflation model; the final revision's ``+test=conflation`` run,
       case "C1 leg level changed in every other cycle of a stall"
   * - C2
     - Changes to level 0 of instruments 1 to 8 fill the eight entries in a
       stall. Further changes to the same levels are never offered, so the
       outright queue fills and the publish room hold stops the feed,
       although every held message would replace a waiting one.
     - medium
     - With eight entries waiting, the publisher still offers the head of
       the outright queue, or with that queue empty the head of the implied
       queue, when it would replace an entry and nothing prevents it. The
       decision uses registered state alone.
     - Conflation model; the final revision's ``+test=conflation`` run,
       case "C2 changes to the levels of eight waiting entries"
   * - C3
     - The output register holds a and one entry b waits. Whether a is taken
       decides in the same cycle the load of the output register, the valid
       bits and the counters, so ``pub_ready`` does not go straight into a
       flop, and a buffer that shifts its entries would let it steer the
       data of every entry.
     - low
     - The entries are slots in an age order, and no message moves between
       slots. ``pub_ready`` reaches only the output register's load enable,
       the entries' valid bits and age order, and the counter pulses, as
       the interface specification now says.
     - Sign-off timing of ``pub_ready`` in the final revision
   * - C4
     - Software writes CONTROL with 1, and ``ahb_hresetn`` falls while the
       core confirms the request. The write may or may not take place, and
       no outcome was stated.
     - low
     - Stated in the interface specification: a write that the core has
       carried out stays, one not yet carried out is dropped, and software
       reads CONTROL back after an AHB-Lite reset.
     - Crossing model (writes, with a reset of either side at every step)
   * - C5
     - The feed stays at one update per cycle after a stall of 30 cycles
       with the enable at 0. The final revision then holds 17 messages where
       the base holds 10, and later updates reach the stream about seven
       cycles later than in the base while the feed keeps up.
     - low
     - Stated in the specification: no cycle is added while nothing waits,
       and a backlog after a stall is contention, to which the latency
       targets do not apply.
     - ``+test=workload`` on the final revision (latencies with
       ``pub_ready`` high)

Case 6 of the table above is kept as settled: a replacement never sends a
message ahead of a message that depends on it.


Review of the ECO resources
===========================

Release 1.1 adds spare cell islands and the REVISION register
(specification, ECO resources; interface specification, REVISION). The plan
was checked again against the requirements by working concrete cases
through it: each kind of change that metal alone must make, the islands'
reach from every unit, what each flow stage does to spare and tie cells,
the final revision's utilization in the frozen outline, and the base's
equivalence with its frozen RTL. The cases were run on the release 1.0
layouts where a run could show them. The faults below are fixed in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The base flow placed its pins with the pin placer after global
       placement. On the release 1.0 base floorplan, four tie cells and four
       AND gates added beside the register block moved 361 of 396 pins by up
       to 141 um, so the base would no longer match its pin order, and the
       final revision, which is fixed to that pin order, would no longer
       match the base.
     - high
     - Both revisions fix every signal pin from the pin order at the
       floorplan and again after the scan hook.
     - The base's sign-off (pin order rebuilt equal to the committed one),
       the final's ``[frozen]`` pins and pin order, ``make layout-compare``
   * - E2
     - The floorplan's tie repair replaces every tie cell that is not
       don't-touch in the database by one tie per load and deletes the
       original. The mark given in synthesis does not reach the netlist,
       so the ECO level's tie cells would be renamed (``g0_2``) and the
       register block's island could not find them.
     - high
     - The floorplan marks the four cells don't-touch before the repair
       and stops unless it finds exactly four.
     - Floorplan log, ``make spares-check`` (the four cells by name, each
       driving its read net, beside the island's tie-high cell)
   * - E3
     - The scan check counts every scan flop and fails on any that is on no
       chain. Two spare flops added to the release 1.0 netlist gave "2 scan
       flops on no chain" and the scan flush failed.
     - medium
     - The scan check sets ``spare_*`` flops aside after checking that D,
       SI and SE are tied and QN is open, and still fails on any other flop
       off the chains.
     - ``make scan-flush`` and ``scan-flush-broken`` on the signed layouts
   * - E4
     - The clock tree check fails on any clock gate whose clock pin gets
       no clock. A spare clock gate with its clock pin tied, added to the
       release 1.0 base layout, gave "1 clock pins receive no clock".
     - medium
     - The clock tree check sets ``spare_*`` clock gates aside by name,
       with the reason in the script.
     - ``make clock-tree`` and ``clock-tree-broken`` on the signed layouts
   * - E5
     - The testbench and the AHB-Lite unit testbench both expected an ERROR
       at 0x010C as an unmapped address, and nothing read REVISION.
     - medium
     - Both lists of unmapped addresses take another address, and the
       testbench reads REVISION in both revisions after reset, after a write
       and during a core reset.
     - ``make sim`` in both revisions, the AHB-Lite unit testbench, ``make
       revision-mutants``
   * - E6
     - With the islands of the open area on the grid's columns, they fall at
       x = 141.6 um at the area's east edge, and the point (115.95, 75.7)
       of the open area is 32.5 um from the nearest island.
     - low
     - In a channel or a wide place the islands stand on the region's
       centre line.
     - ``make spares`` (worst distance from the rows to an island)
   * - E7
     - A metal change that moves a level bit to a tie-high cell makes the
       layout read level 1 while the RTL still holds a tie-low cell, so the
       changed layout is no longer equal to its RTL.
     - low
     - The RTL of a level ECO sets that bit's ``mbp_tie`` to 1 in a patch
       that make applies to a copy of the RTL.
     - The ECO's own sign-off (equivalence with the patched RTL)

These cases held: each change in the list can be built from one island
(an inversion from an inverter or the XOR gate, a condition ANDed into an
enable from a NAND gate and an inverter, a flop stage from a spare flop and
an inverter since the scan flop has only QN, a counter stopped by logic from
two inverters and an AOI21 gate, or by the island's clock gate, and any ECO
level from 0 to 15 with the island's tie-high cell); the band, channel and
east band islands reach every cell within 25 um; a 29-site channel row
holds the widest spare, and an island packs into six such rows; spares
raise the final revision's placed utilization by about 0.6 points against
its ceiling of 71%; no flow stage moves, resizes or removes a fixed,
don't-touch spare, and the scan stitch and reorder never pick one up; a
small case with a spare flop and a tied clock gate stayed equivalent to
its reference; and the base RTL at the REVISION commit differs from the
freeze only in REVISION.


Review of release 1.2
=====================

Release 1.2 adds CONTROL bit 1, implied-only conflation, to the final
revision as a change on metal (interface specification, Registers and Where
requests meet; specification, Release 1.2 change on metal). The plan and
the RTL of commit e4b6732 were checked against the requirements by working
these cases through them cycle by cycle: a write of bit 1 while entries
wait and ``pub_ready`` is low, bit 1 with bit 0 clear, an outright and an
implied level of one instrument waiting together, a core reset in a stall
and an AHB-Lite reset during a CONTROL write, a full buffer with bit 1 set,
bit 1 cleared while two entries of one outright level wait, the new flop in
scan, and the timing and reach of the new wires. Timing figures come from a
static timing trial on the release 1.1 final layout (final route run 5 with
its ECO) with its sign-off parasitics. The new nets were added by hand as
lumped capacitance of 0.18 fF/um without wire resistance, so they are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A clean checkout of e4b6732 builds the final revision with
       ``make REVISION=final``. Synthesis now reads ``implied_only`` and
       the tie-high level bit from ``rtl/``, so the flow places and routes
       a new layout with a new flop on some chain. The release 1.1 layout
       that the metal change starts from is no longer what make rebuilds,
       and nothing holds the change to the cells, places, fill and clock
       tree of release 1.1. Fix E7 above already asks for a patch in a copy
       of the RTL, and the specification (REVISION register) puts
       ``ECO_LEVEL`` in ``mbp_regs`` itself, so the two disagree.
     - high
     - ``rtl/`` keeps the final revision's release 1.1 RTL. The release
       1.2 RTL change becomes a patch in ``eco/`` that make applies to a
       copy, the metal change is a script on the rebuilt release 1.1
       database, and its own sign-off configuration proves the result
       equal to the patched copy, with a ``[frozen]`` table for cells and
       places. The REVISION text is brought in line with E7.
     - Rebuild of the final revision equal to release 1.1 (DEF and netlist
       sha256), the ECO's equivalence with the patched RTL and its
       ``[frozen]`` table. To be run.
   * - F2
     - The next state ``~rst & (write ? wdata[1] : bit)`` is to be built
       from NAND2, NAND2 and AOI21, but the spare flop has only QN. The
       hold term must take the true bit, and QN gives its complement. Wired
       from QN, software writes CONTROL with 0x3, and in the following
       cycles bit 1 reads 1, 0, 1 and so on, so outright conflation is off
       and on in alternate cycles. No arrangement of those three cells on
       QN, write, its complement, ``wdata[1]`` and the reset gives the next
       state (all were enumerated).
     - medium
     - One more inverter of ``band_5`` (four held, two used) makes the true
       bit for the hold NAND2. The same net can feed the repeater towards
       the conflation buffer. The cell table lists three inverters.
     - The ECO's equivalence with the patched RTL; a testbench case that
       reads CONTROL in several consecutive cycles after a write. To be
       run.
   * - F3
     - The project's own checks fail on the changed layout. The scan check
       stops with "spare flop spare_band_5_sdfh_0 is on a chain". The
       spares check fails on every spare that the change wires, because
       their inputs leave the tie net and their outputs drive loads, and
       it fails on "ECO level tie cell u_regs.gen_eco_level[0].u_tie.gen_low.u_cell
       drives no read logic", because the plan leaves that cell's output
       open. The specification (Spare cell islands) still says that no
       spare joins a scan chain.
     - medium
     - The ECO writes the spares that it used to its record. The spares
       check takes that list, checks the used cells against the change's
       nets, and accepts an open level tie cell whose level net is on the
       island's tie-high cell. The scan check accepts a spare flop on a
       chain when the list names it. The Spare cell islands text says that
       a flop used by an ECO joins a chain.
     - ``make spares-check``, ``make scan-flush`` and their broken cases
       on the release 1.2 layout. To be run.
   * - F4
     - CONTROL is 0x3, ``pub_ready`` is low, and a change of bid level 2
       of instrument 20 waits alone. A change of the same level arrives.
       The specification (Replacement rule, and the offer into a full
       buffer, which refers to it) and the interface row "final revision,
       enable 1" say that it replaces the entry and that
       CONFLATED_MESSAGES counts one. The row for bits 0 and 1 and the RTL
       append it and count nothing. A testbench written from the
       specification flags the RTL. The specification sections Conflation
       enable and Counter, status and resets do not mention bit 1 either,
       and the conflation model has no bit 1.
     - medium
     - The Replacement rule applies to an outright candidate only while
       bit 1 is 0, the older interface row reads "CONTROL bit 0 is 1 and
       bit 1 is 0", the reset text names bit 1, and the conflation model
       gains bit 1, set and cleared at any step.
     - The final revision's ``+test=conflation`` run with cases a to f of
       this section; the conflation model with bit 1. To be run.

These cases gave the required outcome in both the plan and the RTL:

* A write of bit 1 while entries wait and ``pub_ready`` is low. The core
  writes both bits at the edge at which it carries out the access. Nothing
  waiting is removed, an outright message that matches a waiting outright
  entry takes the first free slot, and the older entry is marked
  superseded.
* Bit 1 with bit 0 clear. ``newest_match`` holds the enable, so no slot is
  a candidate, and CONTROL reads 0x0000_0002.
* An outright change of instrument 12 and an implied set of spread 9 wait
  together. A new change of the same level is appended behind both. A new
  set of the same implied level then removes the older set and is appended
  last, so the order is change, change, set and every implied message stays
  behind the change of its cause.
* A core reset in a stall with bit 1 set. The reset is synchronous and
  lasts several ``core_clk`` edges, so the flop, the entries and the
  output register clear together and ``pub_valid`` is low during the reset.
  An AHB-Lite reset during a CONTROL write leaves both bits at their old or
  their new values, because one strobe writes both.
* Eight entries wait and the outright queue head matches a waiting outright
  entry with bit 1 set. ``eligible`` is 0 for every outright slot, so
  ``head_replaces`` is 0 and the head is not offered. It waits in its queue,
  an implied head is not offered while outright messages wait, and nothing
  is lost.
* Bit 1 cleared while two entries of one outright level wait. The
  superseded flags follow every arrival whatever the enable and the bit,
  so only the newer entry is a candidate, and cases 1 and 2 still apply to
  it.
* The slot term ``enable & ~(bit & outright)`` on each AND4 input equals
  the RTL's added term of ``newest_match``, since the slot's type AND is
  ``entry_outright``. The read term ``read | (decode & bit)`` is one OAI21
  on QN and two inverters. The level tie gives REVISION 0x0000_0101.

Observations:

* The nearest flops to ``band_5`` are on chain 14 (714 flops, on the same
  clock leaf as the spare flop). Joined there, the chains are five of 715
  and eleven of 714. Chain 14 then inverts, which the scan flush reads
  from the netlist. In shift mode at FF the trial gave 14.3 ps of hold at
  the spare flop's SI and 14.2 ps at the next flop's SI, against 16.2 ps on
  the link that they replace.
* The plan gives no figure for the new path. At SS the AND4 input of slot 7
  (``_47219_``) must settle by 589.1 ps, and the enable reaches it at
  477.9 ps through an SLVT INVx4. In the trial the bit from the spare flop
  through the ``band_4`` buffer and two NOR2 gates reached it at 544.9 ps,
  which leaves 55.6 ps of the path's 111.2 ps. Wire resistance is not in
  that figure, so setup at SS and hold at FF of every changed net must be
  checked on the extracted layout after the change.
* The bit's wire is longer than 90 um. From ``band_5`` (216.8, 15.1) to
  ``band_4`` (176.8, 15.1) is 40 um, on to the ``conflate`` island (126.5,
  6.2) about 59 um, and on to the ``publisher`` island (109.7, 14.6) about
  25 um more, so the ``band_4`` buffer drives about 85 um and eight gate
  inputs (113 ps of slew in the trial).
* The ECO stage pads hold ends under 5 ps with new cells (44 on the release
  1.1 base). A change on metal cannot take new cells, so the release 1.2
  ECO must report such ends and mend them with spare buffers only.

Resolution of release 1.2's findings:

* F1 was fixed another way. ``rtl/`` holds the RTL of release 1.2, and the
  final revision's flow stages are those of release 1.1, rebuilt by that
  release's own make from commit 65240ef and checked against the signed
  DEF's sha256 (tools, physical flow). The release 1.1 RTL then comes from
  git together with its layout, so no patched copy of the RTL is needed, and
  the REVISION text stands. The rebuild matched the hash (16.1 minutes), the
  changed netlist was proved equal to the release 1.2 RTL by ``make
  REVISION=final equiv-final``, and the sign-off's ``[frozen]`` table, which
  starts from the rebuilt layout, passed its 13 items.
* F2 is not a fault of the patch as built. Its next state takes the
  complement of ``wdata[1]`` from that register's QN, so NAND2, NAND2 and
  AOI21 give ``~((~write & ~bit) | rst | (write & ~wdata[1]))``, which is
  ``~rst & (write ? wdata[1] : bit)``. The equivalence check of the changed
  netlist proves it, and the sign-off's gate-level runs of the testbench on
  that netlist read CONTROL back after every write.
* F3 was fixed as proposed: the change writes its record of used spares,
  ``make spares-check`` and the scan flush take it, and the specification
  says that a used spare flop joins a chain. On the changed layout the
  spares check passed with 31 used spares, its six broken cases failed, and
  the scan flush passed with chains of 715 and 714 flops.
* F4 was fixed as proposed in the specification and the interface
  specification. The conflation model takes bit 1, with two fault
  variants, and the testbench's conflation run has the cases of this
  section.
* On the observations: the flop moved beside the slot gates, because the
  trial with it in ``band_5`` missed setup at SS by 94 ps (runs, Release
  1.2), so it joins chain 8 there. The change adds no cell, so it mends no
  hold end. ``make eco-timing`` reports setup at SS and hold at FF at every
  pin of the touched nets on the sign-off's parasitics.


Review of release 1.3
=====================

Release 1.3 clocks each SRAM macro through a clock gate in its wrapper
(commit 9c931fd, specification section Clocks from "From release 1.3 on"),
places each gate beside its macro's clock pin (``flow/macro_gates.tcl``) and
predicts the power from the port enables (``runs/release_1_3.rst``). We
worked these cases through the RTL at 1b8ab9c: a read taken one cycle late,
a gate held open, four-state reset and the clear sweep, scan shift and
capture, setup of the gate's enable at SS, hold at the macro inputs at FF,
simulation order at the gated clock, the power analysis of gated nets, and
the scan chains after a reorder by clock leaf.

The simulator runs below are the ten runs of ``designs/yardang_mbp.json`` on
copies of the RTL with the models in ``sim/`` as they stand (release 1.2's).
"Ungated" is the copy with the wrappers and their four parents of 9c931fd's
parent. Timing figures come from the release 1.2 sign-off runs (base at
25a7bf9, final at 82c9e5b) and from the kit's Liberty (ICGx1 LVT, and the
fakeram models, whose ``ce_in`` setup and hold are 50 ps at every corner).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The walker captures table read data one cycle late (a flop delays
       ``tbl_access`` into the capture gate's enable and into
       ``tbl_done``). On the ungated copy the idle edge after the read
       inverts ``rd_out`` and three runs fail (tables: "dependency word 200
       reads 3144c396..., written cebb3c69...", the exact complement;
       resets and edges too). On the gated copy the macro sees no edge
       after the read, the data stays good, and only the edges run fails,
       in its case E4, where the walker happens to use the table in the
       next cycle. Nine of ten runs pass, so a late read on a macro that
       is idle in the next cycle goes unseen with release 1.2's models.
     - high
     - The models spoil ``rd_out`` one clock period after the read edge, as
       the specification now says, and that change must be in before any
       release 1.3 run counts. The late-read copy above is its broken case
       and must fail the tables run on the gated RTL.
     - The models of commit d44062d. ``make late-read`` (in CI) requires
       the tables run to fail on the late-read copy and pass on the RTL as
       written, and ``make late-read-broken`` requires release 1.2's models
       to miss it (``runs/late_read.rst``).
   * - G2
     - All 28 gates held open (enable tied to 1 in the three wrappers). Every
       one of the ten runs passes, because an open gate only adds idle edges
       that the logic never uses. In the sign-off's mutants check such a
       mutant changes nothing but a RAM's pins while idle, so it is set
       aside and never counts as a survivor. One macro left open adds about
       2 x 1.345 pJ x 1.18 GHz x 0.93 = 2.95 mW, which is 4.6% of the
       63.5 mW prediction and inside its 10% band, so the power figure
       does not catch it either.
     - medium
     - No change to the RTL. The gates are checked by counting edges,
       so each macro's clock-pin edges must equal its port enables on the
       workload, in the RTL and in the routed netlist.
     - ``make macro-gating`` on the RTL and ``make macro-gating-netlist``
       on the routed netlist, in CI, with broken cases for a gate held
       open, a gate that misses the clear sweep and every macro clocked
       from the port (``runs/macro_gating.rst``).
   * - G3
     - A gate with no tree of its own drives the macro's 25 fF clock pin
       from an ICGx1. From the Liberty with 40 ps at CLK, the output rises in
       about 187 ps at TT (172.7 ps at 23 fF), against the sign-off's
       clock-pin slew limit of 60 ps for ASAP7 (release 1.2's worst pin
       was 30.9 ps). At SS the gate takes about 147 ps, and the enable
       must then arrive 147 + 42 ps (the gate's setup) before the macro's
       edge instead of 50 ps, a loss of about 139 ps. Release 1.2's worst
       ``ce_in`` slack at SS was +131.7 ps in the base (dependency table)
       and +90.1 ps in the final revision (definition table), so one base
       macro and three final macros would miss setup.
     - high
     - The gated clock gets a buffer, as the tree builder put one behind
       each of release 1.2's 77 wired gates, smallest load 32 sinks (a
       stronger gate cell would also do). With a BUFx24 behind the gate
       the loss is about 30 + 38 + 42 - 50 = 60 ps, leaving about +72 ps
       in the base and +30 ps in the final revision. The specification
       then speaks of two cell delays, and hold padding that ``ce_in``
       needs at FF (worst +12.9 ps in release 1.2) must sit after the
       branch to the gate's enable.
     - The tree builder put one buffer behind each gate on every release
       1.3 layout (Specification, Clock tree). The sign-off's clocks and
       slack checks of both signed layouts (``runs/release_1_3.rst``).
   * - G4
     - The new models spoil read data one period after the read edge,
       timed from their own clock edges. A read at edge t is taken by the
       logic at t + 847 ps, so a spoil at exactly t + 847 ps lands in the
       same time step as that capture, and the result depends on the
       simulator's order. A period taken from rising edge to rising edge
       of the gated pin is the gap between two accesses (tens of cycles on
       a table), so the spoil comes far too late to catch anything.
     - medium
     - The model measures the high phase of an enabled edge (the gate passes
       the whole pulse) or the first sweep edges after reset, and spoils
       the data half a period after t + 847 ps, clear of the capture
       edge.
     - The models spoil read data 1.25 periods after the read edge, with
       the period measured between two edges with ``ce_in`` high all along
       (the clear sweep gives them). ``make late-read`` and the sign-off's
       bench, gate-level and mutant runs in Verilator.
   * - G5
     - The planned reorder leaves a clock leaf only when the chain's flops
       there are done, but a run keeps its first and last flop. A run that
       starts and ends on leaf 1 with one flop on leaf 2 in between must
       leave leaf 1 and come back, so the rule cannot hold for such runs.
     - low
     - The rule reads "as far as the run's fixed ends allow", and the
       reorder reports the hops between leaves that remain, as it does
       now.
     - The specification words the rule so (Hold repair). The reorder
       prints the hops between leaves that remain (623 base, 774 final on
       route run 2), and the sign-off times hold in the shift mode.

These cases held:

* Four-state reset. On a copy of the four-state reset testbench with probes,
  the gated clock was X for its first three edges (the last at 2.1 ns),
  before the reset reached the sweep. A macro model treats an X enable as
  idle, so nothing was written. The sweep then gave exactly 256 clean edges,
  every word of the definition table, bank 0 and the bid mirror read 0,
  and the testbench passed on the gated and the ungated copy alike. The
  netlist's own run (``make xprop-reset``) remains to be run on release
  1.3.
* Scan. With ``scan_en`` at 1 every gate is open, so the macros see every
  shift edge as in release 1.2. In capture a macro sees an edge only when
  its port enable is set. Before release 1.3 ``port_ce`` fed only the
  macro, so the gate adds no logic that was testable before and is not
  now. The path from ``scan_en`` to the gates' test enables is held by
  case analysis in both modes, as for release 1.2's other gates.
* Hold at FF. The tree builder balances the macro clock pins, so the gate
  moves the earlier clock to its own pin and not to the macro. The
  macro inputs keep release 1.2's hold. The gate's enable hold is between
  -9 and -22 ps at FF against 50 ps at ``ce_in``, so it needs no padding.
* Simulation order. The gated RTL passed the ten runs in the simulator and
  in Verilator (the sign-off's design and bench groups on 1b8ab9c: 14 of
  14 bench items). The gate model updates its latch only while the clock
  is low, and the registers that drive the macro use nonblocking writes,
  so the macro samples the values from before the edge.
* Power. The sign-off simulates the workload on the final netlist and
  annotates every pin. Release 1.2's activity file already carries each
  gate's GCLK (the mirror's read gate at 1.14 x 10^8 toggles a second
  against 2.36 x 10^9 at its CLK), and no pin went unannotated, so the
  gated macro clock pins will be charged for the edges they see.
* Chain balance and lockup latches. The reorder keeps each chain's members
  and the ends of every part, so the 16 chains stay at 652 and 653 flops
  and the lockup latches stay where the stitch put them. The 28 gates
  are not flops and join no chain.


Release 1.4
===========

Release 1.4 signs each layout off at a second grade, ``func_1250`` with
``core_clk`` at 800 ps, beside ``func`` at 847 ps (specification, Clocks and
Closure at 800 ps). The plan of commit 4112a00 was worked through with the
sign-off's timing of the release 1.3 layouts at both grades, a timing
session of our own on the base layout at SS in ``func_1250``, and the
sign-off's power step at both periods. The cases were ``pub_ready`` at
800 ps, a registered ready, the insert loop, registers near the clear
sweep and reset, the macro clock gates' enables, hold after sizing and
SLVT swaps, ``func`` still met, useful skew, the shift mode, the SLVT
share, the spare islands and power at 1.25 GHz.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The ``func_1250`` port table gave ``pub_ready`` 320 ps before the
       derate. The sign-off takes the reference register's late arrival
       (324.5 ps) against the port register's early one (273.0 ps) with no
       credit for their shared tree, which cost the base's worst
       ``pub_ready`` path 51.5 ps and left it 282 ps.
     - medium
     - The input rows of both port tables take 52 ps of clock terms
       (``pub_ready`` 255 ps at 800 ps, 300 ps at 847 ps).
     - The sign-off's ``setup/func_1250/SS`` items. On the release 1.4
       layouts the worst ``pub_ready`` ends have +55.0 ps (base) and
       +48.6 ps (final) (``runs/release_1_4.rst``).
   * - H2
     - ``core_rst_n`` and the scan inputs that end in the fabric domain are
       bounded at one period with ``-ignore_clock_latency``, while their
       half-period input delay counts from the reference register's late
       arrival. The first stage had 55 ps at 800 ps, not the half period
       that the SDC's comment states, and ``scan_in[14]`` fell from +42.8
       to +19.8 ps. About 20 ps more insertion at SS would fail it.
     - medium
     - The specification (Clocks) states what the bounds leave and names
       the sign-off's setup items on these ends as their check. The SDC's
       comment was corrected in release 1.5, with the next change of the
       constraints.
     - The sign-off's ``setup/func_1250/SS`` items: ``scan_in[14]`` at
       +49.3 ps (base) and +25.3 ps (final), ``core_rst_n`` at +62.9 and
       +40.6 ps on the release 1.4 layouts.
   * - H3
     - The plan quoted 30 ps as the sign-off's rule for port registers.
       The sign-off's items read 40 ps at 800 ps and 42.35 ps at 847 ps,
       5% of the period.
     - low
     - The specification quotes 5% of the period. No useful skew is added.
     - The sign-off's ``port_skew`` items in both functional modes.
   * - H4
     - The plan counted the SLVT share on each routed netlist, but only
       the synthesized netlist was counted (``make count``).
     - low
     - ``make vt-share-routed`` counts the signed netlist and runs among
       the own checks.
     - ``make vt-share-routed``, and ``make test-vt-share``, which fails on
       a netlist over the limit.
   * - H5
     - The interface specification promised that every budgeted input
       meets a flop within one cell, while ``pub_ready`` reaches the output
       registers through seven to ten levels, as a load enable becomes a
       select at each data pin.
     - low
     - Both documents name ``pub_ready`` as the one exception, with its
       425 ps budget as the promise.
     - The sign-off's ``pub_ready`` setup and hold items.
   * - H6
     - The power note scaled dynamic power by 847 / 800. The workload run
       follows the fabric clock in part, so at 800 ps it had 36,508 core
       cycles against 35,427 and its length fell by 2.7%, not 5.5%.
     - low
     - The specification reports the sign-off's figure at 800 ps with the
       run's length and does not scale.
     - ``make power-1250`` (``runs/release_1_4.rst``).

These cases held:

* Registered ready. The plan keeps ``pub_ready`` combinational into the
  output registers, so no port changes its cycle under back-pressure and
  neither the locked testbench nor the conflation rules see a change.
* Insert loop. The budget recomputes (775, 745, 710, 630 ps at 800 ps),
  and the loop's worst end had +62.7 and +32.2 ps on the release 1.3
  layouts at 800 ps. It stays one cycle with no change to its logic.
* Registers near the clear sweep or reset. The plan changes no RTL, and
  synthesis keeps every register by name and does not retime.
* Macro clock gates' enables. Timed at the gate's own clock pin, they had
  +62.0 and +49.0 ps at 800 ps on the release 1.3 layouts.
* Hold after sizing. Hold is the same in ``func`` and ``func_1250`` at every
  corner. No end that failed setup at SS had less than 30 ps of hold at FF,
  and the ends nearest the hold goal had over 250 ps of setup slack.
* ``func`` still met. Every setup constraint of ``func_1250`` is at least as
  tight (800 against 847 ps, 1900 against 1947 ps, test ports with 400
  against 424 ps) and the hold constraints are equal.
* Shift. ``constraints/shift.sdc`` is unchanged, and shift hold equals the
  functional hold.
* Spare islands. The spares are placed FIRM and checked by ``make
  spares-check`` on the routed layout, and no repair step frees them.
* Power goal. The configuration judges power in its first mode, ``func``,
  and the 800 ps figure comes from a copy of it (``make power-1250``).


Release 1.5
===========

Release 1.5 repairs FABRIC_STATUS after an AHB-Lite reset and the walker's
early dependency read (commits a518388 and 8ed8a55), and adds the mode
``capture``. The repaired RTL was worked through cycle by cycle against the
specification's walker sections, with a probe module beside a scratch copy
of the testbench that counted the walker's new states (not kept in the
project), the random run on seeds 3 to 24 in
both revisions (all 44 passed), a directed case of one to three level-2
changes with four dependent spreads ahead of a leg change (36 cases, 10 or
11 cycles, 12 where the bank slot rule holds the leg change, and 15 on the
release 1.4 walker), and the AHB-Lite unit testbench on seeds 1 to 8.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Parts of the new owner logic never act. The ``next`` register is
       loaded only while the walk's owner is one stage ahead, so in the
       next cycle that owner is at L3 and either hands over or drops it.
       ``next_owner[2]``, ``walk_owner[0]``, ``next_owner[0]`` and the
       ``~walk_valid`` term of ``use_next`` stay 0 (the probe counted none
       in 46 runs, with 229 loads of ``next``).
     - low
     - Left in the RTL, because the terms change no output and the layouts
       are signed with them. They are taken out with the next change of
       the walker.
     - The mutant draw of the base proved the ``keep_walk`` term of
       ``next_owner`` equivalent. README, Closed and open.
   * - R2
     - ``u_down_sync`` and ``u_reset_sync`` in the slave still pass a
       reset value of 1, although their reset is tied off.
     - low
     - Left for the next change of the slave, for the same reason.
     - README, Closed and open.
   * - R3
     - The specification's conditions for the early read left out a read
       of the walker's own in flight, and said that the walk of an early
       word starts before its L3, which holds only when its L2 is a phase-0
       cycle.
     - low
     - Both sentences corrected (specification, Pending and refresh sets).
     - The specification.

These cases held:

* No leg change is lost. A confirmed word is in the walk registers at its
  owner's L3 or has been read out, and a word of count 0 needs no job.
  When a confirmed word still has definitions to read, the younger early
  entries, the word arriving in that cycle and ``next`` are all dropped, so
  their leg changes set pending bits.
* No job comes from a dropped word. An early word's first definition read is
  at its owner's L2, so its data arrives at that update's L3 and is judged
  by that update's confirmation.
* The table port, the refresh set, the round-robin turn, the held job, the
  clear sweep and the resets are as before. A pending or refresh read
  still waits until no early read is in flight.
* The slave's transfers are unchanged, because the acknowledge
  synchronizer still resets to 1 and a core-domain transfer waits for it.
