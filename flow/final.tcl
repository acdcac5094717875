# Filler cells and final database

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

read_views {SS}
read_db [stage_file 7_trim.odb]
set block [ord::get_db_block]

# Fill every row gap with filler cells
# Decap cells are left out, because their M1 shapes, placed after detailed routing,
# can break the spacing to the router's pin connections.
filler_placement [lsearch -all -inline -not -glob $fill_cells DECAP*]
check_placement -verbose

# Tie the supplies of the new cells
global_connect

write_db [stage_file 8_final.odb]
write_def [stage_file 8_final.def]

# Count cells by kind
set dbu [$block getDbUnitsPerMicron]
foreach kind {logic tap decap filler macro} {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match DECAP* $name]} {
    set kind decap
  } elseif {[$master isFiller]} {
    set kind filler
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Compare the cells with the row area
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}
set row_cells 0.0
foreach kind {logic tap decap filler} {
  set row_cells [expr {$row_cells + $area($kind)}]
}

# Count the routed nets
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

set report [open [file join $reports_dir final.rpt] w]
puts $report "Final database, [stage_file 8_final.odb]"
foreach kind {logic tap decap filler macro} {
  puts $report [format "%-7s %7d cells  %10.1f um2" $kind $count($kind) $area($kind)]
}
puts $report [format "rows    %10.1f um2, %.2f%% covered by cells" \
  $row_area [expr {100.0 * $row_cells / $row_area}]]
puts $report [format "signal nets %d, %d with detailed routes" $signal_nets $routed]
puts $report "check_placement: clean"
close $report
