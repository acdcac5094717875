# Starting utilization and outline

source [file join [file dirname [info script]] own_check.tcl]

# The block's target is the specification's, and the compact derivative's follows from its die bound
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "txc"}]
set level_targets {txc 53.0 txc_compact 62.5}
if {![dict exists $level_targets $level]} {
  puts "FAIL utilization: no target for level $level"
  exit 1
}
set target_pct [dict get $level_targets $level]
set tolerance_pct 1.0
set target_aspect 1.2
set aspect_tolerance 0.02
check_begin utilization [format "%g%% +- %.0f points, aspect %.1f +- %.0f%%" \
  $target_pct $tolerance_pct $target_aspect [expr {100 * $aspect_tolerance}]]

if {[catch {
  set db_file [require_file MEASURE_FLOORPLAN_DB]
  set netlist_file [require_file MEASURE_NETLIST]

  # Read the floorplan
  puts "reading $db_file"
  read_db $db_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_width [expr {[$core dx] / double($dbu)}]
  set core_height [expr {[$core dy] / double($dbu)}]
  if {$core_width <= 0 || $core_height <= 0} {
    error "the database has no core area"
  }
  puts [format "core %.3f x %.3f um" $core_width $core_height]

  # Sum the netlist's cells and macros
  # Taps and scan flops are added by the floorplan stage, so the synthesized
  # netlist gives the starting area, as the floorplan stage itself counts it.
  puts "reading $netlist_file"
  set masters [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      dict set masters [$master getName] $master
    }
  }
  set cell_area 0.0
  set macro_area 0.0
  set instances 0
  set netlist [open $netlist_file]
  while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\(\s*$} $line -> cell] || ![dict exists $masters $cell]} {
      continue
    }
    set master [dict get $masters $cell]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
    incr instances
  }
  close $netlist
  if {$instances == 0} {
    error "no cell instances found in $netlist_file"
  }
  puts [format "netlist: %d instances, %.1f um2 of standard cells, %.1f um2 of macros" \
    $instances $cell_area $macro_area]

  # Show the area of the rows, where cells can go, for comparison
  # Macro halos and the side channels hold no rows.
  set free_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  puts [format "area left to cells: %.1f um2 of rows, %.2f%% filled by the netlist's cells" \
    $free_area [expr {100 * $cell_area / $free_area}]]

  # Judge the outline
  set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  set aspect [expr {$core_width / $core_height}]
  puts [format "starting utilization %.2f%% (standard cells and macros of the netlist over the core area)" $utilization]
  puts [format "aspect %.3f (core width over height)" $aspect]
  set passed [expr {abs($utilization - $target_pct) <= $tolerance_pct && abs($aspect / $target_aspect - 1) <= $aspect_tolerance}]
  set figure [format "%.2f%%, aspect %.3f, core %.2f x %.2f um" $utilization $aspect $core_width $core_height]
} error]} {
  check_cannot_run $error
}
check_end $passed $figure
