Compact derivative from the 1.1 netlist to sign-off
===================================================

Run r43 takes the compact derivative ``txc_compact`` on from r41's global
routes (the same placement, repeated on eight threads) through detailed
routing, the ECO stage, the final database and GDS, then runs the sign-off
steps of the level (``make compact-gds``, then ``make
compact-signoff-level``): the sign-off command on
``signoff/txc_compact.toml``, the hand-off views, the floorplan check, every
own check and the hand-off report. It ran in the main checkout at commit
``66f2945`` (flow scripts of ``72c6ca4``) on eight threads, from 21:51 to
01:01 UTC, and waited 50 minutes of that for the detailed router while r40
routed.

Detailed routing took 3,091 s to 0 violations (20,725 after the first
round, against 17,574 in the block). Once extracted, the routes missed
setup by 17.6 ps at 24 clock gate enables of the table's set groups, which
global routing had estimated at +2.6 ps. The worst path runs from
``apply_valid`` through eight gates, among them an OR5x1 driving 15 gate
copies, to ``g_group[0].u_gate.u_icg_copy4/ENA``. The ECO stage upsized four
cells on it, routed every net again (2,931 s, 0 violations) and met
timing.

::

  func  before setup WNS    -17.6 ps  TNS     -222.0 ps     24 endpoints  hold WNS      2.7 ps      0 endpoints
  func  repair: 0 cells added, 0 of them delay cells, 3 resized
  detailed route: 0 violations, 0 nets without routes, 2931 s, 69325 nets routed again from their global routes
  func  after  setup WNS      5.3 ps  TNS        0.0 ps      0 endpoints  hold WNS      2.7 ps      0 endpoints
  shift after  setup WNS    430.5 ps  TNS        0.0 ps      0 endpoints  hold WNS      2.7 ps      0 endpoints

The final database holds 10,342.5 um2 of standard cells in 13,532.8 um2 of
rows (76.4%, against 60.8% in the block).

Sign-off
--------

::

  SIGNOFF FAIL txc_compact (not signed off): 27 passed; failed: crossings, record; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: ... synth_cells=61027 die_area_um2=22016 core_area_um2=20748 cell_area_um2=10342 wire_length_um=4.6563e+05 power_mw=79.536 period_ns=1 setup_slack_ns=0.005276 hold_slack_ns=0.002713 ...
  fail synchroniser/u_front.g_port[*].u_read.u_write_pointer_sync.data_in: ... stage 1 of 2
    (u_front.g_port[0].u_read.u_write_pointer_sync.sync_meta[2]) must feed one flip-flop of its own
    clock and nothing else, and feeds scan_lockup_2, u_front.g_port[0].u_read.u_write_pointer_sync.data_out[2]

Every timing, electrical, clock, routing, DRC, LVS, grid, IR, power,
equivalence, bench, coverage and mutant check passed. Two failed:

- crossings: scan chain 0 leaves the core_clk tree at port 0's write pointer
  synchronizer first stage, so the lockup latch that the stitching puts
  there loads that stage. The stitching kept a synchronizer's first stage
  off the end of a chain but not off a tree crossing, and in the block no
  crossing fell on one. Commit ``7bad681`` swaps such a flop with the
  nearest plain flop of its tree and edge ahead of it. On the derivative
  the lockup then takes ``read_gray[2]`` instead, and the block's placed
  DEF with the change is identical to r40's. That run (r45) had not reached
  sign-off when this record was written.
- record: ``runs/signoff.csv`` holds no txc_compact rows. A run with
  ``--record`` writes them.

Both stand in ``tb/pending``.

.. list-table:: Sign-off figures, r43 against the block (r32)
   :header-rows: 1

   * - figure
     - txc (r32)
     - txc_compact (r43)
   * - func setup at SS / TT / FF
     - +18.8 / +21.7 / +16.6 ps
     - +6.8 / +7.3 / +5.3 ps
   * - func hold at SS / TT / FF
     - +40.6 / +21.2 / +6.0 ps
     - +41.2 / +21.7 / +2.7 ps
   * - shift setup at SS
     - +494.9 ps
     - +432.0 ps
   * - static drop VDD / VSS
     - 1.23% / 1.09%
     - 1.23% / 1.09%, worst at FIFO 2's macro
   * - power at TT (workload)
     - 80.0 mW
     - 79.5 mW
   * - wire length
     - 469,073 um
     - 465,630 um

Own checks
----------

Every own check passed on the r43 database: the floorplan check (72 of 72),
scan shift through all eight chains (12,825 flops, three lockup latches,
the two flops of release 1.1 among them), the four-state run (ID read
0x54584302), utilization 62.51% at 1.200:1, hold buffers 4.79% (4,856
cells, 495.6 um2), SLVT 2.17%, core_clk insertion 317.4 ps at SS with the
worst skew 58.3 ps on tap_b_clk at SS, latency 6 cycles (7 behind another
table operation), and the views (1,283 of 1,283 ports). The hand-off report
is ``r43_handoff_txc_compact.rpt`` and the layout picture ``r43_layout.png``
(``flow/picture.py build/txc_compact/8_final.def runs/r43_layout.png``).

Timing on paths through the memories, the power and the static drop rest on
the memories' typical-only views and are estimates. The drop sits at a FIFO
macro, whose power and straps the derivative shares with the block, so the
higher cell density did not raise it.
