Tortosa-TXC interface
=====================

Tortosa-TXC takes the captured TLP headers of eight capture ports on its west
and east edges, pairs each request with its forwarded copy, and gives you one
pair record per match on its north edge. You control it and read its counters
through an AHB-Lite slave on the south edge. This document specifies what you
see at the ports and registers. The timing budgets of the ports are part of
the design plan.

It covers releases 1.0 and 1.1. They have the same ports, timing and
behaviour, except for two register fields that release 1.1 adds or changes:
CONTROL[16] COUNTER_CLEAR and the value of ID (see Release 1.1 below). Where
a statement names no release, it holds for both. The merge order and the
FIFO reset handshake are those of release 1.3, which builds both from mended
RTL. The databases first handed off as releases 1.0 to 1.2 differ there, as
the release notes describe.

Ports
-----

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - name
     - dir
     - width
     - clock
     - meaning
   * - tap_a_clk
     - in
     - 1
     -
     - 500 MHz clock of capture quad A
   * - tap_a_rst_n
     - in
     - 1
     - async
     - reset of the quad A domain, active low
   * - capN_valid (N = 0 to 3)
     - in
     - 1
     - tap_a_clk
     - a transfer in this tap cycle
   * - capN_null
     - in
     - 1
     - tap_a_clk
     - the transfer is a null record
   * - capN_header
     - in
     - 96
     - tap_a_clk
     - DW0, DW1 and DW2 of the captured header
   * - capN_timestamp
     - in
     - 32
     - tap_a_clk
     - capture time in ns

East edge
~~~~~~~~~

The east edge carries ports 4 to 7 (cap4 to cap7) with tap_b_clk and
tap_b_rst_n, with the same widths and meanings as the west edge.

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - name
     - dir
     - width
     - clock
     - meaning
   * - pair_data
     - out
     - 128
     - core_clk
     - pair record
   * - pair_valid
     - out
     - 1
     - core_clk
     - pair_data holds a pair
   * - pair_ready
     - in
     - 1
     - core_clk
     - the trace writer takes the pair

South edge
~~~~~~~~~~

The core clock and reset sit at the west end of the south edge and the scan
ports at its east end.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - name
     - dir
     - width
     - clock
     - meaning
   * - core_clk
     - in
     - 1
     -
     - 1.0 GHz core clock from the chip PLL
   * - core_rst_n
     - in
     - 1
     - async
     - reset of the core domain, active low
   * - hclk
     - in
     - 1
     -
     - 250 MHz AHB clock
   * - hresetn
     - in
     - 1
     - async
     - reset of the AHB domain, active low
   * - hsel
     - in
     - 1
     - hclk
     - slave select
   * - haddr
     - in
     - 12
     - hclk
     - byte address
   * - htrans
     - in
     - 2
     - hclk
     - transfer type
   * - hwrite
     - in
     - 1
     - hclk
     - write when high
   * - hsize
     - in
     - 3
     - hclk
     - transfer size
   * - hwdata
     - in
     - 32
     - hclk
     - write data
   * - hready
     - in
     - 1
     - hclk
     - previous transfer on the bus has ended
   * - hreadyout
     - out
     - 1
     - hclk
     - this slave ends the data phase
   * - hrdata
     - out
     - 32
     - hclk
     - read data
   * - hresp
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - scan_clk
     - in
     - 1
     -
     - 100 MHz shift clock
   * - scan_mode
     - in
     - 1
     - static
     - 1 in shift mode, 0 in functional mode
   * - scan_enable
     - in
     - 1
     - scan_clk
     - 1 in shift mode, 0 in functional mode
   * - scan_in
     - in
     - 8
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - chain outputs, 0 while scan_mode is low

In functional mode you hold scan_mode and scan_enable at 0. The rest of this
document describes functional mode.

Capture ports
-------------

A transfer is a tap cycle in which capN_valid is high. The block samples the
port on the falling edge of its tap clock. When capN_null is also high, the
transfer is a null record, of which only the timestamp is used. A port sends
at most one transfer in every four tap cycles, nulls included, so at least
three tap cycles with capN_valid low separate two transfers.

The timestamps of all eight ports come from one nanosecond time base, and
each port's timestamps never decrease apart from the wrap at 2^32. An idle
port that is enabled should send a null every fourth tap cycle. The merge
waits for a record from every enabled port, so a port that sends fewer holds
back the other ports and can make them overflow. A disabled port's transfers
are ignored and not counted, and it need not send nulls.

A port that joins the merge, when it is enabled or when its quad returns
after a reset, must not trail the ports already in it by more than 8 ns
(records with equal timestamps reach the block within 8 ns of each other). A
port that trails further can join with a head older than the last record that
left the merge. If the head lies up to 64 ns behind that record, it leaves
next, which sets ORDER_ERROR and ends every entry and loss mark. If it lies
more than about 128 ns behind, it waits almost 2^32 ns (4.3 s) of stream time,
or about 2^30 ns (1.07 s) where no other port of its quad is in the merge
(see Merge order), and between the two R decides. A port that joins more
than 64 ns behind the others can therefore lose the records that it captures
for up to 4.3 s, once its FIFO is full, and OVERFLOW counts them.

The header carries DW0 in capN_header[95:64], DW1 in [63:32] and DW2 in
[31:0], each DW with the PCIe bit numbering (bit 31 of a DW is bit 7 of its
byte 0). The header formats are those of "Design and Implementation of DMA
Transmission with PCIe Bus Based on FPGA", section 2.3.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - field
     - header bits
     - meaning
   * - Fmt
     - 95:93
     - Fmt[0] (bit 93) set means a 4DW header
   * - Type
     - 92:88
     -
   * - Tag
     - 87, 83, 47:40
     - T9, T8 and Tag[7:0], 10 bits
   * - Length
     - 73:64
     -
   * - Requester ID
     - 63:48
     -
   * - Last BE
     - 39:36
     -
   * - First BE
     - 35:32
     -
   * - address
     - 31:0
     - Address[31:2] in a 3DW header, Address[63:32] in a 4DW header

Fmt and Type together form fmt_type (header[95:88]), which sets the kind of
the record.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - fmt_type
     - kind
     - examples
   * - Fmt[2] set
     - other
     - TLP prefix
   * - Type 00000, 00001, 00010, 00100, 00101
     - request
     - memory read and write, locked read, I/O, configuration
   * - Type 01010, 01011
     - completion
     - completion, locked completion
   * - any other Type
     - other
     - messages, atomic operations

Every request, posted writes included, is a candidate for pairing. Nulls,
completions and other records only move stream time.

Content key
~~~~~~~~~~~

A request's 38-bit key is built from fields that a switch forwards unchanged.
It consists of an 8-bit key_set, which selects one of 256 table sets, and a
30-bit key_tag, which is stored and compared. In the formula below, wide is
Fmt[0], and content is {fmt_type, Length, Last BE, First BE}, 26 bits.

::

   address30 = DW2[31:2] ^ (wide ? {28'b0, DW2[1:0]} : 30'b0)
   key_tag   = address30 ^ {content, 4'b0000}
   key_set   = address30[11:4] ^ address30[19:12] ^ address30[27:20]
             ^ {address30[29:28], address30[3:0], 2'b00}
             ^ content[7:0] ^ content[15:8] ^ content[23:16]
             ^ {content[25:24], 6'b000000}

The Requester ID and Tag are not in the key, because non-transparent and
port-based-routing switches may rewrite them. Two requests can share a key,
either through the hash or because a 4DW request is keyed on Address[63:32]
only. The pairing rules below flag every pair that such sharing could have
made wrong while both requests are in the table.

Merge order
-----------

The merge orders its heads by their distance after a reference R, which
trails the merged records by 64 to 127 ns. A head's distance is its
timestamp minus R, modulo 2^32. Of the heads of the ports in the merge, the
one with the smallest distance leaves first, and heads at equal distance
leave in port order.

A record that the merge chooses passes to the merge's output register in the
next core cycle, or later while the table's input queue is full. R then
becomes that record's timestamp rounded down to a multiple of 64 ns, minus
64 ns, modulo 2^32. A choice made in the cycle of such a pass still uses the
R from before it, so while the merge chooses a record in every cycle, R
belongs to the last record but one.

R holds no value after a core reset. It lapses in every core cycle in which
no port takes part in the merge, and when the records held at the end of a
long wait have left (below). Until a record passes to the output register
while a port takes part, the heads are ordered by the signed 32-bit
difference of their timestamps alone, with equal timestamps in port order.
That is timestamp order, also across the wrap, while the heads lie within
2^31 ns of each other. Heads further apart can meet then only among the
records held at the end of a long wait. Their order is then free. Where three
or more such heads each lie less than 2^31 ns after another, no head leaves
first. The merge then picks no record for two core cycles and sets R to 0,
which orders the heads from then on.

Each quad watches how long its FIFOs take no record. A quad starts a long
wait when its FIFOs turn away a transfer (a record or a null) of one of its
enabled ports that is stamped 2^30 ns (1.07 s) or more, modulo 2^32, after
the last record that one of them took, at least 15 tap cycles after that
record. The long wait ends when one of the quad's FIFOs takes a record. While
the merge runs, a FIFO takes a null at least whenever it is empty, so a quad
starts a long wait only in a north stall of about 2^30 ns or more, or when
the only port of the quad in the merge has a head left behind (see Capture
ports).

When a quad with a port in the merge starts a long wait, the records that
the ports hold in their FIFOs and prefetch buffers when the merge next
chooses a record are held records. In a north stall that is when the stall
ends. The held records leave before every record that reaches a FIFO after
that choice. They are chosen by the order above, while each port whose head
is a later record waits, although the port is in the merge. Once no port in
the merge has a held record at its head, R lapses, so the records that
follow are ordered as after a core reset. A long wait that starts while held
records leave is taken up once they have left, in the same way.

The order has these effects:

* In normal traffic every head lies at or after R and far less than 2^31 ns
  after it, so records leave in timestamp order, also across the wrap at
  2^32 ns. No quad starts a long wait.
* A head that lies up to 64 ns behind the last merged record is still at or
  after R, so it leaves first, and so can one up to 127 ns behind, depending
  on R. It is then older than the record before it, which sets ORDER_ERROR.
  A head further behind has a distance close to 2^32. It leaves after the
  heads of the other ports until stream time has come round to it modulo
  2^32, almost 2^32 ns (4.3 s) later, or until its quad starts a long wait.
  Its port's FIFO fills in the meantime, and the records that the port
  captures are dropped and counted in OVERFLOW.
* A north stall (pair_ready low) of any length, 2^31 ns and more included,
  shuts no port out. During the stall the FIFOs fill and drop records as
  described under Pair port. After a stall shorter than 2^30 ns, the records
  that waited through it and those captured after it lie within 2^31 ns of
  each other and leave in timestamp order. In a longer stall the quads with
  ports in the merge start long waits. The records held at the end of the stall
  leave first, in timestamp order while they lie within 2^31 ns of each
  other; ports that joined the merge during the stall at times 2^31 ns or
  more apart hold records whose order is free. The records captured after the
  stall then leave in timestamp order. A port drops records only while its
  FIFO is full: during the stall, and after it until its held records have
  left.

ORDER_ERROR is set when a record leaves the merge whose timestamp minus that
of the record before it, as a signed 32-bit number, is negative. It does not
use R. After a long stall the first record captured after it leaves right
after the last held record. It sets ORDER_ERROR when it lies 2^31 to 2^32
ns after that record, modulo 2^32, which is the case where the stall's
length modulo 2^32 ns lies between about 2^31 and 2^32 ns. Held records of
ports that joined during the stall can set it among themselves.

Pair port
---------

A pair moves on a rising core_clk edge at which pair_valid and pair_ready are
both high. Once pair_valid is high, pair_valid and pair_data hold until that
edge. pair_valid never depends on pair_ready in the same cycle. Pairs leave in
the order in which their lookup records left the merge (see Merge order). The
block never drops a pair. When you hold pair_ready low, the block stalls and,
once its FIFOs are full, drops and counts records at the capture ports. You
may hold it low for any length of time, and Merge order gives the order of
the records that follow.

.. list-table:: Pair record (pair_data)
   :header-rows: 1
   :widths: 14 26 60

   * - bits
     - field
     - content
   * - 127:120
     - fmt_type
     - Fmt/Type of the lookup record
   * - 119
     - ambiguous
     - the pair may be wrong because of a shared key or a lost record
   * - 118:116
     - insert_port
     - port that saw the request flow into the switch
   * - 115:113
     - lookup_port
     - port that saw it flow out
   * - 112:97
     - insert_requester_id
     - Requester ID of the inserted record
   * - 96:87
     - insert_tag
     - Tag of the inserted record
   * - 86:71
     - lookup_requester_id
     - Requester ID of the lookup record
   * - 70:61
     - lookup_tag
     - Tag of the lookup record
   * - 60:56
     - reserved
     - 0
   * - 55:32
     - latency
     - lookup timestamp minus insert timestamp, modulo 2^24 ns
   * - 31:0
     - lookup_timestamp
     - timestamp of the lookup record

The record-to-pair latency and the sustained rate are specified in the design
plan under Throughput and latency.

Pairing
-------

Each request from an enabled port becomes one table operation. The port's
role bit (CONTROL.PORT_ROLE) decides whether it is an insert or a lookup. A
role of 1 means that the port's direction flows into the switch, and its
requests are inserted. A role of 0 means that it flows out, and its requests
are looked up. The role and enable are sampled when the record leaves the
merge. Operations are done in the order of the merged stream, and each one
sees the result of every earlier one.

The table has 256 sets of two ways. An entry is live from its insert until a
lookup pairs with it, an insert replaces it, or it ages out. One way of each
set is the older, which is the one written first.

Insert
~~~~~~

A request with key K inserted into set S by port p has one of the outcomes
below. The loss mark of S is described under Lost records.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - live ways in S
     - outcome
     - new entry is ambiguous when
   * - none
     - written into way 0, which becomes the younger
     - the loss mark of S is live
   * - one
     - written into the other way, which becomes the younger
     - the live way holds K, or the loss mark of S is live
   * - two, at least one holding K
     - CONFLICT[p] is counted, the request is dropped, each way holding K is
       marked ambiguous, and the loss mark of S is set
     - (no new entry)
   * - two, neither holding K
     - CONFLICT[p] is counted, the older way is replaced and the new entry
       becomes the younger, and the loss mark of S is set
     - the loss mark of S was live before this insert

Lookup
~~~~~~

A request with key K looked up in set S by port p has one of these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - live ways holding K
     - outcome
     - ambiguous flag of the pair
   * - none
     - MISS[p] is counted, no pair
     -
   * - one
     - MATCH[p] is counted, the pair is made and the entry stops being live
     - the entry's ambiguous bit, or 1 if the loss mark of S is live
   * - two
     - MATCH[p] is counted, the older entry pairs and stops being live, the
       younger stays
     - 1

Lost records
~~~~~~~~~~~~

The block loses a record when a FIFO overflows, when a stopped quad's FIFO
contents are discarded, and when a reset empties a FIFO. Each loss sets the
loss mark of every set. While a set's loss mark is live, every request
inserted into it is ambiguous, and so is every pair that a lookup makes in
it, because the lost record may have been the true partner of the copy or of
the entry. A conflict also sets the loss mark of its own set, as the insert
table shows. A tap reset, or a stop of a quad's clock, is a loss even when the
quad's FIFOs hold no record. A tap reset that overlaps a core reset is not a
loss. Records of a disabled port are not losses.

Aging
~~~~~

Aging runs on stream time, which is the timestamp of the last record that
left the merge, nulls included. Stream time stops while the merge stalls, so
a stall ages nothing. Let T = 2^EXPONENT ns (the TIMEOUT register) and
Q = T/4. An entry carries the timestamp t of its insert record, and a loss
mark carries the stream time at which it was set. Either stops being live in
the first core cycle in which floor(S/Q) - floor(t/Q) is 4 or more, where S
is stream time. An entry therefore lives between 3T/4 and T of stream
time. An insert whose entry would already not be live when its operation
runs, because its timestamp is T or more behind stream time or because
floor(S/Q) - floor(t/Q) is already 4 or more, follows the insert rules, but
the entry that it writes is not live, also for the operation right after it.

A lookup is judged against stream time at the moment its operation reads the
table. That is its own timestamp, or later by the records that left the merge
while it waited in the 8-entry input queue. A copy that arrives T or more
after its request never pairs. One that arrives less than 3T/4 after it
pairs, unless stream time passes the end of the entry's life while the lookup
waits.

When a record leaves the merge with a timestamp that is T or more after the
previous stream time, counted as an unsigned 32-bit difference, every entry
and every loss mark stops being live at once. A record older than the one
before it gives a large unsigned difference, so it has the same effect.

AHB-Lite slave
--------------

The slave takes a transfer when hsel and hready are high and htrans is
NONSEQ or SEQ. Each transfer is handled on its own, so a burst is a sequence
of single transfers. IDLE and BUSY get a zero-wait OKAY response.

Only word accesses are supported (hsize = 2 with haddr[1:0] = 0). The slave
holds hreadyout low while the access crosses to core_clk and back, so every
supported access has a few wait states, set by the phase of the two clocks.
Read data is valid in the cycle in which hreadyout returns high.

A transfer gets the two-cycle ERROR response in these cases:

* hsize is not 2, or haddr[1:0] is not 0
* the core domain is in reset, or the slave has not yet seen it leave reset
* the transfer has not ended by the third rising hclk edge after core_rst_n
  falls

An access to an unmapped address reads 0, ignores a write and gets OKAY.

Registers
---------

All registers are in the core domain. A write takes effect there before the
access completes on the AHB port. A read returns the register's value from
one core cycle between its address phase and the end of its transfer.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 48 14

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - CONTROL
     - RW
     - [7:0] PORT_ENABLE, one bit per port. [15:8] PORT_ROLE, one bit per
       port, 1 when the port's direction flows into the switch (insert).
       [16] COUNTER_CLEAR, release 1.1 only: a write of 1 clears every
       counter, and the bit reads 0 (reserved in release 1.0).
     - 0
   * - 0x004
     - TIMEOUT
     - RW
     - [4:0] EXPONENT, the timeout is 2^EXPONENT ns. Bits [4:0] of the
       written word are taken as a number, so a value below 6 stores 6 and a
       value above 24 stores 24. Bits [31:5] are ignored.
     - 20
   * - 0x008
     - STATUS
     - RW1C, RO
     - [0] ORDER_ERROR, sticky, a write of 1 clears it. [1] QUAD_A_STOPPED
       and [2] QUAD_B_STOPPED, read-only.
     - 0
   * - 0x00C
     - ID
     - RO
     - [31:8] 0x545843 ("TXC"), [7:0] the release, 0x01 for 1.0 and 0x02
       for 1.1
     - the same
   * - 0x100 + 4p
     - MATCH[p]
     - RW
     - lookups by port p that made a pair
     - 0
   * - 0x120 + 4p
     - MISS[p]
     - RW
     - lookups by port p that found no live entry
     - 0
   * - 0x140 + 4p
     - CONFLICT[p]
     - RW
     - inserts by port p that found both ways live
     - 0
   * - 0x160 + 4p
     - OVERFLOW[p]
     - RW
     - non-null records of port p dropped because its FIFO was full
     - 0

Port p runs from 0 to 7. Reserved bits read 0 and ignore writes. ORDER_ERROR
is described under Merge order, and QUAD_A_STOPPED and QUAD_B_STOPPED under
Stopped tap clock.

The counters are 32 bits wide. A write of any value clears a counter, and in
release 1.1 a CONTROL write with bit 16 set clears all 32 of them. Each
counter gets at most one event in a core cycle. A counter saturates at
0xFFFFFFFF and holds that value until it is cleared. An event in the same
core cycle as a clearing write is counted after the clear, so the counter
reads 1. OVERFLOW[p] counts a record a few core cycles after the drop,
because the count crosses from the tap clock. MATCH[p] includes a pair by
the second core cycle after the pair first shows pair_valid at the north
port. A null that the write side discards is never counted.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - equal timestamps on two ports
     - the lower-numbered port leaves the merge first
   * - a request and its copy with equal timestamps
     - port order decides. If the lookup port is the lower one, the lookup
       is a miss and the request is then inserted.
   * - two operations on one set in a row
     - the second sees the result of the first
   * - two requests with the same set and key
     - the insert and lookup tables above
   * - a loss in the same core cycle as an insert
     - the new entry may or may not be ambiguous (the order is free)
   * - a lookup at its entry's last quarter
     - the aging rule against stream time at the operation decides, so a
       lookup that waited in the input queue can miss
   * - operations in the input queue when a stream-time jump clears the
       table
     - they run after the clear and find the table empty, so a lookup
       among them misses, and an insert among them writes no live entry
   * - a counter event and a write to that counter in one core cycle
     - the counter reads 1
   * - a counter event and a CONTROL write with COUNTER_CLEAR set in one
       core cycle (release 1.1)
     - that counter reads 1, and every other counter reads 0 or its events
       since the clear
   * - a counter event at 0xFFFFFFFF
     - the counter stays at 0xFFFFFFFF
   * - an ORDER_ERROR event and a write of 1 to STATUS[0] in one core cycle
     - the bit stays set
   * - a counter or STATUS read while events occur
     - the value may include or leave out events of the last few core
       cycles (the order is free)
   * - a CONTROL write in mid-traffic
     - the new enables and roles apply to every record captured from the
       eighth rising tap edge after the write completes. For records
       captured earlier, either value may apply. A port that the write
       enables never takes a record captured before the write's address
       phase. Records of a port that is being disabled are discarded
       without counting. Entries in the table stay live when roles change.
   * - a TIMEOUT write in mid-traffic
     - entries and loss marks that are live at the write may stop being
       live at once or at any time up to one new timeout of stream time
       later. Entries inserted after the write follow the new timeout.
   * - the output queue full when a lookup hits
     - the table stalls, and the pair is kept

Release 1.1
-----------

Software reads the 32 counters (MATCH, MISS, CONFLICT and OVERFLOW of each
port) as one set. Release 1.0 can clear them only one write at a time, 32
writes apart. Release 1.1 adds a clear of all of them in one write, so that
every counter starts from the same core cycle, and a new ID value. The reads
that follow are still 32 separate transfers, and the counters go on counting
between them.

* CONTROL[16] COUNTER_CLEAR. A write to CONTROL with bit 16 set clears every
  counter of every port in the core cycle in which a write to one counter
  clears it. That is the same cycle for all 32 counters. An event in that
  cycle is counted after the clear, as for a single counter, so that counter
  holds 1 after that cycle. A MATCH[p] event reaches its counter by the
  second core cycle after the pair first shows pair_valid, and an OVERFLOW[p]
  event a few core cycles after the drop, because it crosses from the tap
  clock. An event that happens just before the write may therefore be
  counted before the clear (and cleared) or after it (and counted); either
  is allowed.
* Transfers are taken one at a time, so a write to one counter and a
  CONTROL write never reach the registers in the same core cycle.
* The same write sets PORT_ENABLE and PORT_ROLE to bits [7:0] and [15:8] of
  the written word exactly as in release 1.0, whatever bit 16 holds. A CONTROL
  write with bit 16 clear leaves the counters alone.
* Bit 16 of CONTROL always reads 0. Software written for release 1.0 that
  writes 1 to reserved bits of CONTROL clears every counter on release 1.1.
  Write 0 to reserved bits.
* ID reads 0x54584302, so that software can tell 1.1 from 1.0 (0x54584301).
* A CONTROL write while core_rst_n is asserted gets ERROR and clears nothing,
  as every transfer does then; the reset itself clears the counters. A
  transfer that hresetn abandons may or may not have taken effect, as in
  release 1.0. If it did, its enables, roles and clear all took effect
  together, because the core takes the whole word in one cycle. An access
  that gets ERROR (for example one whose address phase is sampled before the
  fifth rising hclk edge after core_rst_n or hresetn rises) clears nothing.

Every other behaviour, port and timing budget of release 1.1 is that of
release 1.0.

Resets
------

Each reset is active low and may be asserted at any time and for any length.
The block clears its own flops over the next few edges of the domain's
clock, and a reset of one domain alone leaves the other domains running.
Below, a reset ends when its port rises.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - while asserted
     - after it ends
   * - core_rst_n
     - Captures on all eight ports are ignored and not counted. pair_valid
       is low from the first core_clk edge, so a pair that was offered is
       withdrawn. A transfer that has not ended by the third rising hclk
       edge after core_rst_n falls gets ERROR, and so does every later
       transfer.
     - Every register has its reset value, so all ports are disabled, and
       the table, queues and FIFOs are empty. A transfer whose address
       phase is sampled before the fifth rising hclk edge after core_rst_n
       rises gets ERROR, and the slave takes transfers from that edge.
   * - tap_a_rst_n
     - Captures on ports 0 to 3 are ignored and not counted. Their FIFOs
       are emptied, which is a loss, and the ports leave the merge. Ports 4
       to 7, the pair port, the registers and the AHB slave carry on.
     - QUAD_A_STOPPED is cleared. Enabled ports 0 to 3 take records
       again from the twentieth rising tap_a_clk edge after tap_a_rst_n
       rises, and records offered before that may be taken or ignored. An
       AHB access in the first cycle after the reset completes normally.
   * - tap_b_rst_n
     - the same for ports 4 to 7 and quad B
     - the same for ports 4 to 7 and quad B
   * - hresetn
     - From the second rising hclk edge after hresetn falls (the first,
       when the bus is idle at that edge), hreadyout is high and hresp is
       OKAY, whatever the slave's flops powered up in. A transfer that was
       waiting for the core is abandoned, and whether its write took effect
       is free. Capture, pairing and the registers carry on.
     - A transfer that starts before the fifth rising hclk edge after
       hresetn rises gets ERROR. The slave takes transfers from that edge.
       Registers keep their values.

While hresetn is asserted the bus must be idle (htrans IDLE), as AHB-Lite
requires of a master in reset. A transfer offered during hresetn is outside
this specification.

Pairs that would have come from records lost in a reset never appear, and
their inserted requests age out. The loss marks make inserts and pairs
ambiguous for up to one timeout of stream time after a tap reset.

Stopped tap clock
-----------------

A quad is stopped once 18 ns pass without a rising edge of its tap clock.
Its ports leave the merge, the records in their FIFOs are discarded as a
loss, and QUAD_A_STOPPED or QUAD_B_STOPPED is set. The merge waits for the
stopped ports only during those 18 ns, far less than the other ports' FIFOs
cover, so the other quad does not overflow and carries on. Records offered on
a stopped quad's ports are discarded and not counted. Rising edges at most
15 ns apart only delay the merge. The watch pauses while the quad's tap reset
is asserted, so a clock that stops during the reset is found stopped only
after the reset ends.

The quad's ports take part again only after its next tap reset, or a core
reset, has ended with the clock running. The STATUS bit clears when that
reset ends. If the clock is still stopped, the quad is found stopped again.
