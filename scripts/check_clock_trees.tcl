# Clock tree insertion and skew

set script_dir [file dirname [info script]]
source [file join $script_dir own_check.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set trees {core_clk tap_a_clk tap_b_clk hclk}
set corners {SS TT FF}
check_begin clock_trees [format "core_clk insertion %.0f ps, skew %.0f ps on every tree, at %s" \
  $insertion_limit $skew_limit [join $corners {, }]]

if {[catch {
  set db_file [require_file MEASURE_FINAL_DB]
  set work_dir [file join [expr {[info exists ::env(MEASURE_DIR)] ? $::env(MEASURE_DIR) : "build/measure"}] clock_trees]
  file mkdir $work_dir
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
  set fallback [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : ""}]

  # Choose the parasitics
  # Global-route estimates are used only when asked for, and the verdict says so.
  if {$spef ne ""} {
    set parasitics [require_file CLOCK_SPEF]
    set source_note "parasitics from $spef"
  } elseif {$fallback eq "global_route"} {
    set parasitics global_route
    set source_note "global-route parasitics, asked for by CLOCK_PARASITICS"
  } elseif {$fallback ne ""} {
    error "CLOCK_PARASITICS is $fallback, and only global_route is known"
  } else {
    puts "reading $db_file"
    read_db $db_file
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] ne "NULL"} {
        incr routed
      }
    }
    if {$routed == 0} {
      error "$db_file has no detailed routes to extract"
    }
    puts "extracting $routed routed nets"
    set parasitics [file normalize [file join $work_dir extracted.spef]]

    # Extract in the work folder, where the extractor leaves its side files
    # An older SPEF is removed first, so that an empty extraction shows.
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
    set source_note "parasitics extracted from the detailed routes"
  }
  puts $source_note

  # Measure each corner in a session of its own
  set results [dict create]
  foreach corner $corners {
    puts "measuring the trees at $corner"
    set log_file [file join $work_dir $corner.log]
    set ::env(CORNER) $corner
    set ::env(MEASURE_DB) $db_file
    set ::env(MEASURE_PARASITICS) $parasitics
    set ::env(MEASURE_REPORT) [file join $work_dir $corner.rpt]
    if {[catch {exec $openroad -no_init -no_splash -threads $threads -exit \
        [file join $script_dir clock_trees_corner.tcl] > $log_file 2>@1} error]} {
      error "the $corner session failed, see $log_file"
    }
    set log [open $log_file]
    while {[gets $log line] >= 0} {
      if {[regexp {^TREE (\S+) (\d+) ([-0-9.]+) ([-0-9.]+)$} $line -> clock pins earliest latest]} {
        dict set results $corner $clock [list $pins $earliest $latest]
      }
    }
    close $log
  }

  # Judge every tree at every corner
  set passed 1
  set worst_insertion {-1 ""}
  set worst_skew {-1 "" ""}
  foreach corner $corners {
    foreach tree $trees {
      if {![dict exists $results $corner $tree]} {
        error "no clock pins of $tree at $corner, see [file join $work_dir $corner.log]"
      }
      lassign [dict get $results $corner $tree] pins earliest latest
      set skew [expr {$latest - $earliest}]
      set verdicts {}
      if {$skew > $skew_limit} {
        set passed 0
        lappend verdicts "skew over"
      }
      if {$tree eq "core_clk" && $latest > $insertion_limit} {
        set passed 0
        lappend verdicts "insertion over"
      }
      puts [format "%-3s %-10s %5d pins  insertion %6.1f to %6.1f ps  skew %6.1f ps  %s" \
        $corner $tree $pins $earliest $latest $skew [join $verdicts {, }]]
      if {$tree eq "core_clk" && $latest > [lindex $worst_insertion 0]} {
        set worst_insertion [list $latest $corner]
      }
      if {$skew > [lindex $worst_skew 0]} {
        set worst_skew [list $skew $tree $corner]
      }
    }
  }
  set figure [format "core_clk insertion %.1f ps at %s, worst skew %.1f ps on %s at %s, %s" \
    {*}$worst_insertion {*}$worst_skew $source_note]
} error]} {
  check_cannot_run $error
}
check_end $passed $figure
