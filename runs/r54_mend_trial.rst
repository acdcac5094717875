Mended RTL: first layout trial, over the floorplan's utilization
=================================================================

Run r54 took the mended RTL of commit ``dac0278`` (merge order by distance
after a reference, and the quad FIFO reset handshake) through the block's
flow on 11 threads (``make gds THREADS=11``) and the compact derivative's
flow to global routing on 4 (``make compact-grt COMPACT_THREADS=4``), from
a clean clone with an empty build folder. The derivative's detailed routing
was then started on 8 threads from a copy of that build folder at the same
RTL (r55, ``make compact-gds``, niced). Both detailed routes were stopped
after about an hour, in their third and first rounds, once the floorplan
check had shown the block's netlist over its utilization.

The mend's reference was a 32-bit register, and each head's distance a
32-bit difference. The block's netlist grew by 1,541 cells and 170 um2 of
cell area over release 1.0's, and filled 54.02% of the frozen core:

::

  cell_area_um2 8433.6
  macro_area_um2 4681.6
  start_utilization_pct 54.02
  FAIL  starting utilization: 54.02% (8434 um2 of cells and 4682 um2 of macros in 170.64 x 142.29 um)
  71 passed, 1 failed

The floorplan check holds the netlist to the plan's 53% within one point
(``scripts/check_floorplan``), so the block and CI would fail. The near
and far classes of the merge need the reference only to within its lag, so
commit ``c390e05`` keeps bits 31:20 of the reference and forms 12-bit
distances. The reference then lies 2^20 to 2^21 ns behind the merged
records, and the order stays total and exact within each class. The bench
gave the same expected pairs, and every run passed. In r56 the block's
netlist fills 53.44% and the derivative's 62.99%.

The trial's timing before detailed routing, against r52's of release 1.0
and 1.2 (SS, TT and FF, func mode, core_clk):

.. list-table::
   :header-rows: 1

   * - stage
     - txc, r52
     - txc, r54
     - txc_compact, r52
     - txc_compact, r54
   * - placement, ideal clocks, WNS
     - -1.7 ps
     - -3.5 ps
     - +64.6 ps
     - +51.0 ps
   * - after the clock trees, setup WNS
     - +3.9 ps
     - +1.1 ps
     - +4.6 ps
     - -2.5 ps
   * - after global-route repair, setup WNS
     - +8.8 ps
     - +1.1 ps
     - +4.6 ps
     - -7.5 ps

At the derivative's global route the worst path was a table clock gate's
enable (-7.5 ps), the kind that limited release 1.2 before its ECO stage,
and the merge loop to a prefetch head gate came next (-3.6 ps). The
placement report showed the reference register's bits driving eight
distance differences each through a buffer. Detailed routing and sign-off
of this RTL were not run.
