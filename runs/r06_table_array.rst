Table state array and grouped clock gates
=========================================

Run r06 took the netlist with the table's state gated by groups of 16 sets
(commit ``83ce9d2``, with the AHB reset change ``47ce3b7``) through
placement, the clock tree, hold repair in both modes and global routing, in
two placements that differ only in the table state array (``d86d961``), and
a third clock tree on the first. Both placements
keep a 3 um strip along each way's pin edge clear in global placement and
place with routability on. Synthesis gave 60,783 cells (8,180 um2 of
standard cells); the outline is 170.640 x 142.290 um at 52.97%.

Placement, SS, ideal clocks::

                         core_clk   tap_a_clk  tap_b_clk  hclk
  r06a, with the array     +23.2      -67.5      -71.4    +682.7
  r06b, without it          -7.2      -66.4      -70.3    +641.6

Clock tree
----------

Grouping the 256 set gates into 16 left 76 clock gates on core_clk, against
308 in r04. The core tree of r06a reaches its register and macro clock pins
between 384.9 and 486.1 ps at SS (skew 101.2 ps), against 415.8 to 542.6 ps
(126.8 ps) in r04. The tap trees have 21.2 and 19.3 ps of skew, hclk 4.6 ps.
The tree builder still builds one tree to the gates and one below each, and
delays the ungated registers by a chain of six BUFx24 (about 140 ps) to
match the gated branches, which sets the insertion delay.

A third attempt built the tree with ``-no_insertion_delay`` (r06c, same
placement as r06a). Without the balancing, the core tree spread from 283.3
to 532.6 ps (249.3 ps of skew) and the tap trees to about 100 ps, so it was
dropped. The core tree's insertion and skew stay open in
``signoff/pending`` after these three attempts.

After the tree r06a had core_clk -6.4 ps setup with placement parasitics.
Hold repair at SS, TT and FF in func mode inserted 5,215 delay cells
(5.12% of cell area). The shift-mode stage (``flow/hold.tcl``) found 231
endpoints down to -359.7 ps, mostly scan links between trees, and took them
to +12.2 ps with 883 more cells, for 5.93% of cell area in all.

Global routing
--------------

r06b, routed with ten congestion rounds, left an overflow of 30 (22 on
M6) in 25 gcells after 22 minutes, against 283 in r04. Its set flops still
spread over the core, and on global-route parasitics core_clk missed by
283.9 ps, on the gate enables of the table groups (the current epoch
reaches every set through a buffer tree and a stale compare before the OR
of 16 set enables), with 217 of the failing endpoints on the one-hot select.
Hold missed by up to 151 ps on scan links inside the table, where one
group's clock arrived 280 ps after another's.

The global route of r06a ran fifty congestion rounds for an hour, then
dropped the non-default rules of the clock nets and began fifty more
(GRT-0273), and was stopped. A second try with ten rounds was again four
minutes a round after nearly twenty minutes and had restarted its rounds in
the same way when it was stopped. The array packs the set flops and their
logic, the read trees and the group clock trees into about 4,900 um2, and
global routing could not spread that demand. The array was dropped
(``435c534``), and the flow now stops global routing at ten rounds and
repairs hold after it whatever the setup slack.

Placement r06b, made by the placement script of ``435c534`` from the same
power-grid database (identical by checksum), is the placement of the first
full pass, r07.
