=========================
YARDANG-MBP specification
=========================

YARDANG-MBP builds market-by-price books for 256 outright instruments and
the implied levels of up to 256 calendar spreads between them. Decoded
outright updates arrive on a 128-bit valid/ready stream. The block keeps
DEPTH price levels per side of each instrument in SRAM and publishes each
changed outright level and each changed implied level on a second 128-bit
stream. It is one flat block in ASAP7, clocked at 1.18 GHz (847 ps), with a
32-bit AHB-Lite port at 400 MHz for table loads and status. About 38,500
synthesized cells and 28 SRAM macros are planned at DEPTH 10. The final
revision adds publish conflation and about 3,000 cells in the same outline.
The gateway carries four of these blocks, one per product group.

The ports, the AHB-Lite behaviour and the registers are given in the
YARDANG-MBP interface specification.


Design overview
===============

An update passes through the ingress and hazard unit, which orders updates
and tracks the books in flight, and then through the four-stage level-update
pipeline. The pipeline reads all DEPTH levels of one book side in one cycle,
applies the update, writes the changed levels back and sends the outright
message to the publisher. When level 0 or 1 of a side changed, it also
refreshes that instrument's leg mirrors and tells the dependency walker. The
walker finds the spreads that use the changed leg and starts one spread job
every two cycles. Each job reads both legs from the mirrors and recomputes
the spread in two implied lanes, one for bids and one for asks. The lanes
compare the result with their implied stores and publish what changed.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Ingress and hazard
     - ``mbp_ingress``
     - Skid buffer on ``upd_*``, decode and format checks, book keys of the
       jobs in flight, chain detection, bank slot scoreboard, issue holds
   * - Level-update pipeline
     - ``mbp_level_pipe``
     - Bank reads of one side, insert position, shift, quantity change,
       write-back, mirror request, outright message, leg-change event
   * - Leg mirrors
     - ``mbp_mirror``
     - Two read copies per side of levels 0 and 1, a six-entry coalescing
       write buffer per side, and the bypass into spread reads
   * - Dependency walker
     - ``mbp_walker``
     - Pending and refresh sets, dependency and definition tables, job issue,
       table access arbitration
   * - Implied lanes
     - ``mbp_implied_lane`` (bid and ask copies)
     - Four leg combinations, lesser quantity, best two levels, compare and
       write-back against the lane's implied store
   * - Publisher
     - ``mbp_publisher``
     - Outright queue of 8 entries, implied queue of 16 entries, outright
       messages first onto ``pub_*``
   * - Register block
     - ``mbp_regs``
     - Control, status, counters, table access staging, SRAM clear sweep
   * - AHB-Lite slave
     - ``mbp_ahb``
     - Fabric-domain slave and its half of the request/acknowledge crossing
   * - Wrappers
     - ``mbp_sram_256x64``, ``mbp_sram_256x128``, ``mbp_sram_256x32``,
       ``mbp_clock_gate``, ``mbp_sync``
     - Every macro, clock gate and synchronizer sits behind one of these
   * - Conflation (final revision)
     - ``mbp_conflate``
     - Eight waiting entries between the publish queues and the output
       register of ``pub_*``, in place of the skid register, where a newer
       message for a level can replace a waiting one

The top is ``yardang_mbp``. DEPTH is its one sizing parameter, 4 to 10 with a
default of 10 (see `Size`_). It sets the number of level banks (2 x DEPTH)
and the width of the level datapath. Throughput and latency do not depend on it.

We number cycles from the clock edge that accepts an update, which is edge 0.
Cycle n is the cycle that ends at edge n. A book is one side of one
instrument.


Memories
========

All macros are single-port with 256 words. Read data appears in the cycle
after the read and is undefined after a cycle without a read, so each owner
registers read data in the cycle after its read. An access takes the whole
port, and the schedules below give each job one read slot and at most one
write slot on each macro it uses.

.. list-table:: Macros
   :header-rows: 1
   :widths: 30 20 10 40

   * - Role
     - Macro
     - Count
     - Word
   * - Level banks, bank = side x DEPTH + level
     - ``fakeram_256x64``
     - 2 x DEPTH (20)
     - Price [63:32] in signed ticks, quantity [31:0]. Quantity 0 is an
       empty level.
   * - Leg mirrors, bid copy 0 and 1, ask copy 0 and 1
     - ``fakeram_256x128``
     - 4
     - Level 1 in [127:64], level 0 in [63:0], each as a bank word
   * - Dependency table, one word per outright
     - ``fakeram_256x128``
     - 1
     - Count [123:120], spread id n in [8n+7:8n] for n = 0 to 14
   * - Spread definition table, one word per spread
     - ``fakeram7_256x32``
     - 1
     - Valid [31], leg B [15:8], leg A [7:0], other bits unused, stored as
       written
   * - Implied stores, bid and ask
     - ``fakeram_256x128``
     - 2
     - Implied level 1 in [127:64], level 0 in [63:0], each as a bank word

The word of each macro is addressed by the instrument (banks, mirrors,
dependency table) or by the spread id (definition table, implied stores).


Messages
========

Update message
--------------

.. list-table:: ``upd_data``
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Values
   * - op
     - [127:126]
     - Add 0, change 1, delete 2. The value 3 is rejected.
   * - side
     - [125]
     - Bid 0, ask 1
   * - instrument
     - [124:117]
     - 0 to 255
   * - reserved
     - [116:96]
     - Ignored
   * - sequence
     - [95:64]
     - Carried into the messages that the update causes
   * - price
     - [63:32]
     - Signed ticks, accepted from -(2^30 - 1) to 2^30 - 1
   * - quantity
     - [31:0]
     - Unsigned. Ignored on delete.

Publish message
---------------

.. list-table:: ``pub_data``
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Values
   * - kind
     - [127:126]
     - Outright 0, implied 1
   * - action
     - [125:124]
     - Outright insert 0, change 1, delete 2. Implied set 0, clear 2.
   * - side
     - [123]
     - Bid 0, ask 1. For an implied message this is the lane.
   * - level
     - [122:119]
     - Outright 0 to DEPTH - 1, implied 0 or 1
   * - id
     - [118:111]
     - Instrument (outright) or spread id (implied)
   * - reserved
     - [110:96]
     - 0
   * - sequence
     - [95:64]
     - See below
   * - price
     - [63:32]
     - Signed ticks
   * - quantity
     - [31:0]
     - Unsigned

Outright messages carry the incremental form, so an update gives at most one
message and the stream keeps up with one update per cycle. An insert carries
the price and quantity of the new level at its level p, and the receiver
moves its levels p to DEPTH - 2 down by one. A change carries the price and
the new quantity at the level. A delete carries the removed price and
quantity 0 at the former level, and the receiver moves the levels below it
up by one. The sequence field of an outright message is the update's own
sequence number.

An implied set carries the price and quantity of implied level 0 or 1 of the
spread on one lane. An implied clear carries price 0 and quantity 0. The
sequence field of an implied message is the sequence number of the last
update that had passed L3 when the job took its snapshot of the legs (see
`Sequence number of implied messages`_).


Book rules
==========

Bids are kept best first, so level 0 holds the highest bid. Asks are kept
with the lowest price at level 0. Levels are sorted and packed, so empty
levels (quantity 0) come only after all full ones.

* An add inserts at position p, the number of full levels that are better
  than its price. Levels p to DEPTH - 2 move down one, and level DEPTH - 1
  falls off.
* A change sets the quantity of the level at its price to the update's
  quantity. The quantity is absolute, not a difference. A change to the
  quantity that the level already holds is still applied and published, and
  at level 0 or 1 it makes a mirror request and a leg-change event like any
  other change.
* A delete removes the level at its price. The levels below move up one and
  the last level becomes empty.

For example, a bid book holds 100 x 5, 98 x 3 and 96 x 1. An add of 99 x 4
gives 100 x 5, 99 x 4, 98 x 3, 96 x 1 and publishes an insert at level 1. A
change of 98 to 7 then publishes a change at level 2, and a delete of 100
publishes a delete at level 0 and leaves 99 x 4, 98 x 7, 96 x 1.

Rejected updates
----------------

An update that fails a check changes nothing, publishes nothing and counts
in one of the counters below. The format checks are made in the ingress unit
in the order of the table, and the first that fails decides the counter.
Such an update never issues to the pipeline. The book checks are made in L2, and at
most one of them can apply to an update that passed the format checks.

.. list-table:: Rejected and dropped updates
   :header-rows: 1
   :widths: 8 42 20 30

   * - Order
     - Case
     - Counter
     - Where
   * - 1
     - op is 3
     - ``REJECT_OPCODE``
     - Ingress
   * - 2
     - Price outside -(2^30 - 1) to 2^30 - 1, for any op
     - ``REJECT_PRICE``
     - Ingress
   * - 3
     - Quantity 0 on an add or a change
     - ``REJECT_QUANTITY``
     - Ingress
   * - 4
     - Add at a price that the book already holds
     - ``REJECT_EXISTS``
     - L2
   * - 4
     - Change or delete at a price that the book does not hold
     - ``REJECT_MISSING``
     - L2
   * - 4
     - Add to a full book at a price worse than every level (p = DEPTH)
     - ``FULL_DROP``
     - L2

Every update taken on the stream counts in ``UPDATES_ACCEPTED``, whatever
its outcome. An update rejected in L2 still passes L3 and still lets the
write-back and mirror request of its run go out. The price limit keeps every
implied difference inside 32 signed bits, because the largest difference is
2 x (2^30 - 1) = 2^31 - 2.


Level-update pipeline
=====================

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 10 15 75

   * - Stage
     - Cycle
     - Work
   * - I1
     - 1
     - Hazard decision and issue, bank read of the side at the instrument
       (new book only), early dependency word read while the walker has no
       other work
   * - L1
     - 2
     - Side select of the read data, second-chain select, read register
   * - L2
     - 3
     - The insert loop: compare the price with every level, insert position,
       shift or delete, quantity change. The result register feeds back into
       L2.
   * - L3
     - 4
     - Write-back of the changed banks, mirror request when level 0 or 1
       changed, outright message into the publish queue, leg-change event

A job issues when it enters I1. The issue cycle is the cycle after
acceptance when nothing holds the update.

The insert loop
---------------

The loop in L2 is one cycle. Its result register is forwarded straight into
the next update of the same book, so a run of updates to one book issues one
per cycle and needs one bank read. Because the levels are sorted and packed,
the flags "the price is better than level i" form a thermometer, and the
insert position is the edge of that thermometer. The comparators are
parallel-prefix networks with fan-out at most four, built from the
constructions in "A New Approach to Constructing Optimal Prefix Circuits with
Small Depth" (Lin and Hsiao, sections 2 and 5). Each level's select then fans
out over its own 64 bits only, and not over the whole 512-bit side.

Hazard rules
------------

The ingress unit applies four hazard rules and two issue holds. Rules 1 to 4
decide how an update reads its book, and rules 5 and 6 hold an update before
issue, so the pipeline itself never stalls and no read data is lost.

1. Chain. An update to the book of the job issued in the cycle before issues
   with no bank read and takes the L2 result through the loop. The earlier
   job's write-back is dropped and the book passes to the follower, so a run
   holds its book as one job and writes once.
2. Second chain. An update to the book of the job issued two cycles before,
   and not to that of the job one cycle before, issues with no bank read. In
   L1 it takes that job's result from the L3 register into its own read
   register. The earlier job still writes back.
3. Book in flight. Any other update to a book whose last job has not yet
   written back waits until that write is done and then reads the banks.
4. Bank slot. Each job reserves a write slot on its side's banks three
   cycles after its issue. A read on that side waits while a reservation
   falls in its read cycle. A chain releases the reservation of the job it
   follows.
5. Mirror room. A job on side s issues only when the free entries of side s's
   mirror write buffer (registered, as at the start of the cycle) outnumber
   the jobs of side s that have issued and not yet passed L3.
6. Publish room. A job issues only when the free entries of the outright
   queue (registered) outnumber the jobs that have issued and not yet passed
   L3.

Rules 5 and 6 count all jobs in flight, whether or not it will send a
mirror request or a message.

A write-back writes all banks that any job of its run changed. The
changed-level mask and the flag "level 0 or 1 changed" are ORed along the
run through the loop, so a dropped write-back never loses a level. For
example, a bid book holds 100, 98, 96, 94. An add of 95 changes banks 3 and
4, and a chained change at 100 in the next cycle changes bank 0. The run
writes banks 0, 3 and 4 once, at the L3 of the change.

L3 sends a mirror request and a leg-change event for every job whose update
changed level 0 or 1 of its side, also when that job's bank write-back is
dropped because the next update chained. The request carries the side's new
levels 0 and 1 as they stand after that job. A run on one book therefore
shows each of its leg changes to the spreads as it happens.

Bank schedule
-------------

.. list-table:: Bank slots, relative to the issue cycle i of a job on side s
   :header-rows: 1
   :widths: 15 15 70

   * - Cycle
     - Stage
     - Bank access on side s
   * - i
     - I1
     - Read of all DEPTH banks at the instrument, only when no chain applies
   * - i + 1
     - L1
     - None
   * - i + 2
     - L2
     - None
   * - i + 3
     - L3
     - Write of the changed banks, unless the next update chained

Banks of the other side are free throughout the job.

Throughput
----------

A run of updates to one book issues one per cycle with no bubble. Two books
that alternate on one side issue every cycle through rule 2, and so do bid
and ask updates that alternate, whatever their books. Sustained updates that
each go to a book of one side other than those of the two updates before
them issue three in every six cycles. For example, with books X, Y and Z in
rotation, X issues at 0, Y at 1 and Z at 2. X may read again after its write
at 3, but the writes of Y and Z hold the read in cycles 4 and 5, so the
second X issues at 6.


Leg mirrors
===========

The mirrors hold levels 0 and 1 of both sides of each instrument, in two
copies per side, so that a spread job can read both legs in one cycle. S1
reads bid copy 0 at leg A, ask copy 1 at leg B, ask copy 0 at leg A and bid
copy 1 at leg B.

Mirror requests from L3 wait in a write buffer of six entries per side. A
request for an instrument that already has an entry replaces that entry's
data, so the buffer holds at most one entry per instrument and side. A
request that arrives in the cycle when its instrument's entry drains takes a
new entry. The buffer drains only in cycles without an S1 read. In such a
cycle each side writes its oldest entry into both of its copies at once. The
mirror room hold (rule 5) keeps the buffer from overflowing.

At S2 a job takes each leg from the buffer entry for that instrument and
side, when there is one, and from the mirror read data otherwise. No entry
drains during an S1 read, so the mirror data and the buffer together hold
every mirror request made up to the cycle before S2.

.. list-table:: Mirror slots
   :header-rows: 1
   :widths: 25 75

   * - Cycle
     - Mirror access
   * - L3 of a level job
     - Request enters its side's buffer
   * - S1 of a spread job
     - Read of all four copies, no drain
   * - Any cycle without an S1 read
     - Each side with a waiting entry writes its oldest entry into both
       copies
   * - S2 of a spread job
     - Bypass select from the buffer into the job's leg registers


Dependency walker
=================

The dependency word of an outright lists up to 15 spreads that use it as a
leg. Its count field (0 to 15) limits the list. The definition word of a
spread gives its legs A and B and a valid bit.

Pending and refresh sets
------------------------

.. list-table:: Walker sets
   :header-rows: 1
   :widths: 16 42 42

   * - Set
     - A bit is set by
     - A bit is cleared by
   * - Pending, 256 bits, one per instrument
     - A leg-change event (mirror request) at L3 for that instrument, and
       every table write of that instrument's dependency word
     - The walker's read of the dependency word when it serves the
       instrument. A leg change served from an early read at I1 sets no bit.
   * - Refresh, 256 bits, one per spread
     - Every table write of that spread's definition word
     - The walker's read of the definition word when it serves the refresh

A set bit absorbs any number of further events, so repeated changes of one
leg coalesce and neither set can overflow. A bit set again after its clear
is served again.

The walker serves the two sets round-robin, one service from each in turn
when both hold bits. Within a set, the next service goes to the first set bit
after the last served index, wrapping at 255. A service from the early read
at I1 (below) leaves the last served index and the round-robin turn where
they were.

* For a pending instrument the walker reads the dependency word, then one
  definition every two cycles in list order, and issues one job for each
  definition with valid set.
* For a refresh spread it reads the definition and issues one job whatever
  the valid bit says. A job for a definition with valid clear computes empty
  levels, so a disabled spread publishes its clears.

While the walker has no other work (both sets empty, no walk of a leg
change, no held job and no read of its own in flight) and its port is free,
it reads the dependency word of every update at I1 early, one a cycle, so up
to three early reads are in flight. Their words wait in update order, the
oldest in the walk registers and at most one behind it. The walk of the
oldest reads its first definition at its update's L2 when that is a phase-0
cycle, and otherwise at L3 if the leg change comes.
If the update raises a leg change at L3, the walker serves the instrument
from its word and the pending bit is not set. If it raises none, its word is
dropped at L3 and the next word takes the walker in the same cycle, so an
update without walker work never delays the early read of the updates after
it. When a served word still has definitions to read, the younger early
words are dropped, and their leg changes set pending bits like any other.
The walker reads the next dependency word while it still issues the jobs of
the current one, so the jobs of consecutive services follow each other every
two cycles.

Job issue
---------

A job enters S1 only when all of these hold:

* the walker's free-running one-bit phase counter is 0 (the job phase rule),
* the implied queue has at least 4 x n + 4 free entries, where n is the
  number of jobs in S1 to S5.

Jobs are therefore at least two cycles apart. The phase rule puts all S2
store reads in cycles with counter 1 and all S5 store writes in cycles with
counter 0, so two jobs cannot meet on the single-port stores. A job can
publish four messages, and three jobs can be in flight at one job every two
cycles, so the implied queue has 16 entries.
Because of the room rule the lanes do not stall.

Table access
------------

Table reads and writes from the AHB-Lite port reach the walker as one request
at a time. The walker grants the request the table's port no later than the
cycle after the request, ahead of its own reads, which then wait a cycle. A
table word is always written whole, from the staged 128-bit word of the
register block, so a live word never holds a half-written list.
A table write that has reached the core always completes. It sets the
pending bit of the instrument (dependency word) or the refresh bit of the
spread (definition word), so the implied levels are recomputed from the new
table. Jobs already issued use the words they read.


Implied lanes
=============

Pricing
-------

The bid lane prices A.bid - B.ask and keeps the highest two prices. The ask
lane prices A.ask - B.bid and keeps the lowest two. Each lane forms four
candidates, one for each level i of leg A and level j of leg B, with i and j
in 0 and 1.

* The candidate price is the price of A at level i minus the price of B at
  level j.
* The candidate quantity is the lesser of the two levels' quantities.
* A candidate is valid when both levels are full (quantity not 0).
* Valid candidates with equal prices merge into one, with the summed
  quantity saturated at 2^32 - 1.
* The best two merged candidates become implied levels 0 and 1. A level with
  no candidate is empty.

For example, leg A bids 100 x 5 and 99 x 3, and leg B asks 40 x 2 and 41 x 7.
The bid candidates are 60 x 2, 59 x 5, 59 x 2 and 58 x 3. The two at 59
merge to 59 x 7, so implied bid level 0 is 60 x 2 and level 1 is 59 x 7.

Stages
------

.. list-table:: Spread job stages, first job after an idle walker
   :header-rows: 1
   :widths: 10 15 75

   * - Stage
     - Cycle
     - Work
   * - S1
     - 5 or 6
     - Read of the four mirror copies
   * - S2
     - 6 or 7
     - Mirror read registers with the bypass, snapshot of the sequence
       number, read of both implied stores at the spread id
   * - S3
     - 7 or 8
     - Four candidates per lane, store read registers
   * - S4
     - 8 or 9
     - Best two by price with merge, compare with the stored levels
   * - S5
     - 9 or 10
     - Implied store write-back and messages

The later cycle applies when the phase counter is 1 in cycle 5.

In S4 each lane compares its new levels with the stored ones. In S5 it
writes its store only when a level changed, and it publishes, in order of
level, a set for each new level that is full and differs in price or
quantity from the stored level, and a clear for each new level that is empty
where the stored level is full.

Implied store schedule
----------------------

.. list-table:: Implied store slots, relative to the S1 cycle j of a job
   :header-rows: 1
   :widths: 15 15 20 50

   * - Cycle
     - Stage
     - Phase counter
     - Store access
   * - j
     - S1
     - 0
     - None
   * - j + 1
     - S2
     - 1
     - Read at the spread id
   * - j + 2
     - S3
     - 0
     - None
   * - j + 3
     - S4
     - 1
     - None
   * - j + 4
     - S5
     - 0
     - Write, only when a level changed

With jobs two cycles apart, only the job one ahead has not yet written when a
job reads the stores. A job for the same spread as the job one ahead
therefore takes that job's new levels in place of the store read data, and
compares against them.


Publisher
=========

The publisher holds an outright queue of 8 entries and an implied queue of 16
entries, and sends one message per cycle on ``pub_*``. Outright messages have
strict priority, so implied messages take only the cycles that outright
traffic leaves idle. The publisher keeps these orders:

* Outright messages leave in update order.
* Implied messages leave in job order, and within a job as bid level 0, bid
  level 1, ask level 0, ask level 1 (the changed ones only).
* An implied message never leaves before the outright message of any update
  up to its snapshot that changed level 0 or 1 of one of its legs, because
  each of those messages enters the outright queue at L3, before the job's
  S2, and outright messages go first.

Otherwise the order between the two kinds is free. The publish room hold
(rule 6) and the implied queue room rule replace the stalls of the pipeline
and of the lanes. A backlog of leg changes waits in the pending set, so
nothing is lost while ``pub_ready`` is low.

Output stage
------------

``pub_valid`` and ``pub_data`` come from an output register. In each cycle
the publisher selects one message and offers it to the output stage. It
takes the head of the outright queue, or, with that queue empty, the
outright message that L3 sends in that cycle. Only when there is neither
does it take the head of the implied queue, or, with that queue empty, the
first in job order of the implied messages that the lanes send in that
cycle. An empty queue therefore passes its incoming message straight on.

In the base revision a skid register stands behind the output register. The
publisher offers a message only while the skid register is empty at the
start of the cycle. The offered message goes into the output register when
that register is empty or is taken in that cycle, and into the skid register
otherwise. The message in the skid register moves into the output register
when that register is taken. The offer depends on registered state alone, so
``pub_ready`` reaches nothing but these two registers and the transfer
counters. While ``pub_ready`` stays low, the two registers hold two messages
and the rest wait in the queues.

In the final revision the conflation buffer takes the place of the skid
register and can keep eight messages waiting behind the output register. The
orders above hold in both revisions for the messages that leave. With
conflation enabled, a waiting message can be removed in favour of a newer
one, which adds one order rule (see `Publish conflation in the final
revision`_).


Sequence number of implied messages
===================================

The pipeline keeps an applied-sequence register, which takes the sequence
number of each update that passes L3. All issued updates pass L3,
including those rejected in L2 and full-book drops. Updates rejected by the
format checks never issue and do not change it. The register is 0 after a
core reset.

In S2 a job takes the value that the register held at the end of the cycle
before S2 as its snapshot, and all messages of the job carry it. The leg
data of the job, mirror and bypass together, hold all mirror requests made
up to the same cycle, so the snapshot names the last update whose
effect the implied levels include.

No outright message carries the snapshot when that update was rejected in
L2 or dropped as an add to a full book. With conflation enabled in the final
revision, the update's outright message may also have been removed by a
replacement. The implied message then leaves after the outright message that
replaced it, which carries the sequence number of its own, newer update.


Clocks, resets and modes
========================

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 25 20 12 28

   * - Clock
     - Port and pin place
     - Functional period
     - Shift
     - Loads
   * - ``core_clk``
     - ``core_clk``, southwest corner
     - 847 ps (``func``), 800 ps (``func_1250``)
     - 10 ns
     - Everything but the AHB-Lite slave
   * - ``ahb_hclk``
     - ``ahb_hclk``, south edge
     - 2.5 ns, asynchronous to ``core_clk``
     - 10 ns
     - ``mbp_ahb``

The modes are ``func``, ``func_1250``, ``shift`` and ``capture``. From release 1.4 on
each layout is signed off at two speed grades. ``func`` is the grade of the
requirements, 1.18 GHz (847 ps), and stays the main mode. ``func_1250`` is
the faster grade, 1.25 GHz (800 ps). Both functional modes read the one
SDC, ``constraints/func.sdc``, which takes the core period in ps from the
variable ``MBP_CORE_PERIOD`` (847 when it is unset). The period, and what
follows from it, is all that differs between them:

.. list-table:: What the core period sets in the functional SDC
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Rule
     - ``func``
     - ``func_1250``
   * - ``core_clk`` period
     - period
     - 847 ps
     - 800 ps
   * - Test ports and ``core_rst_n``, input and output delay
     - half the period
     - 424 ps
     - 400 ps
   * - ``core_rst_n`` to its synchronizer, maximum delay
     - one period
     - 847 ps
     - 800 ps
   * - Paths between ``core_clk`` and ``ahb_hclk``, maximum delay
     - one period
     - 847 ps
     - 800 ps
   * - ``ahb_hresetn`` to the core side of the crossing
     - 1100 ps plus one period
     - 1947 ps
     - 1900 ps

The maximum delays ignore the clock's latency at the capturing flop, while
the half-period input delay of ``core_rst_n`` and of the scan inputs that
end in the fabric domain counts from the reference register's late clock
arrival. Their first stage therefore has the half period less that arrival,
not the half period: on the release 1.3 base at SS the reference pin
arrived at 324.5 ps, which left 78 ps in ``func`` and 55 ps in
``func_1250`` (``scan_in[14]`` had +42.8 and +19.8 ps). These ends are
limited by insertion delay rather than by logic, and the sign-off's setup
items on them are the check.

The stream and AHB-Lite budgets stay in absolute time (update 340 ps,
publish 425 ps, AHB-Lite 1.1 ns), because the neighbours' delays do not
shrink with the clock. The fabric clock stays at 2.5 ns. Synthesis and the
flow repair against ``func_1250``, whose constraints are at least as tight
as those of ``func`` on every path and equal in hold. The sign-off then
judges all four modes on the same layout.

In both scan modes the clock ports carry the tester's 100 MHz clock and
every port has a budget of 3 ns. In ``shift`` both clocks run together and
``scan_en`` is 1 while the chains shift. ``scan_en`` is not held by case
analysis in ``shift``, so its change before and after a capture cycle is
timed at every scan flop and clock gate from its port budget. In
``capture`` ``scan_en`` is 0 and every scan flop takes D. ATPG must pulse
``core_clk`` and ``ahb_hclk`` in separate capture patterns, never both in
one, because with one edge on both pins a crossing end would take the value
that the same edge launched (the two trees' insertion delays differ by
about 200 ps at SS). ``constraints/capture.sdc`` therefore treats the paths
between the clocks as in ``func``: a maximum delay of one period of the
capturing clock (10 ns) and no hold check.

Uncertainty is 25 ps for setup and 8 ps for hold on both clocks in every
mode, with 5% OCV. Setup and hold are timed at SS (0.63 V, 100 C), TT and
FF.

Clock gates are ICG cells behind ``mbp_clock_gate``, with the test enable on
``scan_en``. They gate the read, result and write registers of the level
pipeline, the lane registers, the queue entries and the counters. A gate
is enabled while its domain is in reset, so the synchronous reset reaches
all flops.

From release 1.3 on each SRAM wrapper also clocks its macro through a gate of
its own. The gate's enable is the port enable that the macro takes, which is
the wrapper's access enable or the clear sweep (``clear_active``), and its
test enable is ``scan_en``. A macro's clock pin therefore sees an edge only
in a cycle in which its port reads or writes, and every edge in scan shift.
On the workload run a macro's port is enabled in 4% to 11% of the
cycles (6.9% on average in the base), so most of the edges that the macro
model charges for are gone (Power). The read data of a macro is valid only in
the cycle after the read, as before. With the gate, no idle edge follows the
read, so the project's macro models spoil the read data one clock period
after the read edge instead, and logic that takes read data a cycle late
still fails the testbench.

The gate's enable is timed to the gate's own clock pin, which the clock
reaches one cell delay ahead of the macro's pin. The port enable of every
macro comes from registers of the same cycle (the read and write decisions of
its unit and the sweep counter), so the enable path is one cycle long, like
the macro's own ``ce_in`` path, and has the ICG's setup time in place of the
macro's.

Scan uses 16 chains balanced to one flop, stitched by location once global
placement has ended, with the flops of one gap between macro columns kept
together in a chain. Where a chain passes from ``ahb_hclk`` flops to ``core_clk`` flops
it goes through a lockup latch. The RTL declares ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]``, with the outputs tied low until
stitching.

Crossing
--------

FABRIC_STATUS lives in the AHB-Lite slave and is answered after one wait
state, without crossing. All other control and status registers live in the
core domain. The slave reaches them through a four-phase request/acknowledge
handshake, in which the request and the acknowledge are levels. The fabric
side holds the address and the write data, and the core side holds the read
data. Only the request, the acknowledge and the reset and sweep indications
pass through synchronizers. In the fabric domain the synchronizers of the
reset and sweep indications have no reset of their own, so FABRIC_STATUS
follows the core through an AHB-Lite reset as well.

A register access crosses in five steps.

1. The fabric raises the request once it sees the acknowledge low.
2. The core samples the held address and write data at the first edge at
   which it sees the request. It starts the access only after four core
   edges with the request high, and it drops the sample if the request falls
   before then.
3. The core raises the acknowledge when the access is done.
4. The fabric completes a write at the first edge at which it sees the
   acknowledge. It takes the read data of a read at that edge and completes
   the read after four fabric edges with the acknowledge high. In both cases
   it then lowers the request.
5. The core lowers the acknowledge when it sees the request fall.

Each side resets its synchronizer of the incoming request or acknowledge
to 1. After a reset the core therefore waits for the request to fall, and the
fabric waits for the acknowledge to fall, before the next request. While the
core is down, in reset or in the clear sweep, the fabric ends a waiting
transfer with ERROR reason 1 and lowers its request. A read whose
acknowledge falls before its fourth edge also ends with ERROR reason 1. A
fabric reset during a table access lets the access finish, but the core
sends no acknowledge for it.

The handshake has four phases because of the crossing model (see `Model
findings`_). It showed that the two-phase toggles of the original plan
deadlock after a core reset unless three things are added. The fabric would
have to clear its request toggle when it sees the core down, the fabric reset
indication would have to reach the core, and writes would also have to be
confirmed on four edges. The four-phase handshake needs none of them. The
core still takes the synchronized ``ahb_hresetn``, because without it a
fabric reset needs two ``ahb_hclk`` edges instead of one.

Resets
------

All flops reset synchronously, because the ASAP7 scan flops have no
asynchronous reset. ``core_rst_n`` enters the core domain through a two-flop
synchronizer. ``ahb_hresetn`` resets all flops of the AHB-Lite slave
directly, because AHB-Lite deasserts HRESETn synchronously to HCLK, so the
slave leaves reset at the first ``ahb_hclk`` edge after the pin rises. Each
reset also reaches the other domain through a synchronizer there.

.. list-table:: Resets
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum low time
     - Effect
   * - ``core_rst_n``
     - 20 ``core_clk`` cycles and 8 ``ahb_hclk`` cycles, which is 20 ns at
       the nominal clocks
     - Resets all core-domain flops: the ingress unit, the pipeline, the
       mirror buffers, the walker sets, the lanes, the publish queues and
       output stage (with the conflation buffer in the final revision), the
       registers and the counters, and the core half of the crossing. The
       SRAM clear sweep follows. In the fabric domain the slave aborts a
       transfer waiting on the crossing with ERROR, drops its request and
       answers ERROR to core-domain addresses until the sweep ends.
   * - ``ahb_hresetn``
     - 4 ``ahb_hclk`` cycles and 12 ``core_clk`` cycles, which is 5
       ``ahb_hclk`` cycles (12.5 ns) at the nominal clocks, because the pin
       changes on ``ahb_hclk`` edges
     - Resets the AHB-Lite slave, except the synchronizers of the core's
       state behind FABRIC_STATUS bits 0 and 1, and through the
       synchronizer the core half of the crossing. Books, tables, registers, counters, both streams
       and the conflation buffer are not affected. A table access that had
       reached the core completes.

The minimum lengths cover the reset's own synchronizer, the clearing of the
pipeline and the handshake, and the synchronizer on the other side, so that
a reset of one domain alone leaves both halves of the crossing idle and in
step.

``upd_ready`` and ``pub_valid`` are low from the third ``core_clk`` edge after
``core_rst_n`` falls until the sweep ends, and an update taken at one of the
first three edges is lost. A message waiting on ``pub_*`` is withdrawn at
that third edge. The messages in the publish queues and in the skid register
or the conflation buffer are lost with the rest of the book state. The
receiver must treat a core reset as the loss of all books and implied
levels.

SRAM clear sweep
----------------

When the core reset ends, the register block writes zero at addresses 0 to
255 of all 28 macros at once, one address per cycle, which takes 256
``core_clk`` cycles. During the sweep ``upd_ready`` stays low, the walker
issues no job, and AHB-Lite accesses to core-domain addresses get ERROR.
``upd_ready`` rises at the 260th ``core_clk`` edge after ``core_rst_n`` rises.
After the sweep all books are empty, all dependency counts are 0, all
definitions are invalid and all implied levels are empty.


Timing budgets
==============

The macros have typical Liberty views only. We time them with a 10% derate in
place of the slow corner, and the figures that rest on them are estimates.

Flop and macro figures
----------------------

.. list-table:: Figures used in the budgets
   :header-rows: 1
   :widths: 50 15 35

   * - Figure
     - Value
     - Source
   * - Scan flop clock to output, SS
     - 80 ps
     - SDFHx1 LVT at 20 to 40 ps clock slew and about 3 fF (73 to 90 ps)
   * - Scan flop setup, SS
     - 30 ps
     - SDFHx1 LVT, D pin (about 28 ps)
   * - Inverter stage at fan-out four, SS
     - about 21 ps
     - INVx1 LVT at 20 ps input slew
   * - SRAM clock to output
     - 240 ps
     - 218 ps in the fakeram Liberty, with the 10% derate
   * - SRAM input setup
     - 55 ps
     - 50 ps in the fakeram Liberty, with the 10% derate

The 5% OCV derate is applied to the cells of each path below. The SRAM
figures already carry their own derate.

Insert loop
-----------

The L2 loop launches from the result register and is captured by it again,
through the compare, the insert position, the shift and the forward into the
next update.

.. list-table:: Insert loop budget
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - ``func``, ps
     - ``func_1250``, ps
   * - Period
     - 847
     - 800
   * - Less setup uncertainty
     - 822
     - 775
   * - Less flop setup
     - 792
     - 745
   * - After the 5% derate
     - 754
     - 710
   * - Less flop clock to output
     - 674
     - 630

The 674 ps are about 32 inverter stages at SS. We plan them as follows. At
800 ps the 44 ps less come out of the wire and skew reserve, which keeps
150 ps. On the release 1.3 layouts the loop's worst end had +62.7 ps
(base) and +32.2 ps (final) at 800 ps (``runs/release_1_4.rst``), so the
loop stays one cycle at both grades without a change to its logic.

.. list-table:: Insert loop allocation (plan)
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - Price compare against every level, prefix network of fan-out four
     - 220
   * - Thermometer edge and insert position
     - 40
   * - Select fan-out over the level's 64 bits
     - 100
   * - Shift, delete and quantity muxes
     - 80
   * - Forward select into the next update
     - 40
   * - Wire across the level band and local skew
     - 194

Paths after an SRAM read
------------------------

A path from a macro's read data to a register has 822 - 30 - 240 = 552 ps,
which leaves 552 / 1.05 = 525 ps for cells and wire after the derate (at
800 ps, 775 - 30 - 240 = 505 ps and 481 ps after the derate). Each
read is registered in the cycle after it, with at most a select in front of
the register.

.. list-table:: Logic after each read
   :header-rows: 1
   :widths: 25 25 50

   * - Read
     - Register
     - Logic in front of the register (525 ps available)
   * - Banks at I1
     - L1 read register
     - Side select and the second-chain select
   * - Mirrors at S1
     - S2 leg registers
     - Bypass select, whose match is decided in S1
   * - Implied stores at S2
     - S3 store read registers
     - Select of the result of the job one ahead
   * - Dependency word
     - Walker word register
     - None
   * - Definition word
     - Walker job register
     - None

Paths into a macro have 822 - 55 = 767 ps, or 730 ps after the derate, for the
flop clock to output and the address, write data and enable logic (at 800 ps,
720 and 686 ps). These are the paths that failed first at 800 ps on the
release 1.3 layouts, because the tree clocks each macro 38 to 45 ps before
the registers that drive it (``runs/release_1_4.rst``).

Port budgets
------------

Port budgets are counted from the mean clock arrival at the port registers,
so the clock insertion delay is not part of them. A port register that sits
off the mean arrival takes its difference from the margin. A port with a
budget meets a flop within one cell of its pin, except ``pub_ready``, which
drives the output registers' load enable through a buffered tree (see
below).

.. list-table:: Port budgets in ``func`` (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Path
     - Period
     - External
     - Less uncertainty
     - Less setup
     - After derate
     - Left for cells and wire
   * - ``upd_valid``, ``upd_data`` in
     - 847
     - 340
     - 482
     - 452
     - 430
     - 430
   * - ``upd_ready`` out
     - 847
     - 340
     - 482
     - 482
     - 459
     - 379 after clock to output
   * - ``pub_ready`` in
     - 847
     - 425
     - 397
     - 367
     - 349
     - 349
   * - ``pub_valid``, ``pub_data`` out
     - 847
     - 425
     - 397
     - 397
     - 378
     - 298 after clock to output
   * - AHB-Lite in
     - 2500
     - 1100
     - 1375
     - 1345
     - 1281
     - 1281
   * - AHB-Lite out
     - 2500
     - 1100
     - 1375
     - 1375
     - 1309
     - 1229 after clock to output

The publish outputs have the least room, because the packetizer is across
the die and the 10 fF load sits behind the pin. The plan put the publisher's
output registers at the east edge; the placer puts them 57 to 135 um from
the pins (see Macro columns), and their 298 ps after clock to output still
held at sign-off.

At 800 ps the external delays stay as they are, so every core port loses
the 47 ps of the shorter period from the logic behind it. The AHB-Lite
budgets do not change.

The sign-off ties each port delay to the clock pin of the register nearest
the mean arrival, and in a setup check it takes that reference pin's late
arrival (5% up) against the capturing port register's early arrival (5%
down), with no credit for the tree that the two share. On the release 1.3
base layout at SS this took 51.5 ps from the worst ``pub_ready`` path: the
reference register ran 10 ps after the mean and the port register 12 ps
before it, and the two derates added 15.5 and 14.4 ps. The inputs'
budgets below carry these clock terms as 52 ps. For the outputs the late
launching register counts against the early reference, so the derates
largely cancel, and the sign-off's output items give the figure.

.. list-table:: Port budgets in ``func_1250`` (ps)
   :header-rows: 1
   :widths: 26 10 10 12 10 12 10 10

   * - Path
     - Period
     - External
     - Less uncertainty
     - Less setup
     - Less clock terms
     - After derate
     - Left for cells and wire
   * - ``upd_valid``, ``upd_data`` in
     - 800
     - 340
     - 435
     - 405
     - 353
     - 336
     - 336
   * - ``upd_ready`` out
     - 800
     - 340
     - 435
     - 435
     - not counted
     - 414
     - 334 after clock to output
   * - ``pub_ready`` in
     - 800
     - 425
     - 350
     - 320
     - 268
     - 255
     - 255
   * - ``pub_valid``, ``pub_data`` out
     - 800
     - 425
     - 350
     - 350
     - not counted
     - 333
     - 253 after clock to output

The same 52 ps come off the ``func`` inputs above (``upd_valid`` and
``upd_data`` 381 ps, ``pub_ready`` 300 ps for cells and wire).

``pub_ready`` has the least room at 800 ps. It is the one budgeted input
that does not meet a flop within one cell. It enters at the east edge and
drives the load enable of the output registers of the publisher (and in the
final revision of the conflation buffer) through a buffered tree, up to
165 um away behind about ten levels, because the enable becomes a select at
each of the registers' 128 data pins. On the release 1.3 final layout its worst end had +2.0 ps at
800 ps. It stays combinational into those registers, because a registered
ready would move the port's cycle under back-pressure, which the testbench
and the conflation rules see.

Closure at 800 ps
-----------------

The release 1.3 layouts missed 800 ps at 2 ends (base) and 9 ends (final),
by 6.1 and 12.7 ps, all into macro address and write data pins and, in the
final revision, in the status counters' increment (``runs/release_1_4.rst``).
No class needs an RTL change. We close the grade as follows.

* Synthesis and every repair of the flow run against ``func_1250``, from
  the floorplan's repair on. Its setup constraints bind every path that
  ``func`` times, and its hold constraints are those of ``func``.
* The tree keeps its bounds (35 ps skew in the build, one tree from the
  southwest pin, the SRAM pins balanced with the registers). We add no
  useful skew, because the sign-off holds the port registers within 5% of
  the period of the mean arrival at every corner (40 ps at 800 ps, 42 ps at
  847 ps; 13.6 to 14.8 ps were used on the release 1.3 layouts) and the skew
  target is 60 ps.
* Repair sizes, buffers and swaps to SLVT where setup needs it. The SLVT
  share is counted on the signed netlist against its 35% (``make
  vt-share-routed``).
* Hold repair keeps its 9 ps margin and pads nothing past it, so the
  faster cells that setup repair brings cost hold buffers only where an
  end falls under the margin.
* The ECO on the routed layout repairs any end that the sign-off's
  parasitics still show failing, timed in ``func_1250`` (whose hold checks
  are those of ``func``) and ``shift``.
* The outline, pins, pin order, macro places, spare islands and scan
  structure are release 1.3's.

Clock tree
----------

The core clock enters at the southwest corner, and one tree reaches all
registers and all 28 SRAM clock pins from there. The tree builder buffers the
long first wire from the pin to the centre of the sinks, and below that point
the tree branches over the bank area. Its upper levels run on M5 and above
with a wider rule, and the wire estimates during the build use M5's
resistance, because the platform's figure for clock wires is nearly three
times that of M5. The build bounds the skew at 35 ps, so that routing keeps
a reserve below the 60 ps target. The clock gates are nodes of the tree, and
their registers are balanced against the ungated ones.

From release 1.3 on each SRAM clock pin hangs behind its own gate
(Clocks), which the placement puts on the row site nearest to the pin
(``flow/macro_gates.tcl``). The tree builder takes the gate's clock pin as a
node, gives the gated net one buffer of its own beside the pin, and balances
the SRAM pin behind gate and buffer with the registers, as it did the SRAM
pins themselves before. On the second release 1.3 layouts every gate stood
within 4.3 um of its SRAM's clock pin and every such buffer within 4.2 um
(the gate's and the buffer's output pins, measured along x and y). On the
signed layouts of release 1.3 the SRAM pins arrived 15 ps before to 4 ps
after the registers' mean at SS and 10 ps before to 8 ps after it at FF in
the base (16 ps before to 7 ps after, and 10 ps before to 8 ps after, in the
final revision), against 295 to 333 ps and 175 to 206 ps for the base's
registers themselves (``make clock-tree``).

The targets are at most 380 ps insertion delay and at most 60 ps skew over
all core sinks (register and SRAM clock pins), at every corner.
``scripts/clock_tree.tcl`` measures both on the routed layout, with
parasitics extracted from the routed clock nets and the 5% late derate of
the constraints. The clock gates' own pins are listed apart, because they
are nodes and not ends of the tree.

Once the tree stands, the constraints are read again, so that the port
budgets count from the mean clock arrival at the port registers, and setup
and hold are repaired at both corners. After the global route stage's repairs, a
leaf buffer that drives one register alone and now stands more than 20 um
from it (setup repair moves registers) is moved next to it, and the touched
nets are routed again.

Hold repair
-----------

Hold is repaired at FF in the tree stage and again on the global routes, to
a margin of 9 ps: the 5 ps that sign-off must show, plus the 4 ps by which
the global route's estimate ran ahead of sign-off at the worst endpoints
near the margin (runs record "Scan chains by clock leaf", Hold margin). The
repairs pad nothing beyond that margin. Up to release 1.2 each hold repair
on the global routes also padded ends that met the margin narrowly, which
took about 2,000 buffers in either revision for a few dozen ends that
missed. The ECO then repairs any end that sign-off's parasitics put under
6 ps. The extra 1 ps over the goal covers the gap between the ECO's own
timing, with the kit's libraries, and sign-off's: on the first release 1.4
base layout one macro address end read 4.9 ps at sign-off after an ECO
that had read it above 5.0 ps (``runs/release_1_4.rst``).

A scan hop has no logic between the two flops, so its hold depends on the
skew between their clock pins alone. Within one clock leaf that skew is a
few ps and a hop needs no buffer. Between leaves it is up to the tree's
skew, and a hop then needs one or more. From release 1.3 on the chains are
therefore dealt out anew once the tree stands (``flow/scan_reorder.tcl``):

* Every part of a chain (the flops between the scan input, a lockup latch
  and the scan output) keeps its length, its first flop and its last flop,
  so the chains stay balanced to one flop, the lockup latches stay where
  the stitch put them, and no part comes to end on a synchronizer's first
  stage.
* The other core_clk flops are pooled and dealt to the parts leaf by leaf,
  from west to east, so that the flops of one leaf stay together and a
  chain leaves a leaf only when its flops there are done, as far as a
  part's fixed ends allow.
* Within a part the leaves follow each other by the shortest wire around
  the macro columns, plus 5 um for each ps by which the next leaf is
  clocked later than the one before, so that most remaining hops run from
  a later-clocked leaf to an earlier one.

On the release 1.3 base layout this left 623 hops between leaves (3,988
with release 1.2's order on the same placement) for about 9,300 um more
scan wire, and the hold buffers at scan inputs fell from 3,867 in release
1.2 to 382 on the signed layout.

The remaining hold buffers end at functional inputs. Most of them stand
before SRAM data, address and enable pins, whose model asks for 50 ps of
hold at every corner (55 ps with the 10% derate of a typical-only view)
while the registers that drive them switch in about 20 ps at FF. Each such
input takes one or two buffers whatever the tree does, because the SRAM pins
are balanced with the registers (Clock tree).


Floorplan
=========

Size
----

The original estimate was about 80,000 cells at DEPTH 8. The first synthesis
gave far fewer, so DEPTH is set to 10, the value within the accepted 4 to 10
that comes nearest that size. The block then has 28 macros, 20 of them level
banks. The planned size is about 38,000 synthesized cells, and nothing is
added to pad the block.

.. list-table:: Synthesis results
   :header-rows: 1
   :widths: 28 10 14 14 14 20

   * - Netlist
     - DEPTH
     - Cells
     - Registers
     - Clock gates
     - SLVT share of the standard cells
   * - First synthesis
     - 8
     - 35,988
     - 10,146
     - not recorded
     - not recorded
   * - First synthesis
     - 10
     - 37,557
     - 10,418
     - not recorded
     - not recorded
   * - RTL freeze (9f5a81e)
     - 10
     - 38,486
     - 10,447
     - 77
     - 4.5%

Outline and utilization
-----------------------

The outline is a rectangle 1.5 times as wide as it is tall. Utilization is
the standard-cell area of the netlist (scan flops included, taps, fill and
tree or repair buffers excluded) over the row area, which is the core less
the macros and their keep-outs. At RTL freeze the outline is computed so that
the base netlist sits at 58%, and it never grows. The final revision then
lands near 63% in the same outline.

.. list-table:: Macro sizes at DEPTH 10
   :header-rows: 1
   :widths: 25 20 15 10 15 15

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
     - Signal pins
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 702.24
     - 20
     - 14,044.8
     - 139
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 1,404.48
     - 7
     - 9,831.4
     - 267
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 351.12
     - 1
     - 351.1
     - 75
   * - All
     -
     -
     - 28
     - 24,227.3
     -

The core area is the cell area over 0.58, plus the macro area, plus the
keep-outs. The height is the square root of the core area over 1.5, and the
width is 1.5 times the height.

The RTL was frozen at commit 9f5a81e, and the outline with it. From the
freeze on, every RTL change needs a reason from a report, a review or a
failing test. The floorplan script derived the outline below from the
netlist of that commit, and ``flow/config.mk`` now fixes it.

.. list-table:: Outline frozen at RTL freeze
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Utilization target
     - 58% of the row area
   * - Aspect ratio
     - 1.5 : 1 (width : height)
   * - Core
     - 233.28 x 155.52 um (36,279.7 um2)
   * - Die
     - 236.52 x 157.68 um (37,294.5 um2)
   * - Standard-cell area with scan flops
     - 6,786.4 um2
   * - Macros
     - 24,227.3 um2
   * - Keep-outs
     - 297.9 um2
   * - Rows
     - 11,754.6 um2
   * - Utilization
     - 57.7% of the row area
   * - Tall macros
     - One per column, not stacked

After the clock tree, hold repair, taps and fill the routed layout of this
netlist holds 8,340 um2 of standard cells (taps and fill excluded), about 71%
of the row area.

Macro columns
-------------

Each fakeram has all its pins on its west edge on M4, so the macros stand in
columns that face channels with their pins. A column west of its channel is
mirrored (MY) and one east of it is unmirrored (R0), and the backs of
neighbouring columns abut. The columns stand flush with the north core edge,
which leaves a band along the south edge for the level datapath, the
register block and the AHB-Lite slave beside their pins.

Two 84 um macros (168 um) do not stack in a core 155.52 um tall. A column
therefore holds at most 126 um of macros, either three banks or one bank
under an 84 um macro. At DEPTH 10 that makes 13 columns (217.36 um of macro
width): four columns of three banks for levels 0 to 5, two single banks for
level 6, six columns of a bank under a tall macro for levels 7 to 9, and
the two tables at the east edge.

The single banks of level 6 leave an open area of about 37 x 84 um below
them, the one wide place for cells north of the south band. The placer puts
the mirror write buffer and much of the lanes and the publish queues there,
and the columns beside it turn their pins to it. The level-6 banks stand back to
back in its middle. The bid mirror copy 1 faces it from the west and the ask
mirror copy 0 from the east, each above a bank of the next levels, and the
other two copies face channels of their own one column further out. The
implied stores share a channel further east, and the tables face the east
band. Each column below lists its macros from south to north.

.. list-table:: Column plan at DEPTH 10, west to east
   :header-rows: 1
   :widths: 16 42 42

   * - Channel
     - West column (MY)
     - East column (R0)
   * - 1
     - Bid banks 0, 1, 2
     - Ask banks 0, 1, 2
   * - 2
     - Bid banks 3, 4, 5
     - Ask banks 3, 4, 5
   * - 3
     - Bid bank 7, mirror bid copy 0
     - None (the back of the next column)
   * - 4, west part of the open area
     - Ask bank 7, mirror bid copy 1
     - Bid bank 6
   * - 5, east part of the open area
     - Ask bank 6
     - Bid bank 8, mirror ask copy 0
   * - 6
     - None (the back of the previous column)
     - Ask bank 8, mirror ask copy 1
   * - 7
     - Bid bank 9, implied store bid
     - Ask bank 9, implied store ask
   * - East band
     - Definition table, dependency table
     - None

Data flows west to east. The ingress and hazard unit sits at the west edge
beside the update pins, and the publish pins are on the east edge. The
placer spreads the publish queues over the south band and the open area,
and puts the output register of ``pub_data`` between 101 and 179 um from
the west edge (route run 7), so the publish outputs run up to about 135 um to
their pins; their budget holds at sign-off. The bank columns take the west
and the centre, level 0 nearest the ingress. The bid and ask banks of levels 0 to 5
and of level 9 face the same channel, and the level datapath is bit-sliced
by level in the channels and in the south band. Levels 6, 7 and 8 depart
from that rule, because their banks stand beside the open area: the two
banks of one level share their write data, so the write data of level 6
runs across the open area, and that of levels 7 and 8 crosses one column.
The walker stands with the tables in the east.

This plan replaced one in which both mirror pairs stood east of the open
area, up to three columns from the write buffer and the lanes, and every
mirror net crossed the columns on M6, the one horizontal layer over a macro.
On the same netlist the change, with the scan chains stitched after global
placement, cut the global-route wire by 10% and the overflow above the
router's derated capacity from 89 to 8 tracks (route run 7,
``runs/open_area.rst``).

The floorplan script places the macros by query on the manufacturing grid,
derives each channel's width from the pin count of the macros that face it,
and fails when the outline leaves less. Each pin's net is taken to leave the
channel on the M3, M5 and M7 tracks along it, on M7 over the columns that
face it, or on the M6 tracks across those columns. M6 over a macro is free
but for the straps. The backs of two columns abut, so the M6 tracks over such
a pair serve the two channels that it faces, half each. Without the M6 term
the columns and channels needed 269.5 um of width, and the core at the real
cell count was 241.4 um wide. If the keep-outs that the pin escape needs make
the core taller than 168 um plus a channel, the tall macros stack in pairs
instead.

Pins, layers and power
----------------------

Updates enter on the west edge and the publish stream leaves on the east
edge. The AHB-Lite, reset and test pins are on the south edge, and
``core_clk`` sits at the southwest corner, where the gateway's clock spine
ends.

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps
over the macros' M4 supply pins, and an M8 and M9 mesh that carries power
only, with the block's supply pins on M9. Static IR drop is at most 3% on VDD
and on VSS, with 1.2 mW per 256x64, 2.0 mW per 256x128 and 0.8 mW per 256x32
macro (38.8 mW for the 28, estimates). SLVT is at most 35% of the standard
cells, counted by a script of the project.

From release 1.3 on the workload power at TT is at most 90 mW in each
revision, a goal of both sign-off configurations. The macro model charges
1.345 pJ for each edge at a macro's clock pin, whether or not its port is
enabled, which came to 88.9 of release 1.2's 146.2 mW. With the gates a
macro is charged only for the cycles that use its port, 6.9% of the
workload's cycles on average in the base and 6.6% in the final revision,
so we predicted 63.5 mW and 63.2 mW (``runs/release_1_3.rst``). The 38.8 mW
of the macro estimates stay whatever the macros do, and are most of what is
left. The saving is what the model charges for an edge. A real macro whose
clock is gated inside would save less.

The 90 mW goal is judged at 1.18 GHz, the main mode. From release 1.4 on
the power at 1.25 GHz is reported too. It comes from the same sign-off
power step run on the same layout with the power mode set to
``func_1250`` and the testbench's workload run at an 800 ps core period
(``make power-1250``). The run is not a fixed number of core cycles,
because part of it follows the 2.5 ns fabric clock, so we report the
measured figure with the run's length and do not scale the 847 ps one.

The final revision keeps the base's pins exactly, whatever its netlist. The
pin placer would put them beside the logic that they connect to, so a
different netlist would move them. Instead, the final revision's flow fixes
every signal pin at the place, layer and size that the base's pin order
gives (YARDANG-MBP integration notes, Pin order) right after the floorplan,
so global placement already sees them, and the scan chains are stitched
without moving them. From release 1.1 on the base revision's flow does the
same, because the pins were handed to chip integration with release 1.0
and the REVISION register changes the base netlist. Four tie cells and a few
gates beside the register block moved 361 of 396 pins by up to 141 um when
the pin placer ran on such a netlist. Its macros stand where the base's do, since the column
plan follows from the core and the macros' roles alone. With more cells in
the same rows, the final revision's target placement density rises with its
utilization from the base's 0.62 to 0.67 (62.4% against 57.7% of the row
area, by ``make utilization`` on the final RTL of commit 1d64d55 and by the
base's floorplan).


ECO resources
-------------

A change after masks costs every layer unless the gates it needs are
already on the silicon. From release 1.1 on, both revisions therefore carry
islands of spare cells, which the flow places and the RTL does not contain,
and a REVISION register whose ECO level a change of routing alone can set
(YARDANG-MBP interface specification, REVISION). A late change then touches
metal and vias only, and software can tell which metal it runs on.

Spare cell islands
~~~~~~~~~~~~~~~~~~

Every island holds the same 18 cells, all LVT at the smallest drive outside
the platform's barred sizes (``*xp*`` and ``*x1p*``). They are enough to
build a small function without a neighbour's help: an inversion, a buffered
copy, a two-level gate, a two-input mux (AOI21 with an inverter), a parity
bit, or a gated flop stage.

.. list-table:: Cells of one island
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use in an ECO
   * - ``INVx1_ASAP7_75t_L``
     - 4
     - Inversions, the second stage of AND and OR
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - A buffered copy, a hold delay
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - Two-input gates
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - Two-input gates
   * - ``AOI21x1_ASAP7_75t_L``
     - 1
     - A gate added into a cone, a mux with an inverter
   * - ``OAI21x1_ASAP7_75t_L``
     - 1
     - A gate added into a cone
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - Inverting a signal under control, a parity bit
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - A flop stage, of the design's scan flop type
   * - ``ICGx1_ASAP7_75t_L``
     - 1
     - A clock gate, of the type that ``mbp_clock_gate`` holds
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - A constant one, output open
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - Ties every spare input of the island low

An island takes 7.99 um of row, 2.16 um2. Every spare input is tied through
the island's tie-low cell and every spare output is open, so an ECO cuts an
input off the tie net and joins the wires it needs. Instance names begin
with ``spare_``, followed by the island's name, the cell kind and an index
(``spare_band_3_nand2_1``).

The two spare flops of each island hang on the core clock tree, with D, SI
and SE tied low and QN open. We do not tie their clock pins, because a
register whose clock pin is tied has no clock, and the constraints check
reports it as an unclocked register (seen in a timing session of a flop
with its clock pin tied). On the tree, a flop is also ready for an ECO that
adds a stage: only its D and QN are wired again. They add two sinks an
island, about 70 of some 11,500 clock pins, and the tree balances them with
the other registers. The spare clock gate has its clock pin tied low,
because a gate on the tree without loads would give the tree a branch with
no sinks. An ECO that uses it wires its clock pin to a leaf net together
with its loads. The project's clock tree check therefore sets spare clock
gates aside by name, and its scan check sets spare flops aside by name,
after checking that their inputs are tied and their outputs open. Spare
flops are on ``core_clk``, which clocks every unit but the AHB-Lite slave.
No unused spare joins a scan chain. A spare flop that an ECO turns into a
register joins one by metal, as release 1.2's does (see `Release 1.2 change
on metal`_).

The flow places the islands after global placement and after the scan
chains are stitched, before detailed placement, so the placer legalizes the
other cells around them. Spares are created fixed and marked don't-touch, so
that placement, repair, the clock tree, the ECO stage and the final stages
neither move, size nor remove them. The flops take the don't-touch mark
only once the tree stands, because the tree builder must connect their
clock pins to its leaves.

Islands stand on a regular grid with a pitch of 40 um in both directions.
The standard-cell rows lie in three kinds of region, which the placement
script finds from the rows: the south band along the whole core (233 x
29 um), the wide places north of it (the open area under the level 6 banks,
37 x 84 um, and the east band beside the tables), and the channels between
macro columns (1.57 um of row, 126 um tall). Along the band's middle line
islands stand every 40 um, and in every channel and wide place north of the
band they stand on the grid lines 40, 80 and 120 um north of that line,
where the region has rows. In a channel or a wide place the islands stand
on the region's centre line, and in the band on the grid's columns. A grid
point is moved to the nearest place where the island fits between fixed
cells (taps, macro keep-outs). The pitch keeps every standard cell within
about 30 um of an island: in the band the farthest point is 20 um along and
14.5 um across from one (24.7 um), in a channel 20 um along and under 1 um
across, and in the open area 20 um along and 18.5 um across (27.2 um). A finer pitch would double
the area for little gain, and a coarser one would leave parts of the band
over 30 um from an island.

An island is packed into rows as wide as its region allows: three rows of
up to 55 sites (3 um) in the band and the wide places, and six rows of 25
sites in a channel, whose rows hold 29 sites with a two-site tap cell at
each end. The cells of an island are never more than 3 um apart in the
band, so an ECO inside one island stays short.

Four more islands stand beside the units that a late change most likely
touches: the publisher, the conflation buffer (final revision only), the
register block and the ingress and hazard unit. Each is placed at the
centre of its unit's cells after global placement, found by the instance
names' unit prefix (``u_publisher``, ``gen_conflation.u_conflate``,
``u_regs``, ``u_ingress``). Synthesis keeps the unit in the names of
registers, clock gates and synchronizers only, so the centre is in effect
that of the unit's registers. The register block's island stands beside the four ECO
level tie cells of REVISION, so that each level bit can be joined to the
island's tie-high cell by a short wire.

The rows of the frozen floorplan hold 28 grid islands: six in the band,
three in each of the five full channels, two in the open area, one in each
of the two short channels beside the level 6 banks, one in the east band
and two in the narrow strip east of the dependency table. With the unit
islands the base has 31 islands (558 cells, 66.9 um2) and the final
revision 32 (576 cells, 69.1 um2), 0.92% and 0.89% of the standard-cell area
at placement, within the 2% that the final revision's row utilization can
take. The worst row site lies 26.9 um from its nearest island, on the east
edge of the open area. The placement script writes the list of spares by
island (cells, place and nearest unit) into the build, ``make spares``
summarizes it and draws it on the layout, and ``make spares-check`` finds
every listed spare in the routed layout at its place, with its inputs tied
and its outputs open.

REVISION register
~~~~~~~~~~~~~~~~~

REVISION at 0x010C carries a revision code from the RTL (0 for the base, 1
for the final revision) and a four-bit ECO level. Each level bit comes from
a tie-low cell behind the wrapper ``mbp_tie`` in the register block, as the
clock gates and synchronizers sit behind theirs. Synthesis keeps the four
cells and their nets, and every flow stage keeps them as don't-touch. The
ECO level reads 0 at release 1.1. To raise it, an ECO moves a bit's net off
its tie-low cell and onto the tie-high cell of the register block's island,
which is a change of metal and vias alone. The register reads its fields
straight from the RTL constants and the tie nets, so it has no flops and
needs no reset. The RTL of such an ECO sets that bit's ``mbp_tie`` to the
value 1, so that the changed layout is still proved equal to its RTL. The
RTL takes the level from the revision (``ECO_LEVEL`` in ``mbp_regs``), so
the base's elaborated netlist stays as it was when only the final revision
changes.

REVISION is the base revision's first RTL change since its freeze. The base
netlist is from then on proved equal to the RTL of the commit that adds
REVISION, which becomes the base's frozen RTL, and the outline stays the
one frozen at commit 9f5a81e.

Release 1.2 change on metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds CONTROL bit 1, implied-only conflation, to the final
revision (YARDANG-MBP interface specification, CONTROL). The RTL gains one
register, ``implied_only`` in the register block, written and reset with the
enable, read as CONTROL bit 1, and one more term in the conflation buffer: a
slot that holds an outright level is no candidate while the bit is set.
Because a replacement always needs an entry of the same message type, this
is exactly the rule that an outright level is never replaced, and it also
keeps an outright queue head from being offered into a full buffer as a
replacement. The superseded flags still follow every arrival, so that an
outright level has one newest entry when the bit is cleared again.

The layout of release 1.1 is the start, and the change uses spare cells
only. We looked for single nets in the routed netlist that carry the
signals of the RTL term, and found three that make the patch small:

* The conflation enable reaches the eight per-slot gates of
  ``newest_match`` (AND4 cells) on one net, driven by an inverter near the
  middle of the south band. Each of these gates gets its own enable input
  in place of the shared one.
* Every slot has a two-input AND of its type bits (``data[127:126]`` both 0,
  an outright level) on a net of its own, early in the cycle because it
  comes straight from the slot's registers.
* The register block has the CONTROL write strobe, its complement, the
  CONTROL address decode and the core reset each on a net, and the read
  data bit 1 is formed by one NAND2 whose output feeds only the read data
  register's input gate.

The slot gating uses the slot's register outputs only, so it adds no path
from the arriving message. Gating the shared enable with the arriving
message's type would have been one gate, but it puts the message type
(590 ps at SS in the release 1.1 layout) in front of a pin that must settle
by 589 ps, a miss of about 75 ps.

The bit's own path to the slot gates is the critical one, so its flop stands
beside them, in the conflation buffer's island, and the register block sends
it the next state and gets the bit back for the read, each over about
100 um with a repeater half way. A first trial with the flop in the register
block's band missed setup at SS by 94 ps, because the bit then crossed those
100 um on its way to the slot gates (runs, Release 1.2). A second one made
both complements at the slot gates with one inverter each and met setup by
only 2.8 ps; the final layout makes them in each island.

.. list-table:: Spare cells of the release 1.2 change (31)
   :header-rows: 1
   :widths: 20 30 50

   * - Island
     - Cells
     - Function
   * - ``conflate`` (9 um from the slot gates)
     - SDFH, BUF, INV x4, AOI21, OAI21, NAND2 x2, NOR2 x2
     - The bit's flop and the repeater of the bit back to the register
       block; the bit and the enable's complement; the enables of slots 0,
       2, 3 and 4
   * - ``publisher`` (10 um from the slot gates)
     - INV x4, AOI21, OAI21, NAND2 x2, NOR2 x2
     - The bit and the enable's complement; the enables of slots 1, 5, 6
       and 7
   * - ``band_5`` (10 um from the register block's CONTROL logic)
     - NAND2 x2, AOI21, OAI21, INV x2
     - The next state ``~rst & (write ? wdata[1] : bit)`` as NAND2, NAND2
       and AOI21, which works on complements alone (the flop's QN, the QN of
       ``access_wdata[1]``, the inverted write strobe); the read term
       ``read | (decode & bit)`` as one OAI21 and two inverters in front of
       the read data register's input gate
   * - ``band_4`` (half way)
     - BUF x2
     - Repeaters of the next state and of the bit
   * - ``regs`` (beside the ECO level tie cells)
     - TIEHI
     - ECO level bit 0: its net moves off ``gen_eco_level[0]``'s tie-low
       cell onto the island's tie-high cell, so REVISION reads 0x0000_0101

Each slot's enable ``enable & ~(bit & outright)`` takes one of four forms,
whichever the island still has cells for: an AOI21 on the bit, the outright
flag and the enable's complement; two NOR2 on the bit's complement, the
flag's complement and the enable's complement; an OAI21 with an inverter; or
two NAND2 with an inverter. The script picks the spares by query, nearest
first, so the table above is its outcome on the release 1.1 layout.

The new flop hangs on its island's clock leaf as placed, and joins the
shortest scan chain whose link near it has both ends on that leaf: chain 8
(714 flops), before ``gen_conflation.u_conflate.pub_data[124]``. The chains
stay within one flop of each other (715 and 714), and chain 8 now inverts.
The flop's SE pin moves from the island's tie net to the scan enable net of
its new neighbour. The spare inputs that the change uses are cut off their
island's tie-low net, and every other spare stays tied with its outputs
open. The old tie-low cell of level bit 0 stays in place with its output
open.

Only the wires of the changed nets are new, between M2 and M7 with their
vias. Every other net is held as a special net while the router runs, so
it keeps its shapes exactly, and M1, M8 and M9 and the vias above M7 do not
change. The via that joins a new wire to a cell pin adds no M1 outside the
pin, because its M1 enclosure (18 x 22 nm) lies within the pin's 18 nm line.
Cells, places, fill and the clock tree stay those of release 1.1, so the
change needs new masks for M2 to M7 and V1 to V6. The change touches 52
nets: 30 new ones and 22 existing ones whose pins changed, which are routed
again whole (among them the scan enable branch of the new neighbour, 67
pins, and four islands' tie-low nets).


Latency and throughput
======================

.. list-table:: Budget
   :header-rows: 1
   :widths: 46 18 36

   * - Target
     - Requirement
     - Plan
   * - Update to its outright message
     - 8 cycles at most
     - 5 (I1, L1, L2, L3, output register)
   * - Update to the first dependent spread's implied message
     - 12 cycles at most
     - 10 or 11 (the phase rule adds one cycle in half the cases), also
       behind updates without walker work in the three cycles before. A
       cycle more where the bank slot rule holds the update at I1.
   * - Each further spread
     - 2 cycles at most
     - 2
   * - Updates to one book
     - 1 per cycle, no bubble
     - 1 per cycle
   * - Updates to a new book on one side
     - 1 per 2 cycles
     - 3 per 6 cycles
   * - Spread recomputations
     - 1 per 2 cycles
     - 1 per 2 cycles

The outright message is written at edge 4 and is on ``pub_*`` in cycle 5.
The stream carries at most one message per cycle for both kinds together, and
a spread job can publish up to four messages. The spread rate therefore holds
only while the outright traffic and the jobs' own messages leave the stream
room, and the workload below arranges that.

Workload figures
----------------

The testbench measures these figures on the ports in its workload run and
prints each as a FIGURE line. A rate is (N - 1) over the cycles between the
first and the last acceptance of a burst of N of at least 200, with
``pub_ready`` held high. A latency is counted from the clock edge that
accepts the update to the edge that transfers the message, with the pipeline,
the walker and both queues idle when the update is accepted.

.. list-table:: Figures
   :header-rows: 1
   :widths: 30 55 15

   * - Figure
     - Definition
     - Limit
   * - ``same_side_updates_per_cycle``
     - Rate of a burst of updates to one book
     - at least 1.0
   * - ``new_side_updates_per_cycle``
     - Lowest rate over the bursts on one side in which no update goes to the
       book of either of the two updates before it (rotations over three or
       more instruments, and all-distinct books)
     - at least 0.5
   * - ``spread_jobs_per_cycle``
     - Rate of a burst of spread jobs, in which the acceptance of a job is
       the transfer of its first implied message. The triggering updates
       change level 0 of legs whose lists together hold at least 200 valid
       spreads, and each job publishes one message.
     - at least 0.5
   * - ``outright_latency_cycles``
     - Largest latency from an update to its outright message
     - at most 8
   * - ``implied_latency_cycles``
     - Largest latency from an update that changes level 0 or 1 of a leg to
       the first implied message of its first dependent spread
     - at most 12
   * - ``implied_latency_step_cycles``
     - Largest difference between the transfers of the first messages of
       consecutive dependent spreads of one update, where each job
       publishes one or two messages
     - at most 2

The same workload gives the switching activity for the power analysis.


Publish conflation in the final revision
========================================

The final revision adds publish conflation. While the publish stream is
stalled, a newer message for an outright or implied level can take the place
of an older message for the same level that still waits in the block. The
receiver then gets the latest content of the level sooner, and the stream
carries fewer messages. Both revisions ship, because the exchange operator
has not yet approved conflated feeds. The final revision conflates only while
software sets the enable, bit 0 of CONTROL, and the base revision has no
conflation at all.

Conflation stage
----------------

In the final revision the conflation buffer (``mbp_conflate``) takes the
place of the publisher's skid register. The publish queues and the strict
priority of outright messages are unchanged, and the message that the
publisher selects in a cycle (see `Output stage`_) enters the conflation
stage. ``pub_valid`` and ``pub_data`` still come straight from the output
register. The message in the output register is on the stream. It stays
unchanged while ``pub_valid`` is high and ``pub_ready`` is low, so it is
never replaced or withdrawn, and it is not part of the buffer.

Behind the output register the buffer keeps up to eight waiting entries.
Each entry is a slot that holds one message from its arrival until it moves
into the output register, and an age order over the slots gives the arrival
order. A message arrives in the cycle in which the publisher offers it, and
an offered message is always taken.

The publisher offers a message only when one of these holds at the start of
the cycle:

* At least one of the eight entries is free. The message is then selected
  as in the base (see `Output stage`_).
* All eight entries wait, and the head of the outright queue, or with that
  queue empty the head of the implied queue, would replace a waiting entry
  by the `Replacement rule`_ (cases 1 and 2 checked). That head is offered.
  A message that L3 or the lanes send in that cycle is not offered while
  eight entries wait.

Both conditions use registered state alone (the entries, their age order and
the queue heads), so that ``pub_ready`` reaches nothing but the output
register, the valid bits and age order of the entries and the counter
pulses, as in the base. No message ever moves from one slot to another, so
``pub_ready`` never steers the data of an entry. A message that is not
offered waits in its publisher queue, and as the queues fill, the publish
room hold (rule 6) and the implied queue room rule stall the pipeline and
the walker as in the base. No message is ever dropped.

We call the output register open in a cycle when it is empty or is taken at
the end of that cycle. At each edge the stage moves messages as follows:

* When the output register is open and entries wait, the oldest entry moves
  into it.
* When the output register is open and no entry waits, an arriving message
  goes straight into it, exactly as in the base.
* In every other case an arriving message becomes the newest waiting entry,
  either appended or in a replacement (see `Replacement rule`_).

Entries therefore wait only while ``pub_valid`` is high. While ``pub_ready``
is high and nothing waits, every message goes straight into the output
register, so conflation adds no cycle. The latencies of the budget (5 cycles
to the outright message, 10 or 11 to the first implied message and 2 more
for each further spread) and the workload figures are those of the base.

"No added cycle" holds while nothing waits. After a stall the waiting
messages drain at one a cycle ahead of newer ones, as queued messages do in
the base, and because eight can wait where the base has room for one, a
backlog can take longer to drain. With the feed held at one update per cycle
after a long stall, for example, updates can reach the stream up to seven
cycles later than in the base until the feed pauses. This is contention, to
which the latency targets of the requirements do not apply.

For example, ``pub_ready`` falls while the output register holds message a.
Messages b, c and d arrive in the next three cycles and wait as entries 1, 2
and 3. In the cycle in which ``pub_ready`` rises again, a is taken, b moves
into the output register, and a message e that arrives in that cycle waits
behind d.

Replacement rule
----------------

A message holds a level's content when it is an outright change, an implied
set or an implied clear, because each of these gives the whole content of
one level. An outright insert or delete also moves the levels below it, so
it never replaces a waiting entry and is never replaced.

Replacement applies only while the enable is 1 in the cycle in which the
message arrives. While CONTROL bit 1 (implied-only conflation, from release
1.2) is also 1, only implied candidates remain: an outright entry is then no
candidate, so an arriving outright message is always appended and nothing
counts (see `Conflation enable`_). An arriving message that holds a level's content matches a
waiting entry that also holds a level's content and agrees with it in kind
(outright or implied), id (instrument or spread), side and level. A set and
a clear of one implied level therefore match. Only the newest matching entry
is a candidate, and older matching entries stay. The arriving message takes
the candidate's place in the stream in one of two ways:

* Appended. The candidate is removed and the arriving message becomes the
  newest entry. This is the usual way, and the only one for an implied
  candidate.
* In place. The candidate is an outright change, one or more entries wait
  behind it, and every one of them is an implied message. The arriving
  change is then written into the candidate's slot and keeps the
  candidate's age.

Either way one message is removed and none is added, so the number of
waiting entries stays the same, less one when the oldest entry moves into
the output register at the same edge. Each replacement counts one in
CONFLATED_MESSAGES.

The replacement is prevented, and the arriving message is simply appended,
when one of these holds:

1. An outright insert or delete of the same book (same instrument and side)
   waits behind the candidate, that is, arrived after it.
2. The candidate is an outright change, and behind it wait both an implied
   message (of any spread) and an outright message (of any book).
3. The candidate is the oldest entry and moves into the output register at
   the same edge. The arriving message is then appended, and nothing counts
   as conflated.

After an insert or delete, the same level number can name another price,
so the two changes of case 1 may not be about one level. Case 1 concerns
outright candidates only, because an implied level does not move when the
levels of its legs move. An implied message behind an outright change may
have been caused by the update of that change, so the newer change must
stay ahead of it. Written in place, the newer change stays ahead of every
implied message behind the candidate, and no outright message is passed,
because none waits behind. Appending it would send those implied messages
before any outright message that carries their cause's level, and writing
it in place past an outright message of a later update would break update
order, hence case 2. The message in the output register is never a
candidate, so a message that matches only that one is appended.

Orders and the receiver's view
------------------------------

With or without conflation, the stream keeps these orders:

* Outright messages leave in update order. A removed message simply does not
  leave.
* Implied messages leave in job order, and within a job in the order that
  `Publisher`_ gives.
* An implied message never leaves before the outright message of any update
  up to its snapshot that changed level 0 or 1 of one of its legs, or before
  the message that replaced it (the last message of a chain of
  replacements).
* Otherwise the relative order of the two kinds is free, as in the base.

After the stream drains, the receiver's view of every book and every implied
level, built by applying the messages in stream order, equals the books in
the banks and the levels in the implied stores, exactly as in the base.

The two ways of replacement give these orders. Outright messages enter the
stage in update order and implied messages in job order, so an arriving
message is the newest of its kind, and an arriving implied message already
has the outright message of its cause ahead of it. A change written in place
passes no outright message, and the implied messages behind it stay behind
it. Case 2 keeps a waiting implied message behind the outright message that
carries its cause's level.
Case 1 makes the removed and the appended change name the same price, so
the receiver's books end as the block's.

Examples
--------

The examples use spread 9, the calendar of instrument 12 (leg A) against
instrument 40 (leg B). The enable is 1, and the output register holds a
message that is not taken throughout. Entries are listed oldest first, with
the sequence field of each message in parentheses. We assume that each job
changes implied bid level 0 only.

In the first example, entry 1 is a set of implied bid level 0 of spread 9
(500). Update 501 changes the quantity at bid level 0 of instrument 12, and
its outright change waits as entry 2. The job that this update causes then
publishes a new set of implied bid level 0 of spread 9 (501). It matches
entry 1, and nothing prevents the replacement, so entry 1 is removed and the
new set waits behind the change.

.. list-table:: A spread and its leg
   :header-rows: 1
   :widths: 10 45 45

   * - Entry
     - Before the new set arrives
     - After
   * - 1
     - Implied set, spread 9, bid, level 0 (500)
     - Outright change, instrument 12, bid, level 0 (501)
   * - 2
     - Outright change, instrument 12, bid, level 0 (501)
     - Implied set, spread 9, bid, level 0 (501)

Writing the new set in place of entry 1 would have sent it ahead of the
change that caused it.

In the second example, update 502 then changes the same bid level of
instrument 12 again. Its change matches entry 1, and only the implied set in
entry 2 waits behind it, so the change is written in place of entry 1 and
keeps its age. The job of update 502 then publishes a set of implied bid
level 0 of spread 9 (502). It matches entry 2 and is appended in its place.

.. list-table:: A change written in place
   :header-rows: 1
   :widths: 10 30 30 30

   * - Entry
     - Before
     - After the change
     - After the set
   * - 1
     - Change, instrument 12 (501)
     - Change, instrument 12 (502)
     - Change, instrument 12 (502)
   * - 2
     - Set, spread 9 (501)
     - Set, spread 9 (501)
     - Set, spread 9 (502)

A run of changes to one leg level therefore keeps two entries, however long
the stall. Appending the change of 502 would have sent the set of 501 ahead
of any outright message that carries the leg level it was priced from. If
an outright change of another book had also waited behind the set, the
change of 502 could have been neither appended nor written in place
(case 2), so it would have waited as a third entry.

In the third example, the bid book of instrument 20 holds 101 x 2, 100 x 5,
98 x 3 and 96 x 1, and nothing waits. Four updates arrive while the output
stalls: a change of 98 to 7, an add of 99 x 4, a change of 99 to 6 and a
change of 99 to 8. They publish four messages at level 2: a change to
98 x 7, an insert of 99 x 4, a change to 99 x 6 and a change to 99 x 8.
Level 2 is not a leg level, so no spread job follows. The third message
matches the first, but the insert waits behind the first (case 1), so the
third is appended. The fourth matches the third, which has nothing behind
it, and replaces it.

.. list-table:: An insert behind a change, after all four messages
   :header-rows: 1
   :widths: 10 90

   * - Entry
     - Message
   * - 1
     - Outright change, instrument 20, bid, level 2, 98 x 7
   * - 2
     - Outright insert, instrument 20, bid, level 2, 99 x 4
   * - 3
     - Outright change, instrument 20, bid, level 2, 99 x 8

The receiver ends with 101 x 2, 100 x 5, 99 x 8, 98 x 7 and 96 x 1, which is
the block's book. Had the third message replaced the first, the receiver
would have kept 98 x 3.

Conflation enable
-----------------

The enable is bit 0 of CONTROL. It can be read and written over AHB-Lite,
and it is 0 after a core reset, so the final revision behaves as the base
until software sets it. In the base revision the bit reads 0 and ignores
writes.

From release 1.2 on, bit 1 of CONTROL restricts conflation to implied
levels, because the exchange operator allows conflation of implied levels
but not of outright ones. While bits 0 and 1 are both 1, an outright entry
is never a candidate, so every outright message leaves the block. It is
appended when it arrives, and while all eight entries wait an outright
queue head is not offered, because it would replace nothing. Implied
messages are replaced as with bit 1 clear. While bit 0 is 0, bit 1 changes
nothing. The superseded flags still follow every arrival, so once bit 1 is
cleared again exactly the newest entry of each outright level is a
candidate. Bit 1 is written with bit 0 by the same CONTROL write, applies
from the same edge, and is 0 after a core reset. In the base revision it
reads 0 and ignores writes.

With the enable at 0 the buffer only queues, and nothing is removed. The
stream carries every message that enters the stage, in arrival order, and
while ``pub_ready`` is high it is the base's stream, cycle for cycle. Only
the stall behaviour differs. Eight messages can wait behind the output
register, where the base has room for one in its skid register, so the
publish room hold and the implied queue room rule apply later. The outright
messages are still the base's, in the base's order. Jobs may issue in other
cycles than in the base, though, and leg changes may then coalesce
differently in the pending set, so under stalls the implied messages and
their places among the outright ones can differ from the base's. They keep
the same orders and give the same drained view.

The core writes CONTROL at the edge at which its half of the crossing
carries out the access (see `Crossing`_). A message uses the enable as it
stands in its arrival cycle, so a new value applies to the messages that
arrive after that edge. The write's OKAY response comes later, and the order
between the write and the messages that arrive while it crosses is free.
Entries that already wait stay and leave in order when the enable changes,
and clearing the enable removes nothing. With the enable set again, a later
message may replace an entry that arrived while it was 0.

Counter, status and resets
--------------------------

CONFLATED_MESSAGES (0x0138, final revision only) counts the waiting messages
removed by a replacement, one per replacement. Every message that enters the
stage is therefore transferred, counted in CONFLATED_MESSAGES or still
waiting, unless a core reset clears it. In the final revision STATUS bit 2 is
1 when both publish queues and the conflation buffer are empty and
``pub_valid`` is low.

A core reset clears the waiting entries and the output register with the
rest of the core state, and the waiting messages are lost as in the base
(see `Resets`_). CONTROL bits 0 and 1 and CONFLATED_MESSAGES return to 0. A
fabric reset alone touches neither the buffer nor CONTROL.

Size and placement
------------------

The drop adds about 8% logic, about 3,000 of the 41,500 synthesized cells
planned for the final revision. The final revision keeps the base's frozen
outline, pin positions and macro placement, which it must match exactly, and
lands near 63% of the row area. The buffer sits next to the publisher, on
its east side.


Models
======

The hazard rules and the register access crossing are model-checked in
Murphi before their RTL is written, at the smallest size at which requests
collide. ``make model`` runs the models outside CI, and ``make -C model
variants`` runs the fault variants of each model, each of which must fail.

* The crossing model covers the request/acknowledge crossing of the AHB-Lite
  slave and the core half, with a reset of either side at every step. A
  message that a state does not expect is an error. It checks that each
  transfer gets one response and only one, that read data belongs to its
  request, that the halves stay in step after either reset, and that nothing
  deadlocks. It also confirms the minimum reset lengths.
* The pipeline model runs the ingress unit, the level pipeline, the mirror
  buffer and the spread jobs cycle by cycle with their tables, with the
  hazard rules, issue holds, bypasses and forwards of this specification and
  no others. It checks the book and implied data against a sequential
  reference, the order of the messages, and deadlock.

The conflation buffer of the final revision is model-checked in the same
way before its RTL is written, against the rules of `Publish conflation in
the final revision`_.

Each counterexample becomes a test of the testbench. What each model leaves
out to stay within five minutes is stated with its findings.

Model findings
--------------

This section lists what the models found and what had to be decided to
write them.

Crossing model
~~~~~~~~~~~~~~

The crossing model explored 2,600,033 states in 39 s with three threads and
found no error. The liveness property holds, and all six cover points are
reached. The model runs 2 to 4 ``core_clk`` edges per ``ahb_hclk`` edge. The
first stage of each synchronizer is modelled as settling to either value
after its input changed, and a held word sampled in that state is a bad
word.

The model found that the two-phase toggles of the original plan deadlock
after a core reset, and that the four-phase handshake does not (see
`Crossing`_). It also gives the shortest resets and the number of
confirmation edges.

.. list-table:: Shortest resets that pass in the crossing model
   :header-rows: 1
   :widths: 35 65

   * - Reset
     - Shortest that passes
   * - ``ahb_hresetn``
     - 1 ``ahb_hclk`` edge that spans at least 2 ``core_clk`` edges
   * - Core reset, without the sweep
     - 12 ``core_clk`` edges, or 4 ``ahb_hclk`` edges

Shorter resets fail, either on an acknowledge that arrives after the fabric
gave up or on the core serving a request that the fabric is aborting. Both
shortest resets are below the minimum lengths in `Resets`_. Three
confirmation edges instead of four fail on both sides.

The model leaves out the AHB-Lite bus beyond one transfer at a time,
FABRIC_STATUS and the decode errors, the clear sweep, which acts as a longer
core reset, and the ``core_rst_n`` synchronizer. It uses 3 tags and at most 2
resets between two moments when both halves are idle. An access may still
start within the 3 core edges after the request is withdrawn, because the
core cannot learn of the withdrawal faster than its synchronizer allows. The
model accepts such an access.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model fires one rule per ``core_clk`` cycle. It runs the
ingress hazard rules (chain, second chain, book in flight and bank slot), the
mirror room and publish room holds, the level pipeline with its write-back
and mirror requests, the mirror write buffers with the bypass, the walker's
pending set and dependency lists, the job phase rule and the implied queue
room rule, the lanes with the forward from the job one ahead, and both
publish queues with outright priority under a stalling ``pub_ready``.

.. list-table:: Pipeline model sizes
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - Instruments
     - 2
   * - DEPTH
     - 2
   * - Prices and quantities
     - 1 and 2
   * - Spreads
     - 1, with instruments 0 and 1 as its legs
   * - Updates after reset
     - at most 3
   * - Ingress entries
     - 2
   * - Mirror write buffer, outright queue, implied queue
     - 6, 8 and 16 entries, as in the design
   * - Quiet cycles allowed for draining
     - 40

It checks the banks, the mirrors with their buffers and the implied stores
against a sequential reference, and the published implied levels against
the stores. It checks each outright message and its order against the
reference, that no implied message leaves ahead of the outright message of
its update, and that each job's leg snapshot holds every update that passed
L3. It also checks that no bank or implied store is read and written in one
cycle, that no buffer or queue overflows, and that everything drains when
the updates stop. It leaves out the format checks, resets and the clear sweep,
table access and the refresh set, the early dependency read at I1 and
conflation.

.. list-table:: Fault variants of the pipeline model
   :header-rows: 1
   :widths: 30 70

   * - Variant
     - Change
   * - ``no_mirror_room``
     - No mirror room hold, with a mirror write buffer of one entry. With
       two instruments a coalescing buffer never holds more than two
       entries a side, so a larger buffer cannot fill in the model.
   * - ``no_phase_rule``
     - No job phase rule
   * - ``mirror_last_of_run``
     - Mirror request only from the last job of a run

Runs of commit 7473f9d
~~~~~~~~~~~~~~~~~~~~~~

``make model`` and ``make -C model variants`` were run with four threads on
the models as they stand at commit 7473f9d. Generating and compiling each
verifier took up to four minutes more, outside the time-out.

.. list-table:: Model runs of commit 7473f9d
   :header-rows: 1
   :widths: 30 25 10 35

   * - Run
     - States
     - Time
     - Result
   * - Crossing model
     - 2,600,033 (7,797,968 rules fired)
     - 29 s
     - No error
   * - Pipeline model
     - 2,646,748 (10,186,512 rules fired)
     - 58 s
     - No error
   * - Conflation model
     - 2,035,617 (11,258,126 rules fired)
     - 81 s
     - No error

Each of the nine fault variants failed on an assertion, as it must:

.. list-table:: Fault variants, commit 7473f9d
   :header-rows: 1
   :widths: 30 15 55

   * - Variant
     - States
     - Check that failed
   * - pipeline ``no_mirror_room``
     - 89,731
     - Mirror buffer overflow
   * - pipeline ``no_phase_rule``
     - 7,015
     - Implied store read and written in one cycle
   * - pipeline ``mirror_last_of_run``
     - 82,842
     - Leg snapshot misses an update that passed L3
   * - conflation ``no_move_blocker``
     - 239,426
     - Receiver's books after the drain
   * - conflation ``no_mixed_blocker``
     - 87,817
     - Implied message ahead of its cause
   * - conflation ``change_appended``
     - 137,247
     - Implied message ahead of its cause
   * - conflation ``no_full_offer``
     - 21,357
     - Stall check
   * - conflation ``implied_in_place``
     - 16,486
     - Implied messages in job order
   * - conflation ``in_place_past_outright``
     - 360,751
     - Outright messages in update order

The state counts at which a variant fails depend on the search order, which
changes with the number of threads, and with four threads
``implied_in_place`` met the job order check before the check that the
two-thread run below reports. At commit d97a4f0 the ``variants`` target
built empty models, so no variant ran there.

Conflation model
~~~~~~~~~~~~~~~~

The conflation model puts the conflation stage behind the pipeline model's
pipeline and spread path, with the publisher's selection, the output register
and the waiting entries in age order. ``pub_ready`` and the enable are chosen
freely in every cycle, and a message uses the enable of its arrival cycle. It
runs appended and in-place replacement of the newest matching entry, cases
1 to 3, and the offer to a full buffer.

.. list-table:: Conflation model sizes
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - Instruments, DEPTH, spreads
     - 2, 2 and 1, as in the pipeline model
   * - Books
     - Instrument 0 bids at prices 1 and 2, instrument 1 asks at price 1
   * - Quantities
     - 1 and 2
   * - Updates after reset
     - at most 4, only those that the book accepts
   * - Conflation buffer
     - 4 entries
   * - Mirror write buffer, outright queue, implied queue
     - 6, 8 and 16 entries, as in the design
   * - Quiet cycles allowed for draining
     - 60

Four entries are the fewest at which replacement and order collide. Case 2
holds back a change whose candidate has an implied and an outright message
behind it, and the change is then appended behind those three. Case 1, case
3, a change written in place and the offer to a full buffer all show with
three entries or fewer. Each rule only asks whether an entry of some kind
waits behind the candidate, so a longer buffer adds more entries of the same
kinds and no new outcome. "Full" in the model therefore means four entries
waiting.

The model checks that outright messages leave in update order and equal the
reference, that implied messages leave in job order, and that no implied
message leaves while an outright message of an update up to its sequence
field has neither left nor been replaced by a message that has left (or by
the last of a chain of replacements). This is stronger than the order rule,
which names only the updates that changed level 0 or 1 of a leg. After every
state the stream is drained with ``pub_ready`` high and no update, and it
must empty within 60 cycles with the receiver's books and implied levels
equal to the banks and the stores. From
every state with four entries waiting and the spread path idle,
``pub_ready`` is held low with the enable set until no more messages are
offered, and no queued message that would replace an entry may be left. The
pipeline model's checks on the banks, mirrors, stores and leg snapshots are
kept.

To stay within five minutes the model leaves out the message widths and
field encodings, more books, levels and spreads, the ask lane, rejected
updates and full-book drops, CONFLATED_MESSAGES, STATUS bit 2 and both
resets, and the parts that the pipeline model leaves out. The enable is a
free value in every cycle, which covers any timing of the AHB-Lite crossing,
because the order between a CONTROL write and the messages is free. The
slots of the buffer and the timing of ``pub_ready`` (review finding C3) are
not modelled.

.. list-table:: Conflation model, commit 6576bf2, two threads
   :header-rows: 1
   :widths: 30 30 15 25

   * - Run
     - States
     - Time
     - Result
   * - Conflation model
     - 2,035,617 (11,258,126 rules fired)
     - 158 s
     - No error. All 13 cover points are reached.

The run needs about four more minutes to generate and compile the verifier,
which the five-minute time-out does not include.

Each fault variant fails on the check in the table. In the cases below,
cycle 0 is the first cycle after reset, an update is accepted in the cycle
given, updates are written as side, instrument, operation, price and
quantity, and the enable is 0 wherever it is not given as 1. After the last
cycle listed, ``pub_ready`` is high and the enable is 1 until the stream
drains. The messages of update n carry sequence number n.

.. list-table:: Fault variants of the conflation model
   :header-rows: 1
   :widths: 20 25 25 10 20

   * - Variant
     - Change
     - Check that fails
     - States
     - Case
   * - ``no_move_blocker``
     - No case 1
     - Receiver's books after the drain
     - 154,895
     - 1
   * - ``no_mixed_blocker``
     - No case 2, change appended
     - Implied message ahead of its cause
     - 258,152
     - 2
   * - ``change_appended``
     - Change appended where it goes in place
     - Implied message ahead of its cause
     - 76,037
     - 3
   * - ``no_full_offer``
     - No offer to a full buffer
     - Stall check (starvation, not deadlock)
     - 109,222
     - 4
   * - ``implied_in_place``
     - Implied level written in place
     - Implied message ahead of its cause
     - 114,968
     - 5
   * - ``in_place_past_outright``
     - No case 2, change written in place
     - Outright messages in update order
     - 424,918
     - 6

Each case is a directed test for the final revision's testbench. The cases
for a full buffer fill four entries, so on the block four more messages of
another book must wait first, sent with the enable at 0.

1. Case 1. Cycles 0 to 3: bid 0 add 1 x 1, bid 0 change 1 to 2, bid 0 add
   2 x 1, bid 0 change 2 to 1. ``pub_ready`` low in cycles 5 to 7, enable 1
   in cycle 7. The change of 4 matches the change of 2 at level 0, but the
   insert of 3 waits behind it, so the change is appended. The receiver must
   end with 2 x 1, 1 x 2.
2. Case 2. Cycle 1 bid 0 add 2 x 1, cycle 3 bid 0 change 2 to 2, cycle 8
   ask 1 add 1 x 1, cycle 17 bid 0 change 2 to 1. ``pub_ready`` low in
   cycles 6 to 21, enable 1 in cycle 21. The change of 4 matches the change
   of 2, with the insert and the implied bid set of 3 behind it, so it is
   appended, and the set of 3 must leave after the change of 2.
3. In place. Cycles 0 to 2: bid 0 add 2 x 1, ask 1 add 1 x 1, bid 0 change
   2 to 1, cycle 9 bid 0 change 2 to 1. ``pub_ready`` low in cycles 6 to
   13, enable 1 in cycle 13. Only the implied set of 3 waits behind the
   change of 3, so the change of 4 is written in its place and must leave
   ahead of that set.
4. Full buffer. Cycles 0 to 2: bid 0 add 2 x 1, bid 0 change 2 to 1, ask 1
   add 1 x 1, cycle 4 bid 0 delete 2. ``pub_ready`` low from cycle 5 on,
   and the enable set once the feed has stopped (the model sets it after
   cycle 18). The change of 2, the insert and set of 3 and the delete of 4
   fill the buffer, and the outright queue is empty. The implied clear of 4
   heads the implied queue and matches the set of 3, so it must be offered
   and replace the set while ``pub_ready`` stays low.
5. Implied level. Cycles 0 to 2: bid 0 add 1 x 1, bid 0 change 1 to 1, ask
   1 add 1 x 1, cycle 9 bid 0 add 2 x 1. ``pub_ready`` low in cycles 6 to
   19. The implied bid set of 4 replaces the set of 3 after the insert of 4
   and must leave behind that insert.
6. Case 2 in place. Cycle 0 bid 0 add 2 x 1, cycle 1 bid 0 change 2 to 1,
   cycle 10 ask 1 add 1 x 1, cycle 19 bid 0 change 2 to 1. ``pub_ready`` low
   in cycles 5 to 23, enable 1 in cycle 23. The change of 4 matches the
   change of 2, with the insert and the implied set of 3 behind it. It must
   be appended, and the insert of 3 must leave before it.
