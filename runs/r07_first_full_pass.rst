First full pass
===============

Run r07 is the first pass of the frozen RTL (commit ``47ce3b7``) through the
whole flow of record, at ``PREFETCH_DEPTH`` 2. Synthesis gave 60,783 cells
(8,180.1 um2 of standard cells and 4,681.6 um2 of macros), and the
floorplan 170.640 x 142.290 um at 52.97% with 12,534 scan flops in eight
chains of 1,566 or 1,567 flops and three lockup latches. The placement is
that of r06b, made by the placement script of ``435c534`` from the same
power-grid database; the clean-clone CI run r08 placed the same netlist
into a database identical by checksum. Later stages ran with the scripts of
the commit named at each.

Placement, SS, ideal clocks, placement parasitics::

  core_clk    WNS    -7.2 ps   TNS      -7.2 ps
  tap_a_clk   WNS   -66.4 ps   TNS  -18849.5 ps
  tap_b_clk   WNS   -70.3 ps   TNS  -19914.9 ps
  hclk        WNS  +641.6 ps

Clock trees and hold repair (``0bf7c0f``)
-----------------------------------------

The tree has 76 clock gates on core_clk, upsized by fanout, and a 137 um
trunk from the mux at the southwest pin to the core centre. After setup
repair and hold repair at SS, TT and FF in func mode (placement
parasitics)::

  core_clk   setup WNS   -4.3 ps  TNS   -8.7 ps  hold WNS   +7.0 ps
  tap_a_clk  setup WNS +110.5 ps                 hold WNS  +13.9 ps
  tap_b_clk  setup WNS +104.2 ps                 hold WNS  +13.5 ps
  hclk       setup WNS +465.8 ps                 hold WNS  +15.3 ps
  hold buffers 6188, 630.5 um2, 5.97% of 10567.3 um2 standard-cell area

The capture inputs that miss at placement pass once the tap trees add their
insertion delay. Insertion and skew of each tree, one corner loaded in each
session (``make cts``, register and macro clock pins other than the FIFO
write clocks)::

  SS  core_clk  387.2 .. 541.2 ps  skew 154.0   tap_a_clk 214.3 .. 245.2  skew 31.0
      tap_b_clk 205.4 .. 229.0     skew  23.7   hclk      106.3 .. 109.4  skew  3.1
  TT  core_clk  298.6 .. 427.9     skew 129.4   tap_a 28.6  tap_b 22.8  hclk 3.5
  FF  core_clk  248.0 .. 364.7     skew 116.7   tap_a 27.3  tap_b 22.3  hclk 3.9

The core tree misses 350 ps and 80 ps at every corner; with the set flops
spread over the core (no array) its skew is 154 ps against 101 ps in r06a.
The shift-mode stage found 246 endpoints down to -319.6 ps, nearly all scan
links between trees and from scan_in, and took them to +14.1 ps with 913
delay cells. Hold buffers then stand at 7,101 cells, 723.7 um2, 6.79% of
cell area.

Global routing (``6f6f95d``)
----------------------------

Ten congestion rounds took 10 minutes 53 seconds and left an overflow of 19
(M4 7, M6 9, one each on M2, M5 and M7) with 889,944 um of wire. On
global-route parasitics at SS and FF::

  core_clk   setup WNS -676.8 ps  TNS -25222.7 ps  hold WNS -182.1 ps
  tap_a_clk  setup WNS +110.4 ps                   hold WNS  +11.5 ps
  tap_b_clk  setup WNS +106.8 ps                   hold WNS  +12.7 ps
  hclk       setup WNS +376.0 ps                   hold WNS  +15.5 ps

Hold repair after global routing (``6bc547d``) found 1,116 endpoints and
inserted its cells, but the incremental route that must follow stopped with
GRT-0232 (routing congestion too high), with and without
``-allow_congestion``. The flow therefore leaves these hold misses for an
ECO on the routed database, and setup misses of more than 100 ps for an
earlier stage.

The worst setup paths are the table's set-state read, as in r04. The one
hot select bit of a set, its AND with the set's flops and the OR trees
cross the core to the read registers in the channel, and on global routes
single wires of the tree cost up to 623 ps (an INVx1 on a long wire) and
146 ps (into ``read_valid``)::

  u_back.u_table.operation_select[180]/QN      512.0
  place5109/Y (BUFx5)                           574.7
  _101587_/Y (INVx1)                           1198.2   (+623.5)
  place3723/Y (BUFx2)                          1320.3
  _104266_/Y (AO221x1)                         1432.2
  place3453/Y (BUFx6f)                         1471.9
  _104273_/Y (OR5x1)                           1621.3
  _104283_/Y (OR4x1)                           1716.5
  _104321_/Y (OR4x1)                           1798.5
  place2890/Y (BUFx6f)                         1842.6
  u_back.u_table.read_valid[0]/D               1988.4   slack -676.8

Of the 325 failing setup endpoints of core_clk, 228 lie in the table (state
flops, one-hot select bits, read registers, group clock gates and the
ways' enables) and 58 are first stages of synchronizers, whose paths were
not read further.
The hold misses are scan links between table flops behind different group
gates, whose clock arrivals part once the clock nets are routed globally
(GRT-0273 dropped the non-default rule of three gated clock nets).

The set-state read needs locality that placement alone did not give: the
array of r06a made it local but did not route globally, and the spread
placement routes but leaves the read across the core. Either the array
needs room for its routes (a lower local density) or the read needs a
register stage near the sets, which the table's two-cycle operation does
not leave without reading the set one cycle earlier, from the input
queue's head.

Detailed routing (``6f6f95d``)
------------------------------

The router ran with 12 threads. Its first round took 44 minutes 54 seconds (8 h 19 min of CPU, 25.5 GB at its peak)
and ended with 33,074 violations on 740,573 um of wire and 903,188 vias::

  Viol/Layer     M1    M2    V2    M3    V3    M4    V4    M5    V5    M6
  CutSpcTbl       0     0     0     0   496     0   475     0    55     0
  EOL             0  1334     0   606     0   344     0    42     0     2
  Metal Spacing 152   737     0  2188     0   777     0   256     0    19
  Recheck         7  3602     0  2886     0  1133     0   464     0   169
  Short           0  2839   173  1354    40   658    79   379    15   115
  eolKeepOut      0  7716     0  1990     0  1622     0   249     0     9

The run was stopped early in the second round, so it left no routed
database. Nearly all violations sit on M2 and
M3, where global routing had used 44.8% and 57.8% of the derated capacity
with one flat adjustment of 25% on every layer. The next pass should keep
more of M2 and M3 free in global routing (a larger adjustment on the lower
layers than on M4 to M7) and bring the set-state read together, before
detailed routing is started again.

A global route of the same database (``5_hold.odb``) with adjustments of
45% on M2, 35% on M3 and 15% on M4 to M7 (trial r07g, scripts as
``6f6f95d`` otherwise) took 14 minutes 43 seconds and moved demand off the
lower layers (M2 from 229,156 to 166,134, M3 from 419,510 to 354,404),
with an overflow of 11 against 19. On its parasitics core_clk setup was
-428.4 ps (TNS -15.9 ns) against -676.8 ps, and hold -191.8 ps. These
adjustments are the flow's setting from commit ``077822e`` on; detailed
routing has not been run on them yet.
