Release run of 1.0, the 1.1 ECO and the 1.2 compact derivative
===============================================================

Run r47 is ``make signoff THREADS=12 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``
in a clean clone of commit ``17035c5`` with an empty build folder, on
2026-12-24 from 03:05:53 to 08:12:04 UTC (5 hours 6 minutes). It built release 1.1's
netlist first, then the compact derivative ``txc_compact`` on eight threads
beside the block ``txc`` on twelve; the block's chain then went on to the
release 1.1 ECO on its final database (``make signoff-eco1``). Each level ran
the sign-off command with ``--record``, built its hand-off views, ran the
floorplan check, every own check and the hand-off report. Detailed routing
took a lock, so the two chains routed in turn. The only change that the run
made to the clone is the derivative's 16 rows in ``runs/signoff.csv``, which
``--record`` wrote (the hand-off reports therefore name the commit "with
local changes").

The run ended with exit status 2, since one level had a failed step::

  SIGNOFF PASS txc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS txc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL txc_compact (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
  levels with failed steps: txc_compact

Every own check passed on all three databases. The final DEFs of txc and
txc_eco1 are byte-identical to those of r40 and r48, which r38's scripts
built (``r40_reference.rst``). The record check is not applicable in a run
with ``--record``, which writes the figures instead; the rows of txc and
txc_eco1 came out as committed, and the derivative's 16 rows are new.

Stage times
-----------

Each time is when the stage's log was last written (UTC). Detailed routing
and the ECO stage's routing of one level waited while the other level
routed.

.. list-table::
   :header-rows: 1

   * - stage
     - txc
     - txc_compact
   * - 1.1 synthesis (shared netlist)
     - 03:07
     - 03:07
   * - floorplan, power grid
     - 03:09
     - 03:08
   * - placement with scan stitching
     - 03:18
     - 03:16
   * - clock tree, shift-mode hold repair
     - 03:22, 03:24
     - 03:21, 03:23
   * - global routing and its repairs
     - 03:38
     - 03:30
   * - detailed routing
     - 04:53 (waited from 03:38 to 04:22, then took 1,802 s)
     - 04:22 (3,092 s)
   * - ECO stage
     - 06:29 (its routing waited from 05:01 to 05:49)
     - 05:53 (its routing waited from 04:32 to 04:53, then took 3,218 s)
   * - final database and GDS
     - 06:31
     - 05:55
   * - sign-off verdict
     - 06:55
     - 06:22
   * - views, own checks and hand-off report
     - 07:10
     - 06:39
   * - 1.1 plan and patched synthesis
     - 07:13
     -
   * - 1.1 ECO stage (829 s, 798 s of it detailed routing)
     - 07:26
     -
   * - 1.1 GDS and views
     - 07:30
     -
   * - 1.1 timing reports, sign-off verdict
     - 08:01 (verdict)
     -
   * - 1.1 fault run, own checks and hand-off report
     - 08:12
     -

Release 1.2, txc_compact
------------------------

The ECO stage on the routed database::

  func  before setup WNS     -7.8 ps  TNS      -30.8 ps      5 endpoints  hold WNS      3.1 ps      0 endpoints
  func  before 36 slew, capacitance and fanout violations
  func  clock edges: 1 drivers upsized, 0 already the largest
  func  repair: 1 cells added, 0 of them delay cells, 2 resized
  detailed route: 0 violations, 0 nets without routes, 3218 s, 69328 nets routed again from their global routes
  func  after  setup WNS      3.0 ps  TNS        0.0 ps      0 endpoints  hold WNS      2.6 ps      0 endpoints
  func  after  14 slew, capacitance and fanout violations
  shift after  setup WNS    424.4 ps  TNS        0.0 ps      0 endpoints  hold WNS      2.6 ps      0 endpoints

The sign-off command::

  FAIL  electrical   11 of 13 items passed, 221 s
        fail slew/func/FF: 14 pins over; worst u_back.u_output_queue.u_storage.g_entry[1].u_gate.u_icg/SE 0.329 ns (at most 0.32)
        fail slew/shift/FF: 14 pins over; (the same pins)
  FAIL  clocks       17 of 19 items passed, 1534 s
        fail slew/func/TT: 62.671 ps (at most 60), u_front.g_port[1].read_gray[2]$_SDFFE_PP0P_/CLK; 1 of 12852 pins over
        fail slew/shift/TT: 62.671 ps (at most 60), u_front.g_port[1].read_gray[2]$_SDFFE_PP0P_/CLK; 1 of 12852 pins over
  SIGNOFF FAIL txc_compact (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=61027 die_area_um2=22016 core_area_um2=20748 cell_area_um2=10342 wire_length_um=4.6547e+05 power_mw=79.531 period_ns=1 setup_slack_ns=0.002992 hold_slack_ns=0.002637 timed_endpoints=55150 ...

The crossings check, which failed in r43, passed all 12 items with the
stitching of ``7bad681``, and so did every other timing, routing, DRC, LVS,
grid, IR, power, equivalence, bench, coverage and mutant check. Two failed:

- electrical: 14 SE pins were over the 0.32 ns slew limit at FF, by up to
  9 ps; at SS and TT the same pins met it (0.313 and 0.315 ns). Thirteen are
  clock gates of the output queue on one scan_enable net of 93 SE pins
  (``net11395``), whose driver ``wire11404``, a BUFx24, stands at
  (136.9, 117.6) um while those gates lie 57 to 67 um to the west. The ECO
  stage made that net: its electrical repair found 36 misses on the
  extracted wires, but buffers by the placement estimate, by which one
  buffer met the limit. The fourteenth pin is a result-gate copy on another
  net, 0.25 ps over. The global-route stage gives the same repair a 20%
  slew margin for this reason (``flow/route.tcl``); the ECO stage had none.
  Commit ``101337d`` gives the derivative's ECO repair that margin
  (``eco_slew_margin`` in ``flow/levels/txc_compact.tcl``; the block keeps
  its repair command unchanged). On r47's routed database the repair step
  with the margin found 9 slew misses by the estimate and added 8 buffers on
  8 nets, where it had added one. That has not yet been routed and signed
  off.
- clocks: one register clock pin, ``u_front.g_port[1].read_gray[2]``, had a
  62.7 ps edge at TT, over the 60 ps bar. Its leaf net
  ``clknet_leaf_4_core_clk_centre_regs`` drives 22 registers and FIFO 2's
  read clock, which lie within about 12 um of its buffer; with the routed
  topology the sinks' edges range from 39 to 63 ps. Its slowest sink read 60.9 ps before
  the ECO stage, which upsized the driver from BUFx16f to BUFx24, the
  largest of its family, and legalization put the larger buffer 6.5 um
  further from its sinks; once routed again the leaf read 62.7 ps. In r43
  every clock pin met the bar. The macro's read clock pin loads 25 fF, the
  most of any sink on the leaf, and the registers with the slowest edges lie
  on the wire towards it. Commit ``012962c`` lets the derivative's ECO stage
  take a macro clock pin off a leaf whose sinks are within 5 ps of the bar,
  onto a buffer of its own beside the macro that the leaf buffer's input net
  drives (``split_macro_clock_pins``). On r47's routed database that step
  took this one pin off, and the upsizing then found no slow leaf (not yet
  routed).

Both stand in ``tb/pending``.

.. list-table:: Sign-off figures of txc_compact
   :header-rows: 1

   * - figure
     - r47
   * - func setup at SS / TT / FF
     - +3.0 / +6.3 / +4.9 ps
   * - func hold at SS / TT / FF
     - +40.1 / +20.9 / +2.6 ps
   * - shift setup at SS / TT / FF
     - +425.0 / +528.2 / +584.8 ps
   * - static drop VDD / VSS
     - 1.23% / 1.09%, worst at FIFO 2's macro
   * - power at TT (workload)
     - 79.5 mW
   * - wire length
     - 465,467 um

Own checks on the derivative's database, each PASS::

  PASS floorplan: 72 passed, 0 failed
  PASS scan_shift: 8 of 8 chains shift 12825 flops (flops 1604/1603/1603/1603/1603/1603/1603/1603, 3 lockup latches)
  PASS four_state: 11 control outputs known after reset in 127 core cycles with the resets low from time zero and 127 core cycles with the resets falling at 25.05 ns, ID read 54584302
  PASS utilization: 62.51%, aspect 1.200, core 157.79 x 131.49 um
  PASS hold_buffer_area: 4.78%, 4846 cells, 494.6 of 10342.5 um2
  PASS slvt_share: 2.17%, 1470 SLVT of 67860 standard cells
  PASS clock_trees: core_clk insertion 315.0 ps at SS, worst skew 60.0 ps on tap_b_clk at SS
  PASS latency: 6 cycles from the merge output register to the north port, 7 behind another table operation
  PASS views: 1283 of 1283 ports as pins, 0 without a layout pin, worst arc -0.001 ps (output pair_data[0] fall at SS), 0 misses

The hand-off report is ``r47_handoff_txc_compact.rpt`` and the layout
picture ``r47_layout.png``, made after the run by
``$PYTHON_EXE flow/picture.py build/txc_compact/8_final.def runs/r47_layout.png``.

Timing on paths through the memories, the power and the static drop rest on
the memories' typical-only views and are estimates.

Release 1.0, txc
----------------

::

  SIGNOFF PASS txc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=60880 ... setup_slack_ns=0.016597 hold_slack_ns=0.006029 timed_endpoints=55402 exceptions=19 excepted_endpoints=512

The block's final DEF is byte-identical to r40's (SHA-256
``171ca532020f1dced0de6febaf4729cfcf4601f22575da1bcff74a11742cff96``), the
rebuild of r38's scripts, and its ECO stage ended with the figures of r32,
r38 and r40 (func +16.6 ps setup and +6.0 ps hold after the stage, 0 slew,
capacitance and fanout violations). Its own checks, each PASS, read as
r38's::

  PASS scan_shift: 8 of 8 chains shift 12823 flops (flops 1603/1603/1603/1603/1603/1603/1603/1602, 3 lockup latches)
  PASS four_state: 11 control outputs known after reset in 127 core cycles with the resets low from time zero and 127 core cycles with the resets falling at 25.05 ns, ID read 54584301
  PASS utilization: 53.32%, aspect 1.199, core 170.64 x 142.29 um
  PASS hold_buffer_area: 4.63%, 4703 cells, 480.0 of 10375.6 um2
  PASS slvt_share: 2.42%, 1647 SLVT of 67993 standard cells
  PASS clock_trees: core_clk insertion 315.0 ps at SS, worst skew 54.3 ps on core_clk at SS
  PASS latency: 6 cycles from the merge output register to the north port, 7 behind another table operation
  PASS views: 1283 of 1283 ports as pins, 0 without a layout pin, worst arc +0.001 ps (output hrdata[0] fall at SS), 0 misses

Its hand-off report equals ``r38_handoff_txc.rpt`` apart from the
generator line, and is not committed again.

Release 1.1, txc_eco1
---------------------

The ECO stage on r47's 1.0 final database::

  Placement: 85 new cells on the sites of 307 fillers, 22 of them with a gap to refill; 7 buffers on the clear nets
  Nets of the change: 171, 85 of them with 1.0 wires taken off
  Detailed route: 0 violations, 0 nets without routes, 798 s
  Cells: 107 added (filler included), 307 fillers removed
  eco1: 829 s

Its final DEF is byte-identical to r48's (SHA-256
``178992fa33817ee0639576d8660919678859190a109b883b3d09355e38e8d324``),
the ECO built by r38's scripts on r40's database.

The sign-off command on the ECO's database::

  PASS  frozen       7 of 7 items passed, 228 s
  PASS  equiv        6 of 6 items passed, 451 s
  PASS  gatesim      24 of 24 items passed, 1010 s
  PASS  clocks       19 of 19 items passed, 1040 s
  PASS  drc          3 of 3 items passed, 1061 s
  PASS  goals        6 of 6 items passed, 0 s
  figures: ... synth_cells=61027 ... setup_slack_ns=0.016614 hold_slack_ns=0.006031 timed_endpoints=55406 exceptions=19 excepted_endpoints=514
  SIGNOFF PASS txc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The fault run took the cut gate ``eco1_clear_5_032812`` out of the ECO's
netlist, and the next-state comparison failed on it, as it must::

  12849 registers compared, 32 differ, 0 missing, 0 extra; 163 outputs, 0 differ
  FAIL next-state comparison with the reference netlist

Own checks on the ECO's database, each PASS and each as in r38::

  PASS scan_shift: 8 of 8 chains shift 12823 flops (flops 1603/1603/1603/1603/1603/1603/1603/1602, 3 lockup latches)
  PASS four_state: 11 control outputs known after reset in 127 core cycles with the resets low from time zero and 127 core cycles with the resets falling at 25.05 ns, ID read 54584302
  PASS utilization: 53.41%, aspect 1.199, core 170.64 x 142.29 um
  PASS hold_buffer_area: 4.63%, 4708 cells, 480.5 of 10384.3 um2
  PASS slvt_share: 2.42%, 1647 SLVT of 68078 standard cells
  PASS clock_trees: core_clk insertion 314.9 ps at SS, worst skew 54.2 ps on core_clk at SS
  PASS latency: 6 cycles from the merge output register to the north port, 7 behind another table operation
  PASS views: 1283 of 1283 ports as pins, 0 without a layout pin, worst arc +0.001 ps (output hreadyout rise at SS), 0 misses

Its hand-off report equals ``r38_handoff_txc_eco1.rpt`` apart from the
generator line, and is not committed again. The release bars
(``signoff run --release``) were not run on r47's build.


Run r50 (``index.rst``) later took this routed derivative through the ECO
stage with both changes, by hand, and the sign-off command then passed
electrical and clocks.
