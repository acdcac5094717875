# Hand-off report

set script_dir [file dirname [info script]]
source [file join $script_dir own_check.tcl]

set trees {{func core_clk} {func tap_a_clk} {func tap_b_clk} {func hclk} {shift scan_clk}}
set corners {SS TT FF}
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/txc/reports"}]
set report_file [file join $report_dir handoff.rpt]
file delete $report_file

proc stop {reason} {
  puts "handoff: no report written, $reason"
  exit 1
}

proc environment {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Make a path absolute without resolving links
# build/ is a link out of the project, so a resolved path would name the
# machine's own build folder instead of a path under the root.
proc full_path {path} {
  set given [file join $::start_dir $path]
  set parts {}
  foreach part [file split $given] {
    if {$part eq ".."} {
      if {[llength $parts] > 1} {
        set parts [lrange $parts 0 end-1]
      }
    } elseif {$part ne "."} {
      lappend parts $part
    }
  }
  set full [file join {*}$parts]

  # Keep the resolved form when a step up leaves a link
  set resolved [file normalize $given]
  if {[file normalize $full] ne $resolved} {
    return $resolved
  }
  return $full
}

# Name a path relative to the project's root, or in full outside it
proc project_path {path} {
  foreach {form root} [list $path $::project_dir [file normalize $path] [file normalize $::project_dir]] {
    set root_parts [file split $root]
    set count [llength $root_parts]
    set parts [file split $form]
    if {[lrange $parts 0 [expr {$count - 1}]] eq $root_parts} {
      if {[llength $parts] == $count} {
        return .
      }
      return [file join {*}[lrange $parts $count end]]
    }
  }
  return $path
}

set start_dir [pwd]
set project_dir [full_path [file join $script_dir ..]]

if {![info exists ::env(MEASURE_FINAL_DB)] || ![file exists $::env(MEASURE_FINAL_DB)]} {
  stop "the final database (MEASURE_FINAL_DB) is missing"
}
set db_file [full_path $::env(MEASURE_FINAL_DB)]
set work_dir [full_path [file join [environment MEASURE_DIR build/measure] handoff]]
file mkdir $work_dir
set threads [environment THREADS 4]
set openroad [environment OPENROAD openroad]
set spef [environment CLOCK_SPEF ""]

if {[catch {
  puts "reading [project_path $db_file]"
  read_db $db_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Sum the delay cells against standard-cell area
  # The database holds the cells of every corner's and both modes' hold repair,
  # so one sum covers them all, counted as the hold buffer check counts them.
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_counted_cell $master]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^HB\d+xp\d+_ASAP7_75t_} [$master getName]] || [regexp {^hold\d+$} [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  if {$cell_area <= 0} {
    error "no standard cells in [project_path $db_file]"
  }
  puts [format "hold buffers: %d cells, %.1f of %.1f um2" $hold_cells $hold_area $cell_area]

  # Take the given SPEF, or extract the detailed routes once for every corner
  if {$spef ne ""} {
    set parasitics [full_path $spef]
    if {![file exists $parasitics]} {
      error "CLOCK_SPEF [project_path $parasitics] is missing"
    }
    set parasitics_note "read from [project_path $parasitics]"
  } else {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        incr routed
      }
    }
    if {$routed == 0} {
      error "[project_path $db_file] has no detailed routes to extract"
    }
    puts "extracting $routed routed nets"
    set parasitics [file join $work_dir extracted.spef]
    set start_dir [pwd]
    cd $work_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
    file delete $parasitics
    write_spef $parasitics
    cd $start_dir
    if {![file exists $parasitics]} {
      error "the extraction gave no parasitics"
    }
    set parasitics_note "extracted from the detailed routes of the database ([project_path $parasitics])"
  }

  # Measure each corner and mode in a session of its own with one corner loaded
  set results [dict create]
  foreach corner $corners {
    foreach mode {func shift} {
      puts "measuring the trees at $corner in $mode mode"
      set log_file [file join $work_dir ${corner}_$mode.log]
      set ::env(CORNER) $corner
      set ::env(MEASURE_MODE) $mode
      set ::env(MEASURE_DB) $db_file
      set ::env(MEASURE_PARASITICS) $parasitics
      set ::env(MEASURE_REPORT) [file join $work_dir ${corner}_$mode.rpt]
      if {[catch {exec $openroad -no_init -no_splash -threads $threads -exit \
          [file join $script_dir clock_trees_corner.tcl] > $log_file 2>@1}]} {
        error "the $corner $mode session failed, see [project_path $log_file]"
      }
      set log [open $log_file]
      while {[gets $log line] >= 0} {
        if {[regexp {^TREE (\S+) (\d+) ([-0-9.]+) ([-0-9.]+)$} $line -> clock pins earliest latest]} {
          dict set results $corner $mode $clock [list $pins $earliest $latest]
        }
      }
      close $log
    }
  }

  # Collect the rows, every tree at every corner
  set rows {}
  foreach corner $corners {
    foreach tree $trees {
      lassign $tree mode clock
      if {![dict exists $results $corner $mode $clock]} {
        error "no clock pins of $clock at $corner in $mode mode, see [project_path [file join $work_dir ${corner}_$mode.log]]"
      }
      lassign [dict get $results $corner $mode $clock] pins earliest latest
      lappend rows [format "%-6s %-10s %-6s %6d %10.1f %10.1f %9.1f" \
        $corner $clock $mode $pins $earliest $latest [expr {$latest - $earliest}]]
    }
  }
} error]} {
  stop $error
}

# Name the commit of the generator
set commit unknown
catch {set commit [exec git -C [file join $script_dir ..] rev-parse --short HEAD]}
set status ""
catch {set status [exec git -C [file join $script_dir ..] status --porcelain --untracked-files=no]}
if {$status ne ""} {
  append commit " with local changes"
}

# Write the report whole, or not at all
set partial $report_file.partial
if {[catch {
  file mkdir $report_dir
  set stream [open $partial w]
  puts $stream "Hand-off report of txc_top"
  puts $stream ""
  puts $stream "Generator: scripts/handoff_report.tcl (make handoff), commit $commit"
  puts $stream "Database: [project_path $db_file]"
  puts $stream "Parasitics: $parasitics_note"
  puts $stream ""
  puts $stream "Hold buffers"
  puts $stream ""
  puts $stream "Every delay cell in the database, which holds the hold repair of every corner and"
  puts $stream "both modes, against the standard-cell area (macros, taps, fill and decap left out)."
  puts $stream ""
  puts $stream [format "%-12s %-14s %-24s %-8s %s" "delay cells" "area (um2)" "standard cells (um2)" "share" "limit"]
  puts $stream [format "%-12d %-14.1f %-24.1f %-8s %s" $hold_cells $hold_area $cell_area \
    [format %.2f%% [expr {100 * $hold_area / $cell_area}]] "8%"]
  puts $stream ""
  puts $stream "Clock trees"
  puts $stream ""
  puts $stream "Late clock arrival at the register and macro clock pins of each tree, each corner"
  puts $stream "timed in an OpenROAD session with only that corner's Liberty loaded. Skew is the"
  puts $stream "latest arrival less the earliest. The functional trees are timed with the func"
  puts $stream "constraints. scan_clk is timed with the shift constraints and scan_enable freed"
  puts $stream "from its case value, because OpenSTA passes no clock edge through a clock gate"
  puts $stream "whose SE is held at 1 and would leave every register behind a gate unclocked."
  puts $stream "Targets: core_clk insertion at most 350 ps, skew at most 80 ps on every tree."
  puts $stream ""
  puts $stream [format "%-6s %-10s %-6s %6s %10s %10s %9s" corner clock mode pins "earliest" "latest" "skew"]
  puts $stream [format "%-6s %-10s %-6s %6s %10s %10s %9s" "" "" "" "" "(ps)" "(ps)" "(ps)"]
  foreach row $rows {
    puts $stream $row
  }
  close $stream
  file rename -force $partial $report_file
} error]} {
  file delete $partial
  stop "could not write [project_path [full_path $report_file]] ($error)"
}
puts "wrote [project_path [full_path $report_file]]"
exit 0
