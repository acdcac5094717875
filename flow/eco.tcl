# Timing repair on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] levels $design.tcl]
set_thread_count $threads

# Choose the step
# Each step is one session with one mode's constraints: the routed database is reported, then
# repaired in func and in shift mode and routed, then reported again. A session that extracts
# writes no database, because extraction reorders the wires in memory.
set steps {
  before_func 7_route.odb before_shift 7_route.odb
  repair_func 7_route.odb repair_shift 7_eco_func.odb
  after_func 7_eco_repaired.odb after_shift 7_eco_repaired.odb
}
if {![info exists ::env(ECO_STEP)] || ![dict exists $steps $::env(ECO_STEP)]} {
  error "ECO_STEP must be one of [dict keys $steps]"
}
set step $::env(ECO_STEP)
lassign [split $step _] stage mode
set input_db [stage_file [dict get $steps $step]]
set spef [stage_file [expr {$stage eq "after" ? "7_eco.spef" : "7_route.spef"}]]
set start [clock seconds]

set ::clock_tree_built 1
read_stage $corners $input_db
apply_dont_use {R L}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Return the signal nets that have no detailed routes
proc unrouted_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Extract the routed wires
# The rules file holds one process corner, so one extraction serves SS, TT and FF, and the
# Liberty of each corner sets its delays.
if {$step in {before_func after_func}} {
  if {[llength [unrouted_nets]]} {
    error "$input_db has [llength [unrouted_nets]] nets without detailed routes"
  }
  define_process_corner -ext_model_index 0 routed
  extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
  write_spef $spef
}

# Read the extracted wires
if {$step eq "repair_shift"} {
  estimate_parasitics -placement
}
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Estimate the nets that the func repair changed, since the extracted file no longer matches them
# The placement estimate above holds them too, but the extracted file overwrites those of the
# nets that it names.
if {$step eq "repair_shift"} {
  foreach net [unrouted_nets] {
    set timing_net [sta::find_net [$net getName]]
    if {$timing_net eq "NULL"} {
      error "net [$net getName] is not in the timing graph"
    }
    est::estimate_parasitic_net $timing_net
  }
}

# Read the mode's constraints
# Each SDC measures its port-budget reference as it is read, so it is read on the wires above,
# as sign-off reads it. Shift mode leaves scan_enable free (scan_enable_free), so that the
# registers behind the clock gates are clocked, as they are at sign-off.
if {$mode eq "shift"} {
  set ::scan_enable_free 1
}
read_sdc [file join $repo_dir constraints txc_$mode.sdc]

# Return the lines of setup, hold and electrical figures over the loaded corners
proc mode_figures {} {
  set setup_wns [sta::worst_slack -max]
  set hold_wns [sta::worst_slack -min]
  set timing [format "%-5s %-6s setup WNS %8.1f ps  TNS %10.1f ps  %5d endpoints  hold WNS %8.1f ps  %5d endpoints" \
    $::mode $::stage $setup_wns [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
    $hold_wns [sta::endpoint_violation_count min]]
  set electrical [format "%-5s %-6s %d slew, capacitance and fanout violations" $::mode $::stage \
    [electrical_violation_count]]
  return [list $timing $electrical]
}

# Return the line of the clock sink edges at TT against sign-off's 60 ps bar
# The sinks are the registers and clock gates (clock_sink_pins), as in the upsizing below.
proc clock_edge_figures {} {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [clock_sink_pins 0] {
    set slew [pin_slew $pin TT]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > 60.0} {
      incr over
    }
  }
  return [format "%-5s %-6s clock sink edges at TT: worst %.1f ps at %s, %d over the 60 ps bar" \
    $::mode $::stage $worst $worst_pin $over]
}

# Tell whether an input pin leads to a macro input through inverters and buffers alone
proc macro_bound {iterm depth} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  if {$depth == 0 || ![regexp {^(INV|BUF)} [$master getName]]} {
    return 0
  }
  foreach output [[$iterm getInst] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [macro_bound $load [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Count a net's loads that lead to a macro input, and list the others
proc sort_loads {net depth} {
  set macro_loads 0
  set logic_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[macro_bound $iterm $depth]} {
      incr macro_loads
    } else {
      lappend logic_loads $iterm
    }
  }
  return [list $macro_loads $logic_loads]
}

# Split logic loads off delay cells on setup paths
# Hold repair can put a delay cell ahead of an inverter or buffer that drives both a macro
# input, which needs the delay, and logic on a setup path, which cannot take it. In r63 an
# HB4xp67 ahead of the inverter of u_way.write_data[119] delayed table way 0's key compare
# too, and its write enable missed setup by 40.0 ps at global route. Logic loads on the delay
# cell's own output move to its input. Behind an inverter or a buffer, a copy of that cell,
# driven from the delay cell's input, takes the loads that are not macro pins. Returns the
# number of delay cells so split. A load counts as a macro pin where inverters and buffers
# alone lead it to one.
set split_delay_count 0
proc split_delay_cell_loads {bar} {
  set block [ord::get_db_block]
  set copies 0
  set split [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 4 -slack_max $bar] {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
      set pin [lindex $pins $index]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set delay_cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $delay_cell] name] ni $::hold_cells} {
        continue
      }

      # Move logic loads that share the delay cell's output with a macro pin to its input
      set delay_inst [$block findInst [get_full_name $delay_cell]]
      set source_net NULL
      set delay_net NULL
      foreach iterm [$delay_inst getITerms] {
        if {[$iterm isInputSignal]} {
          set source_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
          set delay_net [$iterm getNet]
        }
      }
      if {$source_net eq "NULL" || $delay_net eq "NULL"} {
        continue
      }
      lassign [sort_loads $delay_net 2] macro_loads logic_loads
      if {$macro_loads > 0 && [llength $logic_loads] > 0} {
        foreach iterm $logic_loads {
          $iterm disconnect
          $iterm connect $source_net
        }
        puts [format "%s: %d logic loads moved ahead of it" [get_full_name $pin] [llength $logic_loads]]
        incr copies
        continue
      }

      # Take the next cell on the path, when it is an inverter or a buffer
      set next_cell [get_cells -of_objects [lindex $pins [expr {$index + 1}]]]
      set next_name [get_full_name $next_cell]
      set next_inst [$block findInst $next_name]
      if {$next_inst eq "NULL" || [dict exists $split $next_name]} {
        continue
      }
      set master [$next_inst getMaster]
      if {![regexp {^(INV|BUF)} [$master getName]]} {
        continue
      }

      # Sort the loads of its output into macro pins and the rest
      set input_term NULL
      set output_net NULL
      foreach iterm [$next_inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input_term [[$iterm getMTerm] getName]
        } elseif {[$iterm isOutputSignal]} {
          set output_term [[$iterm getMTerm] getName]
          set output_net [$iterm getNet]
        }
      }
      if {$output_net eq "NULL"} {
        continue
      }
      lassign [sort_loads $output_net 1] macro_loads logic_loads
      if {$macro_loads == 0 || [llength $logic_loads] == 0} {
        continue
      }

      # Copy the cell beside it and move the logic loads to the copy
      set copy [odb::dbInst_create $block $master "split_delay_$::split_delay_count"]
      $copy setLocation {*}[$next_inst getLocation]
      $copy setOrient [$next_inst getOrient]
      $copy setPlacementStatus PLACED
      set net [odb::dbNet_create $block "split_delay_net_$::split_delay_count"]
      incr ::split_delay_count
      [$copy findITerm $input_term] connect $source_net
      [$copy findITerm $output_term] connect $net
      foreach iterm $logic_loads {
        $iterm disconnect
        $iterm connect $net
      }
      puts [format "%s: %d logic loads of %s moved ahead of %s to %s" [get_full_name $pin] \
        [llength $logic_loads] $next_name [get_full_name $delay_cell] [$copy getName]]
      dict set split $next_name 1
      incr copies
    }
  }
  return $copies
}

# Read a line from an earlier step's report, and fail when it is not there
proc report_line {file pattern} {
  set stream [open [file join $::reports_dir $file]]
  set text [read $stream]
  close $stream
  if {![regexp -line "(?:$pattern).*" $text line]} {
    error "$file has no line matching $pattern"
  }
  return $line
}

if {$stage in {before after}} {
  # Report the mode
  set timing_report [file join $reports_dir eco_${step}_timing.rpt]
  report_stage_timing $timing_report \
    "[string totitle $mode] mode $stage the repair on the routed database, SS, TT and FF corners, extracted parasitics"
  set lines [mode_figures]
  if {$mode eq "func"} {
    lappend lines [clock_edge_figures]
    lappend lines "$stage: [report_line [file tail $timing_report] {^hold buffers }]"
  }
  lappend lines [format "%s: %d s" $step [expr {[clock seconds] - $start}]]
  set summary [open [file join $reports_dir eco_$step.rpt] w]
  puts $summary [join $lines \n]
  close $summary

  # Summarize the stage from its six steps
  if {$step eq "after_shift"} {
    set lines {}
    set total_time 0
    foreach earlier {before_func before_shift repair_func repair_shift after_func after_shift} {
      set patterns [dict get {
        before_func {{^func  before setup } {^func  before \d+ slew} {^func  before clock sink edges } {^before: hold buffers }}
        before_shift {{^shift before setup } {^shift before \d+ slew}}
        repair_func {{^func  delay cells split: } {^func  macro clock pins: } {^func  clock edges: } {^func  repair: } {^func  legalization: } {^func  wires: } {^func  global route: }}
        repair_shift {{^shift repair: } {^shift legalization: } {^shift wires: } {^shift global route: } {^detailed route: }}
        after_func {{^func  after  setup } {^func  after  \d+ slew} {^func  after  clock sink edges } {^after: hold buffers }}
        after_shift {{^shift after  setup } {^shift after  \d+ slew}}
      } $earlier]
      foreach pattern $patterns {
        lappend lines [report_line eco_$earlier.rpt $pattern]
      }
      regexp {(\d+) s$} [report_line eco_$earlier.rpt "^$earlier: \\d+ s$"] -> seconds
      incr total_time $seconds
    }
    lappend lines [format "run time: %d s" $total_time]
    set summary [open [file join $reports_dir eco.rpt] w]
    puts $summary "Timing repair on the routed database, SS, TT and FF corners, extracted parasitics"
    puts $summary [join $lines \n]
    close $summary
  }
  exit
}

# Repair with the extracted wires
# The extracted parasitics stay for the nets that the repair leaves alone, and the nets that it
# changes are estimated. Buffering takes its trees from placement, because the global routes
# of a routed database can miss pins (RSZ-0074).
est::set_parasitics_src placement
puts "Timing as the repair starts:\n[join [mode_figures] \n]"

# Route changed nets globally as the repair goes
# The layer adjustments are those of global routing. Congestion is allowed, because the global
# route always ends with a small overflow that detailed routing takes, and the incremental
# route would otherwise stop with GRT-0232.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
global_route -start_incremental -allow_congestion

# Record the cells before repair, with their places and nets
set masters [dict create]
set locations [dict create]
set nets_of [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend names [[$iterm getNet] getName]
    }
  }
  dict set nets_of [$inst getName] $names
}
set summary [open [file join $reports_dir eco_$step.rpt] w]

# Repair small setup and electrical misses in func mode
# A setup miss of more than 100 ps has a cause that belongs to an earlier stage, and so has a
# larger count of electrical misses. Setup repair sizes and swaps cells but adds no buffers,
# since its buffering reads the global routes, which a routed database can leave partial.
# The electrical repair finds its misses on the extracted wires but buffers by the placement
# estimate.
# Both repairs work to margins, because the stage routes every net again once anything
# changed (below), and the new wires move slews and delays: in r56 that took two table
# clock-gate enables from 3.2 ps of setup slack to -0.6 ps, and four scan-enable pins from
# under the 320 ps slew limit to 3.9 ps over it. Setup is repaired to the global-route stage's
# 10 ps, and slew to at least its 20% margin; a level may ask for more (eco_slew_margin in
# flow/levels).
set reroute_setup_margin 10.0
set reroute_slew_margin 20
if {$mode eq "func"} {
  # Split delay cells off failing setup paths, in rounds, since each split shows the next path
  set split_total 0
  for {set round 0} {$round < 4} {incr round} {
    set split [split_delay_cell_loads $reroute_setup_margin]
    if {$split == 0} {
      break
    }
    incr split_total $split
  }
  puts $summary [format "%-5s delay cells split: %d" $mode $split_total]
  set electrical_limit 100
  set electrical [electrical_violation_count]
  if {$electrical <= $electrical_limit} {
    unset_case_analysis [get_ports scan_enable]
    repair_design -slew_margin [expr {max($eco_slew_margin, $reroute_slew_margin)}] -verbose
    set_case_analysis 0 [get_ports scan_enable]
  }
  set setup_limit -100.0
  set setup_wns [sta::worst_slack -max]
  if {$setup_wns < $reroute_setup_margin && $setup_wns >= $setup_limit} {
    repair_timing -setup -setup_margin $reroute_setup_margin -sequence "sizeup,swap,vt_swap" -verbose
  }
}

# Upsize the drivers of clock nets whose edges are slow at the typical corner
# Sign-off bars a clock-pin slew over 60 ps at TT. The tree builder sizes its buffers on
# placement estimates, and the routed wires can leave a leaf net just over the bar
# (upsize_slow_clock_drivers). A register far from its leaf buffer gets a buffer of its own
# before global routing instead (isolate_far_clock_sinks), since a larger driver gains little
# there. A driver with a sink within 5 ps of the bar takes the next size, because the stage
# routes the block again when it changes anything: in r28 that moved a tap-tree leaf's edge
# from 55.8 to 60.02 ps (27 sinks within 17 um of a BUFx16f, one of them a FIFO clock pin).
# The macro clock pins are first taken off such leaves (split_macro_clock_pins), and the
# upsizing then times the leaves without them. A macro far from its leaf buffer sets the edges
# of the registers on the wire to it, where a larger driver does not help: in the derivative's
# r47 (FIFO 2's read clock), and in the block's r59, where FIFO 1's read clock pin, 56 um from
# the buffer of core_clk leaf 21, left u_back.u_table.epoch_copy[21] at 69.0 ps at TT in
# sign-off after the stage had upsized that buffer from BUFx16f to BUFx24 (63.1 ps before).
# So every level takes them off; flow/levels still hold eco_split_macro_clocks, which this
# stage no longer reads.
if {$mode eq "func"} {
  set split_macro_pins [split_macro_clock_pins TT 55.0]
  puts $summary [format "%-5s macro clock pins: %d on leaf buffers of their own" $mode $split_macro_pins]
  lassign [upsize_slow_clock_drivers TT 60.0 5.0] upsized_clock_drivers largest_clock_drivers
  puts $summary [format "%-5s clock edges: %d drivers upsized, %d already the largest" \
    $mode $upsized_clock_drivers $largest_clock_drivers]
}

# Leave the endpoints that fail setup out of the setup check during hold repair
# (exclude_failing_setup). On the global-route database of r07, delay cells on shared nets so
# broke setup at over a thousand passing endpoints.
set failing [exclude_failing_setup]

# Repair hold at every corner with the delay cells alone
# The margin is small, because the wires are extracted with the rules that sign-off uses. It
# covers the changed nets, which are timed on global routes until they are routed in detail,
# and the neighbours that the router moves. A larger one would take delay cells from the 8%
# area budget.
# Hold is repaired only where it fails, so that a database that passes is kept.
# In shift mode, setup is timed as in func mode meanwhile, so that no delay cell goes where
# func setup lacks room for it (time_shift_setup_as_func).
# The setup margin covers the changed nets, which are timed on estimates until they are routed,
# and the reroute, as the func repair's does.
if {$mode eq "shift"} {
  set hold_setup_margin $reroute_setup_margin
  time_shift_setup_as_func [stage_file 7_eco_func_reference.txt] $hold_setup_margin
  set failing [concat $failing [exclude_failing_setup]]
}
if {[sta::worst_slack -min] < 0} {
  repair_hold_with_delay_cells 5
}
if {[llength $failing]} {
  unset_path_exceptions -setup -to $failing
}

# Legalize the new and resized cells alone
# Every other cell is locked meanwhile, so that no routed cell moves.
set locked {}
set added 0
set delay_cells 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    incr added
    if {$master in $hold_cells} {
      incr delay_cells
    }
  } elseif {[dict get $masters $name] ne $master} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize_placement 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts $summary [format "%-5s repair: %d cells added, %d of them delay cells, %d resized" \
  $mode $added $delay_cells $resized]
puts $summary [format "%-5s legalization: %d new and resized cells, %d cells locked" \
  $mode [expr {$added + $resized}] [llength $locked]]

# Take the detailed wires off every net whose pins changed
# A net with a new, resized, moved or removed cell on it keeps wires to the old pins, which the
# detailed router would leave as they are; without wires it is routed again from its guides.
set changed_nets [dict create]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      [dict get $locations $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
}
set removed 0
dict for {name names} $nets_of {
  if {![dict exists $present $name]} {
    incr removed
    foreach net_name $names {
      dict set changed_nets $net_name 1
    }
  }
}
set unwired 0
foreach net_name [dict keys $changed_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts $summary [format "%-5s wires: %d cells removed, %d nets with changed pins, %d of them unwired" \
  $mode $removed [dict size $changed_nets] $unwired]

# Route the changed nets globally
global_route -end_incremental -allow_congestion -verbose
puts $summary [format "%-5s global route: %d nets to route in detail" $mode [llength [unrouted_nets]]]

if {$mode eq "func"} {
  # Keep the func SDC's port-budget reference for the shift repair (time_shift_setup_as_func)
  write_func_reference [stage_file 7_eco_func_reference.txt]

  puts $summary [format "%s: %d s" $step [expr {[clock seconds] - $start}]]
  close $summary
  write_db [stage_file 7_eco_func.odb]
  exit
}

# Keep the routed database when the repairs changed nothing
# The detailed router routes the whole block again in each round, however few nets changed,
# so a repair that found nothing to mend routes nothing.
if {[llength [unrouted_nets]] == 0} {
  puts $summary "detailed route: not run, no net lost its wires"
  puts $summary [format "%s: %d s" $step [expr {[clock seconds] - $start}]]
  close $summary
  write_db [stage_file 7_eco_repaired.odb]
  exit
}

# Route every signal net again from its global routes
# The detailed router covers the whole block in each round, however few nets changed, and on
# a routed block it recomputes the pins' access points. In r24 it then stopped with DRT-1231
# on pins of untouched nets, again on each retry, with more violations each time (390, 446,
# 648). In r27 one retry passed, but the incremental route kept 51 spacing violations
# between clock nets and the supply rails through its rounds, where the stage's first
# detailed route, from global routes alone, had ended with none in about as long (1,371
# against 1,722 s). So every signal net loses its wires, and the router starts as detailed
# routing does.
set route_start [clock seconds]
set drc_file [file join $reports_dir eco_drc.rpt]
set route_iterations 24
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1 -droute_end_iter $route_iterations
set markers [violation_count $drc_file]
puts $summary [format "detailed route: %d violations, %d nets without routes, %d s, %d nets routed again from their global routes" \
  $markers [llength [unrouted_nets]] [expr {[clock seconds] - $route_start}] $rerouted]
puts $summary [format "%s: %d s" $step [expr {[clock seconds] - $start}]]
close $summary

write_db [stage_file 7_eco_repaired.odb]
