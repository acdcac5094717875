# Outline and floorplan of txc_compact

# Outline
# The die may take at most 22,050 um2 at 1.2:1. With the block's 2.16 um margin, 487 rows and
# 2,922 sites give a die of 162.108 x 135.810 um (22,015.9 um2), and release 1.1's netlist
# (8,287.3 um2 of cells and 4,681.6 um2 of macros) fills 62.51% of that core.
set start_utilization 0.625
set core_aspect 1.2
set frozen_core_size {157.788 131.490}

# Macros
set fifo_edge_offset 4.0
set fifo_gap 2.0
set way_channel 38.0

# Placement
set place_density 0.75

# Pin edges of the ways
set way_pin_strip 3.0

# Slew margin of the electrical repair on the routed database
# The global-route stage's margin (route.tcl): in r47 the repair without a margin put one
# buffer on a scan_enable net of 93 SE pins that met the limit by the placement estimate,
# and 14 of them were up to 9 ps over the 0.32 ns limit at FF once extracted.
set eco_slew_margin 20

# Macro clock pins taken off slow clock leaves in the repair on the routed database
# Yes: in r47 a FIFO read clock pin of 25 fF at the end of a leaf left its registers' edges
# at up to 62.7 ps at TT (split_macro_clock_pins in flow/repair.tcl).
set eco_split_macro_clocks 1
