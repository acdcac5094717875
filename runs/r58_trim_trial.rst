Threshold trim on r56's database
================================

Run r58 reads the block's database after r56's ECO stage (``7_eco.odb``
and its extraction ``7_eco.spef``, commit ``d5fbab7``) in a folder of its
own and first lists its misses, then runs the new trim stage
(``flow/trim.tcl`` of commit ``82dbc44``, both steps, 4 threads) on it.

The misses after r56's ECO stage, func mode, SS, TT and FF:

::

  u_front.g_port[3].u_prefetch.g_slot[1].u_slot_gate.u_icg_copy19/SE  320.00  323.87   -3.87 (VIOLATED)
  u_front.g_port[1].u_prefetch.g_slot[0].u_slot_gate.u_icg_copy26/SE  320.00  323.67   -3.67 (VIOLATED)
  u_front.g_port[1].u_prefetch.g_slot[1].u_slot_gate.u_icg_copy21/SE  320.00  322.94   -2.94 (VIOLATED)
  u_front.g_port[3].u_prefetch.g_slot[0].u_slot_gate.u_icg_copy20/SE  320.00  321.52   -1.52 (VIOLATED)

The four electrical violations are max slew at SS on the test enables of
four prefetch-slot clock gate copies, all on one scan_enable net driven by
``wire11588``, a BUFx24 that the global-route stage's slew repair put on
the long wire. Before the ECO stage's reroute every one of these pins met
the limit, so the stage had nothing to repair there, since its electrical
repair ran only on violations. The setup misses are the table's group 1
clock gate copies 8 (-0.6 ps) and 9 (-0.4 ps), from
``u_back.u_table.apply_valid`` through an AND5x1 of 181.7 ps; both had
+3.1 and +3.2 ps before the reroute.

A first try, which also swapped the driver of each slew violator, took
``wire11588`` to BUFx24 LVT and left all four pins over the limit: the slew
there comes from the wire, not the driver. It also swapped a cell of
another clock's worst path, because ``find_timing_paths`` lists one path a
group and the first is not the worst. The stage as committed reports
electrical misses only and sorts the paths by slack:

::

  func  before setup WNS     -0.6 ps  TNS       -1.1 ps      2 endpoints  hold WNS      4.6 ps      0 endpoints  4 slew, capacitance and fanout violations
  func  after  setup WNS      4.2 ps  TNS        0.0 ps      0 endpoints  hold WNS      4.6 ps      0 endpoints  4 slew, capacitance and fanout violations
  func  swaps: 1 cells to LVT, setup met
  func  hold WNS 4.6 ps before the swaps, 4.6 ps after
  func  swapped _070874_ to AND5x1_ASAP7_75t_L
  func: 319 s
  shift after  setup WNS    479.5 ps  TNS        0.0 ps      0 endpoints  hold WNS      4.6 ps      0 endpoints  4 slew, capacitance and fanout violations
  shift: 235 s

One swap took func setup from -0.6 to +4.2 ps without changing a wire. The
slew misses need a buffer and new wires, which is why the ECO stage of
``82dbc44`` repairs slew with a 20% margin before its reroute, and setup to
10 ps, rather than only where a limit is broken. The trimmed database of
this run is not used further: r59 runs the ECO stage again on r56's routed
database with those margins.
