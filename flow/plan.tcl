# Floorplan and scan settings

# Outline and floorplan figures of the level
source [file join [file dirname [info script]] levels $design.tcl]

# Rows
set core_margin 2.16
set place_site asap7sc7p5t
set site_width 0.054
set row_height 0.27

# Macros
# Rows (0.27 um) and M4 tracks (0.048 um) line up every 2.16 um, so macros sit on that grid in y
# and their M4 pins stay on track.
set fifo_master fakeregfile_64x64
set way_master fakeram_256x128
set macro_y_grid 2.16
set macro_halo 2.0

# Pins
set side_pin_layer M6
set end_pin_layer M5

# Scan
set scan_chains 8
set scan_band_height 10.0
set lockup_rise_cell $lockup_latch_cell
set lockup_fall_cell DHLx1_ASAP7_75t_R
set scan_out_gate_cell AND2x2_ASAP7_75t_R

# Find macros of one master and order them by the index in their instance paths
# The index is the one number that differs between the paths, such as a generate index.
proc macros_by_index {block master_name count} {
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts $inst
    }
  }
  if {[llength $insts] != $count} {
    error "found [llength $insts] instances of $master_name, expected $count"
  }
  set numbers {}
  foreach inst $insts {
    lappend numbers [regexp -all -inline {\d+} [$inst getName]]
  }
  set positions [llength [lindex $numbers 0]]
  set varying {}
  for {set position 0} {$position < $positions} {incr position} {
    set values {}
    foreach list $numbers {
      if {[llength $list] != $positions} {
        error "instance paths of $master_name differ in shape"
      }
      lappend values [lindex $list $position]
    }
    if {[llength [lsort -unique $values]] > 1} {
      lappend varying $position
    }
  }
  if {[llength $varying] != 1} {
    error "no single index in the instance paths of $master_name"
  }
  set ordered {}
  foreach inst $insts list $numbers {
    lappend ordered [list [lindex $list [lindex $varying 0]] $inst]
  }
  set result {}
  set expected 0
  foreach pair [lsort -integer -index 0 $ordered] {
    if {[lindex $pair 0] != $expected} {
      error "indices of $master_name are not 0 to [expr {$count - 1}]"
    }
    lappend result [lindex $pair 1]
    incr expected
  }
  return $result
}

# Find the clock port at the root of the tree that clocks an instance pin
# The trace walks back through buffers, inverters, clock gates and the scan clock muxes,
# taking the functional input of a mux. Results are kept per net, since a clock net has
# thousands of sinks.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set visited {}
  set root ""
  while {$net ne "NULL" && [llength $visited] < 64} {
    if {[info exists ::clock_root_of($net)]} {
      set root $::clock_root_of($net)
      break
    }
    lappend visited $net
    set input ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set input [$bterm getName]
      }
    }
    if {$input ne ""} {
      set root $input
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^AO22} $cell]} {
      set net [[$inst findITerm A1] getNet]
    } else {
      break
    }
  }
  foreach net $visited {
    set ::clock_root_of($net) $root
  }
  return $root
}
