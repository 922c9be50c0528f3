===========
Release 1.5
===========

Release 1.5 repairs two faults of the RTL in both revisions and adds a timed
scan capture mode. FABRIC_STATUS read "core in reset" in the first read
after an AHB-Lite reset, a leg change one to three cycles behind another
update could miss the walker's early dependency read, and no mode timed scan
capture or the change of ``scan_en``. Each revision was laid out once more
with all of it, in the release 1.0 outline, pins, pin order and macro
places, and signed off at both grades and in the four modes ``func``,
``func_1250``, ``shift`` and ``capture``.

FABRIC_STATUS after an AHB-Lite reset
-------------------------------------

The fabric-domain synchronizers of the core's reset and clearing state
(``u_ahb.u_reset_sync`` and ``u_ahb.u_down_sync``) reset to 1 with
``ahb_hresetn``. A FABRIC_STATUS read in the first cycle after the reset
loads its data at the next edge, while the second stage still held its reset
value, so the read returned 0x0000_0001 with the core up. The two
synchronizers now have no reset. They follow the core at all times, also
through an AHB-Lite reset, and the shortest AHB-Lite reset of the
specification (four ``ahb_hclk`` edges) settles them at power-up. The
acknowledge synchronizer keeps its reset to 1, which holds a core-domain
transfer after a fabric reset until the real acknowledge has come through.
The read keeps its one wait state.

The testbench's resets run now ends with three fabric resets of the
bench's minimum length, each followed at once by two FABRIC_STATUS reads.
On the release 1.4 RTL the first read failed in both revisions::

    status read first after fabric reset 0: FABRIC_STATUS read 1 after the fabric reset
    (the first in its first cycle), core up: expected OKAY with 00000000, got OKAY with 00000001

With the repair every read gives OKAY with 0x0000_0000.

Early dependency read
---------------------

The walker read an update's dependency word at I1 only when it was idle,
and idle required that no early read was in flight. An update that needed no
walker work (a level-2 change, a rejected update) therefore took the early
read from a leg change one to three cycles behind it, whose leg change then
set its pending bit and waited for a pending read, which also waited for
the early read to end. A run of updates on one book kept starting early
reads and delayed the pending read further.

The walker now reads the dependency word of every update at I1 while it has
no other work, one a cycle. Early words wait in update order, the oldest in
the walk registers and one more in a new ``next`` register, each with owner
bits that follow its update's stage. An unconfirmed word is dropped at its
L3, and the next word takes the walker in the same cycle, reading its first
definition from the ``next`` register where the slot allows. A confirmed
word with definitions left becomes a real walk, and the younger early words
are dropped, so that their leg changes go to the pending set as before. The
``next`` register, the owner bits and the instruments of three early reads
add 145 flops and one clock gate in each revision. Synthesis gives 38,697
cells in the base and 41,465 in the final revision (38,529 and 41,044 at
release 1.4).

The testbench's edges run measures, in a new case E5, the first implied
latency of a level-0 add on instrument 10 (leg A of spread 20) accepted
exactly one, two and three cycles after a level-2 change of instrument 90
(no dependents), on either side, and as the second update of a run of 21
back-to-back updates on its own book whose others are rejected deletes.
Each case runs at both cycle parities, because the walker's definition
reads take phase-0 cycles. Latencies in cycles, both parities, the same in
both revisions:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Case
     - Release 1.4 RTL
     - Release 1.5 RTL
   * - Behind an ask change, 1, 2 and 3 cycles
     - 15, 14 / 14, 15 / 15, 14
     - 11, 10 / 10, 11 / 11, 10
   * - Behind a bid change, 1, 2 and 3 cycles
     - 15, 14 / 14, 15 / 11, 12
     - 11, 10 / 10, 11 / 11, 12
   * - Second in a run on its own book
     - 17, 18
     - 11, 10

The 12 behind a bid change at three cycles is the bank slot rule, which
holds the leg change one cycle at I1 behind the earlier update of the same
side; the walker then adds nothing. On the release 1.4 RTL the bench
stops at the first of these misses::

    E5 1 cycle after a change at ask level 2 of instrument 90: first implied message of spread 20
    came 15 cycles after the leg change on instrument 10 was accepted (cycle 12979), expected at most 12

The workload figures are unchanged (outright 5 cycles, implied 11, step 2,
rates 1.0, 0.5 and 0.5).

Scan capture and the scan enable
--------------------------------

A capture cycle has ``scan_en`` low, and every scan flop takes D. The
crossings between ``ahb_hclk`` and ``core_clk`` end at D, and the two
trees' insertion delays differ by about 200 ps at SS, so a pattern that
pulses both clock pins together would capture at those ends the value that
the same edge launched. ATPG therefore pulses one clock in each capture
pattern, and the new ``constraints/capture.sdc`` times capture with
``scan_en`` at 0, the tester's 100 MHz clock on both pins, 3 ns at every
port, and the paths between the clocks bounded at one tester period without
hold, as the functional mode bounds them. The shift mode no longer holds
``scan_en`` by case analysis, so its change around a capture cycle is timed
at every SE pin and clock gate against its 3 ns port budget.

Before any new layout, the release 1.4 layouts were built again in a clone
of commit 1d1bc2f, byte for byte (DEF 632ac2c03bf3 and 810e012f898a), and
the final revision's was timed by the sign-off (``--only timing,crossings``)
with the new constraints. Crossings passed in all four modes (15 of 15).
Three items failed:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Result
     - Cause and fix
   * - ``setup/capture/SS``
     - -2527.7 ps, ``scan_in[14]`` to ``u_ahb.phase_size[1]/SI``, 2 ends
     - The first draft bounded the crossings at 847 ps, and a port that
       counts 3 ns from ``core_clk`` into an ``ahb_hclk`` flop cannot meet
       that. The bound is one period of the capturing clock, 10 ns in
       capture. Passed with it.
   * - ``hold/shift/SS``
     - -54.5 ps, ``scan_en`` to ``gen_conflation.u_conflate.gen_entry[4].data[97]/SE``, 1 end
     - The pin met that SE pin with no cell between. A buffer now stands at
       the pin (flow, global route stage), and the ECO repairs the rest,
       because it times ``shift`` from ``constraints/shift.sdc``.
   * - ``electrical`` ``port_buffers``
     - ``scan_en`` meets logic with no buffer
     - Port buffering leaves out an input under case analysis. The same
       buffer closes it.

Capture's hold checks inside each domain are those of the functional mode,
since the trees and the minimum port budgets are the same.

Layouts
-------

Both revisions were synthesized and laid out anew from the release 1.5
RTL, with every setting of release 1.4 and the ``scan_en`` pin buffer. The
first run, without the buffer, had one SE end at -58.9 ps (base) and 32 at
down to -45.1 ps (final) in ``shift`` at SS on the sign-off's parasitics,
which its ECO repaired. With the buffer, the ECOs met these before their
repairs (each ECO's ``eco.rpt``; ``func_1250`` at 800 ps, ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Scene
     - Base setup
     - Base hold
     - Final setup
     - Final hold
   * - SS
     - +31.3
     - +14.5
     - +26.2
     - +19.1
   * - FF
     - +166.4
     - +3.4
     - +174.6
     - +6.7
   * - ``shift`` SS
     - +495.7
     - -32.7 (1 end)
     - +545.6
     - -18.9 (23 ends)

The base's ECO added 7 cells for its three ends under 6 ps (two SRAM write
data inputs and one SE pin), and the final revision's 3 cells for its 30
SE ends. Both ended with no violation.

These layouts are byte for byte those of the sign-off clone below (DEF
sha256 f28f6d3c4ed5 for the base and 8430f1a8dbc3 for the final revision).
The final revision's global route ended with 18 gcell edges over the
derated capacity and the base's with 15, none short of tracks.

Sign-off of release 1.5
-----------------------

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit
812a25d, from an empty build folder, and passed end to end in 178 minutes,
on a machine shared with a CI run and the base's release run. It rebuilt
both layouts byte for byte and signed both off::

    SIGNOFF PASS yardang_mbp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS yardang_mbp_final: 30 passed; not applicable: antenna, levels, faults, record

Slacks by mode at the corner that binds, in ps (the sign-off's items):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode
     - Base setup SS
     - Base hold FF
     - Final setup SS
     - Final hold FF
   * - ``func`` (847 ps)
     - +55.0
     - +6.4
     - +44.0
     - +7.6
   * - ``func_1250`` (800 ps)
     - +28.2
     - +6.4
     - +21.0
     - +7.6
   * - ``shift``
     - +495.5
     - +6.4
     - +545.6
     - +7.6
   * - ``capture``
     - +4,876.5
     - +6.4
     - +4,897.0
     - +7.6

The worst setup end at 800 ps is ``pub_ready`` into
``u_publisher.pub_data[113]`` in the base and ``scan_in[14]`` into
``u_ahb.phase_size[1]`` in the final revision (+28.2 and +21.0 ps, against
+50.9 and +25.3 ps at release 1.4). The worst hold ends at FF are the scan
hop ``u_publisher.gen_imp_entry[3].data[59]`` to
``u_publisher.gen_imp_entry[6].data[47]/SI`` in the base and
``u_regs.table_index[8]`` to ``ce_in`` of ``u_walker.u_def_table.u_macro``
in the final revision, the same in every mode. In ``capture`` the worst
setup end is a crossing into the lockup latch ``scan_lockup_14``, against
its 10 ns bound. Hold in ``capture`` equals the functional hold at every
corner.

Other figures of the same runs, and of the project's own checks on the
same layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Final
   * - Power on the workload, TT, 847 ps
     - 56.60 mW
     - 56.55 mW
   * - Power on the workload, TT, 800 ps (``make power-1250``)
     - 57.25 mW
     - 57.29 mW
   * - Static IR drop, worse rail
     - 1.04%
     - 0.99%
   * - Clock tree, insertion and skew at SS (``make clock-tree``)
     - 319.9 and 38.8 ps
     - 333.7 and 40.0 ps
   * - Clock slew at the clock pins, TT
     - 25.1 ps
     - 31.0 ps
   * - Standard cells and their area
     - 47,366, 7,780.3 um2
     - 50,555, 8,366.7 um2
   * - Hold buffers (``scripts/hold_buffers.py``), at scan inputs, reaching a macro
     - 2,224, 486, 1,071
     - 2,444, 468, 1,459
   * - SLVT share, synthesized and routed
     - 5.5% and 13.0%
     - 6.7% and 16.0%
   * - Coverage, lines and branches
     - 99.5% and 98.9%
     - 99.6% and 99.5%
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Testbench run time in the signing run
     - 52 s
     - 61 s

The power at 800 ps comes from ``make power-1250`` in the project's build
folder, whose layouts are those of the clone. The hold buffers fell from
2,618 and 3,128 at release 1.4, most of them before SRAM inputs (1,071 and
1,459 against 1,808 and 1,813), while the SLVT share rose by 2.5 points in
both revisions. Setup at 800 ps lost 22.7 ps in the base and 4.3 ps in the
final revision against release 1.4, with the new walker logic and the
scan_en tree in the same outline. The final revision's control draw no
longer holds the mutant that had survived since release 1.0 (the reset term
of a publisher entry's clock gate enable). The draw changed with the RTL,
and that mutant was not run again.

The testbench took 52 and 61 s in the signing runs, over the sign-off's
40 s note, with the machine shared. The E5 case added about 14% to the
edges run's cycles.

The own checks passed on both layouts, each with its broken case: scan
flush, four-state reset, macro gating on the routed netlist, floorplan and
route checks, the clock tree check, spares (558 and 576 cells, all unused),
the base's equivalence with its frozen RTL at 8ed8a55 (and the altered copy
found different), and the final revision's utilization (63.2% of the row
area, 63.8% with the spares) and layout compare with the base.

Release runs
------------

Each revision's record was committed from the clone (base 75aace0, final
fd251e6), and ``make release-one`` ran there at that commit. It found every
step up to the views up to date, so it judged the same DEFs as the sign-off
runs, wrote the views with the SDC of each of the four modes, timed them
with the SDC of each grade (``make interface-timing``), routed the abstract
at chip level and its broken copy, and ran ``signoff run --release``. The
abstract is byte for byte that of releases 1.1 to 1.4 (sha256
30ee9d15b6de), and its chip-level route passed with 22 of 22 straps joined
and 394 of 394 nets routed, while the broken copy failed as it must.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Revision
     - ``signoff run --release``
     - Run time
   * - base
     - SIGNOFF PASS, 30 checks, record 21 of 21
     - 59 minutes
   * - final
     - SIGNOFF PASS, 31 checks, record 21 of 21
     - 61 minutes

Both ran beside other work on the machine: the base's beside the final
revision's sign-off, the final revision's beside a CI run.

CI
--

``.ci/run`` passed from a clean clone of commit 0abba0e in 31.0 minutes,
beside the sign-off run, and from one of commit 35b01e0 in 28.8 minutes,
beside the final revision's release run, each with an empty home folder.
Later commits change documents only.
