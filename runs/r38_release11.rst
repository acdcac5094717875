Release run of 1.0 and the 1.1 ECO from an empty build folder
==============================================================

Run r38 is ``make signoff THREADS=12 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``
in a clean clone of commit ``b1081e9`` with an empty build folder, on
2026-12-23 from 15:46:55 to 18:58:50 UTC (3 hours 12 minutes). It built
release 1.0 from synthesis to GDS, ran the sign-off command on
``signoff/txc.toml``, built the hand-off views and ran every own check with
the hand-off report; then it built the release 1.1 ECO on that final
database (``make eco1``), reported its timing before and after
(``make eco1-timing``), ran the sign-off command on
``signoff/txc_eco1.toml``, showed the next-state comparison failing on a bad
netlist (``make eco1-check-fault``), and ran every own check with the
hand-off report on the ECO's database. No step failed, and the run ended
with exit status 0. It is the release run of release 1.1, and it replaces
r36 and r37 (``r36_eco1.rst``), which ran the ECO in the main checkout on
r32's database.

Stage times
-----------

Each time is when the stage wrote its result (UTC).

.. list-table::
   :header-rows: 1

   * - stage
     - done at
   * - 1.0 synthesis
     - 15:48
   * - floorplan and power grid
     - 15:49
   * - placement with scan stitching
     - 15:56
   * - clock tree, then shift-mode hold repair
     - 16:01, 16:02
   * - global routing and its repairs
     - 16:12
   * - detailed routing
     - 16:36
   * - ECO stage (repair and routing again)
     - 17:08
   * - final database and GDS
     - 17:12
   * - 1.0 sign-off verdict
     - 17:29
   * - 1.0 views, own checks and hand-off report
     - 17:45
   * - 1.1 plan and patched synthesis
     - 17:51
   * - 1.1 ECO stage (954 s, 917 s of it detailed routing)
     - 18:07
   * - 1.1 GDS and views
     - 18:14
   * - 1.1 timing reports, sign-off verdict
     - 18:20, 18:47
   * - 1.1 fault run, own checks and hand-off report
     - 18:59

Release 1.0
-----------

::

  SIGNOFF PASS txc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=60880 ... setup_slack_ns=0.016597 hold_slack_ns=0.006029 timed_endpoints=55402 exceptions=19 excepted_endpoints=512

The record check is not applicable in a run with ``--record``, which writes
the figures instead (16 figures). They are the same as the committed rows of
``runs/signoff.csv``, which the run left unchanged.

Its final DEF is identical to r32's, and so are its own check lines
(utilization 53.32%, hold buffers 4.63% with 4,703 cells, SLVT 2.42%,
core_clk insertion 315.0 ps and skew 54.3 ps at SS, latency 6 cycles, views
1,283 of 1,283 ports) and the ECO stage's timing report. Its hand-off report
differs from ``r32_handoff.rpt`` only in the header, which now names the
commit and gives the database and parasitics paths relative to the
project's root. The binary database and GDS files differ from r32's in their
bytes; what differs in them was not examined beyond the DEF comparison. The
placement report's tap_b_clk TNS (before the clock tree) read -67,124.3 ps
against r32's -67,124.8 ps, and the clock tree database was again identical
to r32's.

Release 1.1 ECO
---------------

The ECO stage on r38's 1.0 final database::

  Start database: 8_final.odb, 308912 cells
  Counter clear: 55 cut nets (37 OR, 7 AND with the inverse, 11 selects)
  Logic of the change: 78 cells
  Placement: 85 new cells on the sites of 307 fillers, 22 of them with a gap to refill; 7 buffers on the clear nets
  Nets of the change: 171, 85 of them with 1.0 wires taken off
  Detailed route: 0 violations, 0 nets without routes, 917 s
  Cells: 107 added (filler included), 307 fillers removed
  eco1: 954 s
  12849 registers compared, 0 differ, 0 missing, 0 extra; 163 outputs, 0 differ
  PASS next-state comparison with the reference netlist

Its final DEF is identical to r37's.

Timing before and after the ECO (``eco/eco1_timing.tcl`` on 1.0's final
database and on the ECO's, both extracted with the same rules; worst of
each corner). The four reports are identical to r37's.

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

The sign-off command on the ECO's database::

  PASS  frozen       7 of 7 items passed, 242 s
  PASS  equiv        6 of 6 items passed, 312 s
  PASS  lvs          7 of 7 items passed, 349 s
  PASS  drc          3 of 3 items passed, 1214 s
  PASS  gatesim      24 of 24 items passed, 1255 s
  PASS  mutants      2 of 2 items passed, 1341 s
  PASS  goals        6 of 6 items passed, 0 s
  figures: ... synth_cells=61027 ... setup_slack_ns=0.016614 hold_slack_ns=0.006031 timed_endpoints=55406 exceptions=19 excepted_endpoints=514
  SIGNOFF PASS txc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its report gives cells_added 85, cells_moved 0, cells_removed 0,
cells_resized 0 and nets_rerouted 199, against the goals of at most 162
added, 0 moved and 320 rerouted. The 16 recorded figures are the same as the
committed txc_eco1 rows of ``runs/signoff.csv``.

The fault run took the cut gate ``eco1_clear_5_032812`` out of the ECO's
netlist, and the next-state comparison failed on it, as it must::

  bypassed eco1_clear_5_032812: the loads of eco1_clear_5_032812_y are on _032812_ again
  12849 registers compared, 32 differ, 0 missing, 0 extra; 163 outputs, 0 differ
  FAIL next-state comparison with the reference netlist

Own checks on the ECO's database, each PASS::

  PASS scan_shift: 8 of 8 chains shift 12823 flops (flops 1603/1603/1603/1603/1603/1603/1603/1602, 3 lockup latches)
  PASS four_state: 11 control outputs known after reset in 127 core cycles with the resets low from time zero and 127 core cycles with the resets falling at 25.05 ns, ID read 54584302
  PASS utilization: 53.41%, aspect 1.199, core 170.64 x 142.29 um
  PASS hold_buffer_area: 4.63%, 4708 cells, 480.5 of 10384.3 um2
  PASS slvt_share: 2.42%, 1647 SLVT of 68078 standard cells
  PASS clock_trees: core_clk insertion 314.9 ps at SS, worst skew 54.2 ps on core_clk at SS
  PASS latency: 6 cycles from the merge output register to the north port, 7 behind another table operation
  PASS views: 1283 of 1283 ports as pins, 0 without a layout pin, worst arc +0.001 ps (output hreadyout rise at SS), 0 misses

The hand-off reports are ``r38_handoff_txc.rpt`` (1.0) and
``r38_handoff_txc_eco1.rpt`` (1.1), copied from the run's build folder. The
layout picture ``r38_layout.png`` is the ECO's final DEF with its 85 new
cells marked, made after the run by::

  $PYTHON_EXE flow/picture.py build/txc_eco1/8_final.def runs/r38_layout.png \
    --mark '^eco1_(?!fill_)' --mark '^(reg|u_ahb\.request)_write_data\\\[16\\\]\$_DFFE_PP_$'

It marked 85 components and is byte-identical to ``r37_layout.png``.

Release bars
------------

After the run, the sign-off command with the release bars ran on r38's
build folder, each in an output folder of its own:
``signoff run signoff/txc.toml --release -j 6`` and ``signoff run
signoff/txc_eco1.toml --release -j 8``. Both passed, with the record
check at 18 of 18 items against ``runs/signoff.csv``::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS txc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS txc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two ran side by side from 19:01 to 19:26 UTC.
