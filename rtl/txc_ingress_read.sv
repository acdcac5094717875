// Ingress read side

module txc_ingress_read #(
  parameter int PREFETCH_DEPTH = 4
) (
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic scan_enable,
  input  logic run,
  input  logic clear,
  input  logic stopped,
  input  logic port_enable,
  input  logic tap_enable,
  output logic take_part,
  input  logic [5:0] write_gray,
  output logic [5:0] read_gray,
  input  logic [3:0] overflow_gray,
  output logic fifo_read_enable,
  output logic [5:0] fifo_read_address,
  input  logic [63:0] fifo_read_data,
  input  logic [$clog2(PREFETCH_DEPTH + 1)-1:0] occupancy,
  output logic push_valid,
  output txc_pkg::record_t push_record,
  output logic overflow_event,
  output logic lost_event,
  input  logic capture,
  output logic push_fresh
);

  localparam int COUNT_BITS = $clog2(PREFETCH_DEPTH + 1);

  logic [5:0] write_gray_synced;
  logic [3:0] overflow_gray_synced;
  logic enable_seen;
  logic fifo_empty;
  logic [COUNT_BITS-1:0] committed;
  logic room;
  logic start;
  logic word1_phase;
  logic word0_clk;
  logic [63:0] word0;
  logic [5:0] read_count;
  logic [5:0] read_count_next;
  logic [3:0] overflow_seen;
  logic [3:0] overflow_counted;
  logic overflow_pending;
  logic [5:0] boundary;
  logic boundary_passed;
  logic reading_fresh;

  // Bring the write pointer, overflow count and enable view into the core domain
  txc_sync #(
    .WIDTH(6)
  ) u_write_pointer_sync (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .data_in(write_gray),
    .data_out(write_gray_synced)
  );

  txc_sync #(
    .WIDTH(4)
  ) u_overflow_sync (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .data_in(overflow_gray),
    .data_out(overflow_gray_synced)
  );

  txc_sync #(
    .WIDTH(1)
  ) u_enable_sync (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .data_in(tap_enable),
    .data_out(enable_seen)
  );

  // Take part only once the tap side has seen the enable
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      take_part <= 1'b0;
    end else begin
      take_part <= port_enable & enable_seen & run & ~stopped;
    end
  end

  // Start a record when the prefetch buffer has room for it and the records in
  // flight. The occupancy counts a popped slot for as long as the merge holds
  // it past the current cycle, so a record is never written into a slot that
  // is still to be read.
  assign fifo_empty = read_gray == write_gray_synced;
  assign committed = occupancy + COUNT_BITS'(word1_phase) + COUNT_BITS'(push_valid);
  assign room = committed < COUNT_BITS'(PREFETCH_DEPTH);
  assign start = run & ~fifo_empty & ~word1_phase & room;

  // Read word 0, then word 1 in the next cycle
  assign fifo_read_enable = start | word1_phase;
  assign fifo_read_address = {read_count[4:0], word1_phase};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      word1_phase <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      word1_phase <= start;
      push_valid <= word1_phase;
    end
  end

  // Keep word 0 while word 1 is read
  txc_clock_gate u_word0_gate (
    .clk(core_clk),
    .enable(word1_phase),
    .scan_enable(scan_enable),
    .gated_clk(word0_clk)
  );

  always_ff @(posedge word0_clk) begin
    word0 <= fifo_read_data;
  end

  assign push_record = {fifo_read_data, word0};

  // Mark the records written after a long wait. Until the merge's next choice
  // the boundary follows the write pointer. From that choice on it stays, and
  // every record read at or past it is fresh.
  always_ff @(posedge core_clk) begin
    if (capture) begin
      boundary <= write_gray_synced;
    end
  end

  // A FIFO cleared by its quad's reset holds only fresh records from then on
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || capture) begin
      boundary_passed <= 1'b0;
    end else if (clear || (read_gray == boundary)) begin
      boundary_passed <= 1'b1;
    end
  end

  assign reading_fresh = boundary_passed | (read_gray == boundary);

  always_ff @(posedge word0_clk) begin
    push_fresh <= reading_fresh;
  end

  // Advance the read pointer with the read of word 1
  assign read_count_next = read_count + 6'd1;

  // Pointers and the overflow count change only through the hold handshake, never by reset alone
  always_ff @(posedge core_clk) begin
    if (clear) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (word1_phase) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // Turn each step of the tap side's overflow count into one event
  assign overflow_seen[3] = overflow_gray_synced[3];
  assign overflow_seen[2] = overflow_seen[3] ^ overflow_gray_synced[2];
  assign overflow_seen[1] = overflow_seen[2] ^ overflow_gray_synced[1];
  assign overflow_seen[0] = overflow_seen[1] ^ overflow_gray_synced[0];
  assign overflow_pending = run & (overflow_counted != overflow_seen);

  always_ff @(posedge core_clk) begin
    if (clear) begin
      overflow_counted <= '0;
    end else if (overflow_pending) begin
      overflow_counted <= overflow_counted + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= overflow_pending;
    end
  end

  // Report records of an enabled port that are discarded because its quad has stopped
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lost_event <= 1'b0;
    end else begin
      lost_event <= push_valid & stopped & port_enable & (push_record.kind != txc_pkg::KIND_NULL);
    end
  end

endmodule
