Release run r52 of commit 5c2d7e0 (not complete)
=================================================

Run r52 is ``make signoff THREADS=12 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``
in a clean clone of commit ``5c2d7e0`` with an empty build folder, started
on 2026-12-24 at 20:46:36 UTC. It is the release run that was to show
release 1.2 with the two ECO changes of ``101337d`` and ``012962c``, which
r50 had tried by hand on r47's routed database. ``tb/pending`` holds no
row in that commit.

The run was made on a machine whose detailed routing is about 1.75 times
slower than the one of r47: the derivative's first detailed route took
5,430 s of routing (r47: 3,092 s for the whole step) and the block's 3,118 s
(r47: 1,802 s), both on the same thread counts as in r47. Detailed routing
takes a lock (``build/route.lock``), since each route needs 21 to 28 GB of
the machine's 47 GB, so the five routes of a release run (the block, the
derivative, the ECO stage of each, and the 1.1 ECO) run one after another.
On this machine they add up to about 5.5 hours (the derivative's ECO
stage alone routed for 5,788 s, the block's for 4,143 s), and the whole
run to about 8.5 hours, longer than the run could be kept going. The
figures below are what the run had reached when it was last read; see the
status section.

Stage times
-----------

Each time is when the stage's database or report was written (UTC).

.. list-table::
   :header-rows: 1

   * - stage
     - txc
     - txc_compact
   * - 1.1 synthesis (shared netlist)
     - 20:48
     - 20:48
   * - floorplan, power grid
     - 20:52
     - 20:50
   * - placement with scan stitching
     - 21:06
     - 21:03
   * - clock tree, shift-mode hold repair
     - 21:14, 21:17
     - 21:12, 21:15
   * - global routing and its repairs
     - 21:39
     - 21:28
   * - detailed routing
     - 00:08 (waited from 21:39 to 23:10 while the derivative routed)
     - 23:10 (5,430 s of routing after 10 minutes of pin access)
   * - ECO stage
     - 03:07 (its repair ended at 00:19; its routing waited until the derivative's ended, then took 4,143 s)
     - 02:00 (its routing waited from 23:24 to 00:08, then took 5,788 s)
   * - final database and GDS
     - 03:10
     - 01:57
   * - sign-off verdict
     - 03:57
     - 02:51
   * - views, own checks and hand-off report
     - 04:14 (own checks; hand-off report running)
     - 03:19
   * - 1.1 ECO stage, its sign-off and checks
     - not started when recorded
     -

Release 1.2, txc_compact
------------------------

The ECO stage on the routed database, with the slew margin of 20% and the
macro clock split::

  func  before setup WNS     -7.8 ps  TNS      -30.8 ps      5 endpoints  hold WNS      3.1 ps      0 endpoints
  func  before 36 slew, capacitance and fanout violations
  func  macro clock pins: 1 on leaf buffers of their own
  func  clock edges: 0 drivers upsized, 0 already the largest
  func  repair: 9 cells added, 0 of them delay cells, 2 resized
  detailed route: 0 violations, 0 nets without routes, 5788 s, 69319 nets routed again from their global routes
  func  after  setup WNS      5.0 ps  TNS        0.0 ps      0 endpoints  hold WNS      5.1 ps      0 endpoints
  func  after  0 slew, capacitance and fanout violations
  shift after  setup WNS    423.3 ps  TNS        0.0 ps      0 endpoints  hold WNS      5.1 ps      0 endpoints

The stage's figures before its repair equal r47's, and after it r50's,
which ran the same steps by hand on r47's routed database.

The sign-off command (final database and GDS written at 01:56, verdict at
02:51)::

  PASS  electrical   13 of 13 items passed, 292 s
  PASS  slack        39 of 39 items passed, 302 s
  PASS  crossings    12 of 12 items passed, 202 s
  PASS  clocks       19 of 19 items passed, 2932 s
  figures: ... synth_cells=61027 die_area_um2=22016 core_area_um2=20748 cell_area_um2=10345 wire_length_um=4.6533e+05 power_mw=79.559 period_ns=1 setup_slack_ns=0.005048 hold_slack_ns=0.00512 timed_endpoints=55150 exceptions=19 excepted_endpoints=514 max_delays_ns=1
  SIGNOFF PASS txc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every one of the 28 checks passed, among them lock, placement, size, grid,
structure, design, parasitics, corners, macros, LVS, equivalence, coverage,
routing, bench, rtl, power, gate-level simulation, DRC, IR, mutants,
constrained, sdc and goals. The two items that failed in r47 passed:

- electrical: worst slew 0.3002 ns at FF (limit 0.32 ns), at
  ``u_front.g_port[0].u_prefetch.g_slot[0].u_slot_gate.u_icg_copy1/SE``;
  0.2901 ns at SS and 0.2909 ns at TT. No pin is over in func or shift.
- clocks: worst clock edge 52.185 ps at TT (limit 60 ps), at
  ``u_front.g_port[5].u_read.u_write_pointer_sync.data_in[4]``, 0 of 12,852
  pins over.

.. list-table:: Sign-off figures of txc_compact
   :header-rows: 1

   * - figure
     - r52
     - r47
   * - func setup at SS / TT / FF
     - +5.3 / +6.4 / +5.0 ps
     - +3.0 / +6.3 / +4.9 ps
   * - func hold at SS / TT / FF
     - +42.0 / +22.1 / +5.1 ps
     - +40.1 / +20.9 / +2.6 ps
   * - shift setup at SS / TT / FF
     - +423.9 / +527.6 / +586.2 ps
     - +425.0 / +528.2 / +584.8 ps
   * - worst SE slew at FF (limit 0.32 ns)
     - 0.3002 ns
     - 0.329 ns (14 pins over)
   * - worst clock edge at TT (limit 60 ps)
     - 52.2 ps
     - 62.7 ps (1 pin over)
   * - static drop
     - 1.23%
     - 1.23%
   * - power at TT (workload)
     - 79.6 mW
     - 79.5 mW
   * - wire length
     - 465,330 um
     - 465,467 um
   * - standard-cell area
     - 10,344.7 um2
     - 10,342.5 um2

The final DEF's SHA-256 is
``a854f96c1b58b7cd8c750e05b9fd64c80b5404f3b07f92e4bfca994fbc1a73ea``.

Own checks on the derivative's database, each PASS::

  PASS floorplan: 72 passed, 0 failed
  PASS scan_shift: 8 of 8 chains shift 12825 flops (flops 1604/1603/1603/1603/1603/1603/1603/1603, 3 lockup latches)
  PASS four_state: 11 control outputs known after reset in 127 core cycles with the resets low from time zero and 127 core cycles with the resets falling at 25.05 ns, ID read 54584302
  PASS utilization: 62.51%, aspect 1.200, core 157.79 x 131.49 um
  PASS hold_buffer_area: 4.78%, 4846 cells, 494.6 of 10344.7 um2
  PASS slvt_share: 2.17%, 1471 SLVT of 67868 standard cells
  PASS clock_trees: core_clk insertion 315.3 ps at SS, worst skew 59.8 ps on tap_b_clk at SS
  PASS latency: 6 cycles from the merge output register to the north port, 7 behind another table operation
  PASS views: 1283 of 1283 ports as pins, 0 without a layout pin, worst arc +0.001 ps (output hreadyout fall at SS), 0 misses

The ``--record`` option wrote the derivative's rows of
``runs/signoff.csv`` anew (setup, hold, power, wire length and cell area
changed from r47's); they are committed. The hand-off report is
``r52_handoff_txc_compact.rpt`` (its clock tree table: core_clk insertion
315.3 ps and skew 53.6 ps at SS, worst skew 59.8 ps on tap_b_clk at SS),
and the layout picture ``r52_layout.png``, made after the run by ``$PYTHON_EXE flow/picture.py
build/txc_compact/8_final.def runs/r52_layout.png``.

Timing on paths through the memories, the power and the static drop rest on
the memories' typical-only views and are estimates.

Release 1.0, txc
----------------

The block's ECO stage on its routed database read as in r47 before its
repair (func setup +16.1 ps, hold +5.8 ps, 18 slew, capacitance and fanout
violations), made the same repair (1 cell added, 1 resized), routed again
to 0 violations in 4,143 s, and ended with r47's figures: func setup
+16.6 ps and hold +6.0 ps, no slew, capacitance or fanout violation. Its
final DEF, written at 03:09, is byte-identical to those of r40 and r47
(SHA-256 ``171ca532020f1dced0de6febaf4729cfcf4601f22575da1bcff74a11742cff96``),
so the level-file variables added since r47 (``eco_slew_margin`` and
``eco_split_macro_clocks``, both 0 for the block) left the block's layout
unchanged.

The block's sign-off command (started at 03:10, verdict at 03:57)::

  figures: ... synth_cells=60880 ... power_mw=80.016 ... setup_slack_ns=0.016597 hold_slack_ns=0.006029 timed_endpoints=55402 ...
  SIGNOFF PASS txc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal r47's, and ``--record`` left the block's rows of
``runs/signoff.csv`` as committed.

Its own checks, each PASS and each as in r47 (hand-off report still
running when recorded)::

  PASS floorplan: 72 passed, 0 failed
  PASS scan_shift: 8 of 8 chains shift 12823 flops (flops 1603/1603/1603/1603/1603/1603/1603/1602, 3 lockup latches)
  PASS four_state: 11 control outputs known after reset in 127 core cycles with the resets low from time zero and 127 core cycles with the resets falling at 25.05 ns, ID read 54584301
  PASS utilization: 53.32%, aspect 1.199, core 170.64 x 142.29 um
  PASS hold_buffer_area: 4.63%, 4703 cells, 480.0 of 10375.6 um2
  PASS slvt_share: 2.42%, 1647 SLVT of 67993 standard cells
  PASS clock_trees: core_clk insertion 315.0 ps at SS, worst skew 54.3 ps on core_clk at SS
  PASS latency: 6 cycles from the merge output register to the north port, 7 behind another table operation
  PASS views: 1283 of 1283 ports as pins, 0 without a layout pin, worst arc +0.001 ps (output hrdata[0] fall at SS), 0 misses

Status
------

When this record was last brought up to date (04:15 UTC), the derivative
and the block had their verdicts and every own check, and the block's
hand-off report was running; the 1.1 ECO had not started, and its stage,
sign-off, fault run and own checks would end after the run could be kept
going. r52 therefore does not show the release as a whole: the derivative
and the block read SIGNOFF PASS from a clean build of ``5c2d7e0``, with
every own check passed on both and the block's final DEF equal to the
reference, but the 1.1 ECO of this run is not recorded.
