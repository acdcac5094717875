# Timing of a routed database in one mode

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join $repo_dir flow stage_reports.tcl]
set_thread_count $threads

set database $::env(TIMING_DB)
set mode $::env(TIMING_MODE)
set final_report $::env(TIMING_REPORT)
set report_file $final_report.partial
set spef [file rootname $final_report].spef

set ::clock_tree_built 1
read_stage $corners $database

# Extract the routed wires once for all corners
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Read the mode's constraints on the wires, as sign-off reads them
if {$mode eq "shift"} {
  set ::scan_enable_free 1
}
read_sdc [file join $repo_dir constraints txc_$mode.sdc]

# Write the worst slack of each corner, then each clock's over all corners
set report [open $report_file w]
puts $report "$mode mode, [file tail $database], extracted parasitics"
proc corner_slack {corner kind} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $kind paths at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}
foreach corner $corners {
  puts $report [format "%-5s %s  setup WNS %8.1f ps  hold WNS %8.1f ps" $mode $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
}
close $report
report_stage_timing $report_file.clocks "$mode mode, [file tail $database], clocks over SS, TT and FF"
set stream [open $report_file a]
set clocks [open $report_file.clocks]
puts -nonewline $stream [read $clocks]
close $clocks
close $stream
file delete $report_file.clocks

# Keep the report only once it is whole
file rename -force $report_file $final_report
puts [exec cat $final_report]
