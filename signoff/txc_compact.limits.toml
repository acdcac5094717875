# The compact derivative keeps the block's limits in a smaller outline

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for static drop
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_64x64 = 1.5

[timing]
max_delay_ns = 1.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["tap_a_clk", "tap_b_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.05]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.01, 0.1]

# Scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.2]

# Capture ports, timed against the forwarded tap clock at its pin
[[timing.port]]
name = "cap*"
modes = ["func"]
input_ns = [0.1, 0.9]
against = "pin"

# Pair output to the trace writer
[[timing.port]]
name = "pair_ready"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["pair_data", "pair_valid"]
modes = ["func"]
output_ns = [0.0, 0.4]

# AHB-Lite slave
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["hreadyout", "hrdata", "hresp"]
modes = ["func"]
output_ns = [0.0, 2.0]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained throughput of the workload
[[goal]]
figure = "bench_records_per_kcycle"
min = 980

# Outline of the compact derivative: at most 86% of the block's die, which is
# about 62% starting utilization at 1.2:1 inside the same 2.16 um margin
[[goal]]
figure = "die_area_um2"
max = 22050
