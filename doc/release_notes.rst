Tortosa-TXC release notes
=========================

.. default-role:: literal

Tortosa-TXC is an eight-port PCIe and CXL.io transaction correlator for a
protocol analyzer. It merges the captured headers of eight ports in timestamp
order, pairs each request with the copy that a switch forwarded, and sends a
pair record with both Requester ID and Tag values and the forwarding latency
to the trace writer. It is one flat hard block in ASAP7 at a 1.0 GHz core
clock, 174.96 x 146.61 um, with eight two-clock 64x64 FIFO memories and two
256x128 table ways. You place it once for each eight-port capture group. How
to connect and time it is described in the integration guide
(`integration.rst`).

Release 1.0 hands over the layout, the netlist and the timing views of the
block. It is signed off by run r32, whose figures are listed below. Run
r38, the release run of 1.1, built 1.0 again from an empty build folder
with the same final DEF, sign-off figures and own check results. Release
1.1 is a functional ECO on the 1.0 database. Release 1.2 is the compact
derivative ``txc_compact``, which implements release 1.1 in the smaller
outline of the analyzer's second floorplan. Release 1.3 mends two faults of
the RTL of all three and builds them again. The newest release is described
first.

Release 1.3
-----------

Release 1.3 mends the five faults below, which lose data or order on legal
input. The first two and the last are in the RTL of releases 1.0, 1.1 and
1.2, so every database handed off before this release has them. The third
and fourth are faults of the merge as first mended for this release (runs r54
to r61), which no database handed off carries. Release 1.3 builds the same three
levels from the mended RTL: the block ``txc`` with release 1.0's function,
the functional ECO ``txc_eco1`` with release 1.1's, and the compact
derivative ``txc_compact``. Ports, registers, IDs, outlines and budgets are
unchanged.

- Merge after a long north stall. Each pair of heads was decided by the
  signed difference of their timestamps alone. After pair_ready had been
  held low for more than 2^31 ns, a port whose head predated the stall lost
  every compare to fresh heads of the other ports, for up to 2^31 ns more,
  and dropped every record it captured in that time. The merge now orders
  its heads by their distance after a reference R, taken from each record
  that leaves the merge as its timestamp rounded down to a multiple of
  64 ns, minus 64 ns. R trails the merged records by 64 to 127 ns and is
  kept on bits 31:6, so each of the eight near and far decisions compares
  26 bits. R holds no value after a core reset and while no port takes part
  in the merge. Until the next record leaves, the signed differences alone
  order the heads, as in releases 1.0 to 1.2, and a cycle among heads that
  span 2^31 ns sets R to 0. The rule, its limits and the effect on
  ORDER_ERROR are in the interface specification (Merge order).
- FIFO reset handshake. A tap reset that started while the tap side was
  acknowledging a hold (for example 2.5 to 4.5 ns after core_rst_n rose, or a
  second tap reset 10.5 to 12.5 ns after the first ended) sent the tap side
  back to its hold while the core side ran on. The quad wrote nothing, not
  even nulls, and the merge stopped for all eight ports until the next reset.
  The core side now leaves its hold only on an acknowledge seen after the
  latest tap reset and returns to it whenever that reset is asserted.
- Merge after a stall of 2^31 ns or more, with ports that waited through
  it and ports that joined during it. R follows the records that leave, so
  it ordered the records that waited through a long stall and those captured
  after it by their 32-bit timestamps alone, which cannot tell them apart.
  After a stall just short of a multiple of 2^32 ns, fresh records that lay,
  modulo 2^32, just before a waiting head (up to R's lag plus the age spread
  of the waiting records, 2^20 to 2^21 ns in runs r54 to r59 and a few
  hundred ns since r61) passed it and took R with them, and the head then
  waited up to 2^32 ns. A port that joined in
  the last 2^32 ns of a stall of 1.25 to 1.5 times 2^32 ns, and ports that
  joined 2^31 ns or more apart after a time in the stall with no port in the
  merge, were shut out in the same way for up to 1.6 s. Each quad now watches
  the time base while the merge leaves its FIFOs unread, and after 2^30 ns
  raises a long wait. The records held in the block when the merge next
  chooses one leave before every later record, and R then lapses, so the
  records captured after the stall are ordered among themselves.
- First records after a core reset or after a time with no port in the
  merge. R was 0 after a core reset and was not loaded while no port took
  part, so a request stamped just before R, modulo 2^32, read as almost
  2^32 ns ahead and left after its copy stamped just after R, which then
  missed. R now holds no value until the next record leaves.
- Insert at the end of its entry's life, followed by a lookup of the same
  set. An insert whose timestamp was already four quarters of the timeout
  behind stream time, but less than a whole timeout, wrote an entry that
  the table counted as live for the one operation right after it, so a copy
  that came next paired (latency 56 ns at T = 64 ns) where it should have
  missed. The entry written is now live only if it passes both aging tests,
  in the set state that the next operation reads and in the state flops.

The bench tests each fault. ``long_stall`` (a stall of 2^31 + 2^20 ns with a
port whose head predates it) and ``reset_race`` (100 points: a core reset
then a tap reset, and a tap reset then another, with the second swept in 0.25
ns steps across the handshake on both quads) fail on the RTL of release 1.2
(28 of 100 reset points failed, and OVERFLOW[0] read 9 10 us after the 40
requests began). ``stall_short_of_wrap`` and ``stall_short_of_two_wraps``
(stalls of 2^32 - 262 and 2^33 - 300 ns, stepped), ``jump_short_of_wrap`` and
``jump_short_of_two_wraps`` (the same lengths in one jump of the time base),
``join_in_stall`` (a lookup port joins in the last 2^32 ns of a stall of 1.49
x 2^32 ns), ``rejoin_in_stall`` (ports join 2^31 + 2^29 ns apart after a time
in the stall with no port in the merge) and ``aging_in_queue`` (a copy right
after an insert four quarters behind stream time) fail on the merge as first
mended (commit ``4683815``), except ``rejoin_in_stall``, which fails there
only at PREFETCH_DEPTH 6, a depth that the sign-off bench does not build.
Every test passes on this release's RTL. The bench also tests stalls of 2^32
- 2^19 and 2^33 - 2^18 ns, and a request and its copy stamped a few ns either
side of R just after a core reset and just after a time with no port in the
merge. The sign-off command's lock, design, bench, coverage and mutants
groups pass (19 of 19 bench items, 99.68% of lines and 99.67% of branches,
the two surviving mutants below), and so do the 24 runs from random power-up
values. To fit the limit of twelve bench runs, a run may list tests, such as
``+test=wrap,long_stall``, each started from a full reset.

Release 1.3 is **not signed off**. Run r63 (``runs/r63_long_wait.rst``)
built the block from synthesis with this release's RTL, which fills 53.95% of
the frozen core, and it reads SIGNOFF PASS with 28 checks passed (setup +3.5
ps at SS, hold +6.1 ps at FF, worst clock edge 53.0 ps at TT) and every own
check passed. The synthesis keeps Kogge-Stone carry trees in the merge
alone, since with them everywhere the mended RTL filled 54.7% of the core.
The 1.1 ECO on that database misses setup by 22.8 ps at SS (six counter
bits behind its counter-clear logic, which its script places without a
setup repair). The derivative was routed with setup +2.2 ps and no
electrical miss before its ECO stage, which had not ended when these notes
were written. The derivative's r59 misses (a core reset path into port 4's write-pointer synchronizer, which
carried a hold delay cell meant for the pointer's crossing, at -57.2 ps after
routing, and four scan-enable pins up to 0.9 ps over the slew limit) have no
mend in the flow yet and stand in ``tb/pending``. Until one run of each level
gives SIGNOFF PASS with every own check passing, the signed-off databases are
those of releases 1.0 to 1.2, which have the first two faults and the last
one above.

Known weaknesses of release 1.3, besides those of the earlier releases:

- ORDER_ERROR still judges each record by its signed difference from the
  one before. After a stall whose length modulo 2^32 ns lies between about
  2^31 and 2^32 ns, the first record captured after it, which leaves right
  after the last held record, sets ORDER_ERROR although the order was kept.
  No test checks ORDER_ERROR after a long stall.
- Records that reach the FIFOs within a few core cycles of the end of a
  long stall are split into held and fresh by each read side's view of its
  write pointer, which a synchronizer delays. A port in the merge may trail
  the others by up to 8 ns, so a fresh record can leave after a held one of
  another port that is younger, which sets ORDER_ERROR.
- A quad starts no long wait while one of its FIFOs keeps taking records at
  least every 2^30 ns. If in a north stall longer than 2^31 ns a port keeps
  receiving records so sparsely that its FIFO never fills, the held records
  of the other ports of its quad are ordered by R alone, as in the merge as
  first mended, and a port can be held back.
- A head more than about 128 ns behind the merged stream, such as that of a
  port that joins more than 64 ns behind the others (outside the interface
  specification's 8 ns bound), waits up to almost 2^32 ns (4.3 s) of stream
  time, or about 2^30 ns where it is the only port of its quad in the merge,
  and its port drops the records that it captures meanwhile once its FIFO is
  full. ``late_join`` checks that such a head waits, not for how long, and no
  test covers the 2^30 ns release.
- Held records whose timestamps span 2^31 ns or more, which only ports that
  joined a long stall that far apart can hold, leave in a free order, and a
  cycle among three or more of them costs two core cycles in which no record
  is picked.
- After a stall longer than the timeout, the jump in stream time ends the
  table's entries under operations still queued, so up to about eight
  queued copies miss, as the aging rule allows.
- The stall tests jump or step the time base instead of waiting seconds,
  and check their stall phase against the stimulus, not the model (every
  stalled copy counts once as a pair or a miss). The model marks long waits
  only in north-stall phases, by the time-base steps of the stall, not by
  the records that the FIFOs take. No test resets a quad while held records
  leave (the read side then marks every later record of that quad fresh), or
  covers an insert that is live at its own operation and turns stale just
  before the next one. ``reset_race`` sweeps only the second reset's phase,
  with the first always 0.5 ns after an hclk edge. The stall tests judge the
  pairs and OVERFLOW 10 us after the stall.
- Two mutants of the sign-off command's draw survive in control logic. 107
  lets port 5's write side take transfers while its quad holds; this shows
  only for transfers captured at the 9th and 10th tap edge after a tap reset
  rises, which the interface specification lets the block take or ignore.
  109 loads the table's apply_mark register on every cycle instead of with
  update_valid; it is read only when apply_valid, update_valid one cycle
  late, is high, so the change cannot be seen, but the command's proof of
  that did not end.

Release 1.2
-----------

Release 1.2 is the level ``txc_compact``: release 1.1's RTL and function
(ID 0x54584302) implemented from its synthesized netlist to GDS in a die of
162.108 x 135.810 um, within the 22,050 um2 slot of the second floorplan
(``doc/plan.rst``, section Release 1.2 compact derivative). It is built by
the block's flow scripts with the figures of ``flow/levels/txc_compact.tcl``
(``make compact-gds``), and its sign-off configuration is
``signoff/txc_compact.toml``. Its views keep the top module name
``txc_top``, so a chip uses either the block or the derivative, not both
under one name. The block and its 1.1 ECO are unchanged.

Release 1.2's level reads SIGNOFF PASS, but the release is **not yet
closed by one run of one commit**. Its figures come from run r52
(``runs/r52_release12.rst``), ``make signoff`` of commit ``5c2d7e0`` from a
clean clone with an empty build folder, which built all three levels. Sign-off
of the derivative read ``SIGNOFF PASS txc_compact: 28 passed``, and every
own check passed on its database. In the same run the block's final DEF came
out byte-identical to those of r40 and r47, and the block read SIGNOFF PASS
with r47's figures and every own check passed, but the 1.1 ECO was not
reached before the run was recorded: on the
machine of r52 detailed routing is about 1.75 times slower than on r47's,
and the five routes of a release run, which take turns since each needs 21
to 28 GB, add up to about 5.5 hours. The last complete release run, r47 of
commit ``17035c5`` (``runs/r47_release12.rst``), gave SIGNOFF PASS for the
block and the 1.1 ECO and SIGNOFF FAIL for the derivative on two items,
which the ECO stage's two changes since then close:

- electrical: in r47, 14 SE pins of clock gates were up to 9 ps over the
  0.32 ns slew limit at FF (0.329 ns), 13 of them on one scan_enable net
  that the ECO stage's electrical repair had buffered by its placement
  estimate. Commit ``101337d`` gives the derivative's repair the 20% slew
  margin of the global-route stage. In r52 the worst SE slew is 0.3002 ns
  at FF.
- clocks: in r47, one register clock pin had a 62.7 ps edge at TT, over the
  60 ps bar, on a leaf that ends at a FIFO macro's 25 fF read clock pin and
  whose driver the ECO stage had upsized to the largest buffer. Commit
  ``012962c`` lets the derivative's ECO stage take such a macro pin off its
  leaf onto a buffer of its own. In r52 the worst clock edge is 52.2 ps at
  TT.

``tb/pending``, the list of open items, holds no row.

.. list-table:: The block (run r47, commit ``17035c5``) against the derivative (run r52, commit ``5c2d7e0``)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - txc, release 1.0
     - txc_compact, release 1.2
   * - sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - die
     - 174.960 x 146.610 um, 25,650.9 um2
     - 162.108 x 135.810 um, 22,015.9 um2
   * - core
     - 170.640 x 142.290 um, 24,280.4 um2
     - 157.788 x 131.490 um, 20,747.5 um2
   * - starting utilization
     - 53.32%
     - 62.51%
   * - standard cells in the final database, share of the rows
     - 10,375.6 um2, 60.8%
     - 10,344.7 um2, 76.4%
   * - func setup at SS / TT / FF
     - +18.8 / +21.7 / +16.6 ps
     - +5.3 / +6.4 / +5.0 ps
   * - func hold at SS / TT / FF
     - +40.6 / +21.2 / +6.0 ps
     - +42.0 / +22.1 / +5.1 ps
   * - worst slew at an SE pin, at FF (limit 0.32 ns)
     - 0.282 ns
     - 0.300 ns
   * - worst clock edge at TT (limit 60 ps)
     - 47.9 ps
     - 52.2 ps
   * - hold buffers
     - 4.63% (4,703 cells)
     - 4.78% (4,846 cells)
   * - core_clk insertion at SS, skew at SS / TT / FF
     - 315.0 ps; 54.3 / 50.0 / 48.7 ps
     - 315.3 ps; 53.6 / 47.7 / 45.1 ps
   * - worst skew of the other trees at SS
     - 45.0 ps (tap_b_clk)
     - 59.8 ps (tap_b_clk)
   * - static drop VDD / VSS
     - 1.23% / 1.09%
     - 1.23% / 1.09%
   * - power at TT, workload
     - 80.0 mW
     - 79.6 mW
   * - SLVT share
     - 2.42%
     - 2.17%

Timing through the memories, the power and the static drop rest on the
memories' typical-only views and are estimates, as for the block.

Known weaknesses of release 1.2:

- The release is not closed by one run of one commit: r52 gave the
  derivative's and the block's SIGNOFF PASS and the block's reference DEF,
  but not the 1.1 ECO (above). On r52's machine one
  ``make signoff`` of all three levels takes about 8.5 hours.
- The derivative has less timing margin than the block: +5.0 ps of setup
  at FF and +5.1 ps of hold at FF, against +16.6 and +6.0 ps. Before the
  ECO stage its extracted routes missed setup by 7.8 ps at the table's
  clock gate enables (17.6 ps in r43). Its worst SE slew at FF, 0.300 ns,
  is 20 ps inside the 0.32 ns limit.
- Its views keep the top module name ``txc_top``, so a chip uses either the
  block or the derivative, not both under one name.

Release 1.1
-----------

Release 1.1 adds CONTROL[16] COUNTER_CLEAR, a write that clears all 32
counters in one core cycle, and reads 0x54584302 from ID (the interface
specification, section Release 1.1). It was made as a functional ECO on the
routed 1.0 database: every 1.0 cell keeps its place, 85 cells were added on
filler sites, and only the nets that the change touches were routed again
(``doc/plan.rst``, section Release 1.1 ECO). The 1.0 RTL, bench, constraints
and flow are unchanged, and ``make`` still rebuilds the 1.0 database; the RTL
and bench changes are the patches in ``eco/``.

Release 1.1 is signed off by run r38 (``runs/r38_release11.rst``), ``make
signoff THREADS=12 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` of commit
``b1081e9`` in a clean clone with an empty build folder. It built 1.0 from
synthesis to GDS and signed it off, then made the ECO on that final database,
signed it off, and ran every own check and the hand-off report on both final
databases, in 3 hours 12 minutes, with no failed step. Later commits change
only documents and run records. The figures below come from r38; its final
DEFs are identical to those of r32 (1.0) and of r37, the ECO's first run
that met timing (``runs/r36_eco1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - goal or limit
     - r38
   * - cells added, moved, removed, resized
     - added at most 162, moved 0
     - 85, 0, 0, 0 (sign-off frozen check); 307 fillers taken out and 22 gaps
       filled again
   * - nets rerouted
     - at most 320
     - 199
   * - func setup at SS / TT / FF
     - met
     - +19.0 / +21.7 / +16.6 ps (1.0: +18.8 / +21.7 / +16.6)
   * - func hold at SS / TT / FF
     - met
     - +40.5 / +21.6 / +6.0 ps (1.0: +40.6 / +21.2 / +6.0)
   * - shift setup and hold at SS
     - met
     - +494.2 ps and +40.5 ps
   * - equivalence with the patched RTL
     - proved
     - sign-off equiv passed; the ECO's own next-state comparison passed,
       and failed with one cut gate taken out
   * - own checks
     - pass
     - scan shift, four-state (ID 0x54584302), utilization 53.41%, hold
       buffers 4.63%, SLVT 2.42%, core_clk insertion 314.9 ps and skew
       54.2 ps at SS, latency 6 cycles, views: all passed

The sign-off command read ``SIGNOFF PASS txc: 28 passed`` on r38's 1.0
database and ``SIGNOFF PASS txc_eco1: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record`` on its ECO database; the record check is
not applicable in a run that writes the figures, and the figures written
equal the committed rows of ``runs/signoff.csv``. The release bars
(``signoff run --release``) on r38's build read ``SIGNOFF PASS txc: 29
passed`` and ``SIGNOFF PASS txc_eco1: 30 passed``, each with the record
check at 18 of 18 items.

Known weaknesses of release 1.1:

- The two new flops (write data bit 16 in the hclk and core domains) are
  plain DFFHQNx1 flops outside the scan chains, so they and the clear's
  logic are not controllable or observable by scan.
- A transfer offered while hresetn is asserted gets one cycle of hreadyout
  low with an ERROR response from the 1.0 slave, which breaks the hresetn
  row of the interface specification for a bus that is not idle. AHB-Lite
  requires an idle bus during its reset, so the specification now states it,
  and no 1.1 test drives such a transfer.
- The TIMEOUT register takes bits [4:0] of the written word alone in both
  releases. The 1.0 text said that the whole word was taken as a number; it
  is corrected.
- Counter saturation cannot be reached by the bench from the ports, so the
  clear-all at saturation rests on the equivalence proof and on the ECO's
  next-state comparison with biased counters.
- The ECO's detailed route takes the clock nets' double-spacing rule off
  while it routes, because with it on the router stopped on an untouched
  pin (DRT-1231), and puts it back afterwards. The two clock leaf nets that
  gained a sink were routed again without that rule.
- Figures that rest on the memories' typical-only views (power, IR drop,
  paths through a macro) are estimates, as in 1.0.

.. Release figures: begin. Every figure from here to "Release figures: end"
   comes from run r32. Replace the whole part when a later run is
   recorded.

Figures of this release
-----------------------

The figures come from run r32, `make signoff THREADS=12 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record` of commit `42675dd` in a clean clone with an empty
build folder (`runs/r32_release.rst`). It built every stage from synthesis
to GDS, ran the sign-off command, built the views and ran the project's own
checks. The flow, RTL, constraints and checks of `42675dd` are those of
`48cb46a`; the later commits change only documents and run records. Its
final database, GDS and views are the same as those of run r28b, which had
reused the stages before the ECO stage of run r28 (`runs/r28_release.rst`).
The run keeps the clock trees of commit `58b217b` and the timed 45% to 55%
tap duty cycle of commit `8819927`, and adds these changes to r23:

- Three BUFx2 SLVT cells ahead of each tap tree, which clock every tap
  register later and give the capture inputs their setup at the 45% end,
  and electrical repair with scan_enable free, which buffers the scan_enable
  nets of the clock gate copies (commit `dd6920d`).
- The core clock trunk at double spacing only, and a 20% slew margin in the
  electrical repair at global routing (commit `6e820a3`).
- An ECO stage that routes every signal net again from its global routes
  once it has changed any net (commit `f9eb3cb`).
- An ECO stage that upsizes every clock driver with a sink within 5 ps of
  the 60 ps edge limit at TT before that reroute (commit `48cb46a`).

The RTL is that of RTL freeze (commit `47ce3b7`) with two changes, each with
a reason: commit `3cf7b6d` registers the table's set-state read in each
group of 16 sets, and commit `b0d994d` counts the AHB slave's refusal mark
only while hresetn is high.

.. list-table:: Stage times, run r32 (12 threads)
   :header-rows: 1
   :widths: 60 40

   * - stage
     - wall time
   * - synthesis to global routing
     - 23 min
   * - detailed routing
     - 24 min
   * - ECO stage, with its detailed routing and its timing reports
     - 36 min
   * - final database and GDS
     - 1 min
   * - sign-off command
     - 18 min
   * - views, own checks and hand-off report
     - 14 min
   * - r32 as a whole
     - 1 h 56 min

Status
~~~~~~

The sign-off command on r32's database reads `SIGNOFF PASS txc: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record`. Every one
of the project's own checks passed, the clock tree check included. The block
is therefore signed off by r32. The release bars (`signoff run
signoff/txc.toml --release` on r32's build) read `SIGNOFF PASS txc: 29 passed`, the record check 18 of 18 against
`runs/signoff.csv`.

Run r28 had failed on one clock edge at TT, 60.024 ps against the limit of
60 ps on the clock pin of `u_front.g_port[4].u_write.dw1[29]$_DFF_N_`, in
both modes. That pin is a sink of `clknet_leaf_13_tap_b_root_clk_regs`, a
BUFx16f leaf with 27 sinks within 17 um, one of them port 5's FIFO clock
pin. Its slowest edge was 55.8 ps before the ECO stage, and the ECO stage's
reroute of the whole block moved it by 4.2 ps. In r28b and r32 the ECO stage
upsized that driver to BUFx24 before the reroute, and the worst clock edge
at TT is 47.9 ps.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table:: Targets and results, run r32
   :header-rows: 1
   :widths: 26 18 56

   * - target
     - limit
     - r32
   * - setup, func and shift
     - met at SS, TT and FF
     - func +18.8 / +21.7 / +16.6 ps, shift +494.9 / +569.9 / +611.8 ps at
       SS / TT / FF (sign-off, extracted)
   * - hold, func and shift
     - met at SS, TT and FF
     - func +40.6 / +21.2 / +6.0 ps, shift +40.6 / +21.7 / +6.0 ps at
       SS / TT / FF
   * - clock edges
     - at most 60 ps at TT
     - 47.9 ps, no clock pin over
   * - slew and capacitance
     - the kit's limits
     - no pin over, worst slew 276.8 ps at SS against 320 ps (the SE pin of
       a clock gate copy)
   * - hold buffers
     - at most 8% of cell area
     - 4.63% (4,703 cells, 480.0 um2)
   * - core_clk insertion
     - at most 350 ps
     - 260.7 to 315.0 ps at SS, 208.1 to 258.1 ps at TT, 181.0 to 229.7 ps
       at FF
   * - skew of every tree
     - at most 80 ps
     - core_clk 54.3 / 50.0 / 48.7 ps at SS / TT / FF. tap_a_clk 38.6,
       tap_b_clk 45.0 and hclk 4.9 ps at SS
   * - starting utilization, aspect
     - 53%, 1.2:1
     - 53.32%, 1.199:1
   * - SLVT share
     - at most 32% of cells
     - 2.42% (1,647 of 67,993 cells)
   * - routing layers
     - signals on M1 to M7
     - M2 to M7, the routing check passes
   * - static IR drop
     - at most 3% per rail
     - 1.23% on VDD, 1.09% on VSS (estimate)
   * - record-to-pair latency
     - at most 7 cycles
     - 6, or 7 behind another table operation
   * - sustained throughput
     - at least 980 records per 1,000 cycles
     - 1,000 (test=workload)

Synthesis gave 60,880 standard cells, the count that sign-off holds to its
size limit, and the final database holds 67,993 standard cells, 3,379 taps
and the ten macros. Every timing figure on a path through a memory macro,
the power (80.0 mW at TT on the workload run, of which 61.2 mW in the macros
and 10.9 mW in the clock network) and the IR drop are estimates, because the
memories have only a typical view.

The tap clocks' insertion in r32, with the three buffers ahead of each tap
tree, is 197.6 to 247.6 ps at SS and 124.5 to 166.4 ps at FF. The
integration guide gives every tree's figures.

Views of this release
~~~~~~~~~~~~~~~~~~~~~

The views of this release are those that r32 built from commit `42675dd`,
and they are signed off.

.. Release figures: end.

Known weaknesses
----------------

No sign-off item is open. The testbench, the flow and the project's own
checks have these known weaknesses:

- The electrical repair at global routing does not see the slew of one
  scan_enable net, which drives the SE pins of port 2's prefetch gate
  copies (80 pins over a 105 um box). In r27 its farthest pin read 214 ps
  on placement estimates, 329 ps on the net's own global route and 454 ps
  at FF once extracted (`runs/r27_release.rst`), and r28 found the same 18
  pins over the limit after detailed routing. The ECO stage repairs the net
  with one buffer, and because it has then changed a net, it routes every
  signal net of the block again from its global routes (about 25 minutes,
  1,488 s in r32). In r28 that reroute moved the clock edge of one tap-tree
  leaf by 4.2 ps, to 60.024 ps against the limit of 60 ps, which is why the
  stage now upsizes clock drivers within 5 ps of that limit first.
- The shift repair's func-mode setup guard times every shift input and
  output with the pair port's budgets and scan_clk with core_clk's period.
  That is tighter than func mode for hclk and the tap trees' full period,
  and about 2,050 endpoints fail so timed and are left out of the guard.
  There were 2,056 at global routing in r28 and r32, and 2,042
  on r18's placement, where they were the half-period paths of the tap
  trees' negative-edge registers, the AHB inputs and three lockup latches.
  A delay cell on their paths is not held back by func setup. Of r18's 13
  shift-repair delay cells, one (`hold13594`, after port 4's
  `word1_pending`) lies on paths to 67 left-out endpoints, 61 of them FIFO
  write data pins; it was inserted for `wdata_in[33]`, and sign-off's func
  setup at those endpoints was at least +415.0 ps at SS. The other twelve
  sit in the output queue's logic after pair_ready.
- The resizer's count of inserted hold cells (RSZ-0032) is wrong when it
  backs out a cell that cost setup: it then starts its count again from
  zero. In r18's shift repair it made 30 insertions, backed out 17 and kept
  13, and printed the 2 kept after the last back-out. The flow's
  hold-buffer figures count the database.
- Two mutants survive, both in control logic (18 of 20 caught, and 30 of 30
  in the draw over all modules, in r32). The load enable of the table's apply
  registers stuck at 1 (`rtl/txc_table.sv`, `if (update_valid)`) is an
  equivalent mutant. Every reader of those registers is qualified by
  apply_valid, which is update_valid one edge later, so whenever they are
  read they were loaded at the edge before, with the enable or without it.
  The sign-off command's proof does not show this, so it counts a survivor.
  A capture port that ignores the FIFO reset hold acts only in the last
  cycles of the hold after a tap reset, where doc/interface.rst lets a
  record be taken or ignored. A way memory enable stuck at 1 showed only as
  idle reads at the memory pins, which no output can see. The plan now
  states that a way memory is enabled only for a table operation, and the
  way memory model in `sim/` reports any other access, so that mutant fails
  every bench run.
- The gate-level runs of r12 failed one check in every test, the AHB
  slave's OKAY at the second hclk edge of hresetn: its refusal mark has no
  reset and could power up set. Commit `b0d994d` counts the mark only while
  hresetn is high (a reason from that failing check, made after RTL freeze),
  and the gate-level runs of both netlists pass in r14a, r18, r23, r28,
  r28b and r32. hresetn thus reaches the state register's reset branch without a
  synchronizer, listed as a crossing of scheme other. A copy through a
  two-stage reset synchronizer would arrive one hclk edge too late for an
  access in the first cycle after hresetn rises, and with it test=hclk_reset
  fails (doc/design_review.rst, F4).
- The sign-off bench on the RTL starts every flop at zero. Runs from random
  power-up values (Verilator, `+verilator+rand+reset+2`, seeds 1 and 2) are
  made by `make bench-random`, which `make bench` calls. They once failed the
  check that pair_valid is low at the second core edge of a core reset,
  because the bench held core_rst_n low from time zero, so `u_core_reset_sync`
  saw no falling edge and cleared only at the first core_clk edge. The bench
  now starts every reset high and asserts it 0.1 ns later, all 24 runs pass,
  and `make bench-random-fault` shows them failing with the old drive.
- Counter saturation and a counter clear in the same cycle as an event cannot
  be reached in simulation time at the ports, so the bench checks only that a
  counter cleared in mid-traffic lands between bounds.
- The scan shift simulation has no delays, so it shows the chains' order,
  length and polarity but not the hold of their links, which is left to
  shift-mode timing. It simulates no capture cycle.
- The four-state run drives idle inputs and one set of clock phases, and
  reads the ID register once.
- The latency check judges a lookup with no other table operation in
  flight; the case one cycle behind another operation is reported only.
- The per-stage clock reports of the flow leave out the FIFO write clock
  pins, which have no clock-to-output arc; the own clock tree check adds
  them.
- The sign-off DRC check runs the rule deck on 54 of the die's 270
  windows. Run r34 ran it alone on r32's build with 23 further seeds, and
  every draw passed, but the draws favour windows with standard cells: 222
  windows were checked at least once, and the 48 never drawn lie over the
  two table ways and in the west and east columns beside the FIFO macros
  (`runs/r34_drc_draws.rst`). Those 48 have had no rule deck run on them.
- The placement stage is not repeatable to the last bit at a pinned thread
  count. Its database in r32 differs from r28's in the orientation of one
  flop, `u_front.g_port[4].u_write.dw1[0]` (N where r28 has FN, at the same
  location), after the stage's detailed placement and mirroring
  optimization. The hold stage's legalization removes the difference, and
  every database from the hold stage on was the same bytes in both runs
  (`runs/r32_release.rst`). The cause inside the placement stage has not
  been traced.

These limits matter at chip level and are described in the integration
guide:

- Sign-off times both ends of the tap clocks' 45% to 55% duty cycle. Three
  buffers ahead of each tap tree delay the capture registers for the 45%
  end, and in r32 the capture inputs had +34.8 ps of setup at SS and
  +16.6 ps at FF there.
- Static drop was computed with each rail fed along every one of its M9
  straps, since `signoff/txc.toml` names no feed points. The chip's bumps
  (16 um pads on a 50 um pitch in the plan) have not been modelled.
- Only scan shift is timed. No capture cycle is timed or simulated.

Views
-----

`make views` builds the views in `build/txc/views/` and the layout in
`build/txc/final.gds`. It first runs every stage whose inputs have changed,
so from a new clone it takes the design from synthesis to GDS.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - `final.gds`
     - the layout with filler cells
   * - `txc_top.lef`
     - the abstract, with M1 to M9 obstructed over the outline
   * - `txc_top.v`
     - the netlist, without filler and tap cells
   * - `txc_top_SS.lib`, `txc_top_TT.lib`, `txc_top_FF.lib`
     - timing models of func mode, one corner each
   * - `txc_top_SS.spef`, `txc_top_TT.spef`, `txc_top_FF.spef`
     - the extracted routed wires, the same at every corner
   * - `txc_func.sdc`, `txc_shift.sdc`
     - the constraints of both modes, with each port budget tied to its
       reference register
