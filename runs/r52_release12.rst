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
takes a lock (``build/route.lock``), since each route needs 21 to 25 GB of
the machine's 47 GB, so the five routes of a release run (the block, the
derivative, the ECO stage of each, and the 1.1 ECO) run one after another.
On this machine they add up to about 5.5 hours, and the whole run to about
8.5 hours, longer than the run could be kept going. The figures below are
what the run had reached when it was last read; see the status section.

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
     - its repair ended at 00:19, and its routing started when the derivative's ended, at about 01:45
     - 02:00 (its routing waited from 23:24 to 00:08, then took 5,788 s)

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

Release 1.0, txc
----------------

The block's ECO stage on its routed database read as in r47 before its
repair (func setup +16.1 ps, hold +5.8 ps, 18 slew, capacitance and fanout
violations) and made the same repair (1 cell added, 1 resized).

Status
------

At 02:32 UTC the derivative's sign-off command had passed 20 checks and
failed none; among them electrical (13 of 13 items) and the timing,
crossings, routing, DRC, LVS, grid, IR, power, equivalence, bench, coverage
and gate-level checks. Its clocks and mutants checks were still running.
The block's ECO stage was routing, and the 1.1 ECO had not started. This
record is brought up to date as the run goes on.
