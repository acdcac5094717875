# SLVT share of cells

source [file join [file dirname [info script]] own_check.tcl]

set limit_pct 32.0
check_begin slvt_share [format "%.0f%% of standard cells" $limit_pct]

if {[catch {
  set db_file [require_file MEASURE_FINAL_DB]
  puts "reading $db_file"
  read_db $db_file
  set block [ord::get_db_block]

  # Count standard cells by threshold voltage
  set counts [dict create R 0 L 0 SL 0]
  set skipped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_counted_cell $master]} {
      incr skipped
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      error "cell [$inst getName] has no threshold voltage in its name ([$master getName])"
    }
    dict incr counts $flavor
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$total == 0} {
    error "no standard cells in $db_file"
  }
  puts "left out: $skipped macros, fill, decap and tap cells"
  dict for {flavor count} $counts {
    puts [format "%-3s %6d cells  %5.2f%%" $flavor $count [expr {100.0 * $count / $total}]]
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  set passed [expr {$share <= $limit_pct}]
  set figure [format "%.2f%%, %d SLVT of %d standard cells" $share [dict get $counts SL] $total]
} error]} {
  check_cannot_run $error
}
check_end $passed $figure
