// Timestamp merge

module txc_merge #(
  parameter int PREFETCH_DEPTH = 4
) (
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic scan_enable,
  input  logic [txc_pkg::PORTS-1:0] take_part,
  input  logic [1:0] long_wait,
  output logic capture,
  input  logic [txc_pkg::PORTS-1:0] head_valid,
  input  logic [txc_pkg::PORTS-1:0] head_fresh,
  input  logic [txc_pkg::PORTS-1:0][31:0] head_timestamp,
  input  logic [txc_pkg::PORTS-1:0][PREFETCH_DEPTH-1:0] head_slot,
  input  txc_pkg::record_t [txc_pkg::PORTS-1:0][PREFETCH_DEPTH-1:0] slot_record,
  output logic [txc_pkg::PORTS-1:0] pop,
  output logic [txc_pkg::PORTS-1:0] keep,
  output logic merge_valid,
  output txc_pkg::record_t merge_record,
  input  logic merge_ready,
  output logic order_error_event
);

  localparam int PORTS = txc_pkg::PORTS;

  logic [PORTS-1:0][PORTS-1:0] leaves_first;
  logic [PORTS-1:0] far;
  logic [PORTS-1:0] win;
  logic [PORTS-1:0] drain;
  logic all_heads;
  logic any_part;
  logic pick_taken;
  logic cycle;
  logic emit;
  logic pick_valid;
  logic [PORTS-1:0] pick_port;
  logic [PORTS-1:0][PREFETCH_DEPTH-1:0] pick_slot;
  logic pick_move;
  logic pick_hold;
  logic output_clk;
  txc_pkg::record_t [PORTS*PREFETCH_DEPTH-1:0] picked_terms;
  txc_pkg::record_t picked_record;
  logic [31:0] previous_timestamp;
  logic [31:6] reference;
  logic reference_valid;
  logic emitted_before;
  logic check_order;
  logic signed [31:0] order_difference;
  logic [1:0] quad_part;
  logic [1:0] long_wait_before;
  logic long_wait_start;
  logic wait_armed;
  logic draining;
  logic [PORTS-1:0] late;
  logic [PORTS-1:0] compared;
  logic all_late;
  logic drain_done;

  // Order the heads by their distance after a reference R that trails the
  // last merged record by 64 to 127 ns. A head at a distance of 2^31 or more
  // is far and leaves after every near one. R is a multiple of 64 ns, so
  // bits 31:6 decide. After a core reset and while no port takes part, R
  // holds nothing and every head is near.
  for (genvar port = 0; port < PORTS; port++) begin : g_far
    logic [31:6] distance;

    assign distance = head_timestamp[port][31:6] - reference;
    assign far[port] = reference_valid & distance[31];
  end

  // Compare every pair of heads at once; where both are near or both far, their signed difference is exact
  for (genvar low = 0; low < PORTS; low++) begin : g_row
    assign leaves_first[low][low] = 1'b1;
    for (genvar high = low + 1; high < PORTS; high++) begin : g_pair
      logic signed [31:0] difference;

      assign difference = head_timestamp[high] - head_timestamp[low];
      assign leaves_first[high][low] = (far[high] == far[low]) ? (difference < 0) : far[low];
      assign leaves_first[low][high] = ~leaves_first[high][low];
    end
  end

  // Pick the port whose head leaves before every other compared head. While
  // the records held at the end of a long wait leave, a port whose head is
  // fresh is late: its head is neither compared nor picked.
  assign late = {PORTS{draining}} & head_fresh;
  assign compared = take_part & ~late;

  for (genvar port = 0; port < PORTS; port++) begin : g_win
    assign win[port] = compared[port] & head_valid[port] & (&(leaves_first[port] | ~compared));
  end

  assign all_heads = &(head_valid | ~take_part);
  assign any_part = |take_part;
  assign pick_move = pick_taken & (~merge_valid | merge_ready);
  assign pick_hold = pick_taken & ~pick_move;
  assign emit = all_heads & any_part & ~pick_hold & ~all_late;

  // Long wait. When a quad in the merge reports one, the read sides mark
  // every record that reaches a FIFO after the next choice as fresh. Until
  // no held record is left, fresh heads wait. Then R lapses, so that the
  // fresh records are ordered as after a core reset.
  assign quad_part = {|take_part[PORTS-1:PORTS/2], |take_part[PORTS/2-1:0]};
  assign long_wait_start = |(long_wait & quad_part & ~long_wait_before);
  assign capture = wait_armed & ~draining;
  assign all_late = draining & (&(~take_part | (head_valid & head_fresh)));
  assign drain_done = all_late & ~pick_valid;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      long_wait_before <= '0;
      wait_armed <= 1'b0;
      draining <= 1'b0;
    end else begin
      long_wait_before <= long_wait & quad_part;
      if (capture && emit) begin
        wait_armed <= long_wait_start;
        draining <= 1'b1;
      end else begin
        wait_armed <= wait_armed | long_wait_start;
        draining <= draining & ~drain_done;
      end
    end
  end

  // Empty the buffers of ports that do not take part, except while a slot of theirs is held
  assign drain = head_valid & ~take_part & ~keep;
  assign pop = ({PORTS{emit}} & win) | drain;

  // Register the winner and its slot. The record stays in its slot and is
  // read in the next cycle through selects that all start at flops, which
  // keeps the record multiplexer out of the compare and pop loop.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= emit | pick_hold;
    end
  end

  // Take the win whenever the pick is not held, so that the late win steers
  // data and never a load enable. A win taken without an emit is never
  // used, since the pick is then empty.
  always_ff @(posedge core_clk) begin
    if (!pick_hold) begin
      pick_port <= win;
      for (int port = 0; port < PORTS; port++) begin
        pick_slot[port] <= {PREFETCH_DEPTH{win[port]}} & head_slot[port];
      end
    end
  end

  // Heads that span 2^31 ns or more can form a cycle while R holds nothing.
  // No head wins then, and the pick is empty, so R is set to zero, which
  // orders them from the next choice on.
  assign pick_taken = pick_valid & (|pick_port);
  assign cycle = pick_valid & ~(|pick_port);

  // Keep the picked slot while the output register cannot take its record
  assign keep = {PORTS{pick_hold}} & pick_port;

  // Select the picked record into the output register
  for (genvar port = 0; port < PORTS; port++) begin : g_pick
    for (genvar slot = 0; slot < PREFETCH_DEPTH; slot++) begin : g_slot
      assign picked_terms[port * PREFETCH_DEPTH + slot] = {txc_pkg::RECORD_BITS{pick_slot[port][slot]}} & slot_record[port][slot];
    end
  end

  always_comb begin
    picked_record = '0;
    for (int term = 0; term < PORTS * PREFETCH_DEPTH; term++) begin
      picked_record = picked_record | picked_terms[term];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      merge_valid <= 1'b0;
    end else if (pick_move) begin
      merge_valid <= 1'b1;
    end else if (merge_ready) begin
      merge_valid <= 1'b0;
    end
  end

  txc_clock_gate u_output_gate (
    .clk(core_clk),
    .enable(pick_move),
    .scan_enable(scan_enable),
    .gated_clk(output_clk)
  );

  // Keep the previous record's timestamp to check the order one cycle later
  always_ff @(posedge output_clk) begin
    merge_record <= picked_record;
    previous_timestamp <= merge_record.timestamp;
  end

  // Take R from each record that leaves, rounded down to a multiple of 64 ns,
  // minus 64 ns, modulo 2^32. R lapses while no port takes part, and once the
  // records held at the end of a long wait have left.
  always_ff @(posedge core_clk) begin
    if (pick_move) begin
      reference <= picked_record.timestamp[31:6] - 1'b1;
    end else if (cycle) begin
      reference <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reference_valid <= 1'b0;
    end else begin
      reference_valid <= any_part & ~drain_done & (reference_valid | pick_move | cycle);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      emitted_before <= 1'b0;
      check_order <= 1'b0;
    end else begin
      emitted_before <= emitted_before | pick_move;
      check_order <= pick_move & emitted_before;
    end
  end

  assign order_difference = merge_record.timestamp - previous_timestamp;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      order_error_event <= 1'b0;
    end else begin
      order_error_event <= check_order & (order_difference < 0);
    end
  end

endmodule
