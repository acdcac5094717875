Release run from an empty build folder
======================================

Run r32 is ``make signoff THREADS=12 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``
in a clean clone of commit ``42675dd`` with an empty build folder. Its flow,
RTL, constraints and checks are those of commit ``48cb46a``; the commits
after it change only ``doc/``, ``runs/`` and the README. It is the one run
of the release flow that built every stage from synthesis, and it replaces
r28b, which had reused r28's stages before the ECO stage. Run r29, the same
command on ``df2619d``, ended with the session that started it, at global
routing, and left no result.

Stage times (UTC, 2026-12-23; each time is when the stage wrote its
database):

.. list-table::
   :header-rows: 1

   * - stage
     - done at
     - figures
   * - synthesis
     - 00:47 (started 00:46)
     - 60,890 cells in the flow's count, 60,880 in sign-off's
   * - floorplan and power grid
     - 00:48
     - core 170.640 x 142.290 um, start utilization 53.32%, 12,823 scan flops
   * - placement with scan stitching
     - 00:54
     - eight chains of 1,603 and 1,602 flops, 3 lockup latches
   * - clock tree
     - 00:58
     - core_clk setup +3.9 ps, hold +12.6 ps (placement parasitics)
   * - func and shift hold repair
     - 01:00
     - hold buffers 4.37%
   * - global routing and its repair
     - 01:09
     - 0 congested gcells; setup -116.3 ps before repair, +8.8 after; hold +9.4 ps
   * - detailed routing
     - 01:33
     - 0 violations, 1,431 s
   * - ECO stage
     - 02:06
     - 2,160 s, with 1,488 s of detailed routing
   * - final database and GDS
     - 02:10
     - 67,993 standard cells, 10 macros; check_placement clean
   * - sign-off command
     - 02:28
     - ``SIGNOFF PASS txc: 28 passed``, 1,080 s
   * - views, own checks, hand-off report
     - 02:42
     - every own check passed

The run took 1 hour 56 minutes in all (00:46:11 to 02:42:31).

The ECO stage found, as in r28, 18 slew violations on one scan_enable net,
and took the slow tap-tree leaf to BUFx24 first::

  func  before setup WNS     16.1 ps  TNS        0.0 ps      0 endpoints  hold WNS      5.8 ps      0 endpoints
  func  before 18 slew, capacitance and fanout violations
  func  clock edges: 1 drivers upsized, 0 already the largest
  func  repair: 1 cells added, 0 of them delay cells, 1 resized
  detailed route: 0 violations, 0 nets without routes, 1488 s, 69431 nets routed again from their global routes
  func  after  setup WNS     16.6 ps  TNS        0.0 ps      0 endpoints  hold WNS      6.0 ps      0 endpoints
  func  after  0 slew, capacitance and fanout violations

The sign-off command read ``SIGNOFF PASS txc: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. Its figures::

  setup_slack_ns=0.016597 hold_slack_ns=0.006029 power_mw=80.016
  synth_cells=60880 cell_area_um2=10376 wire_length_um=4.6907e+05
  timed_endpoints=55402 exceptions=19 excepted_endpoints=512

``runs/signoff.csv`` as ``--record`` wrote it is byte for byte the file that
r28b wrote, so the clone had no local change and the hand-off report's
header names commit ``42675dd`` alone.

Every own check passed::

  PASS scan_shift: 8 of 8 chains shift 12823 flops (flops 1603/1603/1603/1603/1603/1603/1603/1602, 3 lockup latches)
  PASS four_state: 11 control outputs known after reset in 127 core cycles with the resets low from time zero and 127 core cycles with the resets falling at 25.05 ns
  PASS utilization: 53.32%, aspect 1.199, core 170.64 x 142.29 um
  PASS hold_buffer_area: 4.63%, 4703 cells, 480.0 of 10375.6 um2 (limit 8% of standard-cell area)
  PASS slvt_share: 2.42%, 1647 SLVT of 67993 standard cells (limit 32% of standard cells)
  PASS clock_trees: core_clk insertion 315.0 ps at SS, worst skew 54.3 ps on core_clk at SS, parasitics extracted from the detailed routes
  PASS latency: 6 cycles from the merge output register to the north port, 7 behind another table operation
  PASS views: 1283 of 1283 ports as pins, 0 without a layout pin, worst arc +0.001 ps (output hrdata[0] fall at SS), 0 misses

  SS  core_clk   11068 pins  insertion  260.7 to  315.0 ps  skew   54.3 ps
  SS  tap_a_clk    861 pins  insertion  197.6 to  236.2 ps  skew   38.6 ps
  SS  tap_b_clk    860 pins  insertion  202.6 to  247.6 ps  skew   45.0 ps
  SS  hclk          79 pins  insertion   86.8 to   91.7 ps  skew    4.9 ps
  TT  core_clk   11068 pins  insertion  208.1 to  258.1 ps  skew   50.0 ps
  TT  tap_a_clk    861 pins  insertion  149.8 to  181.6 ps  skew   31.8 ps
  TT  tap_b_clk    860 pins  insertion  152.1 to  194.0 ps  skew   41.9 ps
  TT  hclk          79 pins  insertion   66.5 to   71.3 ps  skew    4.8 ps
  FF  core_clk   11068 pins  insertion  181.0 to  229.7 ps  skew   48.7 ps
  FF  tap_a_clk    861 pins  insertion  124.5 to  153.2 ps  skew   28.7 ps
  FF  tap_b_clk    860 pins  insertion  125.2 to  166.4 ps  skew   41.2 ps
  FF  hclk          79 pins  insertion   56.0 to   60.9 ps  skew    4.9 ps

Comparison with r28b
--------------------

r32's final database is r28b's. The databases of r32's stages were
compared byte for byte with those of r28 and r28b (``cmp``): the
synthesized netlist, the floorplan and power-grid databases, and every
database from the hold stage on (``5_hold.odb``, ``6_grt.odb``,
``7_route.odb``, ``7_eco.odb``, ``8_final.odb`` and ``8_final.def``) are the
same bytes. KLayout's layout comparison found the two GDS files identical
(the files differ only in their time stamps), and the views (LEF, netlist,
the three Liberty files and both SDC files) are the same bytes, the SPEF
files apart from their date line. The hand-off report below its header is
the same text. The sign-off command's own output of the two runs
(``report.json`` and the timing tables of each mode and corner) holds the
same values apart from file paths and run times. Every figure of r28b
therefore holds for r32, and the documents now name r32.

Two databases differ: ``4_place.odb`` and ``5_cts.odb``. In
``4_place.def`` the one difference is the orientation of one flop,
``u_front.g_port[4].u_write.dw1[0]``, N in r32 where r28 has FN, at the
same location; the hold stage's database is again the same bytes. So the
placement stage is not repeatable to the last bit at 12 threads, and the
hold stage's legalization removes the difference. This was found by this
comparison; its cause inside the placement stage was not traced.

Release bars
------------

``signoff run signoff/txc.toml --release --out <own folder> -j 6`` on r32's
build: ``SIGNOFF PASS txc: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, the record check 18 of 18 against ``runs/signoff.csv``
(03:03, 20 minutes).

Files
-----

- ``runs/r32_layout.png``: ``flow/picture.py`` on r32's ``8_final.def``
  (the same picture as ``runs/r28b_layout.png``).
- ``runs/r32_handoff.rpt``: the file that ``make handoff``
  (``scripts/handoff_report.tcl``) wrote in r32, copied unchanged.
- ``runs/signoff.csv``: the sign-off record of r32 (unchanged from r28b).
