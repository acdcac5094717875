Repair before detailed routing, and the third sign-off run
==========================================================

Run r16 is ``make signoff THREADS=12 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``
at commit ``a3cc127``, in the build folder of r14. Its stages up to the
shift-mode hold repair (``5_hold.odb``) are r14's, which a clean clone of
``7d12f7c`` built from an empty folder: their inputs are unchanged by
content, so make did not run them again. From global routing on, the flow
of ``0b84449`` and ``a3cc127`` ran:

- before global routing, a register farther than 30 um from the driver of a
  clock net whose slowest edge at TT exceeds 50 ps (placement estimate)
  gets a BUFx4 of its own beside it;
- at global route, setup repair with a 10 ps margin, and hold repair with an
  8 ps margin and 20 ps more of hold uncertainty at the 18 macro clock pins;
- a second global-route session repairs hold in shift mode, leaving alone
  the nets of func paths with less than 150 ps of setup slack;
- the ECO stage on the routed database changes nothing that passes, and
  holds only register and clock-gate pins to the 60 ps clock edge bar.

The first pass of r16 ran at ``0b84449``; its ECO stage upsized the leaf
driver of a table way's clock pin (64.6 ps at TT, a macro pin that the
sign-off clock bar does not cover) and was stopped before it routed the
block again. ``a3cc127`` changed only that choice: global routing ran again
and gave byte-identical databases (``6_grt_func.odb`` and ``6_grt.odb``), so
the detailed route of the first pass stands.

Stages::

  far clock sinks   2 registers given a buffer: u_front.g_port[3].u_write.dw1[23] (67.0 um from its
                    tap_a_clk leaf driver) and u_front.g_port[4].u_write.capture_timestamp[0] (125.4 um, tap_b_clk)
  global route      no overflow, 75 s; core_clk -142.2 ps at 74 endpoints before repair, hold -1.0 ps
  func repair       262 buffers, 95 cells resized (83 by threshold flavor), 305 delay cells;
                    setup +7.6 ps, hold +8.1 ps (global-route parasitics, SS, TT and FF)
  shift repair      hold +8.1 ps before, 1 delay cell; 6,726 delay cells, 6.45% of cell area
  detail route      0 violations after five rounds (19,251, 2,396, 1,613, 30, 8, 0), 134 minutes,
                    peak 26.9 GB, beside the CI run r17 for its first 45 minutes
  ECO, before       func setup +19.7 ps, hold +4.2 ps; shift setup +319.6 ps, hold +4.2 ps
                    (extracted, SS, TT and FF); no slew, capacitance or fanout miss

The clock trees after global routing, SS, global-route parasitics::

  core_clk  392.8 .. 489.6 ps  skew 96.8   tap_a_clk 75.1  tap_b_clk 106.9  hclk 4.7

After the ECO stage (it found nothing to repair in either mode and routed
nothing), the final stage and the GDS, the sign-off command (1.6d,
``-j 6``) ran for 35 minutes:

.. list-table::
   :header-rows: 1

   * - check
     - result in r16
   * - slack
     - open: hold in shift mode -11.0 ps at FF (9 endpoints, 55.6 ps in
       all) and -0.7 ps at TT (1 endpoint), from the input pair_ready into
       the output queue's count and write_pointer. Setup passes in both
       modes (func +19.7 / +104.9 / +98.4 ps at SS / TT / FF), func hold
       passes (+32.6 / +18.2 / +4.2 ps), shift hold +22.1 ps at SS
   * - clocks
     - every item passes: the worst clock edge at TT is 47.6 ps (0 of
       12,850 pins over 60 ps, both modes); port skew core_clk 45.2 ps of
       50, tap_a_clk 70.1 of 100 (u_front.g_port[3].u_write.dw1[23]),
       tap_b_clk 68.4 of 100 (u_front.g_port[4].u_write.capture_timestamp[0])
   * - record
     - the run wrote ``runs/signoff.csv`` (16 figures)
   * - drc (258 rules), lvs, routing, electrical, crossings, equiv, rtl, gatesim, bench, coverage, mutants, design, size, structure, placement, grid, macros, ir, power, parasitics, corners, sdc, constrained, exceptions, goals
     - pass
   * - frozen, antenna, rebuilt, levels, faults
     - not applicable

The verdict was SIGNOFF FAIL, because the pending rows of clocks and record
had nothing left to hold open; those rows are removed, so the run reads
SIGNOFF OPEN on slack alone. Power 74.9 mW at TT on test=workload, IR drop
1.23% on VDD and 1.09% on VSS, 465,558 um of wire (362 um on M7), 711,688
vias. Power, IR drop and every path that touches a macro are estimates,
since the SRAM views are typical only.

The shift hold miss lies in the port budgets. The shift SDC places its
input and output delays at the clock pin that ``at_mean_arrival`` picks.
In the flow's OpenSTA sessions a clock gate whose SE is held at 1 passes no
clock edge, so the registers behind gates are left out of that choice:
reading r16's final database with sign-off's FF parasitics, the flow's
session picked u_back.u_table.update_valid at 285.0 ps (u_front.g_port[1].
u_prefetch.head_valid at 291.7 ps when the SDC is read before the
parasitics, as the flow's sessions do), and found +9.0 ps (+15.6 ps) on
pair_ready into count[1]. Sign-off clocks the gated registers and picked
u_back.u_table.g_memory[0].u_way.write_data[117] at 265.1 ps, 20 to 27 ps
earlier, which gives -11.0 ps. The flow's shift hold repair, at global
route and in the ECO stage, therefore saw +4.2 ps. Mending it needs hold
repair against the earlier reference (or a hold allowance on the shift-mode
input paths of that size) and, since it adds cells, another detailed route.

The two registers given their own clock buffer now sit at the end of their
long leaf wire behind that buffer: their edges are sharp, but they are
clocked about 70 ps after the mean of their trees' port registers, which
sets the skew of tap_a_clk and tap_b_clk in the own check (76.6 and 76.4 ps
at SS, against 80). Hanging such a register on the nearest leaf of its tree
would keep both low.

Own checks on r16's final database, by ``make signoff`` after the hand-off
views (LEF, netlist, Liberty and SPEF at SS, TT and FF, both SDC files); the
measures also ran beside the sign-off command, with the same results:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass: 8 of 8 chains shift 12,823 flops, 3 lockup latches
   * - four-state
     - pass: 11 control outputs known in 127 core cycles after reset
   * - utilization
     - pass: 53.32%, aspect 1.199
   * - hold-buffer area
     - pass: 6.45%, 6,727 delay cells, 686.5 um2 of 10,646.5 um2
   * - SLVT share
     - pass: 0%
   * - clock trees
     - fail: core_clk 378.4 to 472.4 ps, skew 94.0 ps at SS; 294.5 to
       371.8 ps, 77.3 ps at TT; 246.4 to 314.9 ps, 68.5 ps at FF.
       tap_a_clk 76.6 / 60.9 / 52.2 ps, tap_b_clk 76.4 / 66.2 / 59.8 ps,
       hclk 6.3 / 6.2 / 6.3 ps of skew at SS / TT / FF
   * - record-to-pair latency
     - pass: 6 cycles, 7 behind another table operation
