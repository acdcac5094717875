Merge reference on bits 31:6: the block from synthesis to sign-off
==================================================================

Run r61 builds the block from synthesis with the merge of ``6e9ce76``, whose
reference R keeps bits 31:6 of the last merged record and holds no value
after a core reset or while no port takes part (interface specification,
Merge order). It ran in a clean clone with a build folder of its own, which
held only an earlier synthesis of the block (made again, since its inputs
differed), on 11 threads to GDS (``make gds THREADS=11``), then ``make
signoff-level THREADS=14 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` and ``make
signoff-eco1``. The derivative ran beside it on 4 threads, niced, to global
routing (``make compact-grt``), and waited there, since the routes take
turns and the block's came first.

Synthesis and placement
-----------------------

The first version of the mend cleared R from the comparators' win output
when heads formed a cycle. Yosys made R's 26 flops resettable registers
with that clear as their reset, which put them on the compare loop, and
placement read::

  core_clk   WNS    -91.0 ps  TNS    -4340.2 ps
  u_front.u_merge.reference[11]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_R)  927.43 1018.47  -91.04 (VIOLATED)

An earlier start, with the merge before that check, had been stopped in
the tree stage when the check was added. The run was stopped again and
started a third time with the check moved to the registered pick (an empty pick sets R to 0), which is the RTL of
``6e9ce76``. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - r56 to the routed block, r59 (R on bits 31:20)
     - r61 (R on bits 31:6)
   * - synthesized cells
     - 61,129
     - 62,229
   * - starting utilization
     - 53.44%
     - 53.88%
   * - core_clk WNS at placement, ideal clocks
     - +29.5 ps
     - +6.9 ps
   * - core_clk setup and hold after the tree
     - -1.8 / +4.9 ps
     - +1.9 / +12.0 ps
   * - core_clk setup and hold after global routing
     - +0.8 / +5.5 ps
     - +3.5 / +4.6 ps
   * - detailed route
     - as r56
     - 0 violations, 3,878 s
   * - core_clk setup and hold on the routed block, extracted
     - -3.2 / +4.5 ps
     - +3.1 / +7.6 ps

The worst placed path now runs from R through a far decision to a
prefetch head clock gate's enable, the merge's compare and pop loop.

ECO stage
---------

The routed block read setup +3.1 ps and hold +7.6 ps with extracted
parasitics, 15 electrical violations and a worst clock sink edge of 51.7 ps
at TT. The func repair, with its 20% slew margin and 10 ps setup margin,
added six buffers and resized one cell; no macro clock pin needed a leaf
buffer of its own and no clock driver was upsized. The shift repair added
nothing. Every signal net was then routed again (3,824 s, 0 violations):

::

  func  before setup WNS      3.1 ps  TNS        0.0 ps      0 endpoints  hold WNS      7.6 ps      0 endpoints
  func  before 15 slew, capacitance and fanout violations
  func  before clock sink edges at TT: worst 51.7 ps at u_front.g_port[6].u_write.capture_null$_DFF_N_/CLK, 0 over the 60 ps bar
  func  repair: 6 cells added, 0 of them delay cells, 1 resized
  detailed route: 0 violations, 0 nets without routes, 3824 s, 71054 nets routed again from their global routes
  func  after  setup WNS     14.3 ps  TNS        0.0 ps      0 endpoints  hold WNS      7.6 ps      0 endpoints
  func  after  0 slew, capacitance and fanout violations
  func  after  clock sink edges at TT: worst 48.2 ps at u_front.g_port[6].u_write.read_gray_synced[1]$_SDFF_PN0_/CLK, 0 over the 60 ps bar
  after: hold buffers 4822, 492.1 um2, 4.66% of 10567.9 um2 standard-cell area (limit 8%)
  shift after  setup WNS    482.1 ps  TNS        0.0 ps      0 endpoints  hold WNS      7.6 ps      0 endpoints
  run time: 5172 s

Sign-off
--------

The trim found nothing to do (setup +14.3 ps, 0 swaps). The final
database was written at 22:09 UTC. The sign-off command on
``signoff/txc.toml`` ran from 22:10 to 22:49 UTC and passed every check it
measures; it failed only on the pending row of the clock edge that r59
left, which had nothing under it any more:

::

  FAIL  clocks       19 of 20 items passed, 2269 s
          fail pending/*: nothing fails under the pending row txc:clocks: remove the row
  figures: ... synth_cells=62219 die_area_um2=25651 core_area_um2=24280 cell_area_um2=10568 wire_length_um=4.792e+05 power_mw=80.382 period_ns=1 setup_slack_ns=0.014258 hold_slack_ns=0.007558 timed_endpoints=55572 exceptions=19 excepted_endpoints=512 max_delays_ns=1
  SIGNOFF FAIL txc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures:

.. list-table::
   :header-rows: 1

   * - item
     - r61
   * - setup, func, at SS / TT / FF
     - +14.3 / +23.5 / +17.4 ps
   * - hold, func, at SS / TT / FF
     - +42.6 / +22.9 / +7.6 ps
   * - setup and hold, shift, at SS
     - +481.2 / +42.6 ps
   * - worst clock sink edge at TT
     - 48.2 ps (at most 60), ``u_front.g_port[6].u_write.read_gray_synced[1]``
   * - worst slew
     - 0.3175 ns at FF on a prefetch slot clock gate's SE pin (at most 0.32)
   * - static IR drop, VDD / VSS
     - 1.23% / 1.09% (estimates)
   * - power at TT
     - 80.4 mW (estimate)
   * - bench, coverage, mutants
     - 19 of 19; lines 99.649%, branches 99.639%; 30 of 30, 18 of 20 in control logic

The row ``txc:clocks`` was removed from ``tb/pending`` in ``7f2446a``, and
the sign-off command was run again on the same database at that commit, in
an output folder of its own (``-j 6 --record``):

::

  PASS  clocks       19 of 19 items passed, 3071 s
  PASS  slack        39 of 39 items passed, 353 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS txc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


Views and own checks
--------------------

The views and every own check passed on the final database (``make
signoff-level`` after the first sign-off run):

::

  PASS scan_shift: 8 of 8 chains shift 12849 flops (flops 1607/1606/1606/1606/1606/1606/1606/1606, 3 lockup latches)
  PASS four_state: 11 control outputs known after reset in 127 core cycles with the resets low from time zero and 127 core cycles with the resets falling at 25.05 ns, ID read 54584301
  PASS utilization: 53.88%, aspect 1.199, core 170.64 x 142.29 um (limit 53% +- 1 points, aspect 1.2 +- 2%)
  PASS hold_buffer_area: 4.66%, 4824 cells, 492.3 of 10567.9 um2 (limit 8% of standard-cell area)
  PASS slvt_share: 2.44%, 1696 SLVT of 69622 standard cells (limit 32% of standard cells)
  PASS clock_trees: core_clk insertion 318.0 ps at SS, worst skew 52.8 ps on tap_a_clk at SS, parasitics extracted from the detailed routes
  PASS latency: 6 cycles from the merge output register to the north port, 7 behind another table operation (limit 7 core cycles without contention)
  PASS views: 1283 of 1283 ports as pins, 0 without a layout pin, worst arc +0.001 ps (output hrdata[0] rise at SS), 0 misses

The layout picture is ``r61_layout.png``. The 1.1 ECO (``make
signoff-eco1``) started after these checks and had not ended when this
record was written.

Derivative
----------

The derivative's 1.1 netlist has 61,673 cells and fills 62.88% of its
core (62.5% +- 1 point). It reached global routing with::

  core_clk   WNS     16.6 ps  TNS        0.0 ps                              (placement, ideal clocks)
  core_clk   setup WNS     -3.0 ps  TNS       -5.7 ps  hold WNS     11.6 ps  (after the tree)
  core_clk   setup WNS      1.2 ps  TNS        0.0 ps  hold WNS      1.7 ps  (after global routing)
  scan_clk   setup WNS    406.1 ps  TNS        0.0 ps  hold WNS     -3.4 ps  (shift, after global routing)

Four of its six worst func paths at global routing run from the core
reset synchronizer to the table's group clock gates (+1.2 to +1.7 ps). Its
detailed route and ECO stage were not run; the reset path that r59 lost
after routing has no mend in the flow yet.

Derivative, trial of a reset-path guard (r62)
---------------------------------------------

In r59 the derivative lost its func setup on the core reset's path into
port 4's write-pointer synchronizer after routing. Its shift hold repair at
the hold stage had put a delay cell (HB4xp67, about 129 ps at SS) on the
output of the NOR that joins the synchronizer's clear to the Gray pointer
bit. The cell serves the pointer's crossing, which is a same-clock path in
shift mode, and the repair could not see the reset path there, because
shift mode holds the reset synchronizers released (``reset_out_n =
stages[2] | scan_mode``). In r59's databases that path read +35.2 ps after
the tree, -109.8 ps after the hold stage, -16.8 ps at global routing and
-69.6 ps routed.

``r62_reset_guard.patch`` is a trial change to the flow, not applied to
it. It lists the nets driven by a gate of two or more inputs with
less than 150 ps of func setup slack and keeps the shift hold repairs off
them (the delay cell then goes on the crossing's own branch), gives the
paths from the reset synchronizer registers 50 ps more setup margin during
the global-route setup repair, and routes every net globally once more
before that stage's hold repair, which otherwise stopped with GRT-0228 in
trials on r59's databases. On r59's tree database the change took the worst
core reset path at global routing from -16.8 to +61.4 ps, with hold buffers
at 4.81% of cell area (4.80% before).

Run r62 applied it to the derivative of ``6e9ce76`` in a clean clone with
r61's build folders of the derivative and the 1.1 netlist copied in, from
the floorplan on (4 threads, niced):

::

  7397 nets kept free of delay cells                                          (hold stage)
  setup repair: 10 ps margin, 50 ps more on the paths from 24 reset synchronizer registers
  core_clk   setup WNS      1.0 ps  TNS        0.0 ps  hold WNS      0.2 ps   (func, after global routing)
  scan_clk   setup WNS    404.5 ps  TNS        0.0 ps  hold WNS      5.6 ps   (shift, after global routing)
  hold buffers 5233, 534.1 um2, 5.10% of 10479.6 um2 standard-cell area (limit 8%)

Against r61's derivative at global routing (+1.2 ps, shift hold -3.4 ps),
none of the 20 worst func paths starts at a reset synchronizer any more,
where four of r61's did (+1.2 to +1.7 ps, core reset to the table's group
clock gates). With ideal clocks, the worst path from a reset synchronizer
register into a write-pointer synchronizer read +36.8 ps in r61 and +74.3 ps
in r62. Neither run was routed, so the change is not proven where r59 lost
the path. It also changes the block's hold and global-route stages, which
r61 did not run with. The derivative's scan-enable slew misses have no
trial yet: in r59 the ECO stage's slew repair, with its 20% margin, gave
the net to 52 clock gate enables one BUFx24 by the placement estimate
(182 ps), and routed it read 320.9 ps.
