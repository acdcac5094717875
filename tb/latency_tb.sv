// Record-to-pair latency testbench

`timescale 1ns / 1ps

module latency_tb;

  import txc_pkg::*;

  localparam int INSERT_PORT = 0;
  localparam int LOOKUP_PORT = 4;
  localparam int MAX_STAGES = 8;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  int failures;
  int extra_stages;

  // Clocks and resets
  logic core_clk;
  logic tap_a_clk;
  logic tap_b_clk;
  logic hclk;
  logic core_rst_n;
  logic tap_a_rst_n;
  logic tap_b_rst_n;
  logic hresetn;

  // Capture ports
  logic [7:0] cap_valid;
  logic [7:0] cap_null;
  logic [95:0] cap_header [8];
  logic [31:0] cap_timestamp [8];

  // North port
  logic [127:0] pair_data;
  logic pair_valid;
  logic pair_ready;

  // AHB-Lite
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

  logic [7:0] scan_out;

  txc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tap_a_clk(tap_a_clk),
    .tap_a_rst_n(tap_a_rst_n),
    .tap_b_clk(tap_b_clk),
    .tap_b_rst_n(tap_b_rst_n),
    .cap0_valid(cap_valid[0]),
    .cap0_null(cap_null[0]),
    .cap0_header(cap_header[0]),
    .cap0_timestamp(cap_timestamp[0]),
    .cap1_valid(cap_valid[1]),
    .cap1_null(cap_null[1]),
    .cap1_header(cap_header[1]),
    .cap1_timestamp(cap_timestamp[1]),
    .cap2_valid(cap_valid[2]),
    .cap2_null(cap_null[2]),
    .cap2_header(cap_header[2]),
    .cap2_timestamp(cap_timestamp[2]),
    .cap3_valid(cap_valid[3]),
    .cap3_null(cap_null[3]),
    .cap3_header(cap_header[3]),
    .cap3_timestamp(cap_timestamp[3]),
    .cap4_valid(cap_valid[4]),
    .cap4_null(cap_null[4]),
    .cap4_header(cap_header[4]),
    .cap4_timestamp(cap_timestamp[4]),
    .cap5_valid(cap_valid[5]),
    .cap5_null(cap_null[5]),
    .cap5_header(cap_header[5]),
    .cap5_timestamp(cap_timestamp[5]),
    .cap6_valid(cap_valid[6]),
    .cap6_null(cap_null[6]),
    .cap6_header(cap_header[6]),
    .cap6_timestamp(cap_timestamp[6]),
    .cap7_valid(cap_valid[7]),
    .cap7_null(cap_null[7]),
    .cap7_header(cap_header[7]),
    .cap7_timestamp(cap_timestamp[7]),
    .pair_data(pair_data),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_enable(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  task automatic fail(input string message);
    failures++;
    $display("[%t] ERROR: %s", $time, message);
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Generate the clocks
  initial begin
    core_clk = 1'b0;
    #0.3;
    forever begin
      #0.5;
      core_clk = ~core_clk;
    end
  end

  initial begin
    tap_a_clk = 1'b0;
    #0.37;
    forever begin
      #1.0;
      tap_a_clk = ~tap_a_clk;
    end
  end

  initial begin
    tap_b_clk = 1'b0;
    #1.13;
    forever begin
      #1.0;
      tap_b_clk = ~tap_b_clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.61;
    forever begin
      #2.0;
      hclk = ~hclk;
    end
  end

  // Count core cycles
  longint core_cycle;

  initial begin
    core_cycle = 0;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Build a 3DW memory read header
  function automatic logic [95:0] read_header(input logic [15:0] requester_id, input logic [9:0] tag,
                                              input logic [31:0] address);
    logic [31:0] dw0;
    logic [31:0] dw1;
    dw0 = {8'h00, tag[9], 3'b000, tag[8], 9'b0, 10'd1};
    dw1 = {requester_id, tag[7:0], 4'h0, 4'hF};
    return {dw0, dw1, address};
  endfunction

  // Capture drivers
  // Each enabled port sends a transfer every fourth tap cycle: a queued request,
  // else a null stamped with the time of its rising tap edge. A silent port sends
  // nothing, which holds the merge.
  bit port_silent [8];
  bit request_queued [8];
  logic [95:0] request_header [8];
  logic [31:0] request_timestamp [8];
  bit request_stamped [8];
  int tap_cycle [8];
  int last_sent [8];

  task automatic queue_request(input int port, input logic [95:0] header, input bit stamped,
                               input logic [31:0] timestamp);
    request_header[port] = header;
    request_stamped[port] = stamped;
    request_timestamp[port] = timestamp;
    request_queued[port] = 1'b1;
  endtask

  task automatic wait_sent(input int port);
    while (request_queued[port]) begin
      #1;
    end
  endtask

  for (genvar port = 0; port < 8; port++) begin : g_driver
    initial begin
      logic [31:0] edge_time;
      cap_valid[port] = 1'b0;
      cap_null[port] = 1'b0;
      cap_header[port] = '0;
      cap_timestamp[port] = '0;
      port_silent[port] = 1'b0;
      request_queued[port] = 1'b0;
      tap_cycle[port] = 0;
      last_sent[port] = -4;
      forever begin
        if (port < 4) begin
          @(posedge tap_a_clk);
        end else begin
          @(posedge tap_b_clk);
        end
        edge_time = 32'($rtoi($realtime));
        tap_cycle[port]++;
        #0.9;
        cap_valid[port] = 1'b0;
        cap_null[port] = 1'b0;
        if ((port == INSERT_PORT || port == LOOKUP_PORT) && tap_cycle[port] >= last_sent[port] + 4) begin
          if (request_queued[port]) begin
            cap_valid[port] = 1'b1;
            cap_header[port] = request_header[port];
            cap_timestamp[port] = request_stamped[port] ? request_timestamp[port] : edge_time;
            request_timestamp[port] = cap_timestamp[port];
            request_queued[port] = 1'b0;
            last_sent[port] = tap_cycle[port];
          end else if (!port_silent[port]) begin
            cap_valid[port] = 1'b1;
            cap_null[port] = 1'b1;
            cap_timestamp[port] = edge_time;
            last_sent[port] = tap_cycle[port];
          end
        end
      end
    end
  end

  // AHB-Lite write of one word
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    @(posedge hclk);
    #1.0;
    hsel = 1'b1;
    haddr = address;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = 3'd2;
    do begin
      @(posedge hclk);
    end while (!hreadyout);
    #1.0;
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hwdata = value;
    do begin
      @(posedge hclk);
    end while (!hreadyout);
    if (hresp) begin
      fail($sformatf("write of %08x to %03x got ERROR", value, address));
    end
  endtask

  // Delay the north port by extra bench stages, to see the check fail
  logic [MAX_STAGES:0] delayed_valid;
  logic [127:0] delayed_data [MAX_STAGES + 1];

  assign delayed_valid[0] = pair_valid && pair_ready;
  assign delayed_data[0] = pair_data;

  always @(posedge core_clk) begin
    for (int stage = 1; stage <= MAX_STAGES; stage++) begin
      delayed_valid[stage] <= delayed_valid[stage - 1];
      delayed_data[stage] <= delayed_data[stage - 1];
    end
  end

  // Watch the merge output register and the north port
  logic watch_on;
  logic [31:0] watch_timestamp;
  longint merge_cycle;
  longint pair_cycle;
  longint last_operation_cycle;
  longint previous_operation_cycle;
  pair_t seen_pair;
  pair_t observed;

  always @(posedge core_clk) begin
    if (dut.merge_valid && dut.merge_ready && dut.merge_record.kind == KIND_REQUEST) begin
      if (watch_on && merge_cycle < 0 && dut.merge_record.port == 3'(LOOKUP_PORT)
          && dut.merge_record.timestamp == watch_timestamp) begin
        merge_cycle = core_cycle;
        previous_operation_cycle = last_operation_cycle;
      end
      last_operation_cycle = core_cycle;
    end
    if (dut.merge_valid && merge_cycle < 0 && watch_on && dut.merge_record.port == 3'(LOOKUP_PORT)
        && dut.merge_record.timestamp == watch_timestamp && !dut.merge_ready) begin
      fail("the lookup record waited in the merge output register");
    end
    observed = delayed_data[extra_stages];
    if (watch_on && delayed_valid[extra_stages] && pair_cycle < 0
        && observed.lookup_timestamp == watch_timestamp) begin
      pair_cycle = core_cycle;
      seen_pair = observed;
    end
  end

  // Measure one lookup from the merge output to the north port
  task automatic measure(input string name, input logic [15:0] insert_id, input logic [9:0] insert_tag,
                         input logic [15:0] lookup_id, input logic [9:0] lookup_tag, input bit alone,
                         output int latency);
    latency = -1;
    while (merge_cycle < 0 || pair_cycle < 0) begin
      @(posedge core_clk);
      if (merge_cycle >= 0 && core_cycle > merge_cycle + 64) begin
        fail($sformatf("%s: no pair within 64 cycles of the lookup record", name));
        return;
      end
    end
    latency = int'(pair_cycle - merge_cycle);
    $display("[%t] %s: lookup record in the merge output at cycle %0d, pair on the north port at cycle %0d",
             $time, name, merge_cycle, pair_cycle);
    if (previous_operation_cycle >= 0) begin
      $display("[%t] %s: previous table operation %0d cycles before", $time, name,
               merge_cycle - previous_operation_cycle);
    end
    if (alone && previous_operation_cycle >= 0 && merge_cycle - previous_operation_cycle < 16) begin
      fail($sformatf("%s: another table operation left the merge %0d cycles before the lookup", name,
                     merge_cycle - previous_operation_cycle));
    end
    if (!alone && merge_cycle - previous_operation_cycle != 1) begin
      fail($sformatf("%s: the lookup left the merge %0d cycles after the operation ahead of it", name,
                     merge_cycle - previous_operation_cycle));
    end
    if (seen_pair.insert_port != 3'(INSERT_PORT) || seen_pair.lookup_port != 3'(LOOKUP_PORT)
        || seen_pair.insert_requester_id != insert_id || seen_pair.insert_tag != insert_tag
        || seen_pair.lookup_requester_id != lookup_id || seen_pair.lookup_tag != lookup_tag) begin
      fail($sformatf("%s: wrong pair %032x", name, seen_pair));
    end
  endtask

  task automatic arm_watch(input logic [31:0] timestamp);
    watch_timestamp = timestamp;
    merge_cycle = -1;
    pair_cycle = -1;
    watch_on = 1'b1;
  endtask

  // Main
  initial begin
    int alone_latency;
    int behind_latency;
    logic [31:0] lookup_time;
    failures = 0;
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("extra_stages=%d", extra_stages)) begin
      extra_stages = 0;
    end
    if (extra_stages < 0 || extra_stages > MAX_STAGES) begin
      fail($sformatf("extra_stages %0d outside 0 to %0d", extra_stages, MAX_STAGES));
      finish_run();
    end
    if (extra_stages > 0) begin
      $display("north port seen through %0d extra stages", extra_stages);
    end
    watch_on = 1'b0;
    merge_cycle = -1;
    pair_cycle = -1;
    last_operation_cycle = -1;
    previous_operation_cycle = -1;
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    pair_ready = 1'b1;

    // Reset every domain
    core_rst_n = 1'b0;
    tap_a_rst_n = 1'b0;
    tap_b_rst_n = 1'b0;
    hresetn = 1'b0;
    #100;
    core_rst_n = 1'b1;
    tap_a_rst_n = 1'b1;
    tap_b_rst_n = 1'b1;
    hresetn = 1'b1;
    #200;

    // Enable the insert and lookup ports and set their roles
    $display("[%t] enabling port %0d (insert) and port %0d (lookup)", $time, INSERT_PORT, LOOKUP_PORT);
    ahb_write(ADDR_CONTROL, 32'((1 << (8 + INSERT_PORT)) | (1 << INSERT_PORT) | (1 << LOOKUP_PORT)));
    #300;

    // Lookup alone: insert, then its copy long after with empty queues
    $display("[%t] lookup alone", $time);
    queue_request(INSERT_PORT, read_header(16'h0100, 10'h011, 32'h8000_1000), 1'b0, '0);
    wait_sent(INSERT_PORT);
    #200;
    queue_request(LOOKUP_PORT, read_header(16'h0200, 10'h022, 32'h8000_1000), 1'b0, '0);
    wait_sent(LOOKUP_PORT);
    arm_watch(request_timestamp[LOOKUP_PORT]);
    measure("alone", 16'h0100, 10'h011, 16'h0200, 10'h022, 1'b1, alone_latency);
    watch_on = 1'b0;
    #200;

    // Lookup behind another operation: both ports fall silent, the insert port first,
    // so that neither holds older records. The insert port then sends an insert of
    // another key and a completion, and the lookup is stamped between the two. It
    // leaves the merge in the cycle after that insert.
    $display("[%t] lookup behind another table operation", $time);
    queue_request(INSERT_PORT, read_header(16'h0101, 10'h033, 32'h8000_2000), 1'b0, '0);
    wait_sent(INSERT_PORT);
    #200;
    port_silent[INSERT_PORT] = 1'b1;
    #40;
    port_silent[LOOKUP_PORT] = 1'b1;
    #40;
    queue_request(INSERT_PORT, read_header(16'h0102, 10'h044, 32'h8000_3000), 1'b0, '0);
    wait_sent(INSERT_PORT);
    lookup_time = request_timestamp[INSERT_PORT] + 32'd4;
    queue_request(INSERT_PORT, {8'h4A, 88'h0}, 1'b0, '0);
    wait_sent(INSERT_PORT);
    #40;
    queue_request(LOOKUP_PORT, read_header(16'h0201, 10'h055, 32'h8000_2000), 1'b1, lookup_time);
    arm_watch(lookup_time);
    wait_sent(LOOKUP_PORT);
    port_silent[INSERT_PORT] = 1'b0;
    port_silent[LOOKUP_PORT] = 1'b0;
    measure("behind_operation", 16'h0101, 10'h033, 16'h0201, 10'h055, 1'b0, behind_latency);
    watch_on = 1'b0;

    // Report
    $display("LATENCY alone %0d", alone_latency);
    $display("LATENCY behind_operation %0d", behind_latency);
    finish_run();
  end

  // Watchdog
  initial begin
    #50000;
    fail("watchdog: the run did not end within 50 us");
    finish_run();
  end

endmodule
