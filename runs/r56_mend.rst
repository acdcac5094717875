Mended RTL: layout of the block and the derivative, and a global-route fault
=============================================================================

Run r56 takes the mended RTL with its 12-bit merge reference through the
block's flow on 14 threads (``make gds THREADS=14``) and the compact
derivative's flow on 4 threads to the shift hold repair and on 8 from global
routing (``make compact-gds COMPACT_THREADS=8``, niced, in a second clone
with a copy of that build folder), from a clean clone with an empty build
folder. The stages up to the shift hold repair ran at commit ``c390e05``;
global routing and the later stages ran at ``d5fbab7``, whose only flow
change is in the global-route stage, so the earlier stages' inputs are the
same. The block reached its
final database and GDS, and the derivative global routing. The sign-off
command, the views, the own checks and the 1.1 ECO were not run on either
level.

The floorplan check passed 72 of 72 on both levels:

::

  txc          cell_area_um2 8294.7  macro_area_um2 4681.6  start_utilization_pct 53.44
  txc_compact  cell_area_um2 8387.8  macro_area_um2 4681.6  start_utilization_pct 62.99

At ``c390e05`` the derivative's global-route stage stopped in the
incremental reroute after its func-mode repair:

::

  [INFO GRT-0009] rerouting 29765 nets.
  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (58, 162) usage=65534 limit=3300

A usage of 65534 is a count that wrapped below zero inside the router,
a fault of the tool's incremental reroute rather than of the design
(the same stage of r54 and r52 passed). Commit ``d5fbab7`` catches
GRT-0228 and GRT-0229 at both incremental reroutes of the stage and then
routes every net again with the first global route's settings. The
derivative took that path (``incremental global route failed (GRT-0228),
routing every net again``, 70,774 nets, no congested gcell), and the block
did not: its global-route figures at ``d5fbab7`` equal those at
``c390e05``.

.. list-table:: Timing before detailed routing, core_clk, func mode (SS, TT and FF)
   :header-rows: 1

   * - stage
     - txc, r52
     - txc, r56
     - txc_compact, r52
     - txc_compact, r56
   * - placement, ideal clocks, WNS
     - -1.7 ps
     - +29.5 ps
     - +64.6 ps
     - +26.7 ps
   * - after the clock trees, setup / hold WNS
     - +3.9 / +12.6 ps
     - -1.8 / +4.9 ps
     - +4.6 / +8.7 ps
     - +1.0 / +11.8 ps
   * - after global-route repair, setup / hold WNS of all clocks
     - +8.8 / +9.4 ps
     - +0.8 / +5.5 ps
     - +4.6 / +4.4 ps
     - -16.8 / +8.7 ps
   * - hold buffers after the global-route stage
     - 4.63%
     - 4.80%
     - 4.78%
     - 4.80%

The derivative's worst path after its global-route repair runs from the
core reset synchronizer through a chain of six placement buffers to port
4's write pointer synchronizer's first flop: -16.8 ps at SS. The hold
repair had put a delay cell of 113 to 129 ps at SS (``hold10464``) after
the NOR that joins the reset to the pointer bit, for the pointer's own
crossing from tap_b_clk (two more delay cells stand before the NOR), so
the reset path carries it too. The ECO stage repairs small setup misses on the
extracted routes, and whether this one closes there is not yet known.

The block's detailed route ended with 0 violations after 3,001 s. On its
extracted routes before the ECO stage's repair, func setup was -3.2 ps
(TNS -6.9 ps, 3 endpoints, all enables of one table group's clock gate
copies, from ``u_back.u_table.apply_set[0]``) and hold +4.5 ps at SS, TT and
FF, with no slew, capacitance or fanout violation; r52's block had +16.1 ps
and 18 electrical violations there. Shift setup was +477.9 ps and hold
+4.5 ps. The func repair upsized three clock drivers and resized four
cells, with no cell added, and changed nine nets, so the stage routes every
signal net again.

::

  func  before setup WNS     -3.2 ps  TNS       -6.9 ps      3 endpoints  hold WNS      4.5 ps      0 endpoints
  func  before 0 slew, capacitance and fanout violations
  func  clock edges: 3 drivers upsized, 0 already the largest
  func  repair: 0 cells added, 0 of them delay cells, 4 resized
  shift repair: 13 cells added, 13 of them delay cells, 0 resized
  detailed route: 0 violations, 0 nets without routes, 2919 s, 69795 nets routed again from their global routes
  func  after  setup WNS     -0.6 ps  TNS       -1.1 ps      2 endpoints  hold WNS      4.6 ps      0 endpoints
  func  after  4 slew, capacitance and fanout violations
  after: hold buffers 4943, 504.4 um2, 4.82% of 10472.6 um2 standard-cell area (limit 8%)
  shift after  setup WNS    479.5 ps  TNS        0.0 ps      0 endpoints  hold WNS      4.6 ps      0 endpoints

After the reroute of the ECO stage (4,203 s in all) the block missed setup
by 0.6 ps at two other enables of the same kind (group 1's gate copies 8
and 9, from ``u_back.u_table.apply_valid``), and four slew, capacitance or
fanout violations appeared that the stage's report does not itemize. The
final stage then made the final database (68,381 logic cells, 10,472.6 um2,
check_placement clean) and the GDS, whose picture is ``r56_layout.png``. These are the ECO stage's own figures
on its extraction; the sign-off command, which would judge slack and
electrical on its own, was not run. The table's clock gate enables are the
paths that limited release 1.2's derivative before its ECO stage as well,
so the merge change is not on the failing paths, but the stage's single
repair round no longer leaves margin for its own reroute on this netlist.

The derivative's detailed route ran niced beside the block's, and read
21,486 violations after its first round. It was stopped there, because the
two routes and the block's ECO stage together left 3 GB of 47 free.

The CI run r57 of commit ``d5fbab7`` (clean clone, HOME emptied, ``bash
.ci/run``) ran beside r56: 7 passed, 0 failed, in 63 minutes.
