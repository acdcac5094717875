Compact derivative: first trial of the outline to global routing
================================================================

Run r41 takes the compact derivative ``txc_compact`` from release 1.1's
netlist through floorplan, power grid, placement with scan stitching, the
clock trees, shift-mode hold repair and global routing with its repairs, in
the main checkout at commit ``72c6ca4`` (``make compact-grt``). Placement,
the clock trees and global routing ran on three threads. The placement was
repeated on eight threads at the same commit, and in the CI run r42 on four,
and all three placed DEFs are identical, so the later stages were not run
again. The run was to decide whether the outline of the plan
(``doc/plan.rst``, section Release 1.2 compact derivative) holds the macros,
the side pins and the cells before any detailed routing.

The floorplan stage placed all ten macros, cut no row without a tap (0 of
1,141 rows) and placed every pin. The floorplan check passed 72 of 72,
among them the starting utilization of 62.51%, the aspect of 1.200, the die
area of 22,015.9 um2 against its limit of 22,050, every capture pin in the
band of its FIFO on M6, and eight chains of 1,603 or 1,604 scan flops.

::

  core_um 157.788 131.490
  die_um 162.108 135.810
  cell_area_um2 8287.3
  macro_area_um2 4681.6
  start_utilization_pct 62.51
  scan_flops 12825

Global placement raised its target density from 0.75 to 0.77 in its
timing-driven passes (0.61 in the block). The layout picture shows the cells
spread evenly over every row, with no gap other than the keep-outs.

.. list-table:: Block (r40, from the same scripts) against the derivative (r41), SS, func mode
   :header-rows: 1

   * - stage
     - txc
     - txc_compact
   * - placement, ideal clocks: core_clk WNS
     - +64.6 ps
     - -1.7 ps
   * - after the clock trees (SS, TT, FF): core_clk setup / hold WNS
     - +3.9 / +12.6 ps
     - +4.6 / +8.7 ps
   * - global route: congested gcells, wire length
     - 0, 582,619 um
     - 0, 575,555 um
   * - global route: usage of M2 / M3 / M4 / M5 / M6
     - 46.3 / 48.8 / 28.3 / 14.9 / 12.4%
     - 47.8 / 53.5 / 33.4 / 22.8 / 17.3%
   * - after global-route repair: core_clk setup / hold WNS
     - +8.8 / +9.4 ps
     - +2.6 / +2.8 ps
   * - after global-route repair: shift setup / hold WNS
     - +458.4 / +9.4 ps
     - +415.1 / +8.1 ps
   * - hold buffers after global routing
     - 4.63% (4,702 cells)
     - 4.79% (4,855 cells)

The derivative routes globally with no overflow on any layer, and its
repairs meet setup and hold at SS, TT and FF with global-route parasitics.
It is tighter than the block at every stage: about 6 ps less setup and 7 ps
less hold slack after global routing, and more use of M3 to M6, as the
plan expects from the higher density. The floorplan was kept, and the
derivative went on to detailed routing (r43). Timing on paths through the
memories rests on their typical-only views and is an estimate. Neither the
detailed routes nor extracted parasitics were part of this run.
