Tortosa-TXC design plan
=======================

The design
----------

Tortosa-TXC correlates the transaction layer packets that eight capture ports
see around a PCIe or CXL.io switch. Each port delivers the first three header
DW of every captured packet with a 32-bit nanosecond timestamp. The block
merges the eight streams into one stream in timestamp order, finds the second
copy of each request after the switch has forwarded it, and sends a pair
record with both ID/tag pairs and the forwarding latency to the trace writer.
It monitors traffic and implements none of the protocol's ordering rules. The
analyzer carries two copies, one for each group of eight capture ports.

A record moves from the west or east edge to the centre, then north. Ports 0
to 3 (capture quad A) enter on the west edge and ports 4 to 7 (quad B) on the
east edge. Each port's write side builds a 128-bit record on its tap clock and
writes it into its own two-clock FIFO, which is the port's clock crossing. In
the core clock domain the read sides fill eight prefetch buffers, and the
merge picks the oldest head each cycle. Requests go on to the correlation
table in the centre, which inserts a request seen flowing into the switch and
looks up one seen flowing out. A hit becomes a pair record that leaves
through the output queue at the north edge. The AHB-Lite slave on the south
edge gives you the control, timeout, status and counter registers.

The block is one flat level in ASAP7 at a 1.0 GHz core clock, with eight
two-clock 64x64 SRAMs and two single-port 256x128 SRAMs. The ports, the
register map and every outcome that you can observe are specified in the
interface specification (``interface.rst``).

Units
-----

Every unit is one module in its own file and has its full size from the first
synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 52

   * - module
     - clock
     - copies
     - function
   * - ``txc_top``
     - all
     - 1
     - the four clock muxes and own-domain reset synchronizers, and the
       units below
   * - ``txc_front``
     - tap and core
     - 1
     - groups the ingress, prefetch and merge of the eight ports
   * - ``txc_ingress_write``
     - tap_a_clk, tap_b_clk
     - 8
     - captures the port on the falling tap edge, builds the record and its
       content key, writes it as two 64-bit words
   * - ``txc_sram_2clk_64x64``
     - both
     - 8
     - wraps ``fakeregfile_64x64``, holds 32 records as word pairs
   * - ``txc_quad_write_control``
     - tap_a_clk, tap_b_clk
     - 2
     - tap side of the FIFO reset pairing, clock toggle for the watch
   * - ``txc_quad_read_control``
     - core_clk
     - 2
     - core side of the FIFO reset pairing, quad clock watch
   * - ``txc_ingress_read``
     - core_clk
     - 8
     - Gray pointers, reads the two words of a record in two cycles
   * - ``txc_prefetch``
     - core_clk
     - 8
     - ``PREFETCH_DEPTH`` records in flops (2 to 6 accepted, 2 built)
   * - ``txc_merge``
     - core_clk
     - 1
     - 28 comparators over the eight heads, one record per cycle
   * - ``txc_back``
     - core_clk
     - 1
     - request filter and stream time, and groups the units below
   * - ``txc_input_queue``
     - core_clk
     - 1
     - 8 operations in flops, bypassed when empty
   * - ``txc_table``
     - core_clk
     - 1
     - 2-way 256-set table, its state flops, hazards and aging
   * - ``txc_sram_sp_256x128``
     - core_clk
     - 2
     - wraps ``fakeram_256x128``, one table way each
   * - ``txc_pair_format``
     - core_clk
     - 1
     - builds the pair record and the latency
   * - ``txc_output_queue``
     - core_clk
     - 1
     - 8 pairs in flops, valid/ready to the north port
   * - ``txc_ahb_slave``
     - hclk
     - 1
     - AHB-Lite decode and the hclk half of the bridge
   * - ``txc_ahb_bridge_core``
     - core_clk
     - 1
     - core half of the bridge
   * - ``txc_registers``
     - core_clk
     - 1
     - control, timeout, status, ID and 32 counters of 32 bits
   * - ``txc_clock_gate``, ``txc_clock_mux``, ``txc_sync``,
       ``txc_reset_sync``
     - any
     - many
     - wrappers around kit cells and synchronizer flops that the flow keeps

Records and table entries
-------------------------

The write side turns each captured header into a record (``record_t`` in
``rtl/txc_pkg.sv``). The FIFO holds it as two 64-bit words, bits 63 to 0 at
address ``{slot, 0}`` and bits 127 to 64 at ``{slot, 1}``, where the slot is
the 5-bit record index.

.. list-table:: Record
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - content
   * - 127:120
     - fmt_type
     - Fmt and Type of the header
   * - 119:110
     - length
     - Length in DW
   * - 109:106
     - last_be
     - Last DW byte enables
   * - 105:102
     - first_be
     - First DW byte enables
   * - 101:92
     - tag
     - 10-bit Tag
   * - 91:76
     - requester_id
     - Requester ID
   * - 75:46
     - key_tag
     - the 30 key bits stored in the table
   * - 45:38
     - key_set
     - the 8 key bits that select the set
   * - 37
     - wide
     - 4DW header
   * - 36:35
     - kind
     - 0 null, 1 request, 2 completion, 3 other
   * - 34:32
     - port
     - capture port
   * - 31:0
     - timestamp
     - capture time in ns

A table way stores an entry (``entry_t``) for each of its 256 sets. The valid,
ambiguous and epoch state of every entry is kept in flops beside the ways, not
in the macros.

.. list-table:: Table entry
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - content
   * - 127:98
     - key_tag
     - compared on lookup
   * - 97:69
     - reserved
     - written as 0
   * - 68:61
     - fmt_type
     - of the inserted request
   * - 60:29
     - timestamp
     - of the inserted request
   * - 28:26
     - port
     - inserting port
   * - 25:16
     - tag
     - of the inserted request
   * - 15:0
     - requester_id
     - of the inserted request

The key tag sits in the top bits because the way's read data pins for those
bits lie nearest its enable pins, which shortens the compare path from the
macro outputs back to the macro inputs.

The pair record that leaves at the north port is listed with the ports in the
interface specification.

Content key
-----------

A switch forwards Fmt/Type, Length, the byte enables and the address
unchanged, while non-transparent and port-based-routing switches may rewrite
the Requester ID and Tag. The key is therefore a 38-bit hash of those
unchanged fields. Eight bits select the set and 30 bits are stored and
compared. The formula is part of the interface specification, because it
decides which requests share a set.

In a 4DW header the third DW is Address[63:32], so a 64-bit request is keyed
on its upper address only. Two requests in one 4 GB window with equal
Fmt/Type, Length and byte enables therefore share a key, and if the switch
forwards them out of order each could pair with the other's copy. The three
captured DW hold nothing that would tell them apart, so this limit stays.
Every pair that key sharing between two requests in the table could have
made wrong carries the ambiguous flag.

Merge
-----

The merge emits a record once every port that takes part holds a head. A port
takes part while it is enabled in both clock domains, out of reset, and its
quad's clock runs. The heads are ordered by their distance after a reference
R, a register that trails the merged records by 64 to 127 ns. Each record
that enters the merge's output register loads R with its timestamp rounded
down to a multiple of 64 ns, minus 64 ns, modulo 2^32. R therefore needs only
bits 31:6, and each head's distance (its timestamp minus R) is a 26-bit
difference. A head whose distance is 2^31 or more is far, and the others are
near. A valid bit beside R is cleared by a core reset and in every cycle in
which no port takes part, and set again by the next record that enters the
output register while a port takes part. While it is clear, every head is
near.

All 28 pairs of heads are compared at once. Two heads that are both near or
both far are ordered by the signed 32-bit difference of their timestamps,
which is exact there, and otherwise the near head leaves first. This is the
order of their distances. Equal timestamps leave in port order. Port *p* wins
when its head leaves before that of every other port that takes part. Each
port ANDs its seven results, and the winner's buffer is popped in the same
cycle. While R is valid the order is total, so the heads cannot form a cycle
and one port always wins. While it is not, heads that span 2^31 ns or more
can form a cycle. No port then wins and the pick register stays empty. An
empty pick sets R to 0 and marks it valid, so one port wins two cycles
after the cycle formed. The interface specification (Merge order) states
when that can happen. Only the head timestamps, R and
its valid bit sit in registers that feed the comparators. The merge registers
the one-hot winner and the slot it popped, and loads the record from that
prefetch slot into its output register in the next cycle, so the 128-bit
record select stays out of the compare and pop loop. The slot is freed once
the output register has taken its record.

In normal traffic every head is near, so records leave in timestamp order
across the wrap of the timestamps at 2^32 ns. The lag of R keeps a head that
trails the stream by up to 64 ns near, so that it leaves first. A head that
trails by more than about 128 ns is far and waits behind the other ports,
which is why the interface specification (Capture ports) bounds how far a
joining port may trail.

Timestamps alone cannot order records across a wait of 2^31 ns or more, so
the merge also recognizes long waits from what the ports deliver. On the tap
side of each quad, a watch keeps the timestamp of the last record that one of
the quad's FIFOs took. When a FIFO of the quad turns away a transfer stamped
2^30 ns or more after it, modulo 2^32, and the quad has taken nothing for 15
tap cycles, the watch raises a long wait flag until the next record is
taken, and a synchronizer brings the flag into the core domain. One 32-bit
register and subtractor a quad do this, instead of one a port. When the flag of a
quad in the merge rises, each read side's boundary register follows its
synchronized write pointer until the merge next chooses a record, and then
stays. Every record read at or past the boundary is fresh, and the mark rides
with the record into its prefetch slot. While any port in the merge has a
held head, the fresh heads are left out of the comparison, and once every
head is fresh and the pick is empty, R's valid bit is cleared. The records
captured after a long stall are therefore ordered among themselves from a
lapsed R, and no R taken from the records that waited through it can put a
fresh head far. A stall shorter than 2^30 ns leaves the waiting and the fresh
records within 2^31 ns of each other, where R orders them. ORDER_ERROR judges
each record by its signed difference from the one before, so a stall whose
length modulo 2^32 ns lies between 2^31 and 2^32 ns sets it although the
order was kept. The exact rule and its limits are given in the interface
specification (Merge order).

Correlation table
-----------------

Nulls, completions, other records and records of disabled ports leave the
stream at the request filter. A request becomes an insert if its port's role
bit says that the port's direction flows into the switch, and a lookup
otherwise. Each capture port taps one direction of one link, so requests from
the host and from devices are both paired. The filter samples the role and
enable when the record leaves the merge. An 8-entry input queue, bypassed
when empty, absorbs bursts, and the merge stalls when it is full.

The table is two ways of 256 sets, one ``fakeram_256x128`` for each way. It
starts one operation every two core cycles.

.. list-table:: One table operation
   :header-rows: 1
   :widths: 15 85

   * - edge
     - action
   * - E0
     - Both macros read the key's set. The valid, ambiguous, epoch, order
       and loss-mark flops of that set are read with the same address, so
       they are ready before the macro data.
   * - E0 to E1
     - The 30-bit key_tag is compared on both ways after the macro outputs,
       and a way is selected.
   * - E1
     - The write-back is issued. An insert writes one macro. The state
       flops take the same result, and the counters and the pair formatter
       receive it.
   * - E2
     - The next operation reads and sees a coherent bucket.

The path from the macro outputs through the compare to the macro inputs
cannot be pipelined, because the write-back must follow in the next cycle to
keep the bucket coherent. It is the longest path in the block, and every
other signal is kept off it. Only an insert writes a macro.

A way memory is enabled only for a table operation. Both macros are enabled
for the read at E0, and at E1 only the macro that an insert writes, at the
set that E0 read. In every other cycle both macros are idle, so a macro is
never read in two cycles in a row. The project's simulation model of
``fakeram_256x128`` reports an error on any other access.

Two hazards shape the insert and lookup rules. An insert never displaces a live entry with the same key, because a doorbell
written faster than the switch forwards it would otherwise shift every later
pair by one request. When both ways are live the insert is a conflict. The
new request is dropped if either way holds its key, and otherwise it evicts
the older way. Entries that share a key with another live entry are marked
ambiguous, and so are entries inserted while the set's loss mark is live. The
loss mark is set on every set when the ingress loses a record, and on one set
when a conflict drops or evicts an entry. A lost request can no longer pair
with its own copy, and that copy could otherwise pair silently with a later
request of the same key. The exact outcome of each case, and the counters
that it moves, are given in the interface specification.

Aging
-----

Aging runs on stream time, which is the timestamp of the last record that
left the merge (nulls included). A stall at the north port therefore expires
nothing, because stream time stops with the stream. The timeout is a power of
two in ns, set by TIMEOUT.EXPONENT between 2^6 and 2^24 ns.

Each entry and each set's loss mark keeps a 3-bit epoch, which is its own
timestamp counted in quarters of the timeout. Every core cycle, every entry
and loss mark whose epoch is four or more quarters behind the current epoch
(modulo 8) is cleared. An entry therefore lives between three quarters of the
timeout and the full timeout of stream time. Because a 3-bit epoch wraps
after two timeouts, a record whose timestamp is a timeout or more after the
previous stream time (as an unsigned 32-bit difference) clears every valid
bit and loss mark at once. The same test catches a backward step, whose
unsigned difference is large.

Aging in flops replaced an earlier scrub, which checked one set in every 128
table slots and so reached a given set only once every 65,536 core cycles,
far longer than the epoch's wrap at short timeouts. Aging in flops checks
every entry every cycle, and the table keeps all of its slots for requests.

Throughput and latency
----------------------

Each port sends at most one record every four tap cycles, nulls included, so
the eight ports offer at most one record per core cycle, which the merge
emits. A null is written into the FIFO only when the write side sees the
FIFO empty, so nulls never queue behind records. The read side takes two
core cycles for a record, so one port drains at most one record every two
cycles. With four prefetch entries the read stream never waits for the
merge. With two, a port draining a backlog falls to one record every four
cycles, which still exceeds the rate at which a port can offer records. The
block is built with two entries, the accepted depth nearest the planned size
(``runs/r01_synthesis_size.rst``).

The table does one operation every two core cycles, which serves a request
share of up to one half. At exactly one half it runs at full load, and bursts
above the average stall the merge until the FIFOs overflow and count the
loss. A queue model of that case lost about 30 records in every 1,000 cycles.
This follows from the required table rate and is not changed. The
``test=half_share`` bench run measures it. At the 40% request share of the
workload run, the block must accept at least 980 records in every 1,000 core
cycles. In that run all eight ports offer a non-null record every fourth tap
cycle with pair_ready held high, and a record counts as accepted unless
OVERFLOW counts it. The run prints the figure as ``records_per_kcycle``.

The record-to-pair latency is counted from the cycle in which a lookup sits
in the merge output register to the cycle in which its pair is on the north
port with pair_valid high, with empty queues and pair_ready high. Its six
stages are the request filter, the table read, the compare and write-back,
the register of the hit way's fields, the pair formatter and the output
register, so the latency is six cycles, or seven when the lookup waits for
the table's two-cycle slot. The limit is seven cycles. The register of the
hit way's fields is needed because the way select, the latency subtraction
and the output queue do not fit in one cycle after placement
(``runs/r02_first_placement.rst``).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 24 20

   * - instance
     - macro
     - size (um)
     - clocks
     - use
   * - 8 ingress FIFOs
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - wclk on the tap clock, rclk on core_clk
     - 32 records as word pairs
   * - 2 table ways
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - clk on core_clk
     - one way each

Both macros come from the ASAP7 platform and are used where they lie. They
have only a typical view (0.218 ns clock to output, 0.05 ns setup and hold),
which sign-off derates by 10% at every corner. Every timing and power figure
that rests on them is an estimate. All pins are on the left edge on M4, and
the supplies are on M4, so each macro needs M5 straps over it. The project
keeps its own simulation models of both macros in ``sim/``, because the
platform's model of ``fakeregfile_64x64`` has the wrong ports.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 44

   * - clock
     - source
     - period
     - drives
   * - core_clk
     - chip PLL, south edge at its west end
     - 1.000 ns
     - FIFO read sides, prefetch, merge, table, formatter, output queue,
       registers, the bridge's core half
   * - tap_a_clk
     - capture quad A, west edge
     - 2.000 ns
     - write sides of ports 0 to 3
   * - tap_b_clk
     - capture quad B, east edge
     - 2.000 ns
     - write sides of ports 4 to 7
   * - hclk
     - AHB fabric, south edge
     - 4.000 ns
     - AHB slave and the bridge's hclk half
   * - scan_clk
     - tester, south edge
     - 10.000 ns
     - every flop in shift mode

Setup uncertainty is 30 ps on core_clk, 50 ps on the tap clocks, 100 ps on
hclk and 200 ps on scan_clk. Hold uncertainty is 10 ps. The four functional
clocks are asynchronous to each other, and every crossing uses one of the
schemes below. Each crossing is constrained by a ``set_max_delay
-ignore_clock_latency`` of at most 1.0 ns with ``set_false_path -hold``,
without clock groups.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - crossing
     - scheme
   * - quad clock activity, tap to core
     - toggle flop through ``txc_sync``, watched by a core counter
   * - FIFO write pointer to core, read pointer to tap
     - 6-bit Gray pointers through ``txc_sync``
   * - overflow count, tap to core
     - 4-bit Gray counter, synchronized and accumulated in core
   * - port enables, core to tap, and their acknowledgement
     - ``txc_sync`` in each direction
   * - FIFO hold request, core to tap, and its acknowledgement
     - ``txc_sync`` in each direction
   * - AHB access, hclk to core and back
     - request and acknowledge toggles through ``txc_sync``, data held
       stable
   * - a reset used in another domain
     - ``txc_reset_sync`` followed by ``txc_sync`` in the receiving domain

Resets
------

Each reset (core_rst_n, tap_a_rst_n, tap_b_rst_n, hresetn) is active low,
asserts asynchronously and is released through ``txc_reset_sync`` in its own
domain. Functional flops use a synchronous reset from that synchronizer, so
every one can become a scan flop. The synchronizer holds its output low for
three edges after release, so the flops are cleared even when a stopped clock
restarts at the release.

A domain that needs another domain's reset makes its own copy from the reset
port, through ``txc_reset_sync`` and then two more flops of its own clock.
The copy therefore asserts synchronously, and every flop that uses it leaves
its state in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - core_rst_n
     - clears the core domain (merge, table, queues, registers), holds the
       write sides of all eight FIFOs and clears the bridge's hclk half
       through its hclk copy
   * - tap_a_rst_n
     - clears the write sides of ports 0 to 3 and holds their read sides, so
       those ports leave the merge and their FIFOs are emptied
   * - tap_b_rst_n
     - the same for ports 4 to 7
   * - hresetn
     - clears the AHB slave and the bridge's core half through its core copy

The two sides of each quad's FIFOs are reset as a pair by a handshake through
``txc_sync``. The core side (``txc_quad_read_control``) holds, so that it
stops reading and the quad's ports leave the merge, during a core reset and
whenever its copy of the quad's tap reset is low, and it sends a hold request
to the tap side. The tap side (``txc_quad_write_control``) holds on its own
reset or on that request, clears its write pointers while both hold, and
acknowledges. The core side clears its read pointers while it holds and sees
the acknowledge, and it leaves its hold only on an acknowledge seen while its
tap reset copy is high. It then withdraws the request, and both sides run once
the tap side has dropped the acknowledge. A tap reset seen in the middle of
the handshake sends the core side back to its hold, and a core reset does the
same, so a reset that starts at any time starts the handshake again. The
quad's enabled ports take records from the twentieth rising tap edge after the
last reset ends. A pointer never changes while the other side samples it.

The bridge is also reset as one piece, because a core reset that cleared only
the core half would let the hclk half replay its last request. The behaviour
at the ports during and after each reset is given in the interface
specification.

Stopped tap clock
-----------------

A capture quad may stop its clock, for example when its link goes down. Its
ports then send no nulls, and without a rule the merge would wait for them
while the other quad overflowed. The core therefore watches a flop that each
quad toggles every tap cycle. When the toggle has not changed for 16 core
cycles, the quad's ports leave the merge, their FIFO contents are discarded
and QUAD_A_STOPPED or QUAD_B_STOPPED is set in STATUS. They rejoin only after
the quad's next tap reset, or a core reset, has ended with the clock running,
which also clears the bit. The interface specification gives the watch's
limits in ns.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - mode
     - scan_mode, scan_enable
     - behaviour
   * - func
     - 0, 0
     - normal operation on the four functional clocks
   * - shift
     - 1, 1
     - a ``txc_clock_mux`` at the root of each functional tree selects
       scan_clk, the reset synchronizers are held released, the macro
       enables are held off and every clock gate is open

Each scan_out port is gated by scan_mode, so func mode has no path to it.

Design for test
---------------

The flow replaces every functional flop with SDFHx1 or a larger size and
stitches eight chains by placement, from scan_in[7:0] to scan_out[7:0]. The
chains cross all four functional trees. A DLLx1 lockup latch is placed
wherever a chain passes from one tree to another, because the trees'
insertion delays differ. The reset synchronizers stay off the chains, and no
chain ends on the first stage of a synchronizer. Clock gates are ICGx cells
in ``txc_clock_gate``, with SE on scan_enable.

Floorplan
---------

The outline follows from the area. The first estimate of the cells was about
6,000 um2, and synthesis of the frozen RTL at a prefetch depth of two gives
8,180 um2. The macros take 4,682 um2 (eight FIFOs of 8.36 x 28.0 um and two
ways of 16.72 x 84.0 um). At the starting utilization of 53%, the core needs
about 24,280 um2, which at the required 1.2:1 aspect ratio is 170.640 x
142.290 um (``runs/r07_first_full_pass.rst``). This outline is fixed in
``flow/plan.tcl`` since RTL freeze, so later netlists keep it.

The table ways are 84 um tall, so against the north edge they span about
y = 58 to 142 um of the core. Four FIFO macros stack to 112 um, which fits
each side column. The two ways face each other across a channel of about
38 um, which holds the operation registers and the compare.

The state flops of the 256 sets (valid, ambiguous and epoch of both
entries, the order bit, the loss mark and the one-hot select bit) take
about a third of the cell area and do not fit in the channel. The placer
spreads them over much of the core, driven by timing. An array of them
south of the ways does not route globally
(``runs/r06_table_array.rst``). A 3 um strip along each
way's pin edge is kept clear in global placement (a soft blockage), for the
routes into the pins and the hold buffers on them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - region
     - place
   * - west FIFO macros
     - one column 4 um inside the west edge, ports 0 to 3 from north to
       south, pins facing east
   * - east FIFO macros
     - the mirror on the east edge, ports 4 to 7
   * - ingress logic
     - beside each column on its pin side, tap and core halves together
   * - prefetch and merge
     - beside the FIFO columns and south of the ways, placed by timing
   * - table ways
     - two columns against the north edge in the centre, way 0 pins facing
       east and way 1 pins facing west
   * - table channel
     - about 38 um between the ways, holding the operation registers, the
       set-state read registers and the compare
   * - table set state
     - spread by the placer over much of the core
   * - input queue
     - south mouth of the channel
   * - formatter and output queue
     - north mouth of the channel and beside the ways, under the north pins
   * - AHB slave and registers
     - south edge, west of centre

Each side has 522 capture pins (130 for each of its four ports, plus the tap
clock and reset). They climb to M6 in the 4 um side channels and cross the
FIFO macros above their M4 obstruction. Signals route on M2 to M7.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, M5 straps over every macro,
and M8 and M9 straps that carry power only. No sign-off configuration names
feed points, so sign-off feeds each rail along the whole length of every one
of its M9 straps, as if the grid above the block held each of them at the
supply voltage. The chip's bumps (16 um pads on a 50 um pitch for each rail)
are not modelled by any run. Static IR drop must stay within 3% of each rail, with 5 mW for each
table way and 1.5 mW for each FIFO. The strap widths and pitches are set in
the power grid script, and ``runs/`` records the drop that they give. At chip
level your own grid's drop adds to the block's, so the 3% is the block's
share.

Clock trees
-----------

Each clock mux is placed beside its pin before the trees are built, so every
tree starts at the edge where its clock enters. The core_clk mux stands beside
the pin in the southwest corner. A BUFx24 trunk driver next to the mux feeds
one wire of about 137 um to a second BUFx24 at the core centre, and the tree
is built below that buffer. Flops near the corner are then not clocked early,
and the east FIFOs and the north port are not left at the far end of a long
tree. The trunk has double spacing at the width of one track, because the
width tables of M4 and M5 in the kit have no double width. The routed trunk
runs east along the south edge on M4, then north on M5 to the height of the
core centre. Clock nets are routed on M4 to M7. The tap trees grow from the
middle of their edges and cover only their ingress band. The hclk tree covers
the AHB slave, and scan_clk feeds the four muxes.

Every clock gate is copied at the clusters of its registers before the trees
are built. Each copy drives at most 16 registers within 20 um (width and
height together) directly, and all copies of a gate share its enable and test
enable. A gate with a subtree of its own would put its registers three buffer
levels below the gate, and the tree builder would then delay every ungated
register to match, by about 130 ps. With the copies, gated and ungated
registers hang at the same depth of one tree, and the trees are built from the
root nets alone. The SRAM clock pins are hung on the nearest ungated leaf of
the register tree afterwards, not on a tree of their own, so that an SRAM
clock does not stop with a clock gate. A register farther than 20 um from its
leaf buffer is moved to the nearest leaf of its tree. One that is still
farther gets a BUFx4 of its own beside it, driven from the net ahead of the
leaf buffer, so that it stands at the leaf level.

Three BUFx2 cells stand between each tap clock mux and its tree, which clock
every tap register about 36 ps later at FF and 60 ps at SS. The capture
registers need that delay for setup at the 45% end of the duty cycle (see
the capture budget below), and the tap trees stay well inside the insertion
limit with it. The clock gate copies join their test enable to the gate's
scan_enable net, so that net is repaired for slew with scan_enable free,
since the func constraints hold it at 0.

Two later steps keep every clock edge under the sign-off bar of 60 ps at TT.
Before global routing, a register more than 30 um from the driver of a clock
net whose edges exceed 50 ps at TT gets a BUFx4 of its own. The ECO stage
gives the next size to the driver of a clock net with a sink edge within
5 ps of the bar, and the largest size when the edge is over it.

Every tree must stay within 350 ps of insertion and 80 ps of skew at every
corner. Every clock buffer, clock gate and clock mux is SLVT, which takes
about a tenth off the insertion. The budget below shares out 320 ps at SS
among the stages of the core tree. The limits are judged on the routed tree
with extracted parasitics, as the hand-off report measures it. At SS the
placement estimate of the clock tree stage reads about 18 ps above the
extracted core_clk insertion, and the global-route estimate about 33 ps
above it.

.. list-table:: core_clk insertion budget at SS
   :header-rows: 1
   :widths: 60 40

   * - stage
     - budget
   * - mux and trunk driver
     - 60 ps
   * - trunk wire and trunk end
     - 50 ps
   * - tree below the centre, four or five levels
     - 160 ps
   * - gate copy or leaf buffer, and leaf wire
     - 50 ps
   * - total
     - 320 ps

Sizes and margins
-----------------

The planned size of the design is about 61,000 synthesized cells at a
prefetch depth of two. Synthesis gives 60,890 cells, which are
60,880 standard cells, the count that sign-off holds to its size limit, and
the ten macros. This lies above the requirements' first estimate of about
50,000 placed instances, because the estimate left out most of the state.
The table keeps the valid, ambiguous, epoch, order and loss-mark state of
its 512 entries in flops with their per-set update and aging logic, which is
about 28,600 cells, and the 32 saturating counters of 32 bits are about
11,500 (``runs/r01_synthesis_size.rst``, with the hierarchy kept at depth
four). Two is already the smallest accepted prefetch depth, and cutting the
table state or the counters would cut function, which is not done to reach
a size. Placement then adds the scan stitching, buffers and delay cells, so
the final database holds 67,993 standard cells and 3,379 taps.

The locked limit of 100,000 cells (``cells`` in
``signoff/txc.limits.toml``) is a ceiling on the synthesized size, not a
target. It is set at twice the first estimate, because synthesis settings
alone can move the cell count by half. The sign-off size check holds the
synthesized netlist to 1.5 times that setting, 150,000 cells. The moves
measured so far are smaller: keeping the hierarchy added 17% at depth four,
and mapping the timestamp differences to Kogge-Stone trees 3% (r01).

The table read cycle has about 650 ps of the 1,000 ps period after the
macros' clock to output and setup and the clock uncertainty. The compare on
both ways and the way select need about 450 ps at SS. The margin is kept by
the state flops read with the address, the narrow aging state, the facing
macros and SLVT cells on this path only.

The merge loop runs from the head timestamp registers through one
comparator and the near or far select, the AND of seven results and the pop
of the winning buffer, in about 740 ps at SS. The eight 26-bit near and far
differences run beside the 32-bit comparators and add one select. A tree of
comparators would put three 32-bit compares in series and need about 1.5 ns.

Each FIFO holds 32 records. The pointers cross in two flops each way, a round
trip of a few nanoseconds, which is well under the 8 ns between a port's
records, so the crossing costs no depth. A full FIFO covers a stall of
32 x 8 ns = 256 ns at the full record rate before the port overflows.

The capture inputs change 0.9 ns after a rising tap edge at the pin and hold
until 0.1 ns after the next one. The tap tree has 180 to 250 ps of insertion
at SS, so a rising-edge capture would miss hold on every capture input. The
write side therefore captures on the falling tap edge, which leaves about
0.2 ns of setup and 0.8 ns of hold at SS without delay cells. This requires
the capture quads to deliver a tap clock with a duty cycle between 45% and
55%. The func constraints time both ends of that range, with 100 ps more
uncertainty between a rising and a falling tap edge. At FF the falling
edge at 45% plus the tree's insertion then comes only a few ps after the
data is valid, which is why the tap trees are delayed by three buffers.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - clock
     - budget
   * - ``cap*`` (west and east)
     - tap clock
     - input 0.9 ns max, 0.1 ns min, against the clock at its pin
   * - pair_data, pair_valid
     - core_clk
     - output 0.4 ns
   * - pair_ready
     - core_clk
     - input 0.45 ns
   * - AHB inputs and outputs
     - hclk
     - 2.0 ns in and out
   * - every port in shift mode
     - scan_clk
     - 4.0 ns in and out

The capture ports are timed against the tap clock at its pin because the
quad forwards that clock beside the data. Every other budget counts from the
mean clock arrival at the registers. Ports are driven by BUFx2_ASAP7_75t_R
and loaded with 5 fF.

Hold repair uses delay cells, and room is left near the macro pins for about
five buffers on each input. Flops near the corner, short flop-to-macro paths
and scan links between trees are the likely hold violators at FF.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - target
     - limit
   * - setup and hold, func and shift modes
     - met at SS (0.63 V, 100 C, 5% OCV), hold also at TT and FF
   * - hold buffer area
     - at most 8% of standard-cell area, all corners and modes
   * - insertion and skew, every tree
     - at most 350 ps and 80 ps at every corner
   * - SLVT cells
     - at most 32% of cells
   * - starting utilization and aspect
     - 53%, 1.2:1
   * - routing layers
     - M1 to M7, with M8 and M9 for power
   * - static IR drop
     - at most 3% per rail
   * - record-to-pair latency
     - at most 7 core cycles
   * - sustained throughput (workload run)
     - at least 980 records per 1,000 core cycles

The sign-off level is ``txc`` (top module ``txc_top``), with modes ``func``
and ``shift``. The project's own scripts measure the utilization, the hold
buffer area, the SLVT share, each tree's insertion and skew at SS, TT and FF,
and the record-to-pair latency. The results of every run, including what was
not run yet, are recorded in ``runs/``.

Release 1.1 ECO
---------------

Release 1.1 adds CONTROL[16] COUNTER_CLEAR and the ID value 0x54584302 (see
the interface specification). It is made as a functional ECO on the routed
database of release 1.0, so every 1.0 cell keeps its place and only the cells
of the change and the nets that they touch are placed and routed. The 1.0
RTL, testbench, constraints and flow stay as they are, and ``make`` still
rebuilds the 1.0 database from them. The RTL and bench changes are the patches
``eco/txc_eco1_rtl.patch`` and ``eco/txc_eco1_bench.patch``, which the build
applies to a copy of the frozen sources in ``build/txc_eco1/src``. The patched
RTL is synthesized on its own as the equivalence reference, and the bench runs
on the patched RTL and, at sign-off, on the ECO's final netlist.

Where the change enters the 1.0 netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so ``eco/find_cuts.py`` finds the places
in the 1.0 final netlist by simulation. It evaluates the netlist on 8,192
random vectors, with the register address biased towards the mapped
registers, and reads every net as a word of bits. The register interface
flops (``reg_address``, ``reg_write`` and ``reg_request``) keep their RTL
names, so the RTL's select signals can be computed from them and matched
against the nets.

For each counter the finder takes the fan-in of its 32 flops and marks the
nets that depend on the bus flops. It then simulates again with the bus redrawn
wherever the counter's clear keeps its value. A marked net whose value does not
change is a function of the clear and of signals outside the bus. The first
such nets on every path from the bus form the cut, and the flops' inputs must
be among the unchanged nets, or the finder stops. A third simulation forces
the clear. A cut net that then reads 1 gets an OR with the new clear, one that
reads 0 an AND with its inverse, and any other a select (AO22) of its cleared
value, which the finder finds on a 1.0 net outside the bus. Random flops
almost never hold a saturated counter, so a select value must also hold in a
run in which half of each counter's vectors are all ones, all ones but bit 0,
or a run of ones from bit 0. A cut net that
reaches any flop outside its counter also stops the finder. The clear itself
is decoded from the register interface flops, the address of CONTROL (bits
[11:2] all 0), the request, the write and write data bit 16, in five LVT
gates. A first version took it from the 1.0 net that gives the inverse of a
CONTROL write, which the PORT_ENABLE and PORT_ROLE flops load. That net
comes at the end of the read path's deep decode, and with the clear behind
it the counters missed setup by 235 ps at SS (``runs/r36_eco1.rst``). The
cut gates are LVT too, since each adds a stage to a 1.0 path.

In the cycle that captures an ID read, the next state of ``reg_read_data[0]``
is 1 unless the core is in reset, and that of ``reg_read_data[1]`` is 0. The
ECO therefore takes the D inputs of those two flops. Bit 0 gets an AND with
the inverse of ``reg_request & id_select``, and bit 1 an AO21 that adds bit 0's
old value in that cycle. ``id_select`` is matched like the clear.

Write data bit 16 has no flops in 1.0, because synthesis removed the unused
bits. Its hclk flop (``u_ahb.request_write_data[16]``) and core flop
(``reg_write_data[16]``) are copies of bit 15's, with the cells of bit 15's
D input that depend on bit 15 copied beside the originals (the input buffer,
the enable gates and the hold buffers). The two flops are plain DFFHQNx1
flops on the leaf clock nets of their bit 15 twins. They are not stitched into
a scan chain, because that would rewire a chain of the signed-off layout.

The cut nets of release 1.0 are:

.. list-table:: Counter clear cut nets in the 1.0 netlist
   :header-rows: 1
   :widths: 25 75

   * - counter
     - cut nets (gate)
   * - MATCH[0]
     - ``_031644_`` (OR), ``_057374_`` (select), ``_057375_`` (OR)
   * - MATCH[1]
     - ``_031839_`` (OR)
   * - MATCH[2]
     - ``_032181_`` (OR)
   * - MATCH[3]
     - ``_032396_`` (OR)
   * - MATCH[4]
     - ``_032609_`` (AND), ``_047575_`` (select)
   * - MATCH[5]
     - ``_032812_`` (OR)
   * - MATCH[6]
     - ``_033009_`` (OR), ``_056307_`` (OR), ``_056311_`` (select)
   * - MATCH[7]
     - ``_033254_`` (OR)
   * - MISS[0]
     - ``_033474_`` (OR)
   * - MISS[1]
     - ``_033646_`` (OR)
   * - MISS[2]
     - ``_033917_`` (OR)
   * - MISS[3]
     - ``_034028_`` (OR)
   * - MISS[4]
     - ``_034349_`` (OR)
   * - MISS[5]
     - ``_034569_`` (OR)
   * - MISS[6]
     - ``_034766_`` (OR), ``_047939_`` (OR), ``_047942_`` (select)
   * - MISS[7]
     - ``_035067_`` (OR), ``_048635_`` (OR), ``_048639_`` (select)
   * - CONFLICT[0]
     - ``_035274_`` (OR)
   * - CONFLICT[1]
     - ``_035608_`` (OR), ``_050245_`` (OR)
   * - CONFLICT[2]
     - ``_035875_`` (OR)
   * - CONFLICT[3]
     - ``_036073_`` (OR)
   * - CONFLICT[4]
     - ``_036282_`` (OR), ``_036309_`` (OR), ``_051756_`` (AND), ``_051759_`` (select)
   * - CONFLICT[5]
     - ``_036530_`` (OR)
   * - CONFLICT[6]
     - ``_036773_`` (OR)
   * - CONFLICT[7]
     - ``_036928_`` (OR), ``_057021_`` (OR), ``_057024_`` (select)
   * - OVERFLOW[0]
     - ``_037188_`` (AND), ``_057252_`` (select)
   * - OVERFLOW[1]
     - ``_037487_`` (OR), ``_057282_`` (AND), ``_057285_`` (select)
   * - OVERFLOW[2]
     - ``_037716_`` (OR)
   * - OVERFLOW[3]
     - ``_037952_`` (OR)
   * - OVERFLOW[4]
     - ``_038126_`` (OR), ``_047011_`` (select), ``_047012_`` (AND)
   * - OVERFLOW[5]
     - ``_038355_`` (OR), ``_047149_`` (AND), ``_047152_`` (select)
   * - OVERFLOW[6]
     - ``_038532_`` (OR)
   * - OVERFLOW[7]
     - ``_038812_`` (AND), ``_038817_`` (OR)

A comparison of every register's next state and every output, by the same
simulation with the counters biased in the same way, between the ECO's
netlist and the patched RTL's synthesized netlist must pass before the stage
keeps its database
(``eco/find_cuts.py check``). It fails when one cut gate is taken out again
(``make eco1-check-fault``). Sign-off's equivalence check is the proof.

Size of the change
~~~~~~~~~~~~~~~~~~

The finder gives 55 cut nets (37 OR, 7 AND and 11 select gates) and 11 copied
cells. With the two flops, the two clear gates, four ID gates and one BUFx4f
for every 12 loads of the clear and its inverse (49 loads, the 37 OR and 11
select gates and the inverter, and 18 loads, so seven buffers), the change
was estimated at 81 cells before the first run. The clear's own decode later
took six gates in place of two, so the change is 85 cells. They replace filler cells. A run of fillers exactly as wide as the
cell is taken first, with a filler left on each side so that no 1.0 cell
loses the access to its pins, and a wider run only where no exact one lies
near, whose gap is filled again. Sign-off counts such new filler as added
cells. The nets that it touches are the 55 cut nets and their 55 new
nets, the nets that gain or lose a load (the clear's sources, the 11 select
inputs, the ID and read data nets, the bit 15 enables, hwdata[16] and two
clock leaves) and the new internal nets, about 160 in all. The ECO's goals are
set from these estimates:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - goal
     - from
   * - cells_moved
     - at most 0
     - no 1.0 cell moves
   * - cells_added
     - at most 162
     - twice the 81 cells of the change
   * - nets_rerouted
     - at most 320
     - twice the 160 nets that the change touches

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

``eco/eco1.tcl`` is the ECO stage. It reads the 1.0 final database, starts an
incremental global route, adds and connects the cells, and places each new cell
on the filler sites nearest the 1.0 cell that it joins, as above, taking out
only the fillers that it covers. The clear and its inverse are then split into groups
of at most 12 nearby loads, each behind a buffer. The wires of every net whose
pins changed are taken off, the incremental global route routes those nets
alone, and the detailed router routes every net that has no wires. Filler goes
back into any gap, and the stage writes its database, DEF and netlist. The
GDS and views are written from it as for 1.0, and ``eco/eco1_timing.tcl``
reports the timing of the 1.0 and ECO databases in both modes.

The sign-off configuration ``signoff/txc_eco1.toml`` includes the block's
locked limits (``signoff/txc_eco1.limits.toml``), names the patched RTL and its
netlist, and holds the ports, pins, pin order, outline, placement and clock
tree of the 1.0 database frozen. The fillers that the new cells replace are
named as exceptions of the placement check, and the two new flops as
exceptions of the clock tree check, which counts them as new sinks.

Release 1.2 compact derivative
------------------------------

The analyzer's second floorplan gives each correlator a slot of at most
22,050 um2 of die at the same 1.2:1 shape, which is 86% of the block's
25,650.9 um2. Release 1.2 is the level ``txc_compact``, which holds the
function of release 1.1 (its RTL with the 1.1 patch, ID 0x54584302)
implemented again from synthesis to GDS in that slot.
Its function, modes, clocks, ports and every target other than the outline
are those of the block. The block is not changed, and ``make`` still builds
the 1.0 database and the 1.1 ECO on it.

Both levels run the same flow scripts. The figures that differ stand in
``flow/levels/txc.tcl`` and ``flow/levels/txc_compact.tcl``, which
``flow/plan.tcl`` reads, and every object is still found by query. ``make
compact-TARGET`` runs any target of the block on the derivative, in
``build/txc_compact``, from a copy of the 1.1 netlist
(``build/txc_eco1/1_synth.v``). The flops that 1.1 added are ordinary
functional flops there, so they become scan flops and join the chains.

Outline
~~~~~~~

The 1.1 netlist holds 8,287.3 um2 of standard cells (the LEF areas that the
floorplan stage sums) and 4,681.6 um2 of macros. The die bound and the 2.16
um margin fix the core. A core of height H and width 1.2 H fits the bound
while (1.2 H + 4.32)(H + 4.32) is at most 22,050 um2, that is H up to
131.59 um. The largest whole number of rows (0.27 um) below that is 487, so
the core is 157.788 x 131.490 um (2,922 sites across) and the die 162.108 x
135.810 um, or 22,015.9 um2. The netlist then fills 62.51% of the core, and
this is the derivative's starting utilization, which the own checks hold
within one point.

.. list-table:: Outline of the block and the derivative
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - txc
     - txc_compact
   * - die (um)
     - 174.960 x 146.610
     - 162.108 x 135.810
   * - die area (um2)
     - 25,650.9
     - 22,015.9
   * - core (um)
     - 170.640 x 142.290
     - 157.788 x 131.490
   * - starting utilization
     - 53.32%
     - 62.51%
   * - area of the rows, outside macros, halos and side channels (um2)
     - 17,065.6
     - 13,532.8
   * - share of the rows that the netlist's cells fill
     - 48.4%
     - 61.2%
   * - global placement density
     - 0.62
     - 0.75

After scan insertion, the clock trees and repair, the block holds about
10,400 um2 of standard cells. In the derivative this is about 76% of the
rows' area, against 61% in the block.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The macros keep the block's arrangement and offsets. Each FIFO column stacks
four 28 um macros at a pitch of 30.24 um (14 macro grid steps of 2.16 um,
which leaves a 2.24 um gap, narrower than two halos, so no row runs between
them). A column is 118.72 um tall, which fits the 131.49 um core with 12.8 um
to spare. The columns stand 4 um inside the west and east core edges, from
y = 6.48 to 125.20 um.

The ways are 84 um tall. Against the north edge they span y = 47.52 to
131.52 um, 2.13 um below the core's top, and face each other across a 38 um
channel (x = 62.08 to 100.06 um). The channel keeps the block's width because
it holds the table's read cycle, the longest path of the design, from the
macro outputs through the compare back to the macro inputs. The strip south
of the ways, for the prefetch buffers, the merge, the input queue, the AHB
slave and the registers, shrinks from 54.0 x 141.9 um in the block to 43.4 x
129.1 um. The bands between the FIFO columns and the ways, which hold the
ingress logic, narrow from about 33 um to about 27 um.

Each side channel is the 4 um strip between the core edge and its FIFO
column. It has no rows and a hard blockage, and carries the 522 capture pins
of its side (130 for each port, plus the tap clock and reset). Each port's
pins lie on M6 within the band of its own FIFO macro, 0.5 um in from the
macro's ends, that is 27 um for 130 pins. M6 has a 0.064 um pitch and pins
keep at least two tracks apart, so a band offers 211 places. The M6 power
straps (a pair of 0.288 um straps every 5.4 um) cross each band five times
and take about 12 tracks each time, which leaves about 180 places, so the
130 pins use about 72% of them. The FIFO macros and their bands are those of
the block, so the pin density does not change, although the edge is 10.8 um
shorter. The tap
clock and reset pins sit within 2 um of the middle of their edge.

The 130 north pins (pair_data, pair_valid, pair_ready) lie on M5 and M7 over
the 38 um mouth of the channel, as in the block. On the south edge,
core_clk and core_rst_n sit at its west end, beside the west FIFO column
(x = 16.5 to 20.5 um). The AHB pins take the second quarter of the core's
width (x = 41.6 to 81.0 um, 39.4 um, which holds about 410 places on M5 at
two 0.048 um tracks for 88 pins), and the 19 scan pins a strip of 15% of
the core's width at the east end.

Clock trunk
~~~~~~~~~~~

The core_clk mux sits beside its pin in the southwest corner, and the trunk
runs on upper layers with double width and spacing to the core centre at
(81.05, 67.91) um, where the tree starts. The trunk is about 130 um long,
against about 140 um in the block, so the trunk's share of the 350 ps
insertion budget falls slightly. The tap trees still grow from the middle of
their edges and the hclk tree covers the AHB slave.

Power grid
~~~~~~~~~~

The grid keeps the block's layers and pitches: M1 and M2 rails on every row
(0.54 um), M5 and M6 straps at 5.4 um, M7 at 10.8 um, M8 and M9 at 10.0 um
for power only, and M5 straps at 2.16 um over every macro. The block's
power of about 80 mW at TT now falls on 86% of the area, so the current
density of the standard cells, which draw about 58 mW of it, rises with the
rows' area by 1.26 times, while the macros keep their size and power. Static
drop scales with the local current density where the straps are unchanged.
The block's drop was 1.23% on VDD and 1.09% on VSS (r32), so about 1.55%
and 1.37% were expected against the 3% limit. Sign-off of r43 measured
1.23% and 1.09%, worst at a FIFO macro in both levels, so the drop is set by
the macros' own power and straps, which the derivative shares with the
block, and not by the cells' density. Sign-off measures it as for the
block, with each rail fed along every M9 strap.

Keep-outs
~~~~~~~~~

Every macro has a 2 um halo in which no row is kept. The side channels are
hard blockages. A 3 um strip along each way's pin edge is kept free in global
placement (a soft blockage), for the routes into the pins and the hold
buffers on them.

What changes with density
~~~~~~~~~~~~~~~~~~~~~~~~~

Only the outline and the placement density differ from the block. Three
effects of the higher density are watched at every stage:

- The state flops of the 256 sets, about a third of the cell area, are
  spread by the placer over much of the core. In the smaller core they have
  less room, so their wires to the channel are shorter but the area around
  the channel is more crowded.
- The hold buffers at the way pins, ahead of the short flop-to-macro paths,
  must find room in the 3 um strips and the crowded channel.
- The channel's two mouths carry the north pins, the formatter and output
  queue, and the input queue, and their routing congestion grows with the
  cells around them.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

CI synthesizes the 1.1 netlist first (about two minutes), then takes the
derivative through floorplan, power grid and placement with its floorplan
check and ``signoff run --early``, on four threads beside the block's steps.
It adds the 1.1 synthesis to the CI time, and the derivative's placement
runs while the testbench and the block's placement run. In r42, the CI run
of commit ``66f2945`` from a clean clone, the 1.1 synthesis took 80 s and
the derivative's steps 19 minutes 24 s, ending with the block's, and the
whole run took 20 minutes 45 s beside an ECO stage on 12 threads. The
derivative's placed DEF was identical to the one placed on three and on
eight threads.

Trial
~~~~~

The first trial of this outline (run r41) placed and globally routed the
derivative with no congested gcell and met setup and hold at SS, TT and FF
with global-route parasitics, so the floorplan above was kept. Timing on
paths through the memories rests on their typical-only views and is an
estimate at every corner. The macros are snapped to the 0.054 um site grid
in x, and the channel measures 37.98 um.

Run r43 routed this floorplan in detail with no violation. The extracted
routes missed setup by 17.6 ps at clock gate enables of the table's set
groups, which the ECO stage repaired by upsizing four cells, and sign-off
then passed every timing check (func setup +5.3 ps and hold +2.7 ps at FF).
It also found a synchronizer's first stage driving a scan lockup latch,
which the stitching now avoids (``runs/r43_compact.rst``).

The release run r47 (``runs/r47_release12.rst``) showed two more effects of
the density, both at the ECO stage on the routed database:

- Its electrical repair buffered a scan_enable net of 93 SE pins by the
  placement estimate, and once extracted 13 of them were up to 9 ps over
  the 0.32 ns slew limit at FF. The derivative's ECO repair now takes the
  20% slew margin that the global-route stage uses (``eco_slew_margin``).
- A leaf that ends at FIFO 2's 25 fF read clock pin left a register near
  the macro with a 62.7 ps edge at TT. Upsizing the leaf buffer did not
  help, and the larger cell was legalized 6.5 um further from its sinks in
  the crowded rows. The derivative's ECO stage now gives such a macro pin a
  buffer of its own (``eco_split_macro_clocks``).

Neither change has yet been taken through detailed routing and sign-off.
The block's figures leave both off, and its repair commands are unchanged.
