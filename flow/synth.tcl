# Synthesis

yosys -import
source [file join [file dirname [info script]] common.tcl]

# Pick the slow-corner views for mapping
set map_libs {}
foreach lib $liberty(SS) {
  if {[string match *_RVT_* $lib]} {
    lappend map_libs $lib
  }
}
set flop_lib [file join $kit_lib_dir asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]

# Read every cell as a black box, so that kit cells in the RTL stay as written
foreach lib $liberty(SS) {
  read_liberty -lib -ignore_miss_func $lib
}

# Elaborate the RTL listed in the design description
package require json
set channel [open [file join $repo_dir design.json]]
set design_description [json::json2dict [read $channel]]
close $channel
set rtl_files {}
foreach name [dict get $design_description files] {
  lappend rtl_files [file join $repo_dir $name]
}

# Stop when the depth would be dropped, since slang ignores an unknown -G
set channel [open [file join $repo_dir rtl $top_module.sv]]
set top_text [read $channel]
close $channel
if {![string match *PREFETCH_DEPTH* $top_text]} {
  error "$top_module has no PREFETCH_DEPTH parameter"
}
# Keep the units apart when only their sizes are wanted
set keep_units [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
set slang_args [list --top $top_module -G PREFETCH_DEPTH=$prefetch_depth]
set synth_args [list -top $top_module -noabc]
if {$keep_units} {
  lappend slang_args --keep-hierarchy
} else {
  lappend synth_args -flatten
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top_module

# Map to generic gates, with Kogge-Stone carry trees in the merge
# Against the stock Brent-Kung trees they took the merge loop from 78 to 170 ps
# of slack at SS before placement. Elsewhere the stock trees stay: with the
# long-wait logic, Kogge-Stone trees everywhere filled 54.7% of the frozen
# core against 53.9%, with 35 ps more slack on the merge loop before placement.
synth {*}$synth_args -run begin:fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v {t:$alu} {a:src=*txc_merge.sv*} %i
synth {*}$synth_args -run fine:
opt_clean -purge

# Drop assertions, which have no cells
chformal -remove

# Name each register after its output so that proofs match them to the RTL
splitnets
yosys rename -wire t:*DFF*

# Map flops
# DFFHQx4 has no scan twin, so flops map to DFFHQNx1 and the scan stage swaps them for SDFHx1.
set flop_dont_use {}
foreach pattern {DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*} {
  lappend flop_dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt_clean

# Map logic for delay, with no adder cells
# The stock script with a delay target left 32-bit adders as ripple chains of
# MAJ cells (1.35 ns at SS). This one keeps them near 0.45 ns.
set abc_constraints [file join $build_dir abc.constr]
set channel [open $abc_constraints w]
puts $channel "set_driving_cell $port_buffer_cell"
puts $channel "set_load 3.9"
close $channel
set abc_args [list -script [file join $repo_dir flow abc_delay.script] -constr $abc_constraints]
foreach lib $map_libs {
  lappend abc_args -liberty $lib
}
foreach pattern $dont_use_cells {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args
opt_clean -purge

# Tie constants and remove assigns
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
setundef -zero
insbuf -buf $port_buffer_cell A Y
opt_clean -purge
check -assert

# Write the cell counts and the netlist
set stat_args {}
foreach lib $liberty(SS) {
  lappend stat_args -liberty $lib
}
if {$keep_units} {
  tee -o [file join $reports_dir synth_units.txt] stat {*}$stat_args
} else {
  tee -o [file join $reports_dir synth_cells.txt] stat {*}$stat_args
  write_verilog -noattr -noexpr -nohex -nodec [file join $build_dir 1_synth.v]
}
