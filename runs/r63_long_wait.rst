Long waits in the merge and the insert aging mend: the block from synthesis to sign-off
=======================================================================================

Run r63 builds the block from synthesis with the RTL that mends three
faults (interface specification, Merge order and Aging; release notes,
Release 1.3): a port shut out of the merge after some north stalls of 2^31
ns or more, and a lookup that paired with an insert whose entry the aging
rule had already ended. It ran in a clean clone with an empty build folder
of its own, on 11 threads (``make signoff-level THREADS=11
SIGNOFF_CORES=8``). The derivative ran beside it on 4 threads, niced, to
global routing (``make compact-grt``), and then on 6 threads towards
sign-off (``make compact-signoff-level``), its routes taking turns with the
block's.

Synthesis
---------

The first form of the mend kept, on each port's write side, the timestamp of
the last record that its FIFO took, and counted the records that each port
held. Synthesized flat, it filled 55.37% of the frozen core against the
specification's 53% (the project's floorplan check allows 1 point), so it
was stopped at placement. The long wait moved to one watch a quad, and the
held records became marks that ride with each record from a boundary on the
read side. With that RTL the area and the merge loop depended on the carry
trees, because ABC recovers area on every path down to the delay of the
design's deepest one:

.. list-table::
   :header-rows: 1

   * - synthesis of the mended RTL (flat)
     - area (um2)
     - starting utilization
     - merge loop slack at SS before placement
   * - RTL of ``4683815``, Kogge-Stone trees everywhere
     - 12,986.7
     - 53.88%
     - +238.4 ps
   * - quad watch with a ripple borrow chain, Kogge-Stone elsewhere
     - 12,830.8
     - 53.24%
     - +96.5 ps (the chain set ABC's delay target)
   * - quad watch with a subtractor, Kogge-Stone everywhere
     - 13,189.1
     - 54.71%
     - +234.0 ps
   * - the same, Kogge-Stone trees in the merge alone
     - 12,992.5
     - 53.90%
     - +199.5 ps

The run took the last row (``flow/synth.tcl``), which meets the floorplan
check. The core was therefore 53.95% full as placed (62,497 cells after
placement repair). The watch first took its reference from the first
transfer after a read of one of the quad's FIFOs; the read pointer reaches
the tap side a few cycles late, so a jump of the time base right after a
stall's last record left no long wait. It now takes the timestamp of the
last record that a FIFO of the quad took.

Placement to global routing
---------------------------

::

  place  core_clk   WNS    -19.2 ps  TNS     -117.7 ps   (ideal clocks, before repair)
  cts    core_clk   setup WNS     -0.3 ps  TNS       -0.5 ps  hold WNS     11.5 ps
  grt    core_clk   setup WNS    -40.0 ps  TNS      -72.3 ps  hold WNS      6.6 ps

The placed misses were all on the merge's compare and pop loop (12
endpoints), which the tree stage's repair closed. After global routing two
endpoints failed, both the write and chip enables of table way 0. Hold repair
had put an HB4xp67 (210.7 ps on global-route parasitics) ahead of the
inverter of ``u_way.write_data[119]``, whose output drives the way's write
data pin, which needs the delay, and the key compare, which cannot take it:

::

  u_back.u_table.g_memory[0].u_way.write_data[119]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   486.1
  hold12647/Y (HB4xp67_ASAP7_75t_R)                                                   696.7
  _061202_/Y (INVx2_ASAP7_75t_R)                                                       792.4
  ...
  u_back.u_table.g_memory[0].u_way.u_macro/we_in (fakeram_256x128)                   1262.3
  slack (VIOLATED)                                                                      -40.0

The route was already running. Commit ``540f5cd`` gives the ECO stage a
step that moves such logic loads ahead of the delay cell, or to a copy of
the inverter or buffer driven from its input (``split_delay_cell_loads``);
on this global-route database with placement estimates it split four delay
cells and took the worst path into way 0's write enable from 16.2 to 33.3 ps.

Route, ECO stage and sign-off
-----------------------------

Detailed routing took 1,999 s on 11 threads with 0 violations, on a faster
machine than r61's (3,878 s). The ECO stage:

::

  func  before setup WNS    -17.4 ps  TNS      -33.1 ps      2 endpoints  hold WNS      4.9 ps      0 endpoints
  func  before clock sink edges at TT: worst 65.2 ps at u_front.g_port[5].fifo_write_address[3]$_SDFFE_PP0P_/CLK, 2 over the 60 ps bar
  func  delay cells split: 1
  func  macro clock pins: 1 on leaf buffers of their own
  func  repair: 13 cells added, 0 of them delay cells, 1 resized
  detailed route: 0 violations, 0 nets without routes, 1833 s, 71047 nets routed again from their global routes
  func  after  setup WNS      3.5 ps  TNS        0.0 ps      0 endpoints  hold WNS      6.1 ps      0 endpoints
  func  after  clock sink edges at TT: worst 53.0 ps at u_back.u_table.g_group[10].read_epoch[5]$_DFF_P_/CLK, 0 over the 60 ps bar
  after: hold buffers 4946, 504.8 um2, 4.76% of 10609.4 um2 standard-cell area (limit 8%)
  run time: 2614 s

One split (``hold12984``, ahead of the inverter ``_061210_`` on a path into way 0's enables)
cleared both enables, so the setup repair had nothing left to do; the
electrical repair added eleven buffers and FIFO 5's write clock pin moved to
a leaf buffer of its own.

The first sign-off run of the chain failed only on crossings: the two
quads' long wait flags were listed under ``u_wait.long_wait``, while
synthesis names that register after the synchronizer input that it drives.
That run was stopped; commit ``d5708c9`` lists them as
``u_long_wait_sync.data_in``, and the sign-off command was run again on the
same database in the clean clone at that commit (``-j 8 --record``):

::

  PASS  crossings    13 of 13 items passed, 210 s
  PASS  clocks       19 of 19 items passed, 1389 s
  PASS  mutants      2 of 2 items passed, 1703 s
  figures: ... synth_cells=62351 die_area_um2=25651 core_area_um2=24280 cell_area_um2=10609 wire_length_um=4.9171e+05 power_mw=81.05 period_ns=1 setup_slack_ns=0.003504 hold_slack_ns=0.006056 timed_endpoints=56334 exceptions=19 excepted_endpoints=516 max_delays_ns=1
  SIGNOFF PASS txc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - r61 (``4683815``'s RTL)
     - r63
   * - setup, func, at SS / TT / FF
     - +14.3 / +23.5 / +17.4 ps
     - +3.5 / +23.9 / +17.2 ps
   * - hold, func, at SS / TT / FF
     - +42.6 / +22.9 / +7.6 ps
     - +41.6 / +23.6 / +6.1 ps
   * - setup and hold, shift, at SS
     - +481.2 / +42.6 ps
     - +442.9 / +41.6 ps
   * - worst clock sink edge at TT
     - 48.2 ps
     - 53.0 ps (at most 60)
   * - worst slew
     - 0.3175 ns at FF
     - 0.2604 ns at SS (at most 0.32)
   * - static IR drop
     - 1.23% (estimate)
     - 1.23% (estimate)
   * - power at TT
     - 80.4 mW (estimate)
     - 81.0 mW (estimate)
   * - bench, coverage, mutants
     - 19 of 19; 99.649% / 99.639%; 30 of 30, 18 of 20 control
     - 19 of 19; 99.678% / 99.667%; 30 of 30, 18 of 20 control

Views and own checks
--------------------

Every own check passed on the final database (``make signoff-level``'s
steps after the sign-off command):

::

  PASS scan_shift: 8 of 8 chains shift 13013 flops (flops 1627/1627/1627/1627/1627/1626/1626/1626, 3 lockup latches)
  PASS four_state: 11 control outputs known after reset in 127 core cycles with the resets low from time zero and 127 core cycles with the resets falling at 25.05 ns, ID read 54584301
  PASS utilization: 53.95%, aspect 1.199, core 170.64 x 142.29 um (limit 53% +- 1 points, aspect 1.2 +- 2%)
  PASS hold_buffer_area: 4.76%, 4949 cells, 505.1 of 10609.4 um2 (limit 8% of standard-cell area)
  PASS slvt_share: 2.56%, 1779 SLVT of 69626 standard cells (limit 32% of standard cells)
  PASS clock_trees: core_clk insertion 316.9 ps at SS, worst skew 53.0 ps on core_clk at SS
  PASS latency: 6 cycles from the merge output register to the north port, 7 behind another table operation
  PASS views: 1283 of 1283 ports as pins, 0 without a layout pin, worst arc +0.001 ps (output hreadyout fall at SS), 0 misses

The hand-off report is ``r63_handoff_txc.rpt`` (``make handoff`` after the
second sign-off run) and the placed layout ``r63_layout.png``. Power, IR
drop and every path through a memory rest on the memories' typical views
and are estimates. The setup margin at SS (+3.5 ps) is the thinnest of the
block's releases.

The 1.1 ECO
-----------

``make signoff-eco1`` ran on the block's final database after the block's
steps. Its plan stopped first with ``no net gives the inverse of the ID
select``: the new synthesis computes the ID select but not its inverse.
Commit ``7bbf9ee`` lets the plan take either polarity and the ECO add an
inverter, and the run was started again with that change in the clone:

::

  Counter clear: 41 cut nets (34 OR, 3 AND with the inverse, 4 selects)
  Logic of the change: 65 cells
  Placement: 70 new cells on the sites of 248 fillers, 16 of them with a gap to refill; 5 buffers on the clear nets
  Detailed route: 0 violations, 0 nets without routes, 1479 s
  func  SS  setup WNS    -22.8 ps  hold WNS     41.6 ps

The netlist matched the patched RTL's next-state functions. The sign-off
command on ``signoff/txc_eco1.toml`` failed on setup:

::

  FAIL  slack        38 of 39 items passed, 311 s
          fail setup/func/SS: -0.022843 ns (at least 0), reg_address[3]$_DFFE_PP_/QN to u_registers.counter[434]$_SDFFE_PP0P_/D; 6 of 28008 endpoints miss, by 0.09366 ns in all

The command also failed its record group, whose figures for ``txc_eco1``
in ``runs/signoff.csv`` are those of release 1.1's block (for example setup
+16.6 ps recorded against -22.8 ps); only a passing run is recorded. Every
other group passed, and so did the next-state comparison of the ECO's
netlist (its fault run failed as it should):

::

  SIGNOFF FAIL txc_eco1 (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults

The path runs from the register address through the write decode and the
ECO's clear OR (``eco1_clear_13``) into the enable that a counter's 32 bits
share, which an INVx1 (105.7 ps) and a BUFx2 (87.4 ps) drive. The ECO script
places its cells and routes them without a setup repair, so nothing sized
that enable up. It stands in ``tb/pending`` (``txc_eco1:slack``). A sizing
step on the change's paths before the ECO's route is the likely mend; it
was not tried.

The derivative
--------------

The derivative (1.1 netlist, 63.12% of its frozen core) ran beside the
block: global routing +2.8 ps func and -1.9 ps shift hold, detailed route
0 violations in 3,987 s on 6 threads, and before its ECO stage:

::

  func  before setup WNS      2.2 ps  TNS        0.0 ps      0 endpoints  hold WNS      5.0 ps      0 endpoints
  func  before 0 slew, capacitance and fanout violations
  func  before clock sink edges at TT: worst 77.0 ps at u_back.hit_valid$_SDFF_PN0_/CLK, 3 over the 60 ps bar
  func  repair: 19 cells added, 0 of them delay cells, 8 resized
  func  macro clock pins: 3 on leaf buffers of their own

Neither r59 miss (the reset path, the scan-enable slews) shows before this
ECO stage. The stage's reroute was still running when this record was
written, so the derivative has no sign-off figures from this run, and its
r59 rows stay in ``tb/pending``.
