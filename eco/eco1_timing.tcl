# Timing of a routed database in one mode

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join $repo_dir flow stage_reports.tcl]
set_thread_count $threads

set database $::env(TIMING_DB)
set mode $::env(TIMING_MODE)
set report_file $::env(TIMING_REPORT)
set spef [file rootname $report_file].spef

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
foreach corner $corners {
  set setup [sta::worst_slack_corner [sta::find_corner $corner] max]
  set hold [sta::worst_slack_corner [sta::find_corner $corner] min]
  puts $report [format "%-5s %s  setup WNS %8.1f ps  hold WNS %8.1f ps" $mode $corner $setup $hold]
}
close $report
report_stage_timing $report_file.clocks "$mode mode, [file tail $database], clocks over SS, TT and FF"
set stream [open $report_file a]
set clocks [open $report_file.clocks]
puts -nonewline $stream [read $clocks]
close $clocks
close $stream
file delete $report_file.clocks
puts [exec cat $report_file]
