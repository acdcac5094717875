# Record-to-pair latency

set script_dir [file dirname [info script]]
source [file join $script_dir own_check.tcl]

set limit 7
check_begin latency "$limit core cycles without contention"

if {[catch {
  cd [file join $script_dir ..]
  if {![info exists ::env(RTL_FILES)] || $::env(RTL_FILES) eq ""} {
    error "RTL_FILES is not set"
  }
  set work_dir [file join [expr {[info exists ::env(MEASURE_DIR)] ? $::env(MEASURE_DIR) : "build/measure"}] latency]
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set extra_stages [expr {[info exists ::env(LATENCY_EXTRA_STAGES)] ? $::env(LATENCY_EXTRA_STAGES) : 0}]
  file mkdir $work_dir

  # Write the kit cell models
  puts "writing the kit cell models"
  if {[catch {exec bash scripts/kit_sim_models.sh $work_dir >& [file join $work_dir models.log]}]} {
    error "the kit cell models failed, see [file join $work_dir models.log]"
  }

  # Build the testbench
  puts "building tb/latency_tb.sv with Verilator"
  set build_log [file join $work_dir build.log]
  if {[catch {exec verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      -j $threads --top-module latency_tb --Mdir [file join $work_dir obj] -o latency_tb \
      [file join $work_dir kit_cells.sv] sim/fakeram_256x128.v sim/fakeregfile_64x64.v \
      {*}$::env(RTL_FILES) tb/latency_tb.sv >& $build_log}]} {
    error "the build failed, see $build_log"
  }

  # Run it
  puts "running the testbench with $extra_stages extra output stages"
  set run_log [file join $work_dir run.log]
  catch {exec timeout 120 [file join $work_dir obj latency_tb] +extra_stages=$extra_stages >& $run_log}
  set log [open $run_log]
  set lines [split [string trimright [read $log]] "\n"]
  close $log
  set figures [dict create]
  foreach line $lines {
    puts "  $line"
    if {[regexp {^LATENCY (\S+) (-?\d+)$} $line -> case cycles]} {
      dict set figures $case $cycles
    }
  }
  if {[lsearch -exact $lines "BENCH PASS"] < 0 || [lsearch -exact $lines "BENCH FAIL"] >= 0} {
    error "the testbench did not pass, see $run_log"
  }
  foreach case {alone behind_operation} {
    if {![dict exists $figures $case] || [dict get $figures $case] < 0} {
      error "no latency of the case $case in $run_log"
    }
  }

  # Judge the lookup without contention
  set alone [dict get $figures alone]
  set behind [dict get $figures behind_operation]
  set passed [expr {$alone <= $limit}]
  set figure "$alone cycles from the merge output register to the north port, $behind behind another table operation"
} error]} {
  check_cannot_run $error
}
check_end $passed $figure
