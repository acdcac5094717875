# Functional mode constraints

# The flow sets clock_tree_built to 1 and reads this file again once the
# tree is built, so that clocks propagate and port budgets follow the tree.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Tap clocks
create_clock -name tap_a_clk -period 2000 [get_ports tap_a_clk]
create_clock -name tap_b_clk -period 2000 [get_ports tap_b_clk]
set_clock_uncertainty -setup 50 [get_clocks {tap_a_clk tap_b_clk}]
set_clock_uncertainty -hold 10 [get_clocks {tap_a_clk tap_b_clk}]
# The capture quads deliver a duty cycle of 45% to 55%, so a falling edge may
# stand 100 ps (5% of the period) before or after where the 50% waveform puts
# it. A path between a rising and a falling edge of one tap clock loses up to
# that much for setup and for hold. An uncertainty between two edges replaces
# the clock's own, so these carry the 50 ps and 10 ps above as well.
foreach tap_clock {tap_a_clk tap_b_clk} {
  foreach {from to} {-rise_from -fall_to -fall_from -rise_to} {
    set_clock_uncertainty $from [get_clocks $tap_clock] $to [get_clocks $tap_clock] -setup 150
    set_clock_uncertainty $from [get_clocks $tap_clock] $to [get_clocks $tap_clock] -hold 110
  }
}

# AHB clock
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test inputs
# Hold scan_mode and scan_enable low, because functional mode never shifts.
# The clock muxes then pass the functional clocks and the scan chains are idle.
set_case_analysis 0 [get_ports {scan_mode scan_enable}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because they have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl

# West capture ports
# The capture quad forwards tap_a_clk beside the data, so these inputs count
# from the clock at its pin. The RTL takes them on the falling edge.
set west_capture [get_ports {cap0_* cap1_* cap2_* cap3_*}]
set_input_delay -clock tap_a_clk -max 900 $west_capture
set_input_delay -clock tap_a_clk -min 100 $west_capture

# East capture ports
set east_capture [get_ports {cap4_* cap5_* cap6_* cap7_*}]
set_input_delay -clock tap_b_clk -max 900 $east_capture
set_input_delay -clock tap_b_clk -min 100 $east_capture

# North pair port
set core_outside [at_mean_arrival core_clk]
set pair_outputs [get_ports {pair_data[*] pair_valid}]
set_output_delay {*}$core_outside -max 400 $pair_outputs
set_output_delay {*}$core_outside -min 0 $pair_outputs
set_input_delay {*}$core_outside -max 450 [get_ports pair_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pair_ready]

# South AHB port
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$ahb_outside -max 2000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 2000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Asynchronous resets
# Each reset asserts asynchronously and is released through a synchronizer in
# every domain that uses it, so its arrival is bounded instead of timed to a clock.
# hresetn also qualifies the AHB slave's refusal mark in its reset branch; there
# it counts only at an edge a full hclk cycle or more after the release, when it
# is stable, so the same bound serves that path.
set reset_ports [get_ports {core_rst_n tap_a_rst_n tap_b_rst_n hresetn}]
set_max_delay -ignore_clock_latency 1000 -from $reset_ports
# A reset input has no hold relation to any clock, since it is synchronized
set_false_path -hold -from $reset_ports

# Scan chain inputs
# With scan_enable low, every scan flop ignores its chain input, so these inputs
# have no budget in this mode. They are bounded like an asynchronous input.
set scan_inputs [get_ports scan_in*]
set_max_delay -ignore_clock_latency 1000 -from $scan_inputs
# A chain input that no register uses in this mode has no hold relation to a clock
set_false_path -hold -from $scan_inputs

# Clock domain crossings
# Bound each crossing to one core period instead of timing it between unrelated
# clocks. Write pointers, overflow counts and the clock toggle of quad A enter
# core through two-flop synchronizers (Gray coded where multi-bit), and so does
# each port's long wait flag.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks tap_a_clk] -to [get_clocks core_clk]
# Synchronizers absorb any early arrival, so hold is not checked on this crossing
set_false_path -hold -from [get_clocks tap_a_clk] -to [get_clocks core_clk]

# Quad B into core, synchronized as for quad A, so the same one-period bound
set_max_delay -ignore_clock_latency 1000 -from [get_clocks tap_b_clk] -to [get_clocks core_clk]
# Synchronizers absorb any early arrival, so hold is not checked on this crossing
set_false_path -hold -from [get_clocks tap_b_clk] -to [get_clocks core_clk]

# Read pointers, port enables and reset holds from core into quad A pass through
# two-flop synchronizers, so the crossing is bounded to one core period
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks tap_a_clk]
# Synchronizers absorb any early arrival, so hold is not checked on this crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_a_clk]

# Core into quad B, synchronized as for quad A, so the same one-period bound
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks tap_b_clk]
# Synchronizers absorb any early arrival, so hold is not checked on this crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_b_clk]

# The AHB request toggle is synchronized into core while address and write data
# are held stable, so the crossing is bounded to one core period
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks core_clk]
# The handshake absorbs any early arrival, so hold is not checked on this crossing
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# The acknowledge toggle is synchronized into hclk while read data is held
# stable, so the crossing is bounded to one core period
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks hclk]
# The handshake absorbs any early arrival, so hold is not checked on this crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
