// Quad core-side control

module txc_quad_read_control (
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic scan_mode,
  input  logic tap_rst_n,
  input  logic write_acknowledge,
  input  logic clock_toggle,
  output logic read_hold,
  output logic run,
  output logic clear,
  output logic stopped,
  output logic lost_event
);

  // The upper state bit is the hold request that crosses to the tap side
  typedef enum logic [1:0] {
    RUN = 2'b00,
    HOLD = 2'b10,
    CLEARED = 2'b11,
    RELEASE = 2'b01
  } hold_state_t;

  logic tap_reset_async_n;
  logic tap_reset_copy_n;
  logic tap_reset_previous_n;
  logic acknowledge_seen;
  hold_state_t hold_state;
  logic toggle_seen;
  logic toggle_previous;
  logic quiet;
  logic [3:0] quiet_count;
  logic stop;
  logic flush;

  // Copy the quad's tap reset, then resynchronize it so that it asserts on a core edge
  txc_reset_sync u_tap_reset_copy (
    .clk(core_clk),
    .reset_in_n(tap_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(tap_reset_async_n)
  );

  txc_sync #(
    .WIDTH(1)
  ) u_tap_reset_sync (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .data_in(tap_reset_async_n),
    .data_out(tap_reset_copy_n)
  );

  // Bring the tap side's acknowledge and clock toggle into the core domain
  txc_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .data_in(write_acknowledge),
    .data_out(acknowledge_seen)
  );

  txc_sync #(
    .WIDTH(1)
  ) u_toggle_sync (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .data_in(clock_toggle),
    .data_out(toggle_seen)
  );

  // Hold on either reset, clear once the tap side has cleared, run again once the tap side runs.
  // Only an acknowledge seen after the latest tap reset counts, and a tap reset that starts
  // during the handshake starts it again, since the tap side then holds and has lost the request.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      hold_state <= HOLD;
    end else begin
      case (hold_state)
        RUN: begin
          if (!tap_reset_copy_n) begin
            hold_state <= HOLD;
          end
        end
        HOLD: begin
          if (acknowledge_seen && tap_reset_copy_n) begin
            hold_state <= CLEARED;
          end
        end
        CLEARED: begin
          if (!tap_reset_copy_n) begin
            hold_state <= HOLD;
          end else begin
            hold_state <= RELEASE;
          end
        end
        default: begin
          if (!tap_reset_copy_n) begin
            hold_state <= HOLD;
          end else if (!acknowledge_seen) begin
            hold_state <= RUN;
          end
        end
      endcase
    end
  end

  assign read_hold = hold_state[1];
  assign run = hold_state == RUN;

  // Clear the read pointers while the tap side reports its pointers cleared
  assign clear = read_hold & acknowledge_seen;

  // Count core cycles without a toggle; the count waits while the quad is in reset
  assign quiet = toggle_seen == toggle_previous;
  assign stop = tap_reset_copy_n & quiet & (quiet_count == 4'd15);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      toggle_previous <= 1'b0;
      tap_reset_previous_n <= 1'b0;
      quiet_count <= '0;
    end else begin
      toggle_previous <= toggle_seen;
      tap_reset_previous_n <= tap_reset_copy_n;
      if (!tap_reset_copy_n || !quiet) begin
        quiet_count <= '0;
      end else if (quiet_count != 4'd15) begin
        quiet_count <= quiet_count + 4'd1;
      end
    end
  end

  // Keep the stop until the quad's next tap reset has ended
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stopped <= 1'b0;
    end else if (tap_reset_copy_n && !tap_reset_previous_n) begin
      stopped <= 1'b0;
    end else if (stop) begin
      stopped <= 1'b1;
    end
  end

  // Report records lost to a tap reset flush or a clock stop
  assign flush = run & ~tap_reset_copy_n;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lost_event <= 1'b0;
    end else begin
      lost_event <= flush | (stop & ~stopped);
    end
  end

endmodule
