=====================================
YARDANG-MBP interface specification
=====================================

YARDANG-MBP takes decoded outright updates on a 128-bit valid/ready stream on
the west edge and publishes outright and implied levels on a second 128-bit
valid/ready stream on the east edge. Both streams run on ``core_clk``. Tables
are loaded and status is read through a 32-bit AHB-Lite slave on
``ahb_hclk``, whose pins are on the south edge with the reset and test pins.
The message formats and the rules behind every message are given in the
YARDANG-MBP specification.


Ports
=====

The block is one part signed off at two speed grades, ``func`` with
``core_clk`` at 847 ps (1.18 GHz) and ``func_1250`` with ``core_clk`` at
800 ps (1.25 GHz). Budgets are input and output delays in both functional
modes, counted from the mean clock arrival at the port registers. The stream
and AHB-Lite budgets are the same in absolute time at both grades. The test
ports and ``core_rst_n`` have half the core period, 424 ps in ``func`` and
400 ps in ``func_1250``, and the tables below give the ``func`` figure. In
the scan modes ``shift`` and ``capture`` every port has 3 ns at 10 ns. The
hand-off carries the SDC of each of the four modes.

Update stream
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 12 28 20

   * - Name
     - Direction
     - Width
     - Clock
     - Budget
     - Edge
   * - ``upd_valid``
     - in
     - 1
     - ``core_clk``
     - 340 ps input delay
     - west
   * - ``upd_ready``
     - out
     - 1
     - ``core_clk``
     - 340 ps output delay
     - west
   * - ``upd_data``
     - in
     - 128
     - ``core_clk``
     - 340 ps input delay
     - west

Publish stream
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 12 28 20

   * - Name
     - Direction
     - Width
     - Clock
     - Budget
     - Edge
   * - ``pub_valid``
     - out
     - 1
     - ``core_clk``
     - 425 ps output delay
     - east
   * - ``pub_ready``
     - in
     - 1
     - ``core_clk``
     - 425 ps input delay
     - east
   * - ``pub_data``
     - out
     - 128
     - ``core_clk``
     - 425 ps output delay
     - east

AHB-Lite
--------

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 12 28 20

   * - Name
     - Direction
     - Width
     - Clock
     - Budget
     - Edge
   * - ``ahb_hclk``
     - in
     - 1
     - clock, 2.5 ns
     - none
     - south
   * - ``ahb_hresetn``
     - in
     - 1
     - ``ahb_hclk``
     - 1.1 ns input delay
     - south
   * - ``ahb_hsel``
     - in
     - 1
     - ``ahb_hclk``
     - 1.1 ns input delay
     - south
   * - ``ahb_haddr``
     - in
     - 16
     - ``ahb_hclk``
     - 1.1 ns input delay
     - south
   * - ``ahb_htrans``
     - in
     - 2
     - ``ahb_hclk``
     - 1.1 ns input delay
     - south
   * - ``ahb_hwrite``
     - in
     - 1
     - ``ahb_hclk``
     - 1.1 ns input delay
     - south
   * - ``ahb_hsize``
     - in
     - 3
     - ``ahb_hclk``
     - 1.1 ns input delay
     - south
   * - ``ahb_hburst``
     - in
     - 3
     - ``ahb_hclk``
     - 1.1 ns input delay
     - south
   * - ``ahb_hprot``
     - in
     - 4
     - ``ahb_hclk``
     - 1.1 ns input delay
     - south
   * - ``ahb_hwdata``
     - in
     - 32
     - ``ahb_hclk``
     - 1.1 ns input delay
     - south
   * - ``ahb_hready``
     - in
     - 1
     - ``ahb_hclk``
     - 1.1 ns input delay
     - south
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``ahb_hclk``
     - 1.1 ns output delay
     - south
   * - ``ahb_hresp``
     - out
     - 1
     - ``ahb_hclk``
     - 1.1 ns output delay
     - south
   * - ``ahb_hrdata``
     - out
     - 32
     - ``ahb_hclk``
     - 1.1 ns output delay
     - south

Core clock, reset and test
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 12 28 20

   * - Name
     - Direction
     - Width
     - Clock
     - Budget
     - Edge
   * - ``core_clk``
     - in
     - 1
     - clock, 847 ps or 800 ps
     - none
     - southwest corner
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - 424 ps input delay on ``core_clk``
     - south
   * - ``scan_en``
     - in
     - 1
     - test
     - 424 ps input delay on ``core_clk``
     - south
   * - ``scan_in``
     - in
     - 16
     - test
     - 424 ps input delay on ``core_clk``
     - south
   * - ``scan_out``
     - out
     - 16
     - test
     - 424 ps output delay on ``core_clk``
     - south

``core_rst_n`` is active low and may change at any time. ``ahb_hresetn`` is
active low and is deasserted synchronously to ``ahb_hclk``, as AHB-Lite
requires. In scan shift, ``scan_en`` is 1 and both clock pins carry the
tester's 100 MHz clock. In scan capture, ``scan_en`` is 0 and the tester
pulses ``core_clk`` or ``ahb_hclk``, never both in one pattern.
``scan_out`` is driven low until the chains are stitched.

Every input with a budget but ``pub_ready`` goes into a flop within one
cell of its pin, and every output with a budget comes from a flop through at
most one cell.
``upd_ready`` and ``pub_valid`` are registered. ``pub_ready`` reaches only
the load enable of the output register, the valid bits of the skid register
(in the final revision, the valid bits and age order of the conflation
buffer's entries) and the transfer counters.


Streams
=======

A transfer takes place at a rising edge of ``core_clk`` at which both valid
and ready are high. The block raises ``upd_ready`` when it can take an
update in the next cycle, and it may lower it in any cycle. It lowers
``upd_ready`` at a core reset and keeps it low until the SRAM clear sweep
ends (specification, Resets). The source may lower ``upd_valid`` and change
``upd_data`` without a transfer.

Once ``pub_valid`` is high, it stays high and ``pub_data`` stays unchanged
until the transfer. The one exception is a core reset, which withdraws a
waiting message. ``pub_ready`` may change in any cycle, and the block holds
any number of messages back while it is low, as the specification's queue
and issue rules describe. In the final revision with conflation enabled, a
message that still waits inside the block can be removed in favour of a
newer message for the same level, as the specification's conflation rules
describe. A message on ``pub_*`` is never removed.


AHB-Lite slave
==============

Transfers
---------

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high at a rising edge of ``ahb_hclk``. NONSEQ and SEQ
transfers are treated alike, as single transfers. ``ahb_hburst`` and
``ahb_hprot`` are ignored. IDLE and BUSY transfers get a zero-wait OKAY.

Only 32-bit word transfers are supported. A transfer gets an ERROR response
when any of these holds, checked in this order:

1. ``ahb_hsize`` is not 2 (word), ``ahb_haddr[1:0]`` is not 0, or the address
   is not in the address map (reason 3).
2. The address is in the core domain and the core is in reset (reason 1).
3. The address is in the core domain and the core is clearing its SRAMs
   (reason 2).

An ERROR takes two cycles. In the first, ``ahb_hreadyout`` is low and
``ahb_hresp`` is high. In the second, both are high. The reason is recorded
in FABRIC_STATUS. A write that gets ERROR has no effect. ``ahb_hrdata`` is 0
in an ERROR and in the response to a write, and keeps its last value in the
response to an IDLE or BUSY transfer.

FABRIC_STATUS lives in the fabric domain and is answered after one wait
state, because every AHB-Lite input goes straight into a flop and the
address is decoded in the data phase.
Every other register lives in the core domain. An access to it holds
``ahb_hreadyout`` low while its request crosses to the core and its
acknowledge comes back, and the number of wait states depends on the phase
of the two clocks. An access to a core register completes within 16
``ahb_hclk`` cycles of its address phase. A TABLE_COMMAND transfer also waits
for its table access, which the walker grants within one ``core_clk`` cycle
of the request.

A write to a read-only register completes with OKAY and has no effect. A
read of TABLE_COMMAND returns 0.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 10 18 30

   * - Address
     - Register
     - Access
     - Domain
     - Reset value
     - Fields
   * - 0x0000
     - FABRIC_STATUS
     - RO
     - fabric
     - 0x0000_0000, bits 0 and 1 show the core
     - [0] core in reset, [1] core clearing, [9:8] reason of the last ERROR
   * - 0x0100
     - ID
     - RO
     - core
     - 0x5942_0000 + DEPTH (0x5942_000A)
     - [31:16] 0x5942, [15:0] DEPTH
   * - 0x0104
     - CONTROL
     - RW
     - core
     - 0x0000_0000
     - [0] conflation enable, [1] implied-only conflation (final
       revision, from release 1.2); both read 0 and ignore writes in the
       base revision
   * - 0x0108
     - STATUS
     - RO
     - core
     - 0x0000_0007 after the sweep
     - [0] walker idle, [1] pipeline idle, [2] publish path empty
   * - 0x010C
     - REVISION
     - RO
     - core
     - 0x0000_0000 (base), 0x0000_0101 (final), at release 1.2
     - [3:0] ECO level, [11:8] revision code (0 base, 1 final)
   * - 0x0110
     - UPDATES_ACCEPTED
     - RO
     - core
     - 0
     - [31:0] count
   * - 0x0114
     - REJECT_OPCODE
     - RO
     - core
     - 0
     - [31:0] count
   * - 0x0118
     - REJECT_PRICE
     - RO
     - core
     - 0
     - [31:0] count
   * - 0x011C
     - REJECT_QUANTITY
     - RO
     - core
     - 0
     - [31:0] count
   * - 0x0120
     - REJECT_EXISTS
     - RO
     - core
     - 0
     - [31:0] count
   * - 0x0124
     - REJECT_MISSING
     - RO
     - core
     - 0
     - [31:0] count
   * - 0x0128
     - FULL_DROP
     - RO
     - core
     - 0
     - [31:0] count
   * - 0x012C
     - OUTRIGHT_MESSAGES
     - RO
     - core
     - 0
     - [31:0] count
   * - 0x0130
     - IMPLIED_MESSAGES
     - RO
     - core
     - 0
     - [31:0] count
   * - 0x0134
     - SPREAD_JOBS
     - RO
     - core
     - 0
     - [31:0] count
   * - 0x0138
     - CONFLATED_MESSAGES
     - RO
     - core
     - 0
     - [31:0] count, final revision only
   * - 0x0200
     - TABLE_INDEX
     - RW
     - core
     - 0x0000_0000
     - [7:0] index, [8] table (0 dependency, 1 definition)
   * - 0x0204
     - TABLE_COMMAND
     - WO
     - core
     - none
     - [31:0] command: 1 write, 2 read, any other value no table access
   * - 0x0210
     - TABLE_DATA0
     - RW
     - core
     - 0x0000_0000
     - Staged word bits [31:0]
   * - 0x0214
     - TABLE_DATA1
     - RW
     - core
     - 0x0000_0000
     - Staged word bits [63:32]
   * - 0x0218
     - TABLE_DATA2
     - RW
     - core
     - 0x0000_0000
     - Staged word bits [95:64]
   * - 0x021C
     - TABLE_DATA3
     - RW
     - core
     - 0x0000_0000
     - Staged word bits [127:96]

Every address not in the table is unmapped, and so is 0x0138 in the base
revision. Bits not listed read 0 and ignore writes. The core-domain
registers take their reset values at a core reset. FABRIC_STATUS takes its
reset value at an AHB-Lite reset, and bits 0 and 1 follow the core through
synchronizers at all times, through an AHB-Lite reset too, so the first read
after one already shows the core's state.

Registers
---------

FABRIC_STATUS reason codes are 0 (none since the AHB-Lite reset), 1 (core in
reset), 2 (core clearing) and 3 (bad size, alignment or address). The
reason of the last ERROR stays until the next ERROR or AHB-Lite reset.

CONTROL bit 0 enables publish conflation in the final revision. It is 0
after a core reset, and an AHB-Lite reset leaves it as it is. A write
applies to the messages that reach the conflation buffer after the core has
carried it out. Messages that already wait stay and leave in order, and a
later message may replace one of them whenever the bit is 1 at its arrival,
even one that arrived while the bit was 0. In the base revision the bit
reads 0, and a write completes with OKAY and has no effect.

CONTROL bit 1 selects implied-only conflation in the final revision, from
release 1.2 on, because the exchange operator allows conflation of implied
levels but not of outright levels. While bits 0 and 1 are both 1, a message
replaces a waiting one only when both are implied levels, so an outright
level is never replaced and every outright message leaves the block. While
bit 0 is 0, bit 1 has no effect. Bit 1 is read-write, 0 after a core reset,
and an AHB-Lite reset leaves it as it is. It takes effect from the same point
as bit 0: for the messages that reach the conflation buffer after the core
has carried out the write. Messages that already wait stay and leave in
order, and CONFLATED_MESSAGES counts only the replacements made. Both bits are
written together by one CONTROL write. Bits 31 to 2 read 0 and ignore
writes. In the base revision bits 0 and 1 read 0, and a write completes with
OKAY and has no effect.

REVISION tells the two revisions apart and carries the ECO level of the
metal layers. The revision code is 0 in the base revision and 1 in the final
revision. The ECO level is 0 at release 1.1, and each metal-only change
after it raises the level by one: the final revision reads ECO level 1 from
release 1.2 on, whose metal-only change added CONTROL bit 1, and the base
revision, which release 1.2 leaves as it was, stays at 0. The level bits come from tie cells
(specification, ECO resources), so the value is fixed by the layout and
needs no reset: a read returns it at any time after the core has left reset
and its SRAM clear sweep. Like every read-only register, REVISION completes a
write with OKAY and is not changed by it. For example, the final revision
after its second metal ECO reads 0x0000_0102.

STATUS bit 0 is 1 when both walker sets are empty and no spread job is in
flight. Bit 1 is 1 when no update waits in the ingress unit, no job is in I1
to L3 and both mirror write buffers are empty. Bit 2 is 1 when both publish
queues are empty and ``pub_valid`` is low, and in the final revision also
the conflation buffer is empty. STATUS shows the ``core_clk`` cycle in which
the core carries out the read.

The counters are 32 bits wide and wrap. They count these events:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counter
     - Counts
   * - UPDATES_ACCEPTED
     - Every transfer on the update stream, whatever its outcome
   * - REJECT_OPCODE, REJECT_PRICE, REJECT_QUANTITY
     - Updates rejected by the format checks, one counter each, in the
       specification's order of precedence
   * - REJECT_EXISTS, REJECT_MISSING, FULL_DROP
     - Updates rejected or dropped by the book checks
   * - OUTRIGHT_MESSAGES, IMPLIED_MESSAGES
     - Transfers on the publish stream of each kind
   * - SPREAD_JOBS
     - Spread jobs entering S1
   * - CONFLATED_MESSAGES (final revision only)
     - Waiting messages removed from the conflation buffer by a
       replacement, one per replacement

Each counter counts its event within two ``core_clk`` cycles: a transfer, a
job in S1, a format check in the update's cycle at the head of the ingress
unit, and a book check in L3. A counter read returns the count at one cycle
during the access.

The staged word in TABLE_DATA0 to TABLE_DATA3 is the whole 128-bit table
word. The definition table uses bits [31:0] only, and a definition read
returns 0 in bits [127:32]. TABLE_COMMAND 1 writes the staged word to the
word at TABLE_INDEX of the selected table, and 2 reads that word into the
staged word. The transfer completes when the table access is done. Any
other command value completes with no table access. The walker uses only the
fields that the specification defines, and the other bits of a table word
are stored and read back as written.

For example, to make spread 9 the calendar of instrument 12 (leg A) against
instrument 40 (leg B), we write 0x8000_280C to TABLE_DATA0, 0x109 to
TABLE_INDEX and 1 to TABLE_COMMAND. The write sets spread 9's refresh bit, so
its implied levels are published without a leg change. Spread 9 must also
appear in the dependency words of instruments 12 and 40 for leg changes to
reach it.


Where requests meet
===================

Every place where two requests can meet on one address or resource is listed
here with its outcome, or with the statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two updates on one book, in any cycles
     - The book ends as if the updates were applied one at a time in
       acceptance order, and their messages leave in that order. The chain,
       second-chain and book-in-flight rules make this so without stalling
       the pipeline.
   * - Updates to different books of one side
     - Each book is updated in acceptance order. The bank slot rule spaces
       their reads, and the messages still leave in acceptance order.
   * - A mirror write and a spread read of one leg in the following cycles
     - The job sees every mirror request made up to the cycle before its S2,
       through the bypass from the mirror write buffer. A later request
       sets the leg's pending bit and causes a later job.
   * - A leg change while the walker serves that instrument
     - The pending bit is set again and the instrument is served again, so
       the final implied levels include the change.
   * - Two jobs for one spread
     - The job one ahead forwards its result, and the later job compares
       against it instead of the store. Their messages leave in job order.
   * - A table write during traffic
     - The walker arbitrates the table's port, and the write always completes
       once it reaches the core. It sets the instrument's pending bit or the
       spread's refresh bit. Jobs already issued use the word they read, and
       the later job makes the implied levels follow the new word.
   * - A table read during traffic
     - The read returns the word as it stands when the walker grants the
       access. Its order with the walker's own reads is free.
   * - An outright and an implied message both waiting for ``pub_*``
     - The outright message goes first. An implied message never leaves
       before the outright message of any update up to its snapshot that
       changed level 0 or 1 of one of its legs, or, in the final revision,
       before the message that replaced it (specification, Publisher).
       Otherwise the order of the two kinds is free.
   * - A core-domain access during a core reset or the SRAM clear sweep
     - ERROR, with reason 1 or 2 in FABRIC_STATUS. FABRIC_STATUS itself is
       answered with OKAY.
   * - A core reset while a core-domain access waits on the crossing
     - The access ends with ERROR and reason 1. A table write may or may not
       have taken place, and the sweep then clears the table.
   * - An access in the first cycle after ``ahb_hresetn`` rises
     - Taken normally. The slave resets directly from ``ahb_hresetn``, so
       it takes an address phase at the first edge at which the pin is
       high. A FABRIC_STATUS read there has its one wait state and shows the
       core's state.
   * - An access in the first cycle after the core reset ends
     - ERROR with reason 1 or 2 until FABRIC_STATUS bit 1 has returned to 0,
       then taken normally.
   * - An AHB-Lite reset while a core-domain access waits on the crossing
     - No response is given. A table access that had reached the core
       completes there without an acknowledge, and both halves of the
       crossing return to idle.
   * - Both resets together
     - Each domain resets as for its own reset, and the sweep follows the
       core reset.
   * - A table command while another is pending
     - The transfer waits, because the first command holds
       ``ahb_hreadyout`` low until its table access is done.
   * - Updates at the stream while the core is in reset or clearing
     - ``upd_ready`` is low, so no update is taken, except in the first
       cycles of a core reset, before ``upd_ready`` falls. An update taken
       then is lost (specification, Resets).
   * - A counter read while the counter counts
     - The order of the read and the count is free.
   * - A message for a level while an older message for the same level
       waits in the conflation buffer (final revision, CONTROL bit 0 is 1
       and bit 1 is 0)
     - The newest matching entry is removed and the new message is
       appended as the newest entry, or, when that entry is an outright
       change with only implied messages behind it, the new change is
       written in its place and keeps its age. CONFLATED_MESSAGES counts
       one. The replacement is prevented, and the new message appended,
       when an outright insert or delete of the same book waits behind that
       entry, or when the entry is an outright change and both an implied
       and an outright message wait behind it. Inserts and deletes are
       never replaced.
   * - A message for a level while an older message for the same level
       waits in the conflation buffer (final revision, CONTROL bits 0 and 1
       both 1)
     - An implied message replaces the newest matching implied entry as
       with bit 1 clear, and CONFLATED_MESSAGES counts one. An outright
       message is never a replacement: it is appended as the newest entry,
       nothing is counted, and the waiting outright entry leaves in order.
       So an outright message for an instrument and an implied message for
       the same instrument and side wait side by side and both leave; only
       a later implied message for the same implied level replaces the
       implied one.
   * - CONTROL bit 1 set while bit 0 is clear (final revision)
     - No replacement takes place, as with bit 1 clear; CONTROL reads
       0x0000_0002. Setting bit 0 later starts implied-only conflation.
   * - A message that arrives in the cycle in which the newest entry that it
       matches moves into the output register (final revision)
     - No replacement. The message is appended, both messages leave in
       order, and nothing is counted.
   * - A replacement in the cycle in which another entry moves into the
       output register (final revision)
     - Both take place, and the number of waiting entries falls by one.
   * - A message that matches the message in the output register (final
       revision)
     - No replacement. The message is appended, because the message in the
       output register is on the stream and is never replaced.
   * - A message that matches a waiting entry while all eight entries wait
       (final revision)
     - When the message is the head of the outright queue, or of the implied
       queue with the outright queue empty, and nothing prevents its
       replacement, the publisher offers it and it replaces the entry. A
       message that L3 or the lanes send in that cycle, or one whose
       replacement is prevented, is not offered. It waits in its publisher
       queue, and as the queues fill, the publish room hold and the implied
       queue room rule stall the pipeline and the walker as in the base.
       Nothing is lost.
   * - A CONTROL write of the conflation enable while messages wait (final
       revision)
     - The new value applies to messages that arrive after the core carries
       out the write. The order between the write and the messages that
       arrive while it crosses is free. Waiting entries stay and leave in
       order, and with the enable set again, a later message may replace an
       entry that arrived while it was 0.
   * - A CONTROL write of bit 1 while messages wait and ``pub_ready`` is
       low (final revision)
     - As for bit 0: the write completes, nothing waiting is removed or
       reordered, and the new value decides for each message that reaches
       the buffer after the core has carried out the write. With bit 1 set,
       an outright message that matches a waiting outright entry is
       appended, or waits in its publisher queue while all eight entries
       wait (it replaces nothing, so it is not offered), and leaves once
       ``pub_ready`` rises. With bit 1 cleared again, a later outright
       message may replace an outright entry that arrived while it was 1.
   * - A core reset while messages wait in the conflation buffer (final
       revision)
     - All entries and the output register are cleared, and the messages
       are lost, as with the publish queues. CONTROL bits 0 and 1 and
       CONFLATED_MESSAGES return to 0, also when the reset comes while
       ``pub_ready`` is low.
   * - An AHB-Lite reset while messages wait in the conflation buffer (final
       revision)
     - No effect on the buffer, the stream or CONTROL bits 0 and 1.
   * - An AHB-Lite reset while a CONTROL write crosses (final revision)
     - No response is given. A write that the core has carried out before
       it sees the request fall stays, and one that it has not yet carried
       out is dropped, so bits 0 and 1 may end at their old or their new
       values, always both from the same write. Software reads CONTROL back
       after an AHB-Lite reset.
