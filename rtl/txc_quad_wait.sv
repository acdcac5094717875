// Quad long-wait watch

module txc_quad_wait (
  input  logic tap_clk,
  input  logic tap_reset_n,
  input  logic scan_enable,
  input  logic clear,
  input  logic [3:0] transfer,
  input  logic [3:0][31:0] transfer_timestamp,
  input  logic [3:0] written,
  output logic long_wait
);

  logic [31:0] timestamp;
  logic [31:0] written_timestamp;
  logic [31:0] wait_span;
  logic any_transfer;
  logic any_write;
  logic written_before;
  logic [3:0] quiet_cycles;
  logic written_clk;

  // Take the timestamp of the lowest port with a transfer in this cycle
  always_comb begin
    timestamp = '0;
    for (int port = 3; port >= 0; port--) begin
      if (transfer[port]) begin
        timestamp = transfer_timestamp[port];
      end
    end
  end

  assign any_transfer = |transfer;
  assign any_write = |written;

  // Keep the timestamp of the last record that one of the quad's FIFOs took
  txc_clock_gate u_written_gate (
    .clk(tap_clk),
    .enable(any_write),
    .scan_enable(scan_enable),
    .gated_clk(written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_timestamp <= timestamp;
  end

  assign wait_span = timestamp - written_timestamp;

  // Count tap cycles without a write, up to 15. A FIFO can turn away a null
  // of a running merge whose read is a few cycles late, so a jump of the
  // time base between two such transfers must not count.
  always_ff @(posedge tap_clk) begin
    if (!tap_reset_n || clear || any_write) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != 4'hF) begin
      quiet_cycles <= quiet_cycles + 4'd1;
    end
  end

  // Raise the long wait on a transfer turned away 2^30 ns (modulo 2^32) or
  // more after the last record taken, and drop it at the next record taken
  always_ff @(posedge tap_clk) begin
    if (!tap_reset_n) begin
      written_before <= 1'b0;
      long_wait <= 1'b0;
    end else if (clear || any_write) begin
      written_before <= written_before | any_write;
      long_wait <= 1'b0;
    end else if (any_transfer && written_before && (quiet_cycles == 4'hF) && (wait_span[31:30] != 2'b00)) begin
      long_wait <= 1'b1;
    end
  end

endmodule
