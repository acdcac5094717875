// Correlation table

module txc_table
  import txc_pkg::*;
#(
  parameter int OUTPUT_CAPACITY = 9
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  input  logic scan_enable,
  input  logic operation_available,
  input  logic operation_insert_in,
  input  logic [SET_BITS-1:0] operation_set_in,
  input  logic [98:0] operation_payload_in,
  output logic operation_pop,
  input  logic [3:0] output_occupancy,
  input  logic [31:0] stream_time,
  input  logic stream_jump,
  input  logic [4:0] timeout_exponent,
  input  logic [31:0] timeout_mask,
  input  logic records_lost,
  output logic hit_valid,
  output logic hit_ambiguous,
  output logic [LATENCY_BITS-1:0] hit_timestamp,
  output logic [2:0] hit_port,
  output logic [15:0] hit_requester_id,
  output logic [9:0] hit_tag,
  output logic [31:0] lookup_timestamp,
  output logic [2:0] lookup_port,
  output logic [15:0] lookup_requester_id,
  output logic [9:0] lookup_tag,
  output logic [7:0] lookup_fmt_type,
  output logic [7:0] match_event,
  output logic [7:0] miss_event,
  output logic [7:0] conflict_event
);

  localparam int SETS = 256;
  localparam int WAYS = 2;
  localparam int SETS_PER_GATE = 16;
  localparam int GATE_GROUPS = SETS / SETS_PER_GATE;

  // Epoch of a timestamp at a quarter of the timeout
  function automatic logic [EPOCH_BITS-1:0] epoch_of(input logic [31:0] timestamp, input logic [4:0] exponent);
    return EPOCH_BITS'(timestamp >> (exponent - 5'd2));
  endfunction

  // Four or more epochs behind the stream
  function automatic logic is_stale(input logic [EPOCH_BITS-1:0] current, input logic [EPOCH_BITS-1:0] stored);
    logic [EPOCH_BITS-1:0] age;
    age = current - stored;
    return age[EPOCH_BITS-1];
  endfunction

  // Next valid bit of one entry
  function automatic logic next_valid(input logic current, input logic stale, input logic selected, input logic write, input logic clear, input logic written, input logic jump);
    if (jump) begin
      return 1'b0;
    end
    if (selected && write) begin
      return written;
    end
    if (selected && clear) begin
      return 1'b0;
    end
    return current && !stale;
  endfunction

  // Next ambiguous bit of one entry
  function automatic logic next_ambiguous(input logic current, input logic selected, input logic write, input logic written, input logic mark);
    if (selected && write) begin
      return written;
    end
    return current || (selected && mark);
  endfunction

  // Next loss mark valid bit of one set
  function automatic logic next_loss(input logic current, input logic stale, input logic selected, input logic mark, input logic lost, input logic jump);
    if (lost) begin
      return 1'b1;
    end
    if (jump) begin
      return 1'b0;
    end
    return (selected && mark) || (current && !stale);
  endfunction

  // Table state
  logic [WAYS-1:0][SETS-1:0] entry_valid;
  logic [WAYS-1:0][SETS-1:0] entry_ambiguous;
  logic [WAYS-1:0][EPOCH_BITS-1:0][SETS-1:0] entry_epoch;
  logic [SETS-1:0] older_way;
  logic [SETS-1:0] loss_valid;
  logic [EPOCH_BITS-1:0][SETS-1:0] loss_epoch;
  logic [EPOCH_BITS-1:0] current_epoch;
  logic lost;

  // Operation register
  logic operation_valid;
  logic operation_compare;
  logic operation_insert;
  logic [SET_BITS-1:0] operation_set;
  logic [SETS-1:0] operation_select;
  logic [98:0] operation_payload;
  logic operation_clk;
  entry_t operation_entry;
  logic read_cycle;
  logic table_free;
  logic [4:0] pairs_pending;
  logic pair_room;

  // Set state for the operation
  logic [WAYS-1:0] snapshot_valid;
  logic [WAYS-1:0] snapshot_ambiguous;
  logic snapshot_older;
  logic snapshot_loss;
  logic [WAYS-1:0] select_valid;
  logic [WAYS-1:0] select_ambiguous;
  logic select_older;
  logic select_loss;
  logic select_hit;
  logic pending_valid;
  logic [SET_BITS-1:0] pending_set;
  logic [WAYS-1:0] pending_write;
  logic [WAYS-1:0] pending_clear;
  logic [WAYS-1:0] pending_mark;
  logic pending_new_ambiguous;
  logic pending_loss;
  logic pending_order_write;
  logic pending_expired;
  logic [EPOCH_BITS-1:0] pending_epoch;

  // Set state as read by each group at the macro read edge
  logic [WAYS-1:0][GATE_GROUPS-1:0] group_valid;
  logic [WAYS-1:0][GATE_GROUPS-1:0] group_ambiguous;
  logic [WAYS-1:0][EPOCH_BITS-1:0][GATE_GROUPS-1:0] group_entry_epoch;
  logic [GATE_GROUPS-1:0] group_older;
  logic [GATE_GROUPS-1:0] group_loss;
  logic [EPOCH_BITS-1:0][GATE_GROUPS-1:0] group_loss_epoch;

  // Set state of the operation in the compare cycle
  logic [WAYS-1:0] stored_valid;
  logic [WAYS-1:0] stored_ambiguous;
  logic [WAYS-1:0][EPOCH_BITS-1:0] stored_epoch;
  logic stored_older;
  logic stored_loss;
  logic [EPOCH_BITS-1:0] stored_loss_epoch;

  // Changes to the set state at the macro read edge
  logic [EPOCH_BITS-1:0] read_current_epoch;
  logic read_jump;
  logic read_lost;
  logic read_hit;
  logic [WAYS-1:0] read_write;
  logic [WAYS-1:0] read_clear;
  logic [WAYS-1:0] read_mark;
  logic read_new_ambiguous;
  logic read_loss_mark;
  logic read_order_write;
  logic read_expired;
  logic [EPOCH_BITS-1:0] read_write_epoch;
  logic read_written_live;

  // Way memories
  logic [WAYS-1:0] write_free;
  logic [WAYS-1:0] write_evict;
  logic [WAYS-1:0] key_equal;
  logic keys_differ;
  logic [WAYS-1:0] way_write;
  logic [WAYS-1:0] way_enable;
  // The stored timestamp top, fmt_type and reserved bits are never read back
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t [WAYS-1:0] way_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Update stage
  logic update_valid;
  logic update_insert;
  logic [SET_BITS-1:0] update_set;
  logic [WAYS-1:0] update_key_equal;
  logic [EPOCH_BITS-1:0] update_epoch;
  logic update_expired;
  logic [31:0] update_timestamp;
  logic [2:0] update_port;
  logic [15:0] update_requester_id;
  logic [9:0] update_tag;
  logic [7:0] update_fmt_type;
  logic update_clk;
  logic [WAYS-1:0] matched;
  logic both_live;
  logic update_keys_differ;
  logic [WAYS-1:0] insert_way;
  logic [WAYS-1:0] update_write;
  logic [WAYS-1:0] update_clear;
  logic [WAYS-1:0] update_mark;
  logic update_new_ambiguous;
  logic update_loss;
  logic update_order_write;
  logic lookup_hit;
  logic lookup_double;
  logic hit_way;
  logic [7:0] port_decode;

  // Result stage
  logic result_clk;

  // Apply stage
  logic apply_valid;
  logic [SET_BITS-1:0] apply_set;
  logic [WAYS-1:0] apply_write;
  logic [WAYS-1:0] apply_clear;
  logic [WAYS-1:0] apply_mark;
  logic apply_new_ambiguous;
  logic apply_loss;
  logic apply_order_write;
  logic [EPOCH_BITS-1:0] apply_epoch;
  logic apply_expired;

  // Build the entry from the payload, key tag on top
  assign operation_entry.key_tag = operation_payload[29:0];
  assign operation_entry.reserved = '0;
  assign {operation_entry.fmt_type, operation_entry.timestamp, operation_entry.port, operation_entry.tag, operation_entry.requester_id} = operation_payload[98:30];

  // Start an operation every other cycle, a lookup only with room for its pair
  assign read_cycle = operation_valid && !operation_compare;
  assign table_free = !operation_valid || operation_compare;
  assign pairs_pending = {1'b0, output_occupancy} + {4'b0, operation_valid && !operation_insert} + {4'b0, update_valid && !update_insert} + {4'b0, hit_valid};
  assign pair_room = pairs_pending < 5'(OUTPUT_CAPACITY);
  assign operation_pop = operation_available && table_free && (operation_insert_in || pair_room);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operation_valid <= 1'b0;
      operation_compare <= 1'b0;
    end else begin
      operation_valid <= operation_pop || read_cycle;
      operation_compare <= read_cycle;
    end
  end

  // Decode the set one-hot so that the state read is an AND-OR, not a mux tree
  txc_clock_gate u_operation_gate (
    .clk(clk),
    .enable(operation_pop),
    .scan_enable(scan_enable),
    .gated_clk(operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    operation_insert <= operation_insert_in;
    operation_set <= operation_set_in;
    operation_select <= SETS'(1) << operation_set_in;
    operation_payload <= operation_payload_in;
  end

  // Follow stream time and loss for the compare cycle. Keep holds these apart
  // from the equal copies of each group below.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_epoch <= '0;
      lost <= 1'b0;
    end else begin
      current_epoch <= epoch_of(stream_time, timeout_exponent);
      lost <= records_lost;
    end
  end

  // Finish the set read as the OR of the 16 group registers (g_group below),
  // each of which takes the AND-OR of its own sets at the read edge. A single
  // 256-wide OR across the core does not fit in the read cycle, so the wire
  // back from the groups moves into the compare cycle, ahead of the way enables.
  for (genvar way = 0; way < WAYS; way++) begin : g_read
    assign stored_valid[way] = |group_valid[way];
    assign stored_ambiguous[way] = |group_ambiguous[way];

    for (genvar index = 0; index < EPOCH_BITS; index++) begin : g_epoch
      assign stored_epoch[way][index] = |group_entry_epoch[way][index];
    end
  end

  for (genvar index = 0; index < EPOCH_BITS; index++) begin : g_loss_epoch
    assign stored_loss_epoch[index] = |group_loss_epoch[index];
  end

  assign stored_older = |group_older;
  assign stored_loss = |group_loss;

  // Find the update of the operation before, which the flops will hold after
  // the read edge. It is either decided in the read cycle or being applied at
  // the read edge, never both.
  assign pending_valid = update_valid || apply_valid;
  assign pending_set = update_valid ? update_set : apply_set;
  assign pending_write = update_valid ? update_write : apply_write;
  assign pending_clear = update_valid ? update_clear : apply_clear;
  assign pending_mark = update_valid ? update_mark : apply_mark;
  assign pending_new_ambiguous = update_valid ? update_new_ambiguous : apply_new_ambiguous;
  assign pending_loss = update_valid ? update_loss : apply_loss;
  assign pending_order_write = update_valid ? update_order_write : apply_order_write;
  assign pending_expired = update_valid ? update_expired : apply_expired;
  assign pending_epoch = update_valid ? update_epoch : apply_epoch;
  assign select_hit = pending_valid && (pending_set == operation_set);

  // Register everything that changes the set state at the read edge beside
  // the group reads. Only the compare cycle after a read uses these.
  always_ff @(posedge clk) begin
    read_current_epoch <= current_epoch;
    read_jump <= stream_jump;
    read_lost <= lost;
    read_hit <= select_hit;
    read_write <= pending_write;
    read_clear <= pending_clear;
    read_mark <= pending_mark;
    read_new_ambiguous <= pending_new_ambiguous;
    read_loss_mark <= pending_loss;
    read_order_write <= pending_order_write;
    read_expired <= pending_expired;
    read_write_epoch <= pending_epoch;
  end

  // An entry written by the operation before is live only if it passes both
  // aging tests against this operation's stream time, as a stored entry does
  assign read_written_live = !read_expired && !is_stale(read_current_epoch, read_write_epoch);

  // Age the set and add that update, beside the key compare
  for (genvar way = 0; way < WAYS; way++) begin : g_select
    assign select_valid[way] = next_valid(stored_valid[way], is_stale(read_current_epoch, stored_epoch[way]), read_hit, read_write[way], read_clear[way], read_written_live, read_jump);
    assign select_ambiguous[way] = next_ambiguous(stored_ambiguous[way], read_hit, read_write[way], read_new_ambiguous, read_mark[way]);
  end

  assign select_older = (read_hit && read_order_write) ? read_write[0] : stored_older;
  assign select_loss = next_loss(stored_loss, is_stale(read_current_epoch, stored_loss_epoch), read_hit, read_loss_mark, read_lost, read_jump);

  // Decide the insert ways that need no key compare, well ahead of the read data
  assign write_free[0] = operation_compare && operation_insert && !select_valid[0];
  assign write_free[1] = operation_compare && operation_insert && select_valid[0] && !select_valid[1];
  assign write_evict[0] = operation_compare && operation_insert && select_valid[0] && select_valid[1] && !select_older;
  assign write_evict[1] = operation_compare && operation_insert && select_valid[0] && select_valid[1] && select_older;

  // Keep the set state for the update stage
  always_ff @(posedge clk) begin
    snapshot_valid <= select_valid;
    snapshot_ambiguous <= select_ambiguous;
    snapshot_older <= select_older;
    snapshot_loss <= select_loss;
  end

  // Compare both ways and write back in the same cycle. This is the macro to
  // macro path: only the key compare and one gate may sit after the read data.
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign key_equal[way] = (way_read_data[way].key_tag == operation_entry.key_tag);
  end

  assign keys_differ = !key_equal[0] && !key_equal[1];

  for (genvar way = 0; way < WAYS; way++) begin : g_memory
    assign way_write[way] = write_free[way] || (write_evict[way] && keys_differ);
    assign way_enable[way] = read_cycle || way_write[way];

    txc_sram_sp_256x128 u_way (
      .clk(clk),
      .scan_mode(scan_mode),
      .chip_enable(way_enable[way]),
      .write_enable(way_write[way]),
      .address(operation_set),
      .write_data(operation_entry),
      .read_data(way_read_data[way])
    );
  end

  // Register the compare result and the operation
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= operation_compare;
    end
  end

  // An insert that is a timeout or more behind stream time is written invalid.
  // Its epoch can be eight or more behind after a jump, where the 3-bit age
  // compare would take it for live.
  txc_clock_gate u_update_gate (
    .clk(clk),
    .enable(operation_compare),
    .scan_enable(scan_enable),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_insert <= operation_insert;
    update_set <= operation_set;
    update_key_equal <= key_equal;
    update_epoch <= epoch_of(operation_entry.timestamp, timeout_exponent);
    update_expired <= ((stream_time - operation_entry.timestamp) & timeout_mask) != '0;
    update_timestamp <= operation_entry.timestamp;
    update_port <= operation_entry.port;
    update_requester_id <= operation_entry.requester_id;
    update_tag <= operation_entry.tag;
    update_fmt_type <= operation_entry.fmt_type;
  end

  // Apply the insert rules
  assign matched = snapshot_valid & update_key_equal;
  assign both_live = snapshot_valid[0] && snapshot_valid[1];
  assign update_keys_differ = !update_key_equal[0] && !update_key_equal[1];
  assign insert_way[0] = !snapshot_valid[0] || (both_live && update_keys_differ && !snapshot_older);
  assign insert_way[1] = (snapshot_valid[0] && !snapshot_valid[1]) || (both_live && update_keys_differ && snapshot_older);
  assign update_write = (update_valid && update_insert) ? insert_way : 2'b00;
  assign update_new_ambiguous = snapshot_loss || (insert_way[0] ? matched[1] : matched[0]);
  assign update_mark = (update_valid && update_insert && both_live) ? matched : 2'b00;
  assign update_loss = update_valid && update_insert && both_live;
  assign update_order_write = update_write[0] || update_write[1];

  // Apply the lookup rules, the older of two matches pairs. A live loss mark
  // flags the pair too, because the lost request may have been this copy's
  // partner while an older entry with the same key matches instead.
  assign lookup_hit = matched[0] || matched[1];
  assign lookup_double = matched[0] && matched[1];
  assign hit_way = lookup_double ? snapshot_older : matched[1];
  assign update_clear[0] = update_valid && !update_insert && lookup_hit && !hit_way;
  assign update_clear[1] = update_valid && !update_insert && lookup_hit && hit_way;

  // Register the decisions so that their fanout to every set starts at a flop
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      apply_set <= update_set;
      apply_write <= update_write;
      apply_clear <= update_clear;
      apply_mark <= update_mark;
      apply_new_ambiguous <= update_new_ambiguous;
      apply_loss <= update_loss;
      apply_order_write <= update_order_write;
      apply_epoch <= update_epoch;
      apply_expired <= update_expired;
    end
  end

  // Age, clear and update the state flops, one clock gate per group of sets. A
  // group is clocked only in reset, on a jump or loss, when the update lands on
  // one of its sets, or when aging clears an entry in it. A set's next state
  // equals its present state whenever its own enable is low, so the group's
  // other sets keep their state when the group is clocked.
  logic [SETS-1:0] set_enable;
  logic [GATE_GROUPS-1:0] group_clk;
  logic [GATE_GROUPS-1:0][EPOCH_BITS-1:0] epoch_copy;
  logic [GATE_GROUPS-1:0] lost_copy;
  logic [GATE_GROUPS-1:0] apply_live;

  for (genvar group = 0; group < GATE_GROUPS; group++) begin : g_group
    localparam int FIRST = group * SETS_PER_GATE;
    logic [WAYS-1:0] read_valid;
    logic [WAYS-1:0] read_ambiguous;
    logic [WAYS-1:0][EPOCH_BITS-1:0] read_epoch;
    logic read_older;
    logic read_loss;
    logic [EPOCH_BITS-1:0] read_loss_epoch;

    // Copy the stream epoch and loss for this group's sets alone, so that
    // each clock gate enable starts at flops beside its group. Keep stops
    // synthesis from merging the equal copies back into one flop. The jump
    // stays shared, since a copy of its register would lag it by a cycle.
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        epoch_copy[group] <= '0;
        lost_copy[group] <= 1'b0;
      end else begin
        epoch_copy[group] <= epoch_of(stream_time, timeout_exponent);
        lost_copy[group] <= records_lost;
      end
    end

    // The entry that the update writes is live only if it passes both aging tests
    assign apply_live[group] = !apply_expired && !is_stale(epoch_copy[group], apply_epoch);

    txc_clock_gate u_gate (
      .clk(clk),
      .enable(|set_enable[FIRST +: SETS_PER_GATE]),
      .scan_enable(scan_enable),
      .gated_clk(group_clk[group])
    );

    // Read the operation's set among this group's sets
    always_ff @(posedge clk) begin
      for (int way = 0; way < WAYS; way++) begin
        read_valid[way] <= |(entry_valid[way][FIRST +: SETS_PER_GATE] & operation_select[FIRST +: SETS_PER_GATE]);
        read_ambiguous[way] <= |(entry_ambiguous[way][FIRST +: SETS_PER_GATE] & operation_select[FIRST +: SETS_PER_GATE]);
        for (int index = 0; index < EPOCH_BITS; index++) begin
          read_epoch[way][index] <= |(entry_epoch[way][index][FIRST +: SETS_PER_GATE] & operation_select[FIRST +: SETS_PER_GATE]);
        end
      end
      read_older <= |(older_way[FIRST +: SETS_PER_GATE] & operation_select[FIRST +: SETS_PER_GATE]);
      read_loss <= |(loss_valid[FIRST +: SETS_PER_GATE] & operation_select[FIRST +: SETS_PER_GATE]);
      for (int index = 0; index < EPOCH_BITS; index++) begin
        read_loss_epoch[index] <= |(loss_epoch[index][FIRST +: SETS_PER_GATE] & operation_select[FIRST +: SETS_PER_GATE]);
      end
    end

    // Hand the reads to the compare cycle
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      assign group_valid[way][group] = read_valid[way];
      assign group_ambiguous[way][group] = read_ambiguous[way];

      for (genvar index = 0; index < EPOCH_BITS; index++) begin : g_epoch
        assign group_entry_epoch[way][index][group] = read_epoch[way][index];
      end
    end

    for (genvar index = 0; index < EPOCH_BITS; index++) begin : g_loss_epoch
      assign group_loss_epoch[index][group] = read_loss_epoch[index];
    end

    assign group_older[group] = read_older;
    assign group_loss[group] = read_loss;
  end

  for (genvar set = 0; set < SETS; set++) begin : g_set
    localparam int GROUP = set / SETS_PER_GATE;
    logic set_clk;
    logic set_apply;
    logic [WAYS-1:0] stale;
    logic loss_stale;
    logic [WAYS-1:0] valid;
    logic [WAYS-1:0] ambiguous;
    logic [WAYS-1:0][EPOCH_BITS-1:0] epoch;
    logic older;
    logic loss;
    logic [EPOCH_BITS-1:0] loss_time;

    assign set_apply = apply_valid && (apply_set == SET_BITS'(set));
    assign stale[0] = is_stale(epoch_copy[GROUP], epoch[0]);
    assign stale[1] = is_stale(epoch_copy[GROUP], epoch[1]);
    assign loss_stale = is_stale(epoch_copy[GROUP], loss_time);
    assign set_enable[set] = !reset_n || stream_jump || lost_copy[GROUP] || set_apply || (valid[0] && stale[0]) || (valid[1] && stale[1]) || (loss && loss_stale);
    assign set_clk = group_clk[GROUP];

    always_ff @(posedge set_clk) begin
      if (!reset_n) begin
        valid <= '0;
        loss <= 1'b0;
      end else begin
        for (int way = 0; way < WAYS; way++) begin
          valid[way] <= next_valid(valid[way], stale[way], set_apply, apply_write[way], apply_clear[way], apply_live[GROUP], stream_jump);
        end
        loss <= next_loss(loss, loss_stale, set_apply, apply_loss, lost_copy[GROUP], stream_jump);
      end
    end

    always_ff @(posedge set_clk) begin
      for (int way = 0; way < WAYS; way++) begin
        ambiguous[way] <= next_ambiguous(ambiguous[way], set_apply, apply_write[way], apply_new_ambiguous, apply_mark[way]);
        if (set_apply && apply_write[way]) begin
          epoch[way] <= apply_epoch;
        end
      end
      if (set_apply && apply_order_write) begin
        older <= apply_write[0];
      end
      if (lost_copy[GROUP] || (set_apply && apply_loss)) begin
        loss_time <= epoch_copy[GROUP];
      end
    end

    assign entry_valid[0][set] = valid[0];
    assign entry_valid[1][set] = valid[1];
    assign entry_ambiguous[0][set] = ambiguous[0];
    assign entry_ambiguous[1][set] = ambiguous[1];
    assign older_way[set] = older;
    assign loss_valid[set] = loss;

    for (genvar index = 0; index < EPOCH_BITS; index++) begin : g_epoch
      assign entry_epoch[0][index][set] = epoch[0][index];
      assign entry_epoch[1][index][set] = epoch[1][index];
      assign loss_epoch[index][set] = loss_time[index];
    end
  end

  // Register the hit way's fields while the read data still stands, so that
  // the formatter's subtract starts at flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= update_valid && !update_insert && lookup_hit;
    end
  end

  txc_clock_gate u_result_gate (
    .clk(clk),
    .enable(update_valid && !update_insert),
    .scan_enable(scan_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    hit_ambiguous <= lookup_double || snapshot_ambiguous[hit_way] || snapshot_loss;
    hit_timestamp <= way_read_data[hit_way].timestamp[LATENCY_BITS-1:0];
    hit_port <= way_read_data[hit_way].port;
    hit_requester_id <= way_read_data[hit_way].requester_id;
    hit_tag <= way_read_data[hit_way].tag;
  end

  // The lookup side stays in the update registers through the result cycle,
  // because the next operation's compare ends no earlier than that cycle
  assign lookup_timestamp = update_timestamp;
  assign lookup_port = update_port;
  assign lookup_requester_id = update_requester_id;
  assign lookup_tag = update_tag;
  assign lookup_fmt_type = update_fmt_type;

  // Count events per port
  assign port_decode = 8'b1 << update_port;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_event <= '0;
      miss_event <= '0;
      conflict_event <= '0;
    end else begin
      match_event <= (update_valid && !update_insert && lookup_hit) ? port_decode : '0;
      miss_event <= (update_valid && !update_insert && !lookup_hit) ? port_decode : '0;
      conflict_event <= (update_valid && update_insert && both_live) ? port_decode : '0;
    end
  end

endmodule
