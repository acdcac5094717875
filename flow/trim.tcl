# Threshold-voltage trim on the routed database
#
# The repair on the routed database (flow/eco.tcl) routes every signal net again after its
# repair, and the new wires move slews and delays by a few picoseconds. In r56 the block came
# out of it 0.6 ps short of setup at two table clock-gate enables that had 3.2 ps to spare
# before, and with four scan-enable pins of the prefetch slots' clock gates 1.5 to 3.9 ps over
# the 320 ps slew limit at SS, where every pin had met it before.
#
# The repair now works to margins against that drift; this stage mends a setup miss that is
# left all the same, without routing: it swaps cells to the faster threshold flavor of the
# same cell. The flavors of a cell share their outline and pin shapes in the
# kit's LEF (only the threshold implant layers differ), so the wires stay as they are. Logic
# goes from RVT to LVT only, as in the repairs before; SLVT stays the clock cells' flavor.
# Each step is one session with one mode's constraints: the func step swaps and writes the
# database, and the shift step reports the result in shift mode. Electrical misses are only
# reported: in r56 the four slow scan-enable pins hung on a BUFx24 at the end of a long wire,
# whose LVT twin left them over the limit, so they need a buffer and new wires.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
set_thread_count $threads

if {![info exists ::env(TRIM_STEP)] || $::env(TRIM_STEP) ni {func shift}} {
  error "TRIM_STEP must be func or shift"
}
set mode $::env(TRIM_STEP)
set start [clock seconds]

# Misses that the trim takes on
# A larger one has a cause that belongs to an earlier stage: the trim then swaps nothing and
# says so, and the database goes on unchanged, so that sign-off reports every miss of the run.
# The trim works to a small margin and to a bounded count of swaps.
set setup_limit -20.0
set trim_margin 2.0
set swap_limit 100

set ::clock_tree_built 1
read_stage $corners [stage_file [expr {$mode eq "func" ? "7_eco.odb" : "7_trim_func.odb"}]]
apply_dont_use {R L}
set block [ord::get_db_block]

# The wires are those of the repair's own extraction, which this stage leaves as they are
foreach corner $corners {
  read_spef -corner $corner [stage_file 7_eco.spef]
}
if {$mode eq "shift"} {
  set ::scan_enable_free 1
}
read_sdc [file join $repo_dir constraints txc_$mode.sdc]

# Return the line of setup, hold and electrical figures of the mode
proc mode_figures {stage} {
  return [format "%-5s %-6s setup WNS %8.1f ps  TNS %10.1f ps  %5d endpoints  hold WNS %8.1f ps  %5d endpoints  %d slew, capacitance and fanout violations" \
    $::mode $stage [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::endpoint_violation_count max] [sta::worst_slack -min] \
    [sta::endpoint_violation_count min] [electrical_violation_count]]
}

# Return the LVT twin of an RVT logic cell, or an empty string
# Registers, clock gates and delay cells keep their flavor: a faster register or delay cell
# takes hold margin from the paths that start or pass there.
proc faster_flavor {master_name} {
  foreach pattern [concat $::dont_use_cells $::hold_cells] {
    if {[string match $pattern $master_name]} {
      return ""
    }
  }
  if {![regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_L} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Swap an instance to the LVT twin of its cell, and return 1 when it was swapped
proc swap_to_faster {inst_name} {
  set inst [$::block findInst $inst_name]
  set twin [faster_flavor [[$inst getMaster] getName]]
  if {$twin eq ""} {
    return 0
  }
  set cells [get_cells $inst_name]
  if {[llength $cells] != 1} {
    error "$inst_name names [llength $cells] cells in the timing graph"
  }
  replace_cell $cells [lindex [get_lib_cells */$twin] 0]
  dict set ::swapped $inst_name $twin
  return 1
}

set lines [list [mode_figures [expr {$mode eq "func" ? "before" : "after"}]]]
set summary_file [file join $reports_dir trim_$mode.rpt]

if {$mode eq "shift"} {
  set summary [open $summary_file w]
  puts $summary [join $lines \n]
  puts $summary [format "shift: %d s" [expr {[clock seconds] - $start}]]
  close $summary
  report_stage_timing [file join $reports_dir trim_shift_timing.rpt] \
    "Shift mode after the threshold trim, SS, TT and FF corners, extracted parasitics"

  # Summarize the stage
  set text {}
  foreach step {func shift} {
    set stream [open [file join $reports_dir trim_$step.rpt]]
    append text [read $stream]
    close $stream
  }
  set stream [open [file join $reports_dir trim.rpt] w]
  puts $stream "Threshold trim on the routed database, SS, TT and FF corners, extracted parasitics"
  puts -nonewline $stream $text
  close $stream
  exit
}

set swapped [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set hold_before [sta::worst_slack -min]

# Cells on failing setup paths take the LVT twin, the slowest stage first
# Each round takes the worst path, swaps its slowest RVT cell and times the block again, so that
# no cell is swapped that a path no longer needs. The setup is mended once the worst slack is
# not negative.
set wns [sta::worst_slack -max]
set setup_result ""
if {$wns < $setup_limit} {
  set setup_result [format "not taken on: WNS %.1f ps is beyond the trim's %.1f ps" $wns $setup_limit]
}
while {$setup_result eq "" && [sta::worst_slack -max] < $trim_margin && [dict size $swapped] < $swap_limit} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set best ""
  set best_delay -1
  set previous_arrival ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_arrival ne "" && [get_property $pin direction] eq "output"} {
      set cell [[[sta::sta_to_db_pin $pin] getInst] getName]
      set delay [expr {$arrival - $previous_arrival}]
      if {$delay > $best_delay && ![dict exists $swapped $cell] &&
          [faster_flavor [dict get $masters_before $cell]] ne ""} {
        set best $cell
        set best_delay $delay
      }
    }
    set previous_arrival $arrival
  }
  if {$best eq ""} {
    break
  }
  swap_to_faster $best
  puts [format "setup: %s to LVT (stage delay %.1f ps), worst slack now %.1f ps" \
    $best $best_delay [sta::worst_slack -max]]
}

# A swap speeds up the hold paths through its cell too: undo none, but report the change
set hold_after [sta::worst_slack -min]

# Check that only flavors changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "the trim added $name"
  }
  set before [dict get $masters_before $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after && (![dict exists $swapped $name] || [dict get $swapped $name] ne $after)} {
    error "$name changed from $before to $after outside the trim's swaps"
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  error "the trim changed the cell count"
}

# Time the block again on the extracted wires
foreach corner $corners {
  read_spef -corner $corner [stage_file 7_eco.spef]
}
lappend lines [mode_figures after]
if {$setup_result eq ""} {
  set setup_result [expr {[sta::worst_slack -max] < 0 ? "not mended" : "met"}]
}
lappend lines [format "func  swaps: %d cells to LVT, setup %s" [dict size $swapped] $setup_result]
lappend lines [format "func  hold WNS %.1f ps before the swaps, %.1f ps after" $hold_before $hold_after]
foreach {name twin} $swapped {
  lappend lines "func  swapped $name to $twin"
}
lappend lines [format "func: %d s" [expr {[clock seconds] - $start}]]
set summary [open $summary_file w]
puts $summary [join $lines \n]
close $summary
report_stage_timing [file join $reports_dir trim_func_timing.rpt] \
  "Func mode after the threshold trim, SS, TT and FF corners, extracted parasitics"

write_db [stage_file 7_trim_func.odb]
