# Global and detailed routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] repair.tcl]
set_thread_count $threads

# Choose the step: global routes the built tree and repairs it in func mode, shift repairs
# hold in shift mode on the global routes, and detail routes the result
set step global
if {[info exists ::env(ROUTE_STEP)]} {
  set step $::env(ROUTE_STEP)
}
set inputs {global 5_hold.odb shift 6_grt_func.odb detail 6_grt.odb}
if {![dict exists $inputs $step]} {
  error "ROUTE_STEP must be one of [dict keys $inputs], not $step"
}

set ::clock_tree_built 1
set views [expr {$step eq "detail" ? {SS FF} : $corners}]
set database [stage_file [dict get $inputs $step]]

# Read the views, the database and the mode's constraints
# The shift SDC measures its port-budget reference as it is read, so the shift step reads it on
# the global-route wires and with scan_enable free (scan_enable_free), as sign-off measures it
# with every register behind a clock gate clocked.
if {$step eq "shift"} {
  read_stage $views $database
  estimate_parasitics -global_routing
  set ::scan_enable_free 1
  read_sdc $sdc_shift
} else {
  read_stage $views $database $sdc_func
}
apply_dont_use {R L}

# Route signals on M2 to M7 and clocks on M4 to M7
# M8 and M9 carry only the power grid.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# Keep more of M2 and M3 free than of the upper layers, since the detailed router's
# violations in r07 were nearly all there
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15

# Repair settings of the global and shift steps
# The hold margin covers the difference between global-route and extracted wires; the macro
# clock pins take an allowance on top (raise_macro_hold_uncertainty). The hold uncertainties
# are those of the two SDC files. The shift step times setup as the func SDC times core_clk
# (time_shift_setup_as_func), so that the hold repair's own setup guard keeps its delay cells
# off the func paths that lack room for them; the setup margin is that of the func repair.
set hold_margin 8
set macro_hold_allowance 20
set func_hold_uncertainty 10
set shift_hold_uncertainty 10
set setup_margin 10

set start [clock seconds]
set summary [open [file join $reports_dir ${step}_route.rpt] w]

# Ten rounds leave a few dozen congested gcells for the detailed router. Fifty took an hour
# and then started again with the clock nets' rules removed.
set congestion_iterations 10
if {[info exists ::env(CONGESTION_ITERATIONS)]} {
  set congestion_iterations $::env(CONGESTION_ITERATIONS)
}

# End an incremental global route
# The router's edge usage can wrap below zero in an incremental reroute (GRT-0228 or
# GRT-0229 with a usage near 65535), as on txc_compact in r56. Every net is then routed
# again, as in the first global route.
proc end_incremental_route {args} {
  if {[catch {global_route -end_incremental {*}$args} message]} {
    if {![regexp {GRT-022[89]} $message]} {
      error $message
    }
    puts "incremental global route failed ($message), routing every net again"
    global_route -congestion_iterations $::congestion_iterations -allow_congestion {*}$args
  }
}

if {$step eq "global"} {
  # Give far registers of slow clock nets a buffer of their own (isolate_far_clock_sinks)
  # Sign-off bars a clock-pin slew over 60 ps at TT. The placement estimate, with clock wires
  # on M5 as in the tree stage, put r14's worst pin (64.8 ps once routed) at 55.9 ps, so the
  # bar lies below that. The buffers come before global routing, which then routes their nets.
  set clock_slew_bar 50.0
  set far_sink_distance 30.0
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set isolated [isolate_far_clock_sinks TT $clock_slew_bar $far_sink_distance]
  if {$isolated} {
    legalize_placement 0
    # Estimate every net again, since the nets changed outside the resizer
    estimate_parasitics -placement
  }
  puts $summary [format "clock sinks over %.0f um from the driver of a net with edges over %.0f ps at TT: %d given a buffer" \
    $far_sink_distance $clock_slew_bar $isolated]

  # Route globally
  set congestion_file [file join $reports_dir congestion.rpt]
  file delete -force $congestion_file
  global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $congestion_file
  set overflow_cells 0
  if {[file exists $congestion_file]} {
    set stream [open $congestion_file]
    set overflow_cells [regexp -all -line {^violation type} [read $stream]]
    close $stream
  }
  puts $summary [format "global route: %d congested gcells, %d s" $overflow_cells [expr {[clock seconds] - $start}]]

  # Report timing on global-route parasitics
  estimate_parasitics -global_routing
  report_stage_timing [file join $reports_dir grt_timing_unrepaired.rpt] \
    "Timing after global routing, before repair, SS and FF corners, global-route parasitics"
  set setup_wns [sta::worst_slack -max]
  set hold_wns [sta::worst_slack -min]
  puts $summary [format "before repair: setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]

  # Repair only a route without overflow and with few failing endpoints
  # Incremental global routing ends with GRT-0232 on any overflow, even with -allow_congestion.
  # Repair at this stage took hours on the 4,208 failing endpoints of r04 and left the cause
  # in place, so a larger count is left for an earlier stage to fix.
  set failing_endpoints [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  puts $summary [format "failing setup endpoints: %d" $failing_endpoints]
  set repair_limit 1000
  if {$overflow_cells > 0} {
    puts $summary "no repair: the global route has overflow"
  } elseif {$failing_endpoints > $repair_limit} {
    puts $summary [format "no repair: more than %d failing setup endpoints" $repair_limit]
  } else {
    global_route -start_incremental

    # Repair slew, capacitance and fanout, then setup with a margin
    # On r14, three paths that passed here missed setup by up to 4.1 ps once extracted.
    # scan_enable is freed for the electrical repair, because the func SDC holds it at 0 and
    # its nets reach the SE pins of the clock gate copies. The slew margin covers the
    # difference between global-route and extracted wires: in r24, 63 SE pins that passed
    # here were 1 to 39 ps over the 0.32 ns limit once extracted (up to 12%), and their repair
    # on the routed database then cost a detailed route that did not end (DRT-1231).
    set slew_margin 20
    unset_case_analysis [get_ports scan_enable]
    repair_design -slew_margin $slew_margin -verbose
    set_case_analysis 0 [get_ports scan_enable]
    repair_timing -setup -setup_margin $setup_margin -verbose

    # Repair hold with the delay cells alone, the macro clock pins with an allowance
    # On r14, the worst extracted hold slack outside the macros was 1.1 ps below zero at
    # endpoints that passed here.
    set failing [exclude_failing_setup]
    set macro_pins [raise_macro_hold_uncertainty $func_hold_uncertainty $macro_hold_allowance]
    repair_hold_with_delay_cells $hold_margin
    if {[llength $failing]} {
      unset_path_exceptions -setup -to $failing
    }
    unset_clock_uncertainty -hold $macro_pins
    puts $summary [format "hold repair: margin %d ps, %d macro clock pins with %d ps more" \
      $hold_margin [llength $macro_pins] $macro_hold_allowance]

    legalize_placement 0
    end_incremental_route -verbose -congestion_report_file $congestion_file
    estimate_parasitics -global_routing
    puts $summary [format "after repair: setup WNS %.1f ps, hold WNS %.1f ps" \
      [sta::worst_slack -max] [sta::worst_slack -min]]
  }

  write_func_reference [stage_file 6_grt_func_reference.txt]
  write_db [stage_file 6_grt_func.odb]

  report_clock_trees [file join $reports_dir grt_clock_SS.rpt] \
    "Clock trees after global routing, SS corner, global-route parasitics" SS
  report_stage_timing [file join $reports_dir grt_timing.rpt] \
    "Timing after global routing, func constraints, SS, TT and FF corners, global-route parasitics"
  close $summary
} elseif {$step eq "shift"} {
  # Repair hold in shift mode on the global routes
  # Setup is timed as in func mode meanwhile (time_shift_setup_as_func), so that no delay cell
  # goes where func setup lacks room for it.
  puts $summary [format "before repair: setup WNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  global_route -start_incremental -allow_congestion
  time_shift_setup_as_func [stage_file 6_grt_func_reference.txt] $setup_margin
  puts $summary [format "setup as func with a %d ps margin: WNS %.1f ps, %d failing endpoints left out" $setup_margin \
    [sta::worst_slack -max] [sta::endpoint_violation_count max]]
  set failing [exclude_failing_setup]
  set macro_pins [raise_macro_hold_uncertainty $shift_hold_uncertainty $macro_hold_allowance]
  repair_hold_with_delay_cells $hold_margin
  puts $summary [format "hold repair: margin %d ps, %d macro clock pins with %d ps more" \
    $hold_margin [llength $macro_pins] $macro_hold_allowance]
  puts $summary [format "after repair, setup as func: WNS %.1f ps; hold: WNS %.1f ps, %d failing endpoints" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::endpoint_violation_count min]]

  restore_shift_setup
  if {[llength $failing]} {
    unset_path_exceptions -setup -to $failing
  }
  unset_clock_uncertainty -hold $macro_pins
  legalize_placement 0
  end_incremental_route -allow_congestion -verbose
  estimate_parasitics -global_routing
  puts $summary [format "after repair: setup WNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  write_db [stage_file 6_grt.odb]
  report_stage_timing [file join $reports_dir grt_shift_timing.rpt] \
    "Timing after global routing, shift constraints with scan_enable free, SS, TT and FF corners, global-route parasitics"
  close $summary
} else {
  # Route in detail
  if {![grt::have_routes]} {
    error "[stage_file 6_grt.odb] holds no global routes"
  }
  # Bound the router's rounds, so that a design that does not converge still ends with its
  # violations reported
  set route_iterations 24
  if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set route_iterations $::env(ROUTE_ITERATIONS)
  }
  set drc_file [file join $reports_dir route_drc.rpt]
  set route_command [list detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $route_iterations]
  {*}$route_command

  # Report the violations that the router leaves
  # Rerouting the nets that its report names, as r24 did twice, raised the markers on the
  # core clock trunk from 6 to 18 and took 40 minutes, so the router's result stands.
  set markers [violation_count $drc_file]
  puts $summary [format "detailed route: %d violations, %d s" $markers [expr {[clock seconds] - $start}]]
  close $summary
  write_db [stage_file 7_route.odb]
}
