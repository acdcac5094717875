Release 1.1 ECO on the 1.0 database
===================================

Runs r36 and r37 are the release 1.1 ECO (``make eco1``, then the sign-off
command on ``signoff/txc_eco1.toml``, ``make eco1-timing`` and ``make
eco1-own-checks``) in the main checkout, on the 1.0 build of r32, whose
final database is the start of the ECO. Neither is a run from a clean
checkout with an empty build folder; that run is r38
(``r38_release11.rst``), which gave the same final DEF as r37.

Trials before r36
-----------------

The first trials ran the ECO stage by hand on r32's database and stopped
early. Each left a fix in the stage:

- The detailed router read about 50 spacing violations between the 1.0 clock
  wires and the supply rails, ripped up 1.0 nets to mend them and stopped
  on ``[ERROR DRT-1231] Pin hrdata\[17\]$_SDFFE_PN0P_/SE does not have access
  point``, a scan enable pin that the change does not touch. With the clock
  nets' double-spacing rule taken off for the route and put back after it,
  the router went from 328 violations after its first round to 0 in its
  fourth, and it has not stopped since. A filler is also kept beside each
  new cell.
- The next-state comparison, with the counters held in their rare states,
  failed bit 0 of seven counters, whose select gate took a value that is
  right only while the counter is not saturated::

    12849 registers compared, 7 differ, 0 missing, 0 extra; 163 outputs, 0 differ
    differs: u_registers.counter[128]$_SDFFE_PN0P_

  The finder now takes a select value only where it also holds with
  saturated counters, and the comparison passed at three seeds.
- The sign-off frozen check could not read the final netlist: ``Cannot add
  cell `\eco1_clear_all' because a signal with the same name was already
  created``. New cells are now named apart from nets.

r36: the clear from the 1.0 CONTROL write net
---------------------------------------------

Run r36 is ``make eco1 THREADS=12`` with the stage scripts of commit ``2e77694`` (the clear taken
from the 1.0 net ``_031421_``, which the finder had matched with the inverse
of a CONTROL write), with the sign-off command and the own checks after it.
The stage took 682 s, 655 s of it detailed routing, which ended with 0
violations. The comparison passed, and so did every own check and every
sign-off check but two::

  Counter clear: 55 cut nets (37 OR, 7 AND with the inverse, 11 selects)
  Placement: 81 new cells on the sites of 291 fillers, 18 of them with a gap to refill; 7 buffers on the clear nets
  Nets of the change: 157, 75 of them with 1.0 wires taken off
  Detailed route: 0 violations, 0 nets without routes, 655 s
  FAIL  slack        38 of 39 items passed, 130 s
          fail setup/func/SS: -0.2346 ns (at least 0), reg_address[5]$_DFFE_PP_/QN to u_registers.counter[1002]$_SDFFE_PP0P_/D; 779 of 27542 endpoints miss, by 38.03 ns in all
  PASS  frozen       7 of 7 items passed, 146 s
  PASS  equiv        6 of 6 items passed, 178 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL txc_eco1 (not signed off): 28 passed; failed: slack, record

The frozen check gave 81 cells added, 0 moved, 0 removed, 0 resized and
183 nets rerouted, within the goals of 162 and 320. The record check had no
row for ``txc_eco1``, since the run was made without ``--record``.

The failing path runs from the address flops through the read path's decode
to ``_031421_`` (859 ps at SS, with 288 ps of clock insertion), then through
the new NOR, a buffer, the inverter, a buffer and an AND cut gate, 326 ps in
all, into counter 31's logic::

   79.7  859.4 v _074158_/Y (OR3x1_ASAP7_75t_R)
   75.0  934.4 ^ eco1_clear_all_nor/Y (NOR2x2_ASAP7_75t_R)
   79.6 1014.0 ^ eco1_clear_all_buffer4/Y (BUFx4f_ASAP7_75t_R)
   42.4 1056.3 v eco1_clear_all_inv/Y (INVx2_ASAP7_75t_R)
   82.8 1139.2 v eco1_clear_all_n_buffer0/Y (BUFx4f_ASAP7_75t_R)
   46.0 1185.2 v eco1_clear_31_038812/Y (AND2x2_ASAP7_75t_R)
  ...
         -234.6   slack (VIOLATED)

The 1.0 net arrives late because it is a by-product of the register read
decode. Commit ``2dec66d`` decodes the clear from the register interface
flops in five LVT gates, and makes the cut gates and buffers LVT.

r37: the clear decoded from the register interface flops
---------------------------------------------------------

Run r37 is ``make eco1 THREADS=8`` with the stage scripts of commit
``2dec66d``, in a build folder of its own that then took the place of
r36's, followed by the sign-off command, ``eco/eco1_timing.tcl`` in both
modes and every own check with the hand-off report on its database. A CI
run went on beside it, so its detailed routing took 913 s. Layout picture
with the 85 new cells marked: ``runs/r37_layout.png``.

::

  Counter clear: 55 cut nets (37 OR, 7 AND with the inverse, 11 selects)
  Logic of the change: 78 cells
  Placement: 85 new cells on the sites of 307 fillers, 22 of them with a gap to refill; 7 buffers on the clear nets
  Nets of the change: 171, 85 of them with 1.0 wires taken off
  Detailed route: 0 violations, 0 nets without routes, 913 s
  Cells: 107 added (filler included), 307 fillers removed
  eco1: 940 s
  12849 registers compared, 0 differ, 0 missing, 0 extra; 163 outputs, 0 differ
  PASS next-state comparison with the reference netlist

Timing of the 1.0 database (r32) and of the ECO database, extracted with the
same rules, worst over each corner (``eco/eco1_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - 1.0 setup (ps)
     - 1.1 setup (ps)
     - 1.0 hold (ps)
     - 1.1 hold (ps)
   * - func SS
     - +18.8
     - +19.0
     - +40.6
     - +40.5
   * - func TT
     - +21.7
     - +21.7
     - +21.2
     - +21.6
   * - func FF
     - +16.6
     - +16.6
     - +6.0
     - +6.0
   * - shift SS
     - +495.3
     - +494.2
     - +40.6
     - +40.5
   * - shift TT
     - +570.0
     - +569.3
     - +21.7
     - +21.7
   * - shift FF
     - +611.9
     - +611.6
     - +6.0
     - +6.0

r36's clear gave func SS setup -234.6 ps at 779 endpoints. The timing
stage repaired nothing in r37, since nothing failed.

Own checks on r37's database, each PASS::

  PASS scan_shift: 8 of 8 chains shift 12823 flops (flops 1603/1603/1603/1603/1603/1603/1603/1602, 3 lockup latches)
  PASS four_state: 11 control outputs known after reset in 127 core cycles with the resets low from time zero and 127 core cycles with the resets falling at 25.05 ns, ID read 54584302
  PASS utilization: 53.41%, aspect 1.199, core 170.64 x 142.29 um
  PASS hold_buffer_area: 4.63%, 4708 cells, 480.5 of 10384.3 um2
  PASS slvt_share: 2.42%, 1647 SLVT of 68078 standard cells
  PASS clock_trees: core_clk insertion 314.9 ps at SS, worst skew 54.2 ps on core_clk at SS
  PASS latency: 6 cycles from the merge output register to the north port, 7 behind another table operation

  PASS views: 1283 of 1283 ports as pins, 0 without a layout pin, worst arc +0.001 ps

The latency check failed once in this run because the design description
that it read still named the first build folder; it passed when run again
with the right one. The hand-off report is ``runs/r37_handoff.rpt``.

The sign-off command (``signoff run signoff/txc_eco1.toml -j 8 --record``)
passed every check, in 1,000 s for its longest (mutants)::

  PASS  frozen       7 of 7 items passed, 160 s
  PASS  equiv        6 of 6 items passed, 207 s
  PASS  drc          3 of 3 items passed, 833 s
  PASS  gatesim      24 of 24 items passed, 920 s
  PASS  goals        6 of 6 items passed, 0 s
  setup_slack_ns=0.016614 hold_slack_ns=0.006031 cell_area_um2=10384 synth_cells=61027
  SIGNOFF PASS txc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures are 85 cells added, 0 removed, 0 resized, 0
moved and 199 nets rerouted, against goals of 162 added, 0 moved and 320
rerouted. Its clock tree item lets the two new flops pass as the listed
exceptions. Not run in this record: the release bars (``--release``) on txc_eco1, and
the release run from a clean checkout; both were made with r38.

The next-state comparison was seen to fail on a bad input: with the cut gate
``eco1_clear_5_032812`` taken out again of r37's netlist (the command of
``make eco1-check-fault``, run by hand), it printed ``FAIL next-state
comparison with the reference netlist``, with counter 5's registers listed
as differing.
