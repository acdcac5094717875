// Ingress, prefetch and merge

module txc_front #(
  parameter int PREFETCH_DEPTH = 4
) (
  input  logic core_clk,
  input  logic tap_a_clk,
  input  logic tap_b_clk,
  input  logic scan_mode,
  input  logic scan_enable,
  input  logic core_rst_n,
  input  logic tap_a_rst_n,
  input  logic tap_b_rst_n,
  input  logic core_reset_n,
  input  logic tap_a_reset_n,
  input  logic tap_b_reset_n,
  input  logic [7:0] cap_valid,
  input  logic [7:0] cap_null,
  input  logic [7:0][95:0] cap_header,
  input  logic [7:0][31:0] cap_timestamp,
  input  logic [7:0] port_enable,
  output logic merge_valid,
  output txc_pkg::record_t merge_record,
  input  logic merge_ready,
  output logic order_error_event,
  output logic [7:0] overflow_event,
  output logic records_lost,
  output logic [1:0] quad_stopped
);

  localparam int PORTS = txc_pkg::PORTS;
  localparam int COUNT_BITS = $clog2(PREFETCH_DEPTH + 1);

  logic [1:0] tap_clk;
  logic [1:0] tap_rst_n;
  logic [1:0] tap_reset_n;
  logic [1:0] read_hold;
  logic [1:0] write_acknowledge;
  logic [1:0] write_hold;
  logic [1:0] write_clear;
  logic [1:0] clock_toggle;
  logic [1:0] read_run;
  logic [1:0] read_clear;
  logic [1:0] quad_lost;
  logic [PORTS-1:0] tap_enable;
  logic [PORTS-1:0] take_part;
  logic [PORTS-1:0] port_lost;
  logic [PORTS-1:0] head_valid;
  logic [PORTS-1:0] head_fresh;
  logic [PORTS-1:0] transfer;
  logic [PORTS-1:0][31:0] transfer_timestamp;
  logic [PORTS-1:0] written;
  logic [1:0] long_wait;
  logic [1:0] long_wait_seen;
  logic capture;
  logic [PORTS-1:0] pop;
  logic [PORTS-1:0] keep;
  logic [PORTS-1:0][31:0] head_timestamp;
  logic [PORTS-1:0][PREFETCH_DEPTH-1:0] head_slot;
  txc_pkg::record_t [PORTS-1:0][PREFETCH_DEPTH-1:0] slot_record;

  // A core reset reaches the write sides through the read side's hold request, so the raw copy is not needed
  logic unused_core_rst_n;
  assign unused_core_rst_n = core_rst_n;

  assign tap_clk = {tap_b_clk, tap_a_clk};
  assign tap_rst_n = {tap_b_rst_n, tap_a_rst_n};
  assign tap_reset_n = {tap_b_reset_n, tap_a_reset_n};

  // Pair the two sides of each quad's FIFOs and watch the quad's clock
  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    txc_quad_write_control u_write_control (
      .tap_clk(tap_clk[quad]),
      .tap_reset_n(tap_reset_n[quad]),
      .read_hold(read_hold[quad]),
      .write_acknowledge(write_acknowledge[quad]),
      .hold(write_hold[quad]),
      .clear(write_clear[quad]),
      .clock_toggle(clock_toggle[quad])
    );

    txc_quad_wait u_wait (
      .tap_clk(tap_clk[quad]),
      .tap_reset_n(tap_reset_n[quad]),
      .scan_enable(scan_enable),
      .clear(write_clear[quad]),
      .transfer(transfer[quad * 4 +: 4]),
      .transfer_timestamp(transfer_timestamp[quad * 4 +: 4]),
      .written(written[quad * 4 +: 4]),
      .long_wait(long_wait[quad])
    );

    txc_sync #(
      .WIDTH(1)
    ) u_long_wait_sync (
      .clk(core_clk),
      .reset_n(core_reset_n),
      .data_in(long_wait[quad]),
      .data_out(long_wait_seen[quad])
    );

    txc_quad_read_control u_read_control (
      .core_clk(core_clk),
      .core_reset_n(core_reset_n),
      .scan_mode(scan_mode),
      .tap_rst_n(tap_rst_n[quad]),
      .write_acknowledge(write_acknowledge[quad]),
      .clock_toggle(clock_toggle[quad]),
      .read_hold(read_hold[quad]),
      .run(read_run[quad]),
      .clear(read_clear[quad]),
      .stopped(quad_stopped[quad]),
      .lost_event(quad_lost[quad])
    );
  end

  // Build each port's ingress path
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    localparam int QUAD = port / 4;

    logic [5:0] write_gray;
    logic [5:0] read_gray;
    logic [3:0] overflow_gray;
    logic fifo_write_enable;
    logic [5:0] fifo_write_address;
    logic [63:0] fifo_write_data;
    logic fifo_read_enable;
    logic [5:0] fifo_read_address;
    logic [63:0] fifo_read_data;
    logic push_valid;
    txc_pkg::record_t push_record;
    logic [COUNT_BITS-1:0] occupancy;
    logic push_fresh;

    txc_ingress_write #(
      .PORT(3'(port))
    ) u_write (
      .tap_clk(tap_clk[QUAD]),
      .tap_reset_n(tap_reset_n[QUAD]),
      .scan_enable(scan_enable),
      .cap_valid(cap_valid[port]),
      .cap_null(cap_null[port]),
      .cap_header(cap_header[port]),
      .cap_timestamp(cap_timestamp[port]),
      .port_enable(port_enable[port]),
      .tap_enable(tap_enable[port]),
      .hold(write_hold[QUAD]),
      .clear(write_clear[QUAD]),
      .read_gray(read_gray),
      .write_gray(write_gray),
      .overflow_gray(overflow_gray),
      .fifo_write_enable(fifo_write_enable),
      .fifo_write_address(fifo_write_address),
      .fifo_write_data(fifo_write_data),
      .transfer(transfer[port]),
      .transfer_timestamp(transfer_timestamp[port]),
      .written(written[port])
    );

    txc_sram_2clk_64x64 u_fifo (
      .write_clk(tap_clk[QUAD]),
      .write_enable(fifo_write_enable),
      .write_address(fifo_write_address),
      .write_data(fifo_write_data),
      .read_clk(core_clk),
      .read_enable(fifo_read_enable),
      .read_address(fifo_read_address),
      .read_data(fifo_read_data),
      .scan_mode(scan_mode)
    );

    txc_ingress_read #(
      .PREFETCH_DEPTH(PREFETCH_DEPTH)
    ) u_read (
      .core_clk(core_clk),
      .core_reset_n(core_reset_n),
      .scan_enable(scan_enable),
      .run(read_run[QUAD]),
      .clear(read_clear[QUAD]),
      .stopped(quad_stopped[QUAD]),
      .port_enable(port_enable[port]),
      .tap_enable(tap_enable[port]),
      .take_part(take_part[port]),
      .write_gray(write_gray),
      .read_gray(read_gray),
      .overflow_gray(overflow_gray),
      .fifo_read_enable(fifo_read_enable),
      .fifo_read_address(fifo_read_address),
      .fifo_read_data(fifo_read_data),
      .occupancy(occupancy),
      .push_valid(push_valid),
      .push_record(push_record),
      .overflow_event(overflow_event[port]),
      .lost_event(port_lost[port]),
      .capture(capture),
      .push_fresh(push_fresh)
    );

    txc_prefetch #(
      .PREFETCH_DEPTH(PREFETCH_DEPTH)
    ) u_prefetch (
      .core_clk(core_clk),
      .core_reset_n(core_reset_n),
      .scan_enable(scan_enable),
      .push_valid(push_valid),
      .push_record(push_record),
      .push_fresh(push_fresh),
      .capture(capture),
      .pop(pop[port]),
      .keep(keep[port]),
      .head_valid(head_valid[port]),
      .head_timestamp(head_timestamp[port]),
      .head_slot(head_slot[port]),
      .slot_record(slot_record[port]),
      .occupancy(occupancy),
      .head_fresh(head_fresh[port])
    );
  end

  txc_merge #(
    .PREFETCH_DEPTH(PREFETCH_DEPTH)
  ) u_merge (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_enable(scan_enable),
    .take_part(take_part),
    .long_wait(long_wait_seen),
    .capture(capture),
    .head_valid(head_valid),
    .head_fresh(head_fresh),
    .head_timestamp(head_timestamp),
    .head_slot(head_slot),
    .slot_record(slot_record),
    .pop(pop),
    .keep(keep),
    .merge_valid(merge_valid),
    .merge_record(merge_record),
    .merge_ready(merge_ready),
    .order_error_event(order_error_event)
  );

  // Tell the table that records were lost to overflow, a clock stop or a flush
  assign records_lost = (|overflow_event) | (|port_lost) | (|quad_lost);

endmodule
