Mended RTL: ECO stage with margins, the block's sign-off and the derivative's route
===================================================================================

Run r59 goes on from r56's build folders with commit ``82dbc44``, whose
ECO stage repairs to margins against its own reroute and is followed by the
new trim stage. The stages before the ECO stage are r56's: their inputs are
the same at ``82dbc44``, and make did not run them again.

- The block, on 14 threads (``make gds THREADS=14``, then ``make
  signoff-level THREADS=14 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``): the
  ECO stage, the trim, the final database and GDS, the sign-off command,
  the views, the own checks and the hand-off report.
- The derivative, on 8 threads, niced, in a second clone (``make
  compact-route``, then ``make compact-gds``): detailed routing and the ECO
  stage. See the derivative's section for how far it got.

The two clones shared one routing lock, so the routes ran one at a time.

Block, ECO stage
----------------

The stage's figures before its repair equal r56's. The func repair now ran
the electrical repair with a 20% slew margin, although no pin broke a limit
(it buffered six nets, seven buffers), and setup repair to 10 ps, which
resized two cells. It also upsized three clock leaf buffers from BUFx16f
to BUFx24, as in r56. The shift repair added 13 delay cells. Then every
signal net was routed again (3,274 s, 0 violations).

::

  func  before setup WNS     -3.2 ps  TNS       -6.9 ps      3 endpoints  hold WNS      4.5 ps      0 endpoints
  func  before 0 slew, capacitance and fanout violations
  func  clock edges: 3 drivers upsized, 0 already the largest
  func  repair: 7 cells added, 0 of them delay cells, 5 resized
  shift repair: 13 cells added, 13 of them delay cells, 0 resized
  detailed route: 0 violations, 0 nets without routes, 3274 s, 69783 nets routed again from their global routes
  func  after  setup WNS     12.8 ps  TNS        0.0 ps      0 endpoints  hold WNS      4.7 ps      0 endpoints
  func  after  0 slew, capacitance and fanout violations
  after: hold buffers 4943, 504.4 um2, 4.82% of 10473.8 um2 standard-cell area (limit 8%)
  shift after  setup WNS    476.0 ps  TNS        0.0 ps      0 endpoints  hold WNS      4.7 ps      0 endpoints
  shift after  0 slew, capacitance and fanout violations
  run time: 4663 s

The trim found nothing to do, since setup was 12.8 ps and its margin is
2 ps (0 swaps, func 292 s, shift 143 s). The final database holds 68,388
logic cells (10,473.8 um2) with check_placement clean. Its picture is
``r59_layout.png``.

Block, sign-off
---------------

The sign-off command on ``signoff/txc.toml`` ran from 14:20 to 14:57 UTC:

::

  FAIL  clocks       17 of 19 items passed, 2184 s
          fail slew/func/TT: 68.971 ps (at most 60), u_back.u_table.epoch_copy[21]$_DFF_P_/CLK; 1 of 12861 pins over
          fail slew/shift/TT: 68.971 ps (at most 60), u_back.u_table.epoch_copy[21]$_DFF_P_/CLK; 1 of 12861 pins over
  figures: ... synth_cells=61119 die_area_um2=25651 core_area_um2=24280 cell_area_um2=10474 wire_length_um=4.7382e+05 power_mw=80.693 period_ns=1 setup_slack_ns=0.012805 hold_slack_ns=0.004664 timed_endpoints=55630 exceptions=19 excepted_endpoints=512 max_delays_ns=1
  SIGNOFF FAIL txc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, ir, drc, lvs, corners, parasitics, slack (setup +12.8 ps, hold
+4.7 ps), electrical, sdc, constrained, exceptions and goals. The record
check wrote the figures to the clone's ``runs/signoff.csv``; they are not
committed, because the level is not signed off.

The one miss is a register clock pin on core_clk leaf 21. A session on the
final database with the sign-off command's TT extraction showed that leaf:
its buffer, a BUFx24 at (30.6, 105.0) um, drives nine registers within
14 um and the read clock pin of FIFO 1 at (6.2, 73.4) um, 56 um away.
``epoch_copy[21]`` at (17.1, 102.3) um lies on the wire to the macro and
reads 68.0 to 69.0 ps; the FIFO pin itself reads 59.8 ps, and the other
registers 20 to 41 ps. Before the ECO stage the same pin read 63.1 ps
(the stage's new clock edge report, see below), and the stage had upsized
the buffer from BUFx16f to BUFx24 for it, which did not help, since the
wire sets the edge. The derivative met this case in r47 and its level has
since taken such macro pins onto leaf buffers of their own. Commit
``85c4d6d`` does so at every level and reports the worst clock sink edge
at TT before and after the stage; in run r60, on the same routed
database, its report before the repair reads::

  func  before clock sink edges at TT: worst 63.1 ps at u_back.u_table.epoch_copy[21]$_DFF_P_/CLK, 1 over the 60 ps bar

The miss stands in ``tb/pending`` (``txc:clocks``). Run r60 takes
``85c4d6d`` through the ECO stage and sign-off again; see the run table.

Block, views and own checks
---------------------------

The views and every own check passed on the final database:

::

  PASS scan_shift: 8 of 8 chains shift 12834 flops (flops 1605/1605/1604/1604/1604/1604/1604/1604, 3 lockup latches)
  PASS four_state: 11 control outputs known after reset in 127 core cycles with the resets low from time zero and 127 core cycles with the resets falling at 25.05 ns, ID read 54584301
  PASS utilization: 53.44%, aspect 1.199, core 170.64 x 142.29 um (limit 53% +- 1 points, aspect 1.2 +- 2%)
  PASS hold_buffer_area: 4.82%, 4944 cells, 504.5 of 10473.8 um2 (limit 8% of standard-cell area)
  PASS slvt_share: 2.59%, 1769 SLVT of 68388 standard cells (limit 32% of standard cells)
  PASS clock_trees: core_clk insertion 328.8 ps at SS, worst skew 67.0 ps on core_clk at SS, parasitics extracted from the detailed routes
  PASS latency: 6 cycles from the merge output register to the north port, 7 behind another table operation (limit 7 core cycles without contention)
  PASS views: 1283 of 1283 ports as pins, 0 without a layout pin, worst arc +0.001 ps (output hreadyout rise at SS), 0 misses

The hand-off report is ``r59_handoff_txc.rpt``, copied from the run's build
folder. It names commit ``82dbc44`` "with local changes": the sign-off
run's ``--record`` had rewritten the clone's ``runs/signoff.csv`` before it
was written.

Derivative
----------

The derivative's detailed route (``make compact-route``, from r56's global
routes) ran from 11:13 to 13:07 UTC and ended with 0 violations after
6,710 s of routing. Its ECO stage then ran from 13:07 to 16:07, its
routing after the block's. Before the repair, func setup was -69.6 ps
(TNS -251.5 ps, 25 endpoints), all on the path that r56 found at global
routing: from the core reset synchronizer ``u_core_reset_sync.stages[2]``
through an inverter, a NOR, six placement buffers (about 530 ps) and a
NOR2x1 of 150 to 160 ps to a hold delay cell HB4xp67 of 124 to 137 ps on
the D pin of each first stage of port 4's write-pointer synchronizer. The
stage's setup repair resized 21 cells and reached +7.4 ps on its estimate
of the changed nets; after the reroute (6,501 s, 0 violations) the
extracted figures were:

::

  func  before setup WNS    -69.6 ps  TNS     -251.5 ps     25 endpoints  hold WNS      8.1 ps      0 endpoints
  func  before 32 slew, capacitance and fanout violations
  func  repair: 13 cells added, 0 of them delay cells, 21 resized
  detailed route: 0 violations, 0 nets without routes, 6501 s, 70744 nets routed again from their global routes
  func  after  setup WNS    -57.2 ps  TNS     -280.3 ps     11 endpoints  hold WNS      3.4 ps      0 endpoints
  func  after  4 slew, capacitance and fanout violations
  shift after  setup WNS    444.0 ps  TNS        0.0 ps      0 endpoints  hold WNS      3.4 ps      0 endpoints

The path still ends in the NOR2 (upsized to NOR2x2, 148 to 150 ps) and
the delay cell (128 to 129 ps). The delay cell serves hold on the
pointer's own crossing from tap_b_clk, but it sits after the NOR that joins
the reset to the pointer bit, so the reset path carries it as well. Sizing
cannot win 57 ps there; the mend belongs to the stages that place the
reset buffers and the delay cells, and is not made yet. The four
electrical violations are max slew on the test enables of four prefetch
slot clock gate copies of ports 0 and 1, 320.15 to 320.86 ps against
320 ps, although the derivative's ECO stage has repaired slew with a 20%
margin since r50.

The trim stage of ``82dbc44`` then stopped with an error, since the miss
was beyond its 20 ps. Commit ``099734c`` makes the trim leave such a miss
for sign-off instead, so that the run goes on and reports every miss; the
derivative's clone took that one file and went on. Its trim then
reported ``setup not taken on: WNS -57.2 ps is beyond the trim's -20.0 ps``
with 0 swaps and passed the database on. The final database (69,352 logic
cells, 10,491.6 um2, check_placement clean) and the GDS were written at
16:25 UTC, and the sign-off command started on them
(``make compact-signoff-level``). It had not ended when this record was
written. Both misses stand in ``tb/pending``.

Timing on paths through the memories, the power and the static drop rest on
the memories' typical-only views and are estimates.
