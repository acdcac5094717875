# Hold buffer area

source [file join [file dirname [info script]] own_check.tcl]

set limit_pct 8.0
check_begin hold_buffer_area [format "%.0f%% of standard-cell area" $limit_pct]

if {[catch {
  set db_file [require_file MEASURE_FINAL_DB]
  puts "reading $db_file"
  read_db $db_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Sum standard-cell area and the delay cells in it
  # Hold repair inserts only the HB delay cells, under names beginning with
  # "hold". Every delay cell counts as hold area whatever its name, and so
  # does a cell of another kind under a hold repair name.
  set cell_area 0.0
  set hold_area 0.0
  set delay_cells 0
  set renamed_delay_cells 0
  set other_hold_cells 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_counted_cell $master]} {
      incr skipped
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set delay_cell [regexp {^HB\d+xp\d+_ASAP7_75t_} [$master getName]]
    set hold_name [regexp {^hold\d+$} [$inst getName]]
    if {$delay_cell} {
      incr delay_cells
      if {!$hold_name} {
        incr renamed_delay_cells
      }
    } elseif {$hold_name} {
      incr other_hold_cells
    }
    if {$delay_cell || $hold_name} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  if {$cell_area <= 0} {
    error "no standard cells in $db_file"
  }
  puts "left out: $skipped macros, fill, decap and tap cells"
  puts "delay cells: $delay_cells, of which $renamed_delay_cells not named hold*"
  puts "other cells named hold*: $other_hold_cells"
  set share [expr {100 * $hold_area / $cell_area}]
  puts [format "hold area %.1f um2 of %.1f um2 standard-cell area (taps, fill and decap left out)" \
    $hold_area $cell_area]
  set passed [expr {$share <= $limit_pct}]
  set figure [format "%.2f%%, %d cells, %.1f of %.1f um2" $share [expr {$delay_cells + $other_hold_cells}] \
    $hold_area $cell_area]
} error]} {
  check_cannot_run $error
}
check_end $passed $figure
