# Flow settings for every stage

set design txc
if {[info exists ::env(LEVEL)]} {
  set design $::env(LEVEL)
}
set top_module txc_top

# Locate the repository and the build folder
set repo_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file join $repo_dir build $design]
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
}
set reports_dir [file join $build_dir reports]
set logs_dir [file join $build_dir logs]
file mkdir $reports_dir $logs_dir

set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

set prefetch_depth 2
if {[info exists ::env(PREFETCH_DEPTH)]} {
  set prefetch_depth $::env(PREFETCH_DEPTH)
}

# Kit, used where it lies
set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set kit_lib_dir [file join $kit_dir lib NLDM]
set kit_lef_dir [file join $kit_dir lef]

set tech_lef [file join $kit_lef_dir asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs [file join $kit_lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}

set macros {fakeregfile_64x64 fakeram_256x128}
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
  lappend macro_lefs [file join $kit_lef_dir $macro.lef]
  lappend macro_libs [file join $kit_lib_dir $macro.lib]
}

# Liberty per corner, RVT first
# The macros have only a typical view, so every corner reads the same one.
set corners {SS TT FF}
set corner_role(SS) slow
set corner_role(TT) typical
set corner_role(FF) fast
set vt_flavors {RVT LVT SLVT}
foreach corner $corners {
  set liberty($corner) {}
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend liberty($corner) [file join $kit_lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz]
    }
    lappend liberty($corner) [file join $kit_lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  set liberty($corner) [concat $liberty($corner) $macro_libs]
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed by hand
# or by the scan stage. Fractional drive strengths crowd the pins.
set dont_use_cells {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Delay cells for hold repair, which the fractional-size rule would bar
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Clock tree cells, all SLVT
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL

# Cells that the flow inserts
set tie_high_cell TIEHIx1_ASAP7_75t_R
set tie_low_cell TIELOx1_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set port_buffer_cell BUFx2_ASAP7_75t_R
set scan_flop_prefix SDFH
set lockup_latch_cell DLLx1_ASAP7_75t_R
set fill_cells {}
foreach vt {R L SL} {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${fill}_ASAP7_75t_$vt
  }
}

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Constraints by mode
set sdc_func [file join $repo_dir constraints txc_func.sdc]
set sdc_shift [file join $repo_dir constraints txc_shift.sdc]

# Stage checkpoints
proc stage_file {name} {
  return [file join $::build_dir $name]
}

# Read the kit and macro views into an OpenROAD session
proc read_views {{corner_list {SS}}} {
  source [file join $::kit_dir liberty_suppressions.tcl]
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  if {[llength $corner_list] > 1} {
    define_corners {*}$corner_list
    foreach corner $corner_list {
      foreach lib $::liberty($corner) {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib $::liberty([lindex $corner_list 0]) {
      read_liberty $lib
    }
  }
}

# Read the views and a stage's database, then the constraints when given and the wire RC
proc read_stage {corner_list database {sdc ""}} {
  read_views $corner_list
  read_db $database
  if {$sdc ne ""} {
    read_sdc $sdc
  }
  source [file join $::kit_dir setRC.tcl]
}

# Legalize the placement and connect the supplies of new cells
proc legalize_placement {{mirror 1}} {
  detailed_placement
  if {$mirror} {
    optimize_mirroring
  }
  check_placement -verbose
  global_connect
}

# Count the violations in a detailed router's report
proc violation_count {drc_file} {
  if {![file exists $drc_file]} {
    return 0
  }
  set stream [open $drc_file]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}

# Count the slew, capacitance and fanout limits that are broken
proc electrical_violation_count {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
}

# Repair hold with the delay cells alone, then free the logic and clock flavors again
proc repair_hold_with_delay_cells {margin} {
  set_dont_use [get_lib_cells */BUF*]
  unset_dont_use [get_lib_cells [lmap cell $::hold_cells {string cat */ $cell}]]
  repair_timing -hold -hold_margin $margin -verbose
  apply_dont_use {R L}
}

# Apply the dont-use list and bar the threshold flavors not named, once a design is linked
# Logic is RVT and clock cells are SLVT. LVT is freed for timing repair of critical paths.
proc apply_dont_use {{flavors {R}}} {
  foreach flavor {R L SL} {
    set cells [get_lib_cells */*_ASAP7_75t_$flavor]
    if {$flavor in $flavors} {
      unset_dont_use $cells
    } else {
      set_dont_use $cells
    }
  }
  foreach pattern $::dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}
