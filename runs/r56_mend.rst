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
same. When this record was written, both
levels were in detailed routing, and the 1.1 ECO, the sign-off command and
the own checks had not been run on either.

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
   * - after global-route repair, setup / hold WNS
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
core reset synchronizer through a chain of six placement buffers to a FIFO
pointer synchronizer's first flop, where the hold repair had put a 129 ps
delay cell (``hold10464``): -16.8 ps at SS. The ECO stage repairs small
setup misses on the extracted routes, and whether this one closes there is
not yet known.

The CI run r57 of commit ``d5fbab7`` (clean clone, HOME emptied, ``bash
.ci/run``) ran beside r56: 7 passed, 0 failed, in 63 minutes.
