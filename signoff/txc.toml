include = "signoff/txc.limits.toml"
design = "design.json"

# SRAM macros, simulated by the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Scan chains
[[inserted]]
hold = { scan_mode = 0, scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches eight chains by placement, so scan_in and scan_out are wired only in the layout"

# Flow results
[files]
synth = "build/txc/1_synth.v"
odb = "build/txc/8_final.odb"
gds = "build/txc/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/txc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txc_shift.sdc"]

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_front.g_port[*].u_read.u_write_pointer_sync.data_in", "u_front.g_port[*].read_gray"]
reason = "FIFO write and read pointers cross in Gray code, so at most one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.g_port[*].overflow_gray"]
reason = "the overflow count crosses as a 4-bit Gray counter and is accumulated in core"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.g_quad[*].u_long_wait_sync.data_in"]
reason = "a quad's long wait flag is a level from a tap-side flop that stays set until one of the quad's FIFOs takes a record"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.g_port[*].u_read.port_enable", "u_front.g_port[*].u_read.tap_enable"]
reason = "a port enable is a level that changes only by a register write, and its tap-side echo is a level too"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.g_quad[*].u_read_control.clock_toggle"]
reason = "the quad clock watch samples a flop that toggles on every tap cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.g_quad[*].u_read_control.read_hold", "u_front.g_quad[*].u_read_control.u_acknowledge_sync.data_in"]
reason = "the FIFO reset pairing exchanges hold levels that change only after the other side has seen the last one"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_ahb.acknowledge_toggle", "u_ahb.hclk_hold"]
reason = "AHB request and acknowledge are toggles, and the hclk hold is a level, each changing at most once per handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_write_data"]
reason = "the request is held stable from before the request toggle changes until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.response_read_data"]
reason = "read data is held stable from before the acknowledge toggle changes until the next request"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.state"]
reason = "hresetn qualifies the AHB slave's refusal mark in the state register's reset branch: a refusal counts only at an edge a full hclk cycle or more after hresetn rose (its transfer started with hresetn high), when hresetn is stable; on assertion it changes that branch asynchronously together with the synchronized reset, which holds the state register in reset for at least two more edges; a copy through a two-stage reset synchronizer would reach the register one edge too late for an access in the first hclk cycle after the release"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "tap_a_rst_n", "tap_b_rst_n", "hresetn"]
reason = "each reset asserts asynchronously and is released through a reset synchronizer in every domain that uses it"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees of unequal insertion delay"

[[allow]]
what = "constant_output"
names = ["pair_data[56]", "pair_data[57]", "pair_data[58]", "pair_data[59]", "pair_data[60]"]
reason = "the reserved field of the pair record is zero"

[[allow]]
what = "unread_input"
names = ["cap*_header[74]", "cap*_header[75]", "cap*_header[76]", "cap*_header[77]", "cap*_header[78]", "cap*_header[79]", "cap*_header[80]", "cap*_header[81]", "cap*_header[82]", "cap*_header[84]", "cap*_header[85]", "cap*_header[86]"]
reason = "the traffic class, attribute, LN, TH, TD, EP and AT bits of DW0 take no part in the record or its key"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ like NONSEQ, so only htrans[1] marks a transfer"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register field lies above bit 15, and a write clears a counter whatever its data"
