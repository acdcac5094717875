# Outline and floorplan of txc

# Outline
set start_utilization 0.53
set core_aspect 1.2

# Core size {width height} in um, fixed at RTL freeze, so that later netlists keep the outline
# The frozen RTL (commit 47ce3b7) gives 52.97% starting utilization at 1.199:1 with it.
set frozen_core_size {170.640 142.290}

# Macros
set fifo_edge_offset 4.0
set fifo_gap 2.0
set way_channel 38.0

# Placement
set place_density 0.62

# Pin edges of the ways
# Global placement leaves a strip along each way's pin edge free, for the routes into the pins
# and the hold buffers on them.
set way_pin_strip 3.0

# Slew margin of the electrical repair on the routed database
# None: the block's repair meets the limit once extracted (r32, r38).
set eco_slew_margin 0

# Macro clock pins taken off slow clock leaves in the repair on the routed database
# No: the block's leaves meet the clock edge bar once routed (r32, r38).
set eco_split_macro_clocks 0
