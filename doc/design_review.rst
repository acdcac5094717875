Tortosa-TXC design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported only faults that they could
show, which gave findings R1 to R13. A second review of the plan gave C1 to
C5. Every fix is part of the design plan and the interface specification.

The last column names the bench test (``+test=NAME`` of the top-level
testbench, which also takes a list such as ``+test=wrap,long_stall`` and
runs each test from a full reset) or the flow run that covers each finding. The results of the flow
runs are recorded in ``runs/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A three-level comparator tree puts three 32-bit compares in series in
       the merge loop, about 1.5 ns at SS against the 1.0 ns period.
     - high
     - All 28 pairs of heads are compared at once and each port ANDs its
       seven results, about 740 ps. The comparators are in the first
       synthesis.
     - placement timing report (runs/), bench run test=workload
   * - R2
     - tap_a_clk stops with its ports enabled. No nulls arrive, the merge
       waits forever and ports 4 to 7 overflow. A core reset while the clock
       is stopped clears the read pointer but not the write pointer, so old
       records are read again, and a release as the clock restarts makes the
       Gray pointer jump. A tap reset that starts inside the FIFO reset
       handshake leaves the quad stuck and the merge stopped for every port.
     - high
     - The core watches each quad's clock. After 16 quiet core cycles the
       quad's ports leave the merge, their FIFOs are discarded and a status
       bit is set until a tap reset or core reset ends with the clock
       running. The two sides of each FIFO are reset as a pair, and the core
       side leaves its hold only on an acknowledge seen while its copy of the
       tap reset is high, so a reset at any time starts the handshake again.
     - bench runs test=clock_stop, test=core_reset, test=tap_reset,
       test=reset_race
   * - R3
     - core_rst_n pulses alone just after a write. The bridge's core half
       clears while the hclk request toggle stays set, so the write is done
       again, and a read just after the reset completes OKAY with stale
       data.
     - high
     - The bridge is reset as one piece, each half by a copy of the other
       domain's reset. A transfer waiting at a core reset ends with ERROR,
       and so does every access until the core is seen out of reset.
     - bench runs test=core_reset, test=hclk_reset
   * - R4
     - Two 4DW writes in one 4 GB window with equal Fmt/Type, Length and
       byte enables share a key. Forwarded out of order, each pairs with the
       other's request, and no counter shows it.
     - high
     - None is possible within the three captured DW. The limit is stated,
       and every pair that the shared key could have made wrong carries the
       ambiguous flag.
     - bench run test=pairing
   * - R5
     - A doorbell is written every 40 ns and forwarded 300 ns later. The
       third write evicts the oldest entry, and from then on every pair is
       one request off, with the wrong latency and ID/tag.
     - high
     - An insert never displaces a live entry with the same key. With both
       ways live the request is dropped and counted as a conflict, and
       same-key entries are marked ambiguous.
     - bench run test=pairing
   * - R6
     - With aging on core time, pair_ready held low for 1 us at a 1 us
       timeout expires a request whose copy waits in a FIFO. The result is a
       false miss that nothing counts.
     - medium
     - Aging runs on stream time, the timestamp of the last merged record,
       which stops when the stream stalls.
     - bench run test=aging
   * - R7
     - At a request share of one half no table slot is idle, so the scrub
       never runs. An entry whose copy was dropped survives until its 8-bit
       epoch wraps after 64 timeouts and then pairs 64 timeouts late.
     - medium
     - Replaced by aging in flops (C4), which checks every entry every
       cycle and needs no table slot.
     - bench run test=aging
   * - R8
     - With fixed upstream and downstream roles, a device's DMA read is
       looked up before it is inserted (a false miss), and its forwarded
       copy is inserted and never matched.
     - medium
     - Each port taps one direction of one link, and its role bit says
       whether that direction flows into the switch (insert) or out of it
       (lookup), so both directions pair.
     - bench run test=pairing
   * - R9
     - pair_ready is held low for 3 s. A fresh null is 3.0e9 ns ahead, its
       signed difference wraps negative, it sorts first and ports 0 to 6
       starve for 1.3 s.
     - medium
     - The merge orders heads by their distance after a reference that
       trails the merged records by 64 to 127 ns, and a head 2^31 ns or
       more past it leaves after every nearer head. A quad whose FIFOs the
       merge leaves unread for 2^30 ns of the time base raises a long wait.
       The records then held in the block leave before any that arrive later,
       and the reference lapses once they have left, so the records
       captured after a stall of any length are ordered among themselves.
       ORDER_ERROR is set when a record leaves older than the one before it.
     - bench runs test=wrap, test=long_stall
   * - R10
     - The 84 um ways cannot sit in the north half of a 129 um core, and a
       25 um channel between them would hold about 1,420 um2 of logic at
       68% gross utilization, near 80% inside the halos.
     - medium
     - The ways span y of about 43 to 127 um, with a channel of about 38 um
       that holds only the operation registers, the state flops and the
       compare. The queues sit at its mouths.
     - floorplan and placement report (runs/)
   * - R11
     - Capture inputs change 0.1 ns after the tap clock at the pin, but the
       tap tree has 180 to 250 ps of insertion at SS, so all 1,040 capture
       inputs miss hold by 90 to 165 ps, and padding them uses most of the
       8% hold budget.
     - medium
     - Capture on the falling tap edge, which leaves about 0.2 ns of setup
       and 0.8 ns of hold at SS. The quads must deliver a 45% to 55% duty
       cycle.
     - placement timing report (runs/). Hold at FF after clock tree
       synthesis not yet run.
   * - R12
     - With RVT clock cells the core tree needs about 126 ps before the tree
       starts and 245 ps below it, about 370 ps at SS against 350 ps.
     - medium
     - Every clock buffer, gate and mux is LVT, with a budget of 60, 40 and
       220 ps (320 ps).
     - clock tree report at SS, TT and FF (not yet run)
   * - R13
     - At a request share of exactly one half the table runs at full load,
       and a queue model lost about 30 records in every 1,000 cycles.
     - low
     - None. The required table rate of one operation every two cycles
       serves about half the traffic. The loss is stated and measured.
     - bench run test=half_share
   * - C1
     - A request is lost before the table (a FIFO overflow) or dropped at a
       conflict. Its forwarded copy then pairs with a later request of the
       same key, and the pair carries no flag.
     - high
     - Each set has a loss mark, set in every set by any lost record and in
       one set by a conflict. An insert into a set whose mark is live is
       ambiguous, and so is a pair that a lookup makes there, since a copy
       whose request was lost can also match an entry inserted before the
       loss. The mark ages like an entry.
     - bench runs test=pairing, test=stall, test=workload
   * - C2
     - Heads that span more than 2^31 ns can form a cycle under signed
       compare (for example 0x00000000, 0x55555555 and 0xAAAAAAAA, each
       older than the next), so no port wins and the merge stops for good.
     - high
     - The merge orders heads by their distance after the reference of
       R9, which is a total order, so no cycle can form while the reference
       holds a value. After a core reset, a cycle with no port in the merge,
       or the records held at a long wait, it holds none until the next
       record passes, and the heads are ordered by signed difference alone.
       Heads that span 2^31 ns can meet then only among the records held at
       a long wait, and a cycle among them sets R to 0 within two core
       cycles, after which the order is total.
     - bench runs test=wrap, test=order_after_idle
   * - C3
     - A port is disabled in mid-traffic. Records written before its tap
       side sees the change stay in its FIFO, and when the port is enabled
       again they enter the merge far behind stream time and break the
       order.
     - medium
     - A port takes part only while it is enabled in core and its tap side
       reports the enable. While it does not take part, its read side keeps
       draining and the records are discarded before the merge. Records
       captured within the synchronization window go either way.
     - bench run test=enable
   * - C4
     - The scrub reaches a given set once every 65,536 core cycles (one set
       in every 128 two-cycle slots), but at the shortest timeout of 64 ns
       the 8-bit epoch wraps every 4,096 ns. A stale entry whose copy was
       lost turns live again and pairs late.
     - medium
     - Aging in flops on stream time replaces the scrub (see below).
     - bench run test=aging
   * - C5
     - A reset copy that crosses into another domain asserts asynchronously
       into flops that use it as a synchronous reset. Flops of one FIFO side
       leave their state in different cycles, and a write side can clear its
       pointer while the read side still samples it.
     - high
     - Every foreign reset copy passes ``txc_reset_sync`` and then two flops
       of the receiving clock, so it asserts synchronously. A side clears
       its pointers only after the other side is seen in reset.
     - bench runs test=tap_reset, test=core_reset

The first review also checked these and found them to hold: the record and
entry widths, back-to-back operations on one set, the rule that the older of
two matching entries pairs, a record-to-pair latency of 5 to 6 cycles (6 to 7
once the hit way's fields gained a register for timing), 999.7
records per 1,000 cycles at the 40% workload, the table read cycle (about
450 ps needed of 650 ps), the pair_ready input and the outputs, the longest
crossing (about 400 ps of 1,000 ps), the west-edge pin tracks (about 1,500
free M6 tracks for 522 pins) and the FIFO column height. Static IR drop was
not shown either way, because the plan gave no M8 and M9 strap widths. It is
covered by the sign-off drop check on the routed design (not yet run).

Aging in flops
--------------

The fix for C4 changed the architecture, so it was reviewed the same way.
Each entry and each set's loss mark keeps a 3-bit epoch in flops, counted in
quarters of the timeout. Every core cycle, everything four or more quarters
old is cleared, and a jump in stream time of a timeout or more clears the
whole table. The scrub and its table slot are gone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A1
     - Stream time jumps by eight quarters or more between two records, for
       example when ports are enabled again after a quiet spell. The 3-bit
       epoch difference wraps below four, and stale entries read as fresh.
     - high
     - A record whose timestamp is a timeout or more after the previous
       stream time, as an unsigned difference, clears every entry and loss
       mark.
     - bench run test=aging
   * - A2
     - A record leaves the merge older than the one before it. Epochs run
       backwards, and entries could outlive their timeout.
     - medium
     - The same unsigned test sees a large difference and clears the table.
     - bench run test=wrap
   * - A3
     - Inserts still waiting in the input queue at a jump run after the
       clear with their old epochs, and one of them can stay live for up to
       one more timeout.
     - low
     - An insert whose entry would already not be live when it runs (a
       timeout or more behind stream time, or four quarters behind it)
       writes an entry that is not live, also for the next operation on its
       set.
     - bench run test=aging
   * - A4
     - TIMEOUT is written in mid-traffic. Stored epochs were counted in the
       old quarters, so live entries may expire at once or live up to one
       new timeout.
     - low
     - None. The interface specification states the bound.
     - not yet run
   * - A5
     - The aging state adds 2,560 flops to the table (a 3-bit epoch for
       each of 512 entries and a 4-bit loss mark for each of 256 sets),
       with their compares, next to the 38 um channel.
     - medium
     - Not shown either way before placement. The aging state is off the
       read path, so it can sit beside the channel if the channel is full.
     - floorplan and placement report (runs/)

The change was also checked for these, which hold: a stall at the north port
ages nothing, every entry is checked in every cycle at every timeout, an
entry lives between three quarters of the timeout and the full timeout, and
the 24-bit latency field holds every age up to the longest timeout of
2^24 ns.

Faults found by the first full pass
-----------------------------------

The gate-level checks and the layout runs of the first full pass
(``runs/r06_table_array.rst``, ``runs/r07_first_full_pass.rst``) found
faults F1 to F3 in the design. Random-start bench runs found F4, a fault of
the bench, and the gate-level runs of r12 (``runs/r12_release.rst``) found
F5. Reading the released figures of r18 and the flow found F6 to F9, and
the sign-off run r23 (``runs/r23_release.rst``) found F10 to F12, and the
runs r27 and r28 (``runs/r27_release.rst``, ``runs/r28_release.rst``)
found F13 to F15.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - shown by
   * - F1
     - The AHB slave's reset chose the next state from the state itself.
       Synthesis encoded the state one-hot, and from the all-zero code that
       a register can power up in, the slave stayed stuck with hreadyout
       low through any reset.
     - high
     - In reset the next state follows the inputs and a refusal mark
       alone (commit ``47ce3b7``).
     - four-state gate-level run (``make four-state``)
   * - F2
     - One clock gate for each of the 256 table sets left 308 gates on
       core_clk, and the tree builder could not balance them within 350 ps
       and 80 ps.
     - medium
     - One gate for each group of 16 sets, enabled by the OR of their
       enables, since a set's next state equals its present state while its
       own enable is low (commit ``83ce9d2``). The tree still misses both
       targets.
     - clock tree reports (runs/r04, r07)
   * - F3
     - The one-hot read of the set state runs from flops spread over the
       core to registers in the channel, and misses setup by up to 677 ps
       on global routes.
     - high
     - Each group of 16 sets registers its share of the read, and the
       compare cycle ORs the 16 registers (commit ``3cf7b6d``). At global
       route in trial r11 the read meets setup by 125.7 ps, and core_clk
       WNS is -128.3 ps (at pair_ready) against -428.4 ps in r07g, with no
       overflow. A fixed array of the sets (r06a) made the read local but
       did not route.
     - global route timing (runs/r07, r11)
   * - F4
     - Found after the first full pass by RTL runs from random power-up
       values (Verilator, seeds 1 and 2). Every bench run saw pair_valid
       high at the second core_clk edge of the first core reset. The bench
       held core_rst_n low from time zero, so ``u_core_reset_sync`` (powered
       up as 110 or 111) had no falling edge to clear on and cleared only at
       the first core_clk edge. At that edge the output queue still saw
       core_reset_n high and loaded pair_valid from its power-up state.
     - low
     - A fault of the bench, because in silicon the clear acts on the
       reset level, and the gate-level runs pass. Every reset in the bench
       now starts high and falls 0.1 ns later, before the first clock edge.
       The RTL is unchanged.
     - random-start bench runs (``make bench-random``, failing with
       ``make bench-random-fault``), four-state run with both reset drives
       (``make four-state``)
   * - F5
     - The AHB slave's refusal mark has no reset. Powered up set, it sent
       the state register to the second ERROR cycle at the first hclk edge
       of hresetn, so hresp was ERROR at the second edge. The gate-level
       runs of r12 failed this check in every test.
     - medium
     - The mark counts only while hresetn is high (commit ``b0d994d``). A
       mark that counts was set by a transfer sampled with the slave still
       in reset and the bus out of it, so hresetn has then been high for a
       full hclk cycle. A copy of hresetn through a two-stage reset
       synchronizer reaches the state register two edges after the release,
       one edge too late for an access in the first hclk cycle after
       hresetn rises. With such a copy, run test=hclk_reset failed because
       that read lost its second ERROR cycle and completed OKAY with 0. The
       path is listed as a crossing of scheme ``other`` in
       ``signoff/txc.toml`` and bounded like the other reset inputs.
     - bench run test=hclk_reset, the sign-off gate-level runs (r14a, r18),
       four-state gate-level run
   * - F6
     - core_clk missed 350 ps of insertion and 80 ps of skew (378.3 to
       472.6 ps and 94.3 ps at SS in r18). The tree builder built a subtree
       below each clock gate and delayed the ungated registers by five
       BUFx24 (128 ps) to match, then overshot.
     - high
     - Each gate is copied at the clusters of its registers (at most 16
       within 20 um), the copies drive them directly, the trees are built
       from the root nets of SLVT cells, and far registers move to the
       nearest leaf (commit ``58b217b``).
     - clock tree stage and global routing of r20e
       (``runs/r20_clock_tree.rst``), own clock tree check of the release
       run
   * - F7
     - The flow's shift sessions held scan_enable, so OpenSTA passed no edge
       through the clock gates and the shift SDC's port-budget reference
       left out the gated registers. It differed from sign-off's by 20 to
       27 ps at FF, and a 30 ps input allowance measured on one run covered
       the difference.
     - medium
     - The flow's shift sessions leave scan_enable free and read the shift
       SDC after the wires, as sign-off does. The allowance is removed.
     - flow and sign-off reference and worst shift hold on r18's database
       (286.9 against 285.9 ps, +4.3 ps both), shift hold of the release
       run
   * - F8
     - A table way memory's enable stuck at 1 survived the mutants, since
       idle reads reach no output.
     - low
     - The plan states that a way memory is enabled only for a table
       operation, and the way memory model reports any other access.
     - ``signoff run --only mutants`` (the all-modules draw caught 30 of
       30)
   * - F9
     - ``make -n signoff`` ran the sign-off command, because the recipe
       called make and the command in one shell line.
     - low
     - Each step of the recipe is a line of its own.
     - ``make -n signoff`` on an empty build folder starts no tool
   * - F10
     - The func SDC timed the tap clocks at a 50% duty cycle, although the
       capture quads are specified at 45% to 55%. At 45% the falling
       capture edge comes 100 ps earlier, which no run had timed.
     - high
     - The func SDC gives the tap clocks 100 ps more setup and hold
       uncertainty between a rising and a falling edge (commit
       ``8819927``). Timed so, the capture inputs missed setup by 2.3 ps
       at FF in r23, so three buffers ahead of each tap tree clock the tap
       registers about 36 ps later at FF (commit ``dd6920d``).
     - sign-off slack of r23 (8 endpoints, -2.3 ps at FF) and of
       r28b
   * - F11
     - Each clock gate copy joins its SE pin to the gate's scan_enable
       net. The func SDC holds scan_enable at 0, so no repair saw those
       nets, and sign-off read slews up to 0.59 ns on 140 SE pins against
       0.32 ns.
     - high
     - Electrical repair runs with scan_enable free after the tree, at
       global routing and in the ECO stage (commit ``dd6920d``). In r24
       extraction still put 63 SE pins 1 to 39 ps over the limit, and the
       ECO stage's routing of the repair did not end, so commit
       ``6e820a3`` gives the repair at global routing a 20% slew margin.
     - sign-off electrical check of r23 and of r28b
   * - F12
     - The ECO stage's detailed routing kept one M2 spacing violation
       between the core clock trunk and a supply rail for 18 rounds, and
       an earlier run's detailed routing kept three.
     - medium
     - Commit ``dd6920d`` routed the nets of leftover violations again,
       at most twice; in r24 the trunk's 6 Rect Only violations on M5
       became 18, so commit ``6e820a3`` removes that. The cause is the
       trunk's double width, which is not in the width tables of the kit's
       rect-only layers (0.024 um, then 0.12 um on M4 and M5). Routed alone
       (r26) the double-width trunk also took M3 for its vertical run, at
       higher resistance than with no rule. Commit ``6e820a3`` gives the
       trunk double spacing only.
     - ECO report of r23, routing report of r24, r26, routing reports of
       r28 and r28b
   * - F13
     - The repair at global routing times the nets that it builds on
       placement estimates. One scan_enable net of 80 SE pins over a
       105 um box read 214 ps there, 329 ps at FF on its global route and
       454 ps once extracted, so the ECO stage still finds slew to repair
       (r27, r28).
     - medium
     - The ECO stage repairs it with scan_enable free. A fanout bound of
       32 with a second repair on the global routes was tried on r27's
       hold database and left setup at -128.0 ps, so it was not kept. The
       cause stays, and its cost is the ECO stage's reroute.
     - ECO reports of r27 and r28
   * - F14
     - On a routed block the ECO stage's incremental detailed route
       recomputes pin access. It stopped on DRT-1231 at untouched pins (r24)
       and kept 51 spacing violations between clock nets and the supply
       rails (r27).
     - high
     - Commit ``f9eb3cb`` routes every signal net again from its global
       routes once the stage has changed any net (0 violations in r28).
     - ECO reports of r27 and r28
   * - F15
     - That reroute moved one tap-tree leaf's clock edge from 55.8 to
       60.024 ps at TT, over the 60 ps bar (r28).
     - medium
     - Commit ``48cb46a`` upsizes in the ECO stage each clock driver with a
       sink within 5 ps of the bar before the reroute.
     - sign-off clocks check of r28 and of r28b

Release 1.1 review
------------------

Release 1.1 (CONTROL[16] COUNTER_CLEAR and ID 0x54584302) was reviewed
before its ECO ran, by a reviewer who read only the requirements, the
interface specification and the plan's section on the release 1.1 ECO. The
review looked in particular at the OVERFLOW counters' crossing from the tap
clocks, a clear during a core reset, and an AHB write in the first cycle
after hresetn. It gave findings E1 to E22. Bench runs named below are runs
of the release 1.1 bench (the patched copy of the top-level testbench).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - TIMEOUT is specified as taking the written word as a number, yet write
       data bit 16 has no flop in 1.0, so bits above 4 cannot take part. A
       write of 0x00010006 stores 6, not 24.
     - medium
     - The register takes bits [4:0] alone in both releases. The interface
       specification now says so; the 1.0 text was wrong, the 1.0 design
       is not changed.
     - test=registers (TIMEOUT writes with high bits set)
   * - E2
     - The plan counted 44 loads on the clear, but the 37 OR and 11 select
       gates and the inverter make 49, so the clear needs five buffers, not
       four.
     - low
     - The plan's size is recounted (81 cells); the goals follow from it.
     - ECO stage report
   * - E3
     - Random vectors never hold a saturated counter or a long carry, so the
       finder's choice of a select's cleared value and the next-state
       comparison cannot tell ``event`` from ``event & !saturated``.
     - high
     - The comparison gives each counter all ones, all ones but bit 0, or a
       run of ones in half of its vectors. It failed the first ECO trial on
       bit 0 of seven counters, whose select took a value that is wrong
       once the counter saturates. The finder now takes a select value only
       where it also holds with the counters in those states. It finds the
       cut itself with random counters, since with biased ones the
       saturation logic's quiet nets look like functions of the clear.
       Sign-off's equivalence check is the proof.
     - ``eco/find_cuts.py check`` (three seeds), sign-off equiv
   * - E4
     - The clear is a NOR of the CONTROL write's inverse and bit 16's QN, which
       is right only if the copied D logic keeps bit 15's polarity.
     - medium
     - The copy keeps bit 15's cells and polarity, and the comparison checks
       the next state of every register.
     - test=registers (CONTROL writes with bit 16 clear keep the counters),
       ``eco/find_cuts.py check``
   * - E5
     - If bit 15's flops had a reset, plain copies would not match the
       patched RTL, and a reset could leave bit 16 set alone.
     - low
     - Bit 15's flops have no reset (``_DFFE_PP_``) and bit 16's take the
       same kind; the equivalence check matches them by name.
     - sign-off equiv
   * - E6
     - A write abandoned by hresetn might take part of its effect, such as
       the enables without the clear.
     - medium
     - The core takes address and data in one cycle from registers that are
       held stable through the handshake, so it takes all or nothing. The
       specification now says so.
     - test=registers (a CONTROL write with bit 16 set, hresetn asserted
       0.1 ns to 4.6 ns into its data phase in 0.5 ns steps, with no traffic)
   * - E7
     - "A few core cycles" for OVERFLOW gives the bench no bound, and two
       drops in flight across the crossing could read 2 after a clear.
     - medium
     - Each port sends at most one record every four tap cycles, so at most
       one drop is in flight. The bench counts events from 200 ns before
       the clear, an assumption of the bench, not a figure of the
       specification.
     - test=registers (bounds after a clear in mid-traffic)
   * - E8
     - "Snapshot" promises a consistent end, but the 32 reads are separate
       transfers.
     - low
     - The specification now says that the counters go on counting
       between the reads.
     - none needed
   * - E9
     - "Reads 1" holds only until the next event, and MATCH lags its pair.
     - low
     - Reworded as "holds 1 after that cycle"; the MATCH lag is stated
       beside the OVERFLOW one.
     - test=registers (equal counts after a single and an all clear)
   * - E10
     - The specification does not say whether a counter write and a
       clear-all can meet in one cycle.
     - low
     - Transfers are taken one at a time, so they cannot; now stated.
     - none needed
   * - E11
     - A CONTROL write while hresetn is low gets OKAY, and the 1.1 text did
       not say whether it clears anything.
     - medium
     - A bench case with a transfer during hresetn showed the 1.0 slave
       answering with hreadyout low and an ERROR for one cycle, against the
       hresetn row, though the write was not taken. AHB-Lite requires an
       idle bus while its reset is asserted, so the specification now states
       that, and such a transfer is outside it. The 1.0 slave is not changed.
     - not covered (outside the specification); listed in the release notes
   * - E12
     - Back-to-back ID reads, or an ID read after a counter read, could read
       0x54584300 if the ID gate took bit 0's flop output instead of its
       next state.
     - medium
     - The AO21 takes bit 0's 1.0 next-state net, which is 1 in every ID read
       cycle unless the core is in reset.
     - test=registers (repeated ID reads)
   * - E13
     - ID's format is not defined, and CONTROL[16] is a write action in an
       RW register.
     - low
     - ID is now [31:8] 0x545843 and [7:0] the release; the CONTROL row
       says that a 1 clears and the bit reads 0.
     - test=registers
   * - E14
     - Software for 1.0 that writes CONTROL = 0xFFFFFFFF now clears every
       counter.
     - medium
     - Stated in the specification, with the rule to write 0 to reserved
       bits.
     - test=registers (CONTROL = 0xFFFFFFFF)
   * - E15
     - The ECO stage only reports timing, while the clear fans out to all
       counters and the copies load 1.0 nets.
     - medium
     - The ECO's timing is reported before and after in both modes, and
       sign-off times every path; a miss is repaired on the routed
       database.
     - ``eco1-timing`` reports, sign-off slack
   * - E16
     - The new bit's crossing from hclk to core_clk may be unconstrained.
     - low
     - The crossing's maximum delay is set between the clocks, not per
       register, so it covers bit 16.
     - sign-off crossings and exceptions
   * - E17
     - The plan says both that a cell takes an exact run of fillers and that
       filler goes back into gaps.
     - low
     - Exact runs are taken first, with a filler kept on each side of the
       cell, and a wider run where no exact one lies near; its gap is
       refilled.
     - ECO stage report
   * - E18
     - "Twice the estimate" has no stated basis, and the figures may count
       refilled filler and rerouted neighbours.
     - low
     - The goals are the issue's rule applied to the plan's estimates; the
       counted figures are sign-off's, which include both.
     - sign-off goals
   * - E19
     - The two new flops are outside the scan chains.
     - medium
     - Accepted: stitching them would rewire chains of the signed-off
       layout. Their faults and those of the clear are not controllable by
       scan.
     - scan shift check on the ECO database (chains unchanged)
   * - E20
     - The cut table names generated nets of one 1.0 build.
     - low
     - The finder runs in every build and the stage stops when a counter has
       no cut; the table names the nets of the build of record.
     - ECO stage
   * - E21
     - Saturation cannot be reached by the bench (4.3e9 events).
     - medium
     - Not testable from the ports. The comparison's biased counters and
       sign-off's equivalence cover it.
     - ``eco/find_cuts.py check``, sign-off equiv
   * - E22
     - The ECO's limits file could drift from the block's.
     - low
     - Sign-off's lock check compares it with the locked copy.
     - sign-off lock

Release 1.2 review
------------------

The compact derivative ``txc_compact`` was reviewed after its first trial
placement (r41) and before its detailed routing, by a reviewer who read only
the requirements and the plan's section on the derivative, with the kit's
views. The review looked in particular at the pin density on the shorter
side edges, the fit of the FIFO columns, the core_clk trunk, hold at the
higher density, static drop at the higher power density and the CI time. It
gave findings D1 to D6. It found the outline, the FIFO columns' fit and grid,
the pin counts, the tap pins' place at the middle of each edge, the AHB pin
room, the trunk's length and the room for hold buffers at the way pins to
hold. It could not decide the trunk's share of the insertion budget, which
needs wire parasitics, or hold growth near the corner at FF, which needs the
built trees.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - The area left to cells leaves out the 2 um macro halos, which hold no
       rows. With them the netlist fills about 61% of the free area, not
       55%, and the repaired design about 77%, not 69%.
     - medium
     - The utilization check now reports the rows' area (13,532.8 um2 in
       the derivative, 17,065.6 um2 in the block), and the plan gives 61.2%
       and about 76%. The derivative is carried through detailed routing
       before its floorplan is kept.
     - own utilization check; the derivative's detailed route and ECO stage
   * - D2
     - The standard cells' power density rises by the rows' ratio (1.26), not
       the die's (1.17), since the macros keep their size and power. The
       drop is nearer 1.55% than 1.45%.
     - low
     - The plan states 1.55% on VDD and 1.37% on VSS as expected, against
       3%.
     - sign-off ir on the derivative
   * - D3
     - The M6 straps cross each capture pin band and take tracks, so the
       62% pin occupancy is too low. With the widest M6 straps of the tech
       LEF only 139 to 151 places would remain.
     - low
     - The grid's M6 straps are 0.288 um pairs at a 5.4 um pitch. The plan
       now gives about 180 places and 72% use.
     - floorplan check (every capture pin in its band, on M6)
   * - D4
     - The 1.1 synthesis runs ahead of the derivative's placement in CI and
       adds to its time, and no total is given.
     - low
     - The derivative's placement runs beside the block's steps, and the
       measured CI time is recorded.
     - the CI run of the release commit
   * - D5
     - Timing through the memories rests on their typical-only views, yet
       r41's setup and hold at SS and FF are not marked as estimates.
     - low
     - The plan marks them as estimates, as for the block.
     - plan and release notes
   * - D6
     - The section's title names release 1.2 while its text calls the
       derivative release 1.1.
     - low
     - The text now says that release 1.2 is the level ``txc_compact``,
       which holds release 1.1's function.
     - plan
