// Ingress write side

module txc_ingress_write #(
  parameter logic [2:0] PORT = 3'd0
) (
  input  logic tap_clk,
  input  logic tap_reset_n,
  input  logic scan_enable,
  input  logic cap_valid,
  input  logic cap_null,
  input  logic [95:0] cap_header,
  input  logic [31:0] cap_timestamp,
  input  logic port_enable,
  output logic tap_enable,
  input  logic hold,
  input  logic clear,
  input  logic [5:0] read_gray,
  output logic [5:0] write_gray,
  output logic [3:0] overflow_gray,
  output logic fifo_write_enable,
  output logic [5:0] fifo_write_address,
  output logic [63:0] fifo_write_data,
  output logic transfer,
  output logic [31:0] transfer_timestamp,
  output logic written
);

  logic capture_valid;
  logic capture_null;
  logic [31:0] capture_timestamp;
  logic [7:0] fmt_type;
  logic [1:0] tag_high;
  logic [9:0] length;
  logic [31:0] dw1;
  logic [31:0] dw2;
  logic unused_header;
  logic wide;
  logic [29:0] address;
  logic [37:0] key;
  txc_pkg::record_t record;
  logic [5:0] read_gray_synced;
  logic fifo_empty;
  logic fifo_full;
  logic accept;
  logic write_record;
  logic overflow;
  logic word1_pending;
  logic word1_clk;
  logic [63:0] word1;
  logic [5:0] write_count;
  logic [5:0] write_count_next;
  logic [3:0] overflow_count;
  logic [3:0] overflow_count_next;

  // Capture the fields in use on the falling edge, where the port data is stable
  always_ff @(negedge tap_clk) begin
    capture_valid <= cap_valid;
    capture_null <= cap_null;
    capture_timestamp <= cap_timestamp;
    fmt_type <= cap_header[95:88];
    tag_high <= {cap_header[87], cap_header[83]};
    length <= cap_header[73:64];
    dw1 <= cap_header[63:32];
    dw2 <= cap_header[31:0];
  end

  // Leave out the traffic class and attribute bits, which the record does not carry
  assign unused_header = ^{cap_header[86:84], cap_header[82:74]};

  assign wide = fmt_type[5];

  // Build the content key
  assign address = dw2[31:2] ^ {28'b0, dw2[1:0] & {2{wide}}};
  assign key = txc_pkg::key_of(fmt_type, length, dw1[7:4], dw1[3:0], address);

  // Build the record
  assign record.fmt_type = fmt_type;
  assign record.length = length;
  assign record.last_be = dw1[7:4];
  assign record.first_be = dw1[3:0];
  assign record.tag = {tag_high, dw1[15:8]};
  assign record.requester_id = dw1[31:16];
  assign record.key_tag = key[37:8];
  assign record.key_set = key[7:0];
  assign record.wide = wide;
  assign record.kind = capture_null ? txc_pkg::KIND_NULL : txc_pkg::kind_of(fmt_type);
  assign record.port = PORT;
  assign record.timestamp = capture_timestamp;

  // Bring the port enable and the read pointer into the tap domain
  txc_sync #(
    .WIDTH(1)
  ) u_enable_sync (
    .clk(tap_clk),
    .reset_n(tap_reset_n),
    .data_in(port_enable),
    .data_out(tap_enable)
  );

  txc_sync #(
    .WIDTH(6)
  ) u_read_pointer_sync (
    .clk(tap_clk),
    .reset_n(tap_reset_n),
    .data_in(read_gray),
    .data_out(read_gray_synced)
  );

  assign fifo_empty = write_gray == read_gray_synced;
  assign fifo_full = write_gray == {~read_gray_synced[5:4], read_gray_synced[3:0]};

  // Decide on each transfer: write a record when there is room, a null only into an empty FIFO
  assign accept = capture_valid & tap_enable & ~hold;
  assign write_record = accept & ~word1_pending & (capture_null ? fifo_empty : ~fifo_full);
  assign overflow = accept & ~capture_null & (fifo_full | word1_pending);

  always_ff @(posedge tap_clk) begin
    if (!tap_reset_n) begin
      word1_pending <= 1'b0;
    end else begin
      word1_pending <= write_record;
    end
  end

  // Hold the upper word for the second write cycle
  txc_clock_gate u_word1_gate (
    .clk(tap_clk),
    .enable(write_record),
    .scan_enable(scan_enable),
    .gated_clk(word1_clk)
  );

  always_ff @(posedge word1_clk) begin
    word1 <= record[127:64];
  end

  // Write word 0 straight from the capture registers, word 1 in the next cycle
  assign fifo_write_enable = write_record | word1_pending;
  assign fifo_write_address = {write_count[4:0], word1_pending};
  assign fifo_write_data = word1_pending ? word1 : record[63:0];

  // Advance the write pointer once both words are written
  assign write_count_next = write_count + 6'd1;

  // Pointers and the overflow count change only through the hold handshake, never by reset alone
  always_ff @(posedge tap_clk) begin
    if (clear) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (word1_pending) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // Report each transfer and each record taken to the quad's wait watch
  assign transfer = accept;
  assign transfer_timestamp = capture_timestamp;
  assign written = write_record;

  // Count dropped records in Gray code
  assign overflow_count[3] = overflow_gray[3];
  assign overflow_count[2] = overflow_count[3] ^ overflow_gray[2];
  assign overflow_count[1] = overflow_count[2] ^ overflow_gray[1];
  assign overflow_count[0] = overflow_count[1] ^ overflow_gray[0];
  assign overflow_count_next = overflow_count + 4'd1;

  always_ff @(posedge tap_clk) begin
    if (clear) begin
      overflow_gray <= '0;
    end else if (overflow) begin
      overflow_gray <= overflow_count_next ^ (overflow_count_next >> 1);
    end
  end

endmodule
