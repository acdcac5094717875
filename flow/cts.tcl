# Clock tree synthesis

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
set_thread_count $threads

# Load every corner, so that hold repair sees each of them
read_views {SS TT FF}
read_db [stage_file 4_place.odb]
read_sdc $sdc_func
source [file join $kit_dir setRC.tcl]
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_ports {core_clk tap_a_clk tap_b_clk hclk}

# Find the scan clock mux that a clock port feeds
proc clock_mux {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^AO22} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no clock mux found on $port"
}

# Move each clock mux beside its pin
# The placer may pull a mux towards its sinks (the tap_b_clk mux lands far from the east
# edge), and the tree then starts away from the edge that its pin is on.
foreach port $clock_ports {
  set mux [clock_mux $port]
  set pin [[$block findBTerm $port] getBBox]
  set master [$mux getMaster]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  set mux_of($port) $mux
}
detailed_placement
foreach port $clock_ports {
  set location [$mux_of($port) getLocation]
  puts [format "Clock mux of %s at (%.1f, %.1f)" $port \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

# Take the macro clock pins off their trees
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the
# registers. They are hung on leaves of the register tree once it is built. Only pins
# on an ungated root net are moved.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set root [clock_root $iterm]
    if {$root in $clock_ports && [$iterm getNet] eq [[$mux_of($root) findITerm Y] getNet]} {
      lappend macro_clock_pins [list $iterm $root]
      $iterm disconnect
    }
  }
}
puts "Disconnected [llength $macro_clock_pins] macro clock pins"

# Upsize the clock gates by their fanout
# An ICGx1 takes about 90 ps to drive the root buffer of its gated branch at SS, which
# puts gated registers far behind the rest of the tree.
set small_gate_master [$db findMaster ICGx2_ASAP7_75t_L]
set large_gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set resized_gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set fanout [expr {[llength [$gated_net getITerms]] - 1}]
  $inst swapMaster [expr {$fanout >= 32 ? $large_gate_master : $small_gate_master}]
  incr resized_gates
}
puts "Resized $resized_gates clock gates"

# Build the core clock trunk
# A driver beside the mux feeds one wire, at double width and spacing, to a buffer at the
# core centre, and the tree is built below that buffer. Flops near the southwest corner
# are then clocked no earlier than the rest.
set root_master [$db findMaster $clock_root_buffer]
set root_net [[$mux_of(core_clk) findITerm Y] getNet]
set centre_net [odb::dbNet_create $block core_clk_centre]
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $centre_net
  }
}
set trunk_net [odb::dbNet_create $block core_clk_trunk]
set trunk_driver [odb::dbInst_create $block $root_master core_clk_trunk_driver]
[$trunk_driver findITerm A] connect $root_net
[$trunk_driver findITerm Y] connect $trunk_net
set trunk_end [odb::dbInst_create $block $root_master core_clk_trunk_end]
[$trunk_end findITerm A] connect $trunk_net
[$trunk_end findITerm Y] connect $centre_net
foreach net [list $root_net $trunk_net $centre_net] {
  $net setSigType CLOCK
}

# Place the trunk ends
set mux_box [$mux_of(core_clk) getBBox]
$trunk_driver setLocation [$mux_box xMax] [$mux_box yMin]
$trunk_driver setPlacementStatus PLACED
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
$trunk_end setLocation [expr {$centre_x - [$root_master getWidth] / 2}] [expr {$centre_y - [$root_master getHeight] / 2}]
$trunk_end setPlacementStatus PLACED
detailed_placement
lassign [$trunk_driver getLocation] x1 y1
lassign [$trunk_end getLocation] x2 y2
set trunk_length [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
puts [format "Core clock trunk: %.1f um from the mux to the core centre" $trunk_length]

# Give the trunk double width and spacing
create_ndr -name clock_trunk -spacing {*2} -width {*2}
assign_ndr -ndr clock_trunk -net core_clk_trunk

# Build the trees
# Clock wires are estimated on M5, since the tree is routed on M4 and above, and the kit's
# default clock resistance is that of the lowest layers.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets

# Find the leaf nets of each tree
# A leaf net is driven by a tree buffer and feeds registers directly. Gated branches are
# left out, because an SRAM clock must not stop with a clock gate.
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set next {}
    foreach current $pending {
      set is_leaf 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[string match {SDF*} [[$inst getMaster] getName]] || [string match {DFF*} [[$inst getMaster] getName]]} {
          set is_leaf 1
        }
      }
      if {$is_leaf} {
        lappend leaves $current
      }
    }
    set pending $next
  }
  return $leaves
}

# Hang each macro clock pin on the nearest leaf of its tree
set tree_root(core_clk) $centre_net
foreach port {tap_a_clk tap_b_clk hclk} {
  set tree_root($port) [[$mux_of($port) findITerm Y] getNet]
}
set report [open [file join $reports_dir macro_clocks.rpt] w]
foreach entry $macro_clock_pins {
  lassign $entry iterm port
  if {![info exists leaves_of($port)]} {
    set leaves_of($port) [tree_leaves $tree_root($port)]
  }
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net $leaves_of($port) {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net of $port for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts $report [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
close $report

# Time the built tree
# The SDC is read again, so that clocks propagate and port budgets follow the tree.
set ::clock_tree_built 1
read_sdc $sdc_func
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Repair setup, with LVT freed
apply_dont_use {R L}
repair_timing -setup -verbose

# Repair hold at every corner with the delay cells alone
# A margin is kept, because placement parasitics are less than routed ones.
repair_hold_with_delay_cells 15

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing
# Trees are reported one corner a session, after this stage.
estimate_parasitics -placement
report_stage_timing [file join $reports_dir cts_timing.rpt] \
  "Timing after the tree, func constraints, SS, TT and FF corners, placement parasitics"

write_db [stage_file 5_cts.odb]
