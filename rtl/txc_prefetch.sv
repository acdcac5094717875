// Prefetch buffer

module txc_prefetch #(
  parameter int PREFETCH_DEPTH = 4
) (
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic scan_enable,
  input  logic push_valid,
  input  txc_pkg::record_t push_record,
  input  logic push_fresh,
  input  logic capture,
  input  logic pop,
  input  logic keep,
  output logic head_valid,
  output logic [31:0] head_timestamp,
  output logic [PREFETCH_DEPTH-1:0] head_slot,
  output txc_pkg::record_t [PREFETCH_DEPTH-1:0] slot_record,
  output logic [$clog2(PREFETCH_DEPTH + 1)-1:0] occupancy,
  output logic head_fresh
);

  localparam int COUNT_BITS = $clog2(PREFETCH_DEPTH + 1);

  logic [COUNT_BITS-1:0] live_count;
  logic [COUNT_BITS-1:0] live_pushed;
  logic [COUNT_BITS-1:0] live_popped;
  logic [PREFETCH_DEPTH-1:0] write_slot;
  logic [PREFETCH_DEPTH-1:0] second_slot;
  logic second_valid;
  logic head_refill;
  logic head_fill;
  logic head_load;
  logic head_clk;
  logic [31:0] second_timestamp;
  logic [31:0] head_timestamp_next;
  logic [PREFETCH_DEPTH-1:0] slot_fresh;

  // Every record stays in its slot from the push until the merge has read it,
  // in the cycle after its pop or later while keep is high. The head slot is
  // the oldest record not yet popped.
  assign second_slot = {head_slot[PREFETCH_DEPTH-2:0], head_slot[PREFETCH_DEPTH-1]};
  assign second_valid = live_count > COUNT_BITS'(1);

  // Find the next head timestamp before the pop is known
  always_comb begin
    second_timestamp = '0;
    for (int slot = 0; slot < PREFETCH_DEPTH; slot++) begin
      second_timestamp = second_timestamp | ({32{second_slot[slot]}} & slot_record[slot].timestamp);
    end
  end

  assign head_timestamp_next = second_valid ? second_timestamp : push_record.timestamp;

  // Load the head on a pop, or into an empty buffer. The pop passes only one
  // gate on its way to the clock gate's enable.
  assign head_refill = second_valid | push_valid;
  assign head_fill = ~head_valid & push_valid;
  assign head_load = (pop & head_refill) | head_fill;

  txc_clock_gate u_head_gate (
    .clk(core_clk),
    .enable(head_load),
    .scan_enable(scan_enable),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_timestamp <= head_timestamp_next;
  end

  // Step the head, the write slot and the count of records not yet popped.
  // Both outcomes of a pop are formed first, so that the pop only selects.
  assign live_pushed = live_count + COUNT_BITS'(push_valid);
  assign live_popped = live_pushed - COUNT_BITS'(1);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
      head_slot <= PREFETCH_DEPTH'(1);
      write_slot <= PREFETCH_DEPTH'(1);
      live_count <= '0;
    end else begin
      head_valid <= pop ? head_refill : (head_valid | push_valid);
      if (pop) begin
        head_slot <= second_slot;
      end
      if (push_valid) begin
        write_slot <= {write_slot[PREFETCH_DEPTH-2:0], write_slot[PREFETCH_DEPTH-1]};
      end
      live_count <= pop ? live_popped : live_pushed;
    end
  end

  // Write each slot under its own clock gate
  for (genvar slot = 0; slot < PREFETCH_DEPTH; slot++) begin : g_slot
    logic slot_clk;
    txc_pkg::record_t stored_record;

    txc_clock_gate u_slot_gate (
      .clk(core_clk),
      .enable(push_valid & write_slot[slot]),
      .scan_enable(scan_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_record <= push_record;
    end

    assign slot_record[slot] = stored_record;
  end

  // Keep each slot's fresh mark, cleared while the merge counts held records
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < PREFETCH_DEPTH; slot++) begin
      if (!core_reset_n || capture) begin
        slot_fresh[slot] <= 1'b0;
      end else if (push_valid && write_slot[slot]) begin
        slot_fresh[slot] <= push_fresh;
      end
    end
  end

  assign head_fresh = |(head_slot & slot_fresh);

  // Count the kept slot as used. A slot read in this cycle is not counted,
  // since a read started now writes its record three cycles later.
  assign occupancy = live_count + COUNT_BITS'(keep);

endmodule
