# Placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
set_thread_count $threads

read_stage {SS} [stage_file 3_pdn.odb] $sdc_func
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Place globally, driven by timing and congestion
global_placement -timing_driven -routability_driven -density $place_density

# Collect the scan flops by clock tree and edge
# Chains shift on every tree at once, so a flop that captures on the falling edge must come
# before every rising-edge flop of its chain, or the rising-edge flop ahead of it loses its bit.
set rise_flops {}
set fall_flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $cell -> edge]} {
    continue
  }
  set tree [clock_root [$inst findITerm CLK]]
  if {$tree eq ""} {
    error "no clock port found for [$inst getName]"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set tree_of($inst) $tree
  set edge_of($inst) $edge
  set location($inst) [list $x $y]
  if {$edge eq "L"} {
    dict lappend fall_flops $tree $inst
  } else {
    dict lappend rise_flops $tree $inst
  }
}

# Order flops along a serpentine of horizontal bands
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign $::location($inst) x y
    set band [expr {int(floor($y / $::scan_band_height))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Order the trees from west to east, so that each chain crosses few tree boundaries
set tree_order {tap_a_clk hclk core_clk tap_b_clk}
foreach tree [lsort -unique [concat [dict keys $rise_flops] [dict keys $fall_flops]]] {
  if {$tree ni $tree_order} {
    lappend tree_order $tree
  }
}
set fall_order {}
set rise_order {}
foreach tree $tree_order {
  if {[dict exists $fall_flops $tree]} {
    set fall_order [concat $fall_order [serpentine [dict get $fall_flops $tree]]]
  }
  if {[dict exists $rise_flops $tree]} {
    set rise_order [concat $rise_order [serpentine [dict get $rise_flops $tree]]]
  }
}

# Cut the two orders into balanced chains
set flop_count [expr {[llength $fall_order] + [llength $rise_order]}]
set fall_start 0
set rise_start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
  set fall_length [expr {[llength $fall_order] / $scan_chains + ($chain < [llength $fall_order] % $scan_chains ? 1 : 0)}]
  set rise_length [expr {$length - $fall_length}]
  if {$rise_length < 0} {
    error "too many falling-edge flops for balanced chains"
  }
  set members($chain) [concat \
    [lrange $fall_order $fall_start [expr {$fall_start + $fall_length - 1}]] \
    [lrange $rise_order $rise_start [expr {$rise_start + $rise_length - 1}]]]
  incr fall_start $fall_length
  incr rise_start $rise_length
}

# Find flops that take data from another clock tree
# A chain must not end on such a flop, which is the first stage of a synchronizer, because its
# output would then reach a port without the second stage.
proc takes_foreign_data {inst} {
  if {[string match *sync_meta* [$inst getName]]} {
    return 1
  }
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[info exists ::tree_of($driver)]} {
          if {$::tree_of($driver) ne $::tree_of($inst)} {
            return 1
          }
          continue
        }
        if {[[$driver getMaster] isBlock]} {
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Move a plain flop of the last tree to the end of each chain
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set list $members($chain)
  set last [expr {[llength $list] - 1}]
  if {![takes_foreign_data [lindex $list $last]]} {
    continue
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    set candidate [lindex $list $index]
    if {$edge_of($candidate) eq "H" && ![takes_foreign_data $candidate]} {
      set members($chain) [concat [lreplace $list $index $index] [list $candidate]]
      break
    }
  }
  if {$index < 0} {
    error "chain $chain has no flop that may end it"
  }
}

# Keep synchronizer first stages away from the lockup latches
# Where a chain passes to another tree, the last flop of the first tree also drives the lockup
# latch, so it must not be the first stage of a synchronizer either. Such a flop swaps places
# with the nearest plain flop of its tree and edge ahead of it.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set list $members($chain)
  for {set index 0} {$index < [llength $list] - 1} {incr index} {
    set flop [lindex $list $index]
    if {$tree_of($flop) eq $tree_of([lindex $list $index+1]) || ![takes_foreign_data $flop]} {
      continue
    }
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $list $other]
      if {$tree_of($candidate) eq $tree_of($flop) && $edge_of($candidate) eq $edge_of($flop) \
        && ![takes_foreign_data $candidate]} {
        set list [lreplace [lreplace $list $other $other $flop] $index $index $candidate]
        break
      }
    }
    if {$other < 0} {
      error "chain $chain leaves tree $tree_of($flop) at a synchronizer's first stage"
    }
  }
  set members($chain) $list
}

# Connect a net to a pin, making the net when the pin's driver has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Place a new cell between two points
proc place_between {inst from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  $inst setLocation [expr {int(($x1 + $x2) / 2.0 * $::dbu)}] [expr {int(($y1 + $y2) / 2.0 * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# Stitch the chains
# Where a chain passes from one tree to another, a lockup latch on the launching flop's clock
# holds the bit for half a cycle, because the trees' insertion delays differ. A falling-edge flop
# feeding a rising-edge one has half a cycle already and needs none.
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set rise_lockup_master [$db findMaster $lockup_rise_cell]
set fall_lockup_master [$db findMaster $lockup_fall_cell]
set gate_master [$db findMaster $scan_out_gate_cell]
set lockups 0
set report [open [file join $reports_dir scan_chains.rpt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set previous ""
  set chain_lockups 0
  set trees {}
  foreach flop $members($chain) {
    if {$previous ne "" && $tree_of($previous) ne $tree_of($flop)} {
      if {$edge_of($previous) eq "H" && $edge_of($flop) eq "L"} {
        error "chain $chain has a rising-edge flop ahead of a falling-edge one"
      }
      if {$edge_of($previous) eq $edge_of($flop)} {
        set master [expr {$edge_of($previous) eq "H" ? $rise_lockup_master : $fall_lockup_master}]
        set latch [odb::dbInst_create $block $master "scan_lockup_$lockups"]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "scan_lockup_net_$lockups"]
        [$latch findITerm Q] connect $net
        place_between $latch $location($previous) $location($flop)
        incr lockups
        incr chain_lockups
      }
    }
    [$flop findITerm SI] connect $net
    set net [output_net [$flop findITerm QN] "scan_net_[incr scan_net_count]"]
    if {[lindex $trees end] ne $tree_of($flop)} {
      lappend trees $tree_of($flop)
    }
    set previous $flop
  }

  # Gate the chain's output with scan_mode, so that func mode has no path to the port
  set old_net [$scan_out getNet]
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $out_net
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $out_net
  set pin_box [$scan_out getBBox]
  place_between $gate $location($previous) [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 1.0}]]

  # Remove the constant that drove the port, once nothing else uses it
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[regexp {^TIE} [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old_net
    }
  }

  puts $report [format "chain %d: %d flops, %d lockup latches, trees %s" \
    $chain [llength $members($chain)] $chain_lockups [join $trees " -> "]]
}
close $report
puts "Stitched $flop_count scan flops into $scan_chains chains with $lockups lockup latches"

# Give every constant its own tie cell beside its load
foreach {cell pin} [list $tie_high_cell H $tie_low_cell L] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$pin
}

# Repair slew, capacitance and fanout
# The func constraints hold scan_mode and scan_enable constant, which hides their nets from the
# repair. Both switch when the tester enters shift mode, and scan_enable reaches every flop, so
# they are freed for the repair and held again for the report.
set test_ports [get_ports {scan_mode scan_enable}]
unset_case_analysis $test_ports
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 $test_ports

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
set timing [open [file join $reports_dir place_timing.rpt] w]
puts $timing "Placed timing, SS corner, func constraints, ideal clocks, placement parasitics"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set setup [setup_slack $name]
  if {[llength $setup] == 0} {
    puts $timing [format "%-10s no paths" $name]
    continue
  }
  lassign $setup wns tns
  puts $timing [format "%-10s WNS %8.1f ps  TNS %10.1f ps" $name $wns $tns]
}

# List the worst paths of every clock together
set worst_paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
puts $timing "\nThe 20 worst paths"
close $timing
set path_options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
sta::parse_report_path_options report_checks path_options full 0
sta::redirect_file_append_begin [file join $reports_dir place_timing.rpt]
sta::report_path_ends [lrange $worst_paths 0 19]
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# Tie the supplies of the buffers and tie cells added since the grid
global_connect

write_db [stage_file 4_place.odb]
write_def [stage_file 4_place.def]
