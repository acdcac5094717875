# Floorplan

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] plan.tcl]
set_thread_count $threads

# Read the netlist
read_views
read_verilog [stage_file 1_synth.v]
link_design $top_module

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Netlist: %.1f um2 of standard cells, %.1f um2 of macros" $cell_area $macro_area]

# Size the core
# The outline follows the netlist until it is frozen in plan.tcl.
if {[llength $frozen_core_size] == 2} {
  lassign $frozen_core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
  set core_width [expr {sqrt($core_area * $core_aspect)}]
  set core_height [expr {$core_width / $core_aspect}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site $place_site
source [file join $kit_dir openRoad make_tracks.tcl]

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.1f%%" \
  $core_width $core_height $die_ux $die_uy $utilization]

# Find the macros
set fifo_macros [macros_by_index $block $fifo_master 8]
set way_macros [macros_by_index $block $way_master 2]

# Snap a macro corner to the site grid in x and the macro grid in y
proc snap_x {x} {
  return [expr {$::core_lx + round(($x - $::core_lx) / $::site_width) * $::site_width}]
}
proc snap_y {y} {
  return [expr {floor($y / $::macro_y_grid + 1e-9) * $::macro_y_grid}]
}

# Place the FIFO columns
# Pins are on the left edge in R0, so the west column is mirrored to face its ingress logic.
set fifo_width [expr {[[$db findMaster $fifo_master] getWidth] / double($dbu)}]
set fifo_height [expr {[[$db findMaster $fifo_master] getHeight] / double($dbu)}]
# Stack each column with a gap narrower than two halos, so that no row runs between the macros,
# and keep every macro on the y grid.
set fifo_pitch [expr {ceil(($fifo_height + $fifo_gap) / $macro_y_grid) * $macro_y_grid}]
set column_height [expr {3 * $fifo_pitch + $fifo_height}]
if {$column_height > $core_height} {
  error "the core is too short for four FIFO macros in a column"
}
set column_bottom [snap_y [expr {($core_ly + $core_uy - $column_height) / 2.0}]]
set west_x [snap_x [expr {$core_lx + $fifo_edge_offset}]]
set east_x [snap_x [expr {$core_ux - $fifo_edge_offset - $fifo_width}]]
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$column_bottom + (3 - $row) * $fifo_pitch}]
  place_macro -macro_name [[lindex $fifo_macros $row] getName] -location [list $west_x $y] -orientation MY
  place_macro -macro_name [[lindex $fifo_macros [expr {$row + 4}]] getName] -location [list $east_x $y] -orientation R0
  set band($row) [list $y [expr {$y + $fifo_height}]]
  set band([expr {$row + 4}]) $band($row)
}

# Place the table ways against the north edge
# Way 0 faces east and way 1 faces west, across the channel that holds the compare.
set way_width [expr {[[$db findMaster $way_master] getWidth] / double($dbu)}]
set way_height [expr {[[$db findMaster $way_master] getHeight] / double($dbu)}]
set center_x [expr {($core_lx + $core_ux) / 2.0}]
set way_y [snap_y [expr {$core_uy - $way_height}]]
set way0_x [snap_x [expr {$center_x - $way_channel / 2.0 - $way_width}]]
set way1_x [snap_x [expr {$center_x + $way_channel / 2.0}]]
place_macro -macro_name [[lindex $way_macros 0] getName] -location [list $way0_x $way_y] -orientation MY
place_macro -macro_name [[lindex $way_macros 1] getName] -location [list $way1_x $way_y] -orientation R0

foreach inst [concat $fifo_macros $way_macros] {
  set box [$inst getBBox]
  puts [format "Macro %-40s %-3s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Clear the side channels
# The 4 um strip between the core edge and each FIFO column carries the capture pins on M6.
# Cells there would sit behind the macros from their logic, so the strip gets no rows and a
# blockage.
set channel_bottom [expr {$core_ly + floor(([lindex $band(3) 0] - $macro_halo - $core_ly) / $row_height) * $row_height}]
set channel_top [expr {$core_ly + ceil(([lindex $band(0) 1] + $macro_halo - $core_ly) / $row_height) * $row_height}]
set side_channels [list \
  [list $core_lx $channel_bottom $west_x $channel_top] \
  [list [expr {$east_x + $fifo_width}] $channel_bottom $core_ux $channel_top]]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach channel $side_channels {
  create_blockage -region $channel
  lassign [lmap value $channel {expr {round($value * $dbu)}}] x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      odb::dbRow_destroy $row
    }
  }
}

# Assign pins to their edges
# Each capture port lies in the band of its own FIFO macro, in bit order.
proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary -decreasing $names]
}
for {set port 0} {$port < 8} {incr port} {
  set side [expr {$port < 4 ? "left" : "right"}]
  set names [concat [port_names "^cap${port}_valid\$"] [port_names "^cap${port}_null\$"] \
    [port_names "^cap${port}_header"] [port_names "^cap${port}_timestamp"]]
  lassign $band($port) y_low y_high
  set_io_pin_constraint -region $side:[expr {$y_low + 0.5}]-[expr {$y_high - 0.5}] -pin_names $names -group -order
}
set center_y [expr {($core_ly + $core_uy) / 2.0}]
set_io_pin_constraint -region left:[expr {$center_y - 2}]-[expr {$center_y + 2}] \
  -pin_names [port_names {^tap_a_}]
set_io_pin_constraint -region right:[expr {$center_y - 2}]-[expr {$center_y + 2}] \
  -pin_names [port_names {^tap_b_}]
set_io_pin_constraint -region top:[expr {$center_x - $way_channel / 2.0}]-[expr {$center_x + $way_channel / 2.0}] \
  -pin_names [port_names {^pair_}]

# Put the core clock at the west end of the south edge, beside the FIFO column
set south_start [expr {$west_x + $fifo_width + $macro_halo}]
set south_end [expr {$east_x - $macro_halo}]
set_io_pin_constraint -region bottom:$south_start-[expr {$south_start + 4}] \
  -pin_names [port_names {^core_(clk|rst_n)$}]
set ahb_start [expr {$core_lx + 0.25 * $core_width}]
set_io_pin_constraint -region bottom:$ahb_start-[expr {$ahb_start + 0.25 * $core_width}] \
  -pin_names [port_names {^h(clk|resetn|sel|addr|trans|write|size|wdata|ready|readyout|rdata|resp)}]
set_io_pin_constraint -region bottom:[expr {$south_end - 0.15 * $core_width}]-$south_end \
  -pin_names [port_names {^scan_}]

place_pins -hor_layers $side_pin_layer -ver_layers $end_pin_layer -min_distance 2 -min_distance_in_tracks

# Insert taps
# The kit's tap script cuts the rows around each macro with the halo and caps every row end.
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source [file join $kit_dir openRoad tapcell.tcl]

# Keep the ways' pin edges clear in global placement
# The blockages are soft, so that legalization and repair may still use the strip. They come
# after the taps, because the row cutting would treat them as keep-outs.
foreach x [list [expr {$way0_x + $way_width + $macro_halo}] [expr {$way1_x - $macro_halo - $way_pin_strip}]] {
  create_blockage -region [list $x [expr {$way_y - $macro_halo}] [expr {$x + $way_pin_strip}] $core_uy] -soft
}

# Report rows that carry no tap
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
set untapped 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$row_box yMin]]} {
    foreach x [dict get $taps_by_row [$row_box yMin]] {
      if {$x >= [$row_box xMin] && $x < [$row_box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    incr untapped
  }
}
puts "Rows without a tap: $untapped of [llength [$block getRows]]"

# Replace flops with scan flops
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage, and each DFFLQN of the
# falling-edge capture registers the SDFL. SE goes to scan_enable, and SI is left for stitching
# after placement. The reset synchronizers use DFFASRHQN, which has no scan twin, so they stay
# off the chains.
set scan_enable_net [[$block findBTerm scan_enable] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $cell -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $cell"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr replaced
}
puts "Scan flops: $replaced"

# Report flops left without a scan twin
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFF} $cell] && ![regexp {^DFFASRHQN} $cell]} {
    puts "Warning: [$inst getName] ($cell) has no scan twin"
  }
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Record the floorplan
set report [open [file join $reports_dir floorplan.rpt] w]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_ux $die_uy]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "start_utilization_pct %.2f" $utilization]
puts $report "scan_flops $replaced"
close $report

write_db [stage_file 2_floorplan.odb]
