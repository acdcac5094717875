# Functional ECO of release 1.1

source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $threads

set start_db $::env(ECO_START_DB)
set plan_file $::env(ECO_PLAN)
set stage_start [clock seconds]
set summary [open [file join $reports_dir eco1.rpt] w]

proc note {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

set ::clock_tree_built 1
read_stage $corners $start_db
set block [ord::get_db_block]
set db [ord::get_db]
source $plan_file
note "Start database: [file tail $start_db], [llength [$block getInsts]] cells"

# Record the start cells
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# Build the in-memory global routes of the start database
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental -allow_congestion

# Netlist edit helpers
# A new cell never takes the name of a net, since a netlist reader can not hold both.
set touched_nets [dict create]
set new_cells {}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  return $net
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    set port [$::block findBTerm $name]
    if {$port ne "NULL"} {
      $port connect $net
    }
  }
  dict set ::touched_nets $name 1
  return $net
}

proc add_cell {name master_name connections {beside ""}} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "cell $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect [net_of $net_name]
  }
  lappend ::new_cells [list $inst $beside]
  return $inst
}

# Move every load of a net onto a new net
proc move_loads {net_name new_name} {
  set net [find_net $net_name]
  set new_net [net_of $new_name]
  dict set ::touched_nets $net_name 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  if {[$net getBTermCount] > 0} {
    error "net $net_name drives a port"
  }
}

proc driver_of {net_name} {
  foreach iterm [[find_net $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net $net_name has no driving cell"
}

# Add write data bit 16 in the hclk and core domains, copied from bit 15
foreach domain {ahb core} {
  foreach cell $eco_clone($domain) {
    lassign $cell name master beside connections
    add_cell $name $master [concat {*}$connections] [$block findInst $beside]
  }
  lassign $eco_flop($domain) flop master beside connections
  add_cell $flop $master [concat {*}$connections] [$block findInst $beside]
}
set core_qn [lindex [lsearch -inline -index 0 [lindex $eco_flop(core) 3] QN] 1]

# Add the clear of every counter
# The clear is the CONTROL write with bit 16 set, decoded from the register interface flops
# (address 0, request, write, bit 16) in LVT. The 1.0 net of the CONTROL write arrives after
# the deep decode of the read path, and a clear taken from it missed setup by 235 ps at SS.
lassign $eco_address_qn a2 a3 a4 a5 a6 a7 a8 a9 a10 a11
set beside [driver_of $core_qn]
add_cell eco1_clear_address_low AND4x1_ASAP7_75t_L [list A $a2 B $a3 C $a4 D $a5 Y eco1_address_low] $beside
add_cell eco1_clear_address_mid AND4x1_ASAP7_75t_L [list A $a6 B $a7 C $a8 D $a9 Y eco1_address_mid] $beside
add_cell eco1_clear_request_nor NOR3x1_ASAP7_75t_L [list A $eco_request_qn B $eco_write_qn C $core_qn \
  Y eco1_clear_request] $beside
add_cell eco1_clear_address_and AND2x2_ASAP7_75t_L [list A eco1_address_low B eco1_address_mid \
  Y eco1_address_low_mid] $beside
add_cell eco1_clear_all_and AND4x1_ASAP7_75t_L [list A eco1_address_low_mid B $a10 C $a11 D eco1_clear_request \
  Y eco1_clear_all] $beside
add_cell eco1_clear_all_inv INVx2_ASAP7_75t_L [list A eco1_clear_all Y eco1_clear_all_n] $beside

# Cut each counter's clear where the finder found it
# The gates are LVT, since each adds a stage to a 1.0 path from the address decode.
# A cut net that is 1 whenever the counter clears takes an OR with the new clear, one that is 0
# takes an AND with its inverse, and any other takes the value that the finder read off a 1.0
# net in the cleared cycle.
set cut_gates {or 0 and_not 0 select 0}
foreach cut $eco_clear_cuts {
  lassign $cut counter net_name kind other
  set name eco1_clear_${counter}_[string trim $net_name _]
  set new_name ${name}_y
  set beside [driver_of $net_name]
  move_loads $net_name $new_name
  switch $kind {
    or {
      add_cell $name OR2x2_ASAP7_75t_L [list A $net_name B eco1_clear_all Y $new_name] $beside
    }
    and_not {
      add_cell $name AND2x2_ASAP7_75t_L [list A $net_name B eco1_clear_all_n Y $new_name] $beside
    }
    select {
      add_cell $name AO22x1_ASAP7_75t_L \
        [list A1 eco1_clear_all A2 $other B1 eco1_clear_all_n B2 $net_name Y $new_name] $beside
      dict set touched_nets $other 1
    }
    select_inverted {
      add_cell ${name}_inv INVx1_ASAP7_75t_R [list A $other Y ${name}_other] $beside
      add_cell $name AO22x1_ASAP7_75t_L \
        [list A1 eco1_clear_all A2 ${name}_other B1 eco1_clear_all_n B2 $net_name Y $new_name] $beside
      dict set touched_nets $other 1
    }
    default {
      error "unknown cut kind $kind"
    }
  }
  dict incr cut_gates [string map {select_inverted select} $kind]
}
note [format "Counter clear: %d cut nets (%d OR, %d AND with the inverse, %d selects)" \
  [llength $eco_clear_cuts] [dict get $cut_gates or] [dict get $cut_gates and_not] [dict get $cut_gates select]]

# Read 0x54584302 from ID
# In the cycle that captures an ID read, the next state of read data bit 0 is 1 unless the core
# is in reset, and that of bit 1 is 0 (ID 0x54584301 in 1.0), so bit 0's value moves to bit 1.
set read_flop0 [$block findInst $eco_read_flop(0)]
set read_flop1 [$block findInst $eco_read_flop(1)]
if {$eco_id_select_polarity eq "same"} {
  add_cell eco1_id_select_inv INVx1_ASAP7_75t_R [list A $eco_id_select Y eco1_id_select_n] $read_flop0
  set eco_id_select_n eco1_id_select_n
} else {
  set eco_id_select_n $eco_id_select
}
add_cell eco1_id_hit_nor NOR2x1_ASAP7_75t_R [list A $eco_request_qn B $eco_id_select_n Y eco1_id_hit] $read_flop0
add_cell eco1_id_hit_or OR2x2_ASAP7_75t_R [list A $eco_request_qn B $eco_id_select_n Y eco1_id_hit_n] $read_flop0
foreach bit {0 1} {
  set d_net($bit) $eco_read_d($bit)
  [[set read_flop$bit] findITerm D] disconnect
  dict set touched_nets $d_net($bit) 1
}
add_cell eco1_id_bit0_and AND2x2_ASAP7_75t_R [list A $d_net(0) B eco1_id_hit_n Y eco1_id_bit0] $read_flop0
add_cell eco1_id_bit1_ao21 AO21x1_ASAP7_75t_R [list A1 $d_net(0) A2 eco1_id_hit B $d_net(1) Y eco1_id_bit1] $read_flop1
[$read_flop0 findITerm D] connect [net_of eco1_id_bit0]
[$read_flop1 findITerm D] connect [net_of eco1_id_bit1]
note [format "Logic of the change: %d cells" [llength $new_cells]]

# Stop here for a netlist to compare, when asked
if {[info exists ::env(ECO_NETLIST_ONLY)]} {
  write_verilog $::env(ECO_NETLIST_ONLY)
  exit
}

# Collect the filler runs of each row
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
  }
}
foreach y [dict keys $fillers] {
  dict set fillers $y [lsort -integer -index 0 [dict get $fillers $y]]
}
set rows [lsort -integer [dict keys $fillers]]
set removed_fillers {}
set refill_needed 0

# Place a cell on filler sites nearest a point, taking out only the fillers that it covers
# A run of fillers exactly as wide as the cell is taken first, so that no gap needs new filler.
# A filler stays on each side of the cell, so that it does not crowd the pins of 1.0 cells.
proc place_cell {inst x_target y_target} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost inf
  set overfill_cost [expr {[$::block getDbUnitsPerMicron] * 3}]
  foreach y $::rows {
    set dy [expr {abs($y - $y_target)}]
    if {$dy >= $best_cost} {
      continue
    }
    set row [dict get $::fillers $y]
    set count [llength $row]
    set start [lsearch -sorted -integer -index 0 -bisect $row $x_target]
    if {$start < 0} {
      set start 0
    }
    foreach step {-1 1} {
      for {set index [expr {$step < 0 ? $start : $start + 1}]} {$index >= 0 && $index < $count} {incr index $step} {
        set x [lindex $row $index 0]
        set dx [expr {abs($x - $x_target)}]
        if {$dx + $dy >= $best_cost} {
          break
        }
        set covered 0
        set end $index
        set next_x $x
        while {$end < $count && $covered < $width && [lindex $row $end 0] == $next_x} {
          incr covered [lindex $row $end 1]
          set next_x [expr {$next_x + [lindex $row $end 1]}]
          incr end
        }
        if {$covered < $width} {
          continue
        }

        # Keep a filler on both sides, so that the pins of 1.0 cells keep their access
        if {$index == 0 || [lindex $row [expr {$index - 1}] 0] + [lindex $row [expr {$index - 1}] 1] != $x
            || $end >= $count || [lindex $row $end 0] != $next_x} {
          continue
        }
        set cost [expr {$dx + $dy + ($covered > $width ? $overfill_cost : 0)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $y $index $end $x [expr {$covered > $width}]]
        }
      }
    }
  }
  if {$best eq {}} {
    error "no filler sites for [$inst getName]"
  }
  lassign $best y first end x overfilled
  set row [dict get $::fillers $y]
  set orient [[$::block findInst [lindex $row $first 2]] getOrient]
  foreach entry [lrange $row $first [expr {$end - 1}]] {
    set filler [$::block findInst [lindex $entry 2]]
    lappend ::removed_fillers [lindex $entry 2]
    odb::dbInst_destroy $filler
  }
  dict set ::fillers $y [lreplace $row $first [expr {$end - 1}]]
  if {$overfilled} {
    incr ::refill_needed
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place the new cells beside the 1.0 cells that they join
foreach entry $new_cells {
  lassign $entry inst beside
  lassign [center_of $beside] x y
  place_cell $inst $x $y
}

# Split a net's loads into groups near each other, each behind a buffer
proc buffer_loads {net_name max_fanout master} {
  set loads {}
  foreach iterm [[find_net $net_name] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [concat $iterm [center_of [$iterm getInst]]]
    }
  }
  set groups [list $loads]
  set done {}
  while {[llength $groups]} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if {[llength $group] <= $max_fanout} {
      lappend done $group
      continue
    }
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $group]
    set half [expr {[llength $sorted] / 2}]
    lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  set index 0
  foreach group $done {
    set buffer_net ${net_name}_buffered$index
    set buffer [add_cell ${net_name}_buffer$index $master [list A $net_name Y $buffer_net]]
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      $iterm disconnect
      $iterm connect [net_of $buffer_net]
      incr x $load_x
      incr y $load_y
    }
    place_cell $buffer [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    incr index
  }
  return $index
}

# Buffer the two clear nets
set buffers [buffer_loads eco1_clear_all 12 BUFx4f_ASAP7_75t_L]
incr buffers [buffer_loads eco1_clear_all_n 12 BUFx4f_ASAP7_75t_L]
note [format "Placement: %d new cells on the sites of %d fillers, %d of them with a gap to refill; %d buffers on the clear nets" \
  [llength $new_cells] [llength $removed_fillers] $refill_needed $buffers]

# Take the detailed wires off every net whose pins changed
set unwired 0
foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
note [format "Nets of the change: %d, %d of them with 1.0 wires taken off" [dict size $touched_nets] $unwired]

# Route the changed nets globally, then in detail
global_route -end_incremental -allow_congestion -verbose
write_db [stage_file 8_eco1_global_route.odb]
# Take the clock nets' double-spacing rule off while the router runs
# With the rule on, the router reads about 50 spacing violations between the 1.0 clock wires
# and the supply rails, which meet the kit's rules, rips up 1.0 nets to mend them, and stops
# with DRT-1231 on an untouched scan enable pin. The rule goes back on afterwards.
set rule_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rule_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
set route_start [clock seconds]
set drc_file [file join $reports_dir eco1_drc.rpt]
detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1
foreach entry $rule_nets {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
note [format "Detailed route: %d violations, %d nets without routes, %d s" \
  [violation_count $drc_file] $unrouted [expr {[clock seconds] - $route_start}]]

# Fill the gaps that the new cells left
filler_placement -prefix eco1_fill_ [lsearch -all -inline -not -glob $fill_cells DECAP*]
check_placement -verbose
global_connect

write_db [stage_file 8_final_edit.odb]
write_def [stage_file 8_final.def]
write_verilog [stage_file 8_final.v]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
note [format "Cells: %d added (filler included), %d fillers removed" $added [llength $removed_fillers]]
note [format "eco1: %d s" [expr {[clock seconds] - $stage_start}]]
close $summary
