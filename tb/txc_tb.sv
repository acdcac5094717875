// Tortosa-TXC testbench

`timescale 1ns / 1ps

module txc_tb;

  import txc_pkg::*;

  localparam int PORTS = 8;
  localparam int TRANSFERS = 2048;
  localparam int STIM_LINES = 16384;
  localparam int REG_LINES = 512;
  localparam int PAIR_LINES = 4096;
  localparam int PHASES = 10;

  localparam logic [1:0] FILL_ADVANCE = 2'd0;
  localparam logic [1:0] FILL_HOLD = 2'd1;
  localparam logic [1:0] FILL_SILENT = 2'd2;

  localparam int MODE_CHECK = 0;
  localparam int MODE_EXACT = 1;
  localparam int MODE_PREFIX = 2;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // Run selection
  string test_name;

  // Loop bounds set at run time, so that loops around bus transfers stay loops
  int port_count;
  int group_count;
  int size_count;
  int retry_limit;
  int phase_count;
  real core_period_ns;
  int watchdog_us;
  realtime watchdog_end;
  int failures;

  // Clocks and resets
  logic core_clk;
  logic tap_a_clk;
  logic tap_b_clk;
  logic hclk;
  logic scan_clk;
  logic core_rst_n;
  logic tap_a_rst_n;
  logic tap_b_rst_n;
  logic hresetn;
  bit tap_a_running;
  bit tap_b_running;

  // Capture ports
  logic [7:0] cap_valid;
  logic [7:0] cap_null;
  logic [95:0] cap_header [PORTS];
  logic [31:0] cap_timestamp [PORTS];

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
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

  logic [7:0] scan_out;

  assign hready = hreadyout;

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
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_clk(scan_clk),
    .scan_mode(1'b0),
    .scan_enable(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Report a failed check
  task automatic fail(input string message);
    failures = failures + 1;
    $display("[%0t] ERROR: %s", $time, message);
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
      $error("test=%s: %0d checks failed", test_name, failures);
    end
    $finish;
  endtask

  // Generate the clocks with odd phase offsets
  initial begin
    core_clk = 1'b0;
    #0.3;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    tap_a_clk = 1'b0;
    #0.37;
    forever begin
      #1.0;
      tap_a_clk = tap_a_running ? ~tap_a_clk : 1'b0;
    end
  end

  initial begin
    tap_b_clk = 1'b0;
    #1.13;
    forever begin
      #1.0;
      tap_b_clk = tap_b_running ? ~tap_b_clk : 1'b0;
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

  initial begin
    scan_clk = 1'b0;
    #2.9;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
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

  // Stimulus per port
  logic [95:0] stim_header [PORTS][TRANSFERS];
  logic [31:0] stim_timestamp [PORTS][TRANSFERS];
  int stim_slot [PORTS][TRANSFERS];
  int stim_phase [PORTS][TRANSFERS];
  bit stim_null [PORTS][TRANSFERS];
  logic [1:0] stim_fill [PORTS][TRANSFERS];
  int stim_origin [PORTS][TRANSFERS];
  bit stim_paired [PORTS][TRANSFERS];
  bit flag_of_insert [PORTS][TRANSFERS];
  realtime stim_captured [PORTS][TRANSFERS];
  int stim_count [PORTS];

  // Case files
  logic [191:0] stim_lines [STIM_LINES];
  logic [95:0] reg_lines [REG_LINES];
  logic [159:0] pair_lines [PAIR_LINES];
  int expected_pairs;

  // Phases
  bit phase_started [PHASES];
  int phase_start_cycle [PORTS][PHASES];
  int phase_mode [PHASES];
  int phase_last_slot [PHASES];
  int phase_options [PHASES];

  // Driver state
  int port_cycle [PORTS];
  int next_index [PORTS];
  logic [31:0] anchor_timestamp [PORTS];
  int anchor_cycle [PORTS];
  logic [1:0] anchor_fill [PORTS];
  int last_sent [PORTS];
  bit skip_missed [2];
  int offered [PORTS][PHASES];
  longint first_send_cycle [PHASES];
  longint last_send_cycle [PHASES];

  // Pair monitor state
  int current_phase;
  int expected_index;
  int phase_pairs_seen [PHASES];
  int exact_mismatches;
  bit monitor_on;
  bit role_check;
  logic [15:0] control_value;
  longint last_pair_cycle;
  logic previous_valid;
  logic previous_ready;
  logic [127:0] previous_data;
  int ambiguous_pairs;

  // Mirror of the generator in model/gen_cases.py
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [95:0] make_header(input logic [7:0] fmt_type, input logic [9:0] length,
                                              input logic [9:0] tag, input logic [15:0] requester_id,
                                              input logic [3:0] last_be, input logic [3:0] first_be,
                                              input logic [31:0] dw2);
    logic [31:0] dw0;
    logic [31:0] dw1;
    dw0 = {fmt_type, tag[9], 3'b000, tag[8], 9'b0, length};
    dw1 = {requester_id, tag[7:0], last_be, first_be};
    return {dw0, dw1, dw2};
  endfunction

  function automatic logic [95:0] rewrite_header(input logic [95:0] header, input logic [15:0] requester_id,
                                                 input logic [9:0] tag);
    return make_header(header[95:88], header[73:64], tag, requester_id, header[39:36], header[35:32],
                       header[31:0]);
  endfunction

  function automatic logic [7:0] request_fmt(input logic [1:0] choice);
    logic [7:0] fmt_types [4];
    fmt_types = '{8'h00, 8'h40, 8'h20, 8'h60};
    return fmt_types[choice];
  endfunction

  function automatic logic [7:0] other_fmt(input logic [1:0] choice);
    logic [7:0] fmt_types [4];
    fmt_types = '{8'h0A, 8'h4A, 8'h30, 8'h74};
    return fmt_types[choice];
  endfunction

  function automatic bit is_request(input logic [95:0] header);
    return kind_of(header[95:88]) == KIND_REQUEST;
  endfunction

  task automatic add_transfer(input int port, input int phase, input int slot, input logic [31:0] timestamp,
                              input logic [95:0] header, input bit null_transfer, input logic [1:0] fill,
                              input int origin);
    int index;
    index = stim_count[port];
    if (index >= TRANSFERS) begin
      fail($sformatf("stimulus of port %0d exceeds %0d transfers", port, TRANSFERS));
      return;
    end
    stim_header[port][index] = header;
    stim_timestamp[port][index] = timestamp;
    stim_slot[port][index] = slot;
    stim_phase[port][index] = phase;
    stim_null[port][index] = null_transfer;
    stim_fill[port][index] = fill;
    stim_origin[port][index] = origin;
    stim_paired[port][index] = 1'b0;
    stim_captured[port][index] = -1.0;
    stim_count[port] = index + 1;
  endtask

  task automatic generate_phase(input int phase, input logic [31:0] seed, input int records, input int share,
                                input logic [31:0] base, input logic [31:0] options);
    logic [31:0] state [PORTS];
    logic [31:0] draw [4];
    logic [7:0] previous_fmt [4];
    logic [9:0] previous_length [4];
    logic [3:0] previous_first_be [4];
    logic [3:0] previous_last_be [4];
    logic [31:0] previous_dw2 [4];
    bit has_previous [4];
    int first_index [PORTS];
    logic [7:0] fmt_type;
    logic [9:0] length;
    logic [3:0] first_be;
    logic [3:0] last_be;
    logic [31:0] dw2;
    logic [95:0] header;
    logic [31:0] timestamp;
    int source;
    int delay;
    int upstream;
    int origin;
    for (int port = 0; port < PORTS; port++) begin
      state[port] = seed ^ (32'(port + 1) * 32'h9E37_79B9);
      if (state[port] == 32'd0) begin
        state[port] = 32'd1;
      end
      for (int step = 0; step < 4; step++) begin
        state[port] = xorshift(state[port]);
      end
      first_index[port] = stim_count[port];
    end
    for (int port = 0; port < 4; port++) begin
      has_previous[port] = 1'b0;
      previous_fmt[port] = '0;
      previous_length[port] = '0;
      previous_first_be[port] = '0;
      previous_last_be[port] = '0;
      previous_dw2[port] = '0;
    end

    // Draw the upstream copies
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < records; index++) begin
        for (int step = 0; step < 4; step++) begin
          state[port] = xorshift(state[port]);
          draw[step] = state[port];
        end
        timestamp = base + 32'(8 * index + 2 * (port & 3) + (port >> 2));
        if (draw[0] % 10 < 32'(share)) begin
          if (options[0] && ((draw[0] >> 8) & 32'd31) == 32'd0 && has_previous[port]) begin
            fmt_type = previous_fmt[port];
            length = previous_length[port];
            first_be = previous_first_be[port];
            last_be = previous_last_be[port];
            dw2 = previous_dw2[port];
          end else begin
            fmt_type = request_fmt(draw[1][1:0]);
            length = draw[1][11:2];
            first_be = draw[1][15:12];
            last_be = draw[1][19:16];
            dw2 = fmt_type[5] ? draw[3] : {draw[3][31:2], 2'b00};
          end
          previous_fmt[port] = fmt_type;
          previous_length[port] = length;
          previous_first_be[port] = first_be;
          previous_last_be[port] = last_be;
          previous_dw2[port] = dw2;
          has_previous[port] = 1'b1;
          header = make_header(fmt_type, length, draw[1][29:20], draw[2][15:0], last_be, first_be, dw2);
        end else begin
          fmt_type = other_fmt(draw[1][1:0]);
          header = {fmt_type, 14'd0, draw[1][11:2], draw[2], draw[3]};
        end
        add_transfer(port, phase, 4 * index, timestamp, header, 1'b0, FILL_ADVANCE, -1);
      end
    end

    // Forward them to the downstream ports
    for (int port = 4; port < PORTS; port++) begin
      source = (port - 5) & 3;
      delay = 6 + 5 * source;
      for (int index = 0; index < records; index++) begin
        for (int step = 0; step < 4; step++) begin
          state[port] = xorshift(state[port]);
          draw[step] = state[port];
        end
        timestamp = base + 32'(8 * index + 2 * (port & 3) + (port >> 2));
        upstream = index - delay;
        origin = -1;
        if (upstream >= 0 && is_request(stim_header[source][first_index[source] + upstream])
            && draw[0] % 64 != 0) begin
          header = stim_header[source][first_index[source] + upstream];
          origin = source * TRANSFERS + first_index[source] + upstream;
          if (((draw[0] >> 6) & 32'd3) == 32'd0) begin
            header = rewrite_header(header, draw[2][15:0], draw[1][29:20]);
          end
        end else if (((draw[0] >> 12) & 32'd63) == 32'd0) begin
          fmt_type = request_fmt(draw[1][1:0]);
          dw2 = fmt_type[5] ? draw[3] : {draw[3][31:2], 2'b00};
          header = make_header(fmt_type, draw[1][11:2], draw[1][29:20], draw[2][15:0], draw[1][19:16],
                               draw[1][15:12], dw2);
        end else begin
          fmt_type = other_fmt(draw[1][1:0]);
          header = {fmt_type, 14'd0, draw[1][11:2], draw[2], draw[3]};
        end
        add_transfer(port, phase, 4 * index, timestamp, header, 1'b0, FILL_ADVANCE, origin);
      end
    end
  endtask

  // Load a case: stimulus, register script and expected pairs
  task automatic load_case(input string name);
    string path;
    int phase;
    int port;
    int origin;
    logic [7:0] flags;
    for (int line = 0; line < STIM_LINES; line++) begin
      stim_lines[line] = '1;
    end
    for (int line = 0; line < REG_LINES; line++) begin
      reg_lines[line] = '1;
    end
    for (int line = 0; line < PAIR_LINES; line++) begin
      pair_lines[line] = '1;
    end
    path = $sformatf("tests/cases/%s.stim.hex", name);
    $readmemh(path, stim_lines);
    path = $sformatf("tests/cases/%s.regs.hex", name);
    $readmemh(path, reg_lines);
    path = $sformatf("tests/cases/%s.pairs.hex", name);
    $readmemh(path, pair_lines);

    for (int index = 0; index < PORTS; index++) begin
      stim_count[index] = 0;
    end
    for (int line = 0; line < STIM_LINES; line++) begin
      phase = int'(stim_lines[line][191:184]);
      if (phase == 8'hFF) begin
        break;
      end
      flags = stim_lines[line][183:176];
      if (flags[1]) begin
        generate_phase(phase, stim_lines[line][95:64], int'(stim_lines[line][159:128]),
                       int'(stim_lines[line][175:160]), stim_lines[line][127:96], stim_lines[line][63:32]);
      end else begin
        port = int'(flags[7:5]);
        origin = -1;
        if (stim_lines[line][175]) begin
          origin = int'(stim_lines[line][174:172]) * TRANSFERS + int'(stim_lines[line][171:160]);
        end
        add_transfer(port, phase, int'(stim_lines[line][159:128]), stim_lines[line][127:96],
                     stim_lines[line][95:0], flags[4], flags[3:2], origin);
      end
    end

    expected_pairs = 0;
    for (int line = 0; line < PAIR_LINES; line++) begin
      if (pair_lines[line][159:152] == 8'hFF) begin
        break;
      end
      expected_pairs++;
    end

    for (int index = 0; index < PHASES; index++) begin
      phase_mode[index] = MODE_CHECK;
      phase_options[index] = 0;
      phase_last_slot[index] = 0;
    end
    for (int line = 0; line < REG_LINES; line++) begin
      if (reg_lines[line][95:88] == 8'hFF) begin
        break;
      end
      if (reg_lines[line][87:80] == 8'd3) begin
        phase = int'(reg_lines[line][95:88]);
        phase_count = phase + 1;
        phase_options[phase] = int'(reg_lines[line][31:0]);
        phase_mode[phase] = int'(reg_lines[line][1:0]);
        phase_last_slot[phase] = int'(reg_lines[line][63:32]);
      end
    end
    $display("[%0t] case %s: %0d transfers on port 0, %0d on port 4, %0d expected pairs", $time, name,
             stim_count[0], stim_count[4], expected_pairs);
  endtask

  // Drive one tap cycle of a capture port, 0.9 ns after the rising edge
  task automatic drive_port(input int port);
    int cycle;
    int index;
    int target;
    bit has_next;
    bit due_known;
    logic [31:0] stamp;
    cycle = port_cycle[port];
    index = next_index[port];
    has_next = index < stim_count[port];
    due_known = has_next && phase_started[stim_phase[port][index]];
    target = due_known ? phase_start_cycle[port][stim_phase[port][index]] + stim_slot[port][index] : 0;
    cap_valid[port] = 1'b0;
    cap_null[port] = 1'b0;
    cap_header[port] = {3{32'hDEAD_BEEF}} ^ {64'd0, 32'(cycle)};
    cap_timestamp[port] = 32'hBAD0_0000 | 32'(cycle);
    while (due_known && target < cycle && skip_missed[port / 4]) begin
      index++;
      next_index[port] = index;
      has_next = index < stim_count[port];
      due_known = has_next && phase_started[stim_phase[port][index]];
      target = due_known ? phase_start_cycle[port][stim_phase[port][index]] + stim_slot[port][index] : 0;
    end
    if (due_known && target < cycle) begin
      fail($sformatf("driver of port %0d missed slot %0d of phase %0d", port, stim_slot[port][index],
                     stim_phase[port][index]));
      next_index[port] = index + 1;
    end else if (due_known && target == cycle) begin
      cap_valid[port] = 1'b1;
      cap_null[port] = stim_null[port][index];
      cap_header[port] = stim_header[port][index];
      cap_timestamp[port] = stim_timestamp[port][index];
      anchor_timestamp[port] = stim_timestamp[port][index];
      anchor_cycle[port] = cycle;
      anchor_fill[port] = stim_fill[port][index];
      stim_captured[port][index] = $realtime + 0.1;
      last_sent[port] = cycle;
      next_index[port] = index + 1;
      if (!stim_null[port][index]) begin
        offered[port][stim_phase[port][index]]++;
      end
      if (port == 0 && first_send_cycle[stim_phase[port][index]] < 0) begin
        first_send_cycle[stim_phase[port][index]] = core_cycle;
      end
      if (port == 0) begin
        last_send_cycle[stim_phase[port][index]] = core_cycle;
      end
    end else if (anchor_fill[port] != FILL_SILENT && cycle >= last_sent[port] + 4
                 && (!due_known || target >= cycle + 4)) begin
      if (anchor_fill[port] == FILL_HOLD) begin
        stamp = anchor_timestamp[port];
      end else begin
        stamp = anchor_timestamp[port] + 32'(2 * (cycle - anchor_cycle[port]));
      end
      if (has_next && (stamp - anchor_timestamp[port]) > (stim_timestamp[port][index] - anchor_timestamp[port])) begin
        stamp = stim_timestamp[port][index];
      end
      cap_valid[port] = 1'b1;
      cap_null[port] = 1'b1;
      cap_timestamp[port] = stamp;
      last_sent[port] = cycle;
    end
  endtask

  for (genvar port = 0; port < PORTS; port++) begin : g_driver
    initial begin
      cap_valid[port] = 1'b0;
      cap_null[port] = 1'b0;
      cap_header[port] = '0;
      cap_timestamp[port] = '0;
      port_cycle[port] = 0;
      next_index[port] = 0;
      anchor_timestamp[port] = '0;
      anchor_cycle[port] = 0;
      anchor_fill[port] = FILL_ADVANCE;
      last_sent[port] = -4;
      forever begin
        if (port < 4) begin
          @(posedge tap_a_clk);
        end else begin
          @(posedge tap_b_clk);
        end
        port_cycle[port] = port_cycle[port] + 1;

        // Hold the inputs for 0.1 ns after the edge only, then drive garbage until the new values
        #0.1;
        cap_valid[port] = 1'b1;
        cap_null[port] = 1'b0;
        cap_header[port] = ~cap_header[port];
        cap_timestamp[port] = ~cap_timestamp[port];
        #0.8;
        drive_port(port);
      end
    end
  end

  // Start a phase on every port, slot 0 sixteen tap cycles from now
  task automatic start_phase(input int phase);
    for (int port = 0; port < PORTS; port++) begin
      phase_start_cycle[port][phase] = port_cycle[port] + 16;
    end
    phase_started[phase] = 1'b1;
  endtask

  function automatic bit phase_sent(input int phase);
    for (int port = 0; port < PORTS; port++) begin
      if (next_index[port] < stim_count[port] && stim_phase[port][next_index[port]] <= phase) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_phase_sent(input int phase, input int limit_us);
    longint deadline;
    deadline = core_cycle + longint'(real'(limit_us) * 1000.0 / core_period_ns);
    while (!phase_sent(phase) && core_cycle < deadline) begin
      #20;
    end
    if (!phase_sent(phase)) begin
      fail($sformatf("phase %0d: drivers did not finish within %0d us", phase, limit_us));
    end
  endtask

  // Wait until a port's driver reaches a slot of a phase
  task automatic wait_slot(input int port, input int phase, input int slot);
    while (port_cycle[port] < phase_start_cycle[port][phase] + slot) begin
      #2;
    end
  endtask

  function automatic int current_slot(input int port, input int phase);
    return port_cycle[port] - phase_start_cycle[port][phase];
  endfunction

  // Find the request record of a port with a timestamp
  function automatic int find_request(input int port, input logic [31:0] timestamp);
    for (int index = 0; index < stim_count[port]; index++) begin
      if (!stim_null[port][index] && stim_timestamp[port][index] == timestamp
          && is_request(stim_header[port][index])) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic logic [37:0] header_key(input logic [95:0] header);
    logic [29:0] address;
    address = header[31:2];
    if (header[93]) begin
      address = address ^ {28'd0, header[1:0]};
    end
    return key_of(header[95:88], header[73:64], header[39:36], header[35:32], address);
  endfunction

  function automatic logic [9:0] header_tag(input logic [95:0] header);
    return {header[87], header[83], header[47:40]};
  endfunction

  // Check one pair against the stimulus, and against the model where the phase is exact
  task automatic check_pair(input logic [127:0] data);
    pair_t pair;
    int lookup_index;
    int insert_index;
    logic [31:0] insert_time;
    logic [95:0] lookup_header;
    logic [95:0] insert_header;
    pair = pair_t'(data);
    phase_pairs_seen[current_phase]++;
    last_pair_cycle = core_cycle;
    if (pair.ambiguous) begin
      ambiguous_pairs++;
    end

    // Compare with the model
    if (phase_mode[current_phase] != MODE_CHECK) begin
      if (expected_index >= expected_pairs || int'(pair_lines[expected_index][159:152]) != current_phase) begin
        exact_mismatches++;
        if (exact_mismatches <= 5) begin
          $display("[%0t] MISMATCH phase %0d cycle %0d: extra pair %032x", $time, current_phase, core_cycle, data);
        end
      end else begin
        if (pair_lines[expected_index][127:0] != data) begin
          exact_mismatches++;
          if (exact_mismatches <= 5) begin
            $display("[%0t] MISMATCH phase %0d pair %0d cycle %0d: expected %032x seen %032x", $time,
                     current_phase, phase_pairs_seen[current_phase] - 1, core_cycle,
                     pair_lines[expected_index][127:0], data);
          end
        end
        expected_index++;
      end
    end

    // Both records must exist, share a key and be paired once
    if (pair.reserved != 5'd0) begin
      fail($sformatf("pair %032x: reserved bits set", data));
    end
    lookup_index = find_request(int'(pair.lookup_port), pair.lookup_timestamp);
    insert_time = pair.lookup_timestamp - {8'd0, pair.latency};
    insert_index = find_request(int'(pair.insert_port), insert_time);
    if (lookup_index < 0 || insert_index < 0) begin
      fail($sformatf("pair %032x: no such lookup (port %0d ts %08x) or insert (port %0d ts %08x)", data,
                     pair.lookup_port, pair.lookup_timestamp, pair.insert_port, insert_time));
      return;
    end
    lookup_header = stim_header[pair.lookup_port][lookup_index];
    insert_header = stim_header[pair.insert_port][insert_index];
    if (header_key(lookup_header) != header_key(insert_header)) begin
      fail($sformatf("pair %032x: insert and lookup keys differ", data));
    end
    if (pair.fmt_type != lookup_header[95:88] || pair.lookup_requester_id != lookup_header[63:48]
        || pair.lookup_tag != header_tag(lookup_header) || pair.insert_requester_id != insert_header[63:48]
        || pair.insert_tag != header_tag(insert_header)) begin
      fail($sformatf("pair %032x: fields differ from the captured headers", data));
    end
    if (role_check && (!control_value[8 + int'(pair.insert_port)] || control_value[8 + int'(pair.lookup_port)])) begin
      fail($sformatf("pair %032x: ports have the wrong roles (CONTROL %04x)", data, control_value));
    end
    if (stim_paired[pair.lookup_port][lookup_index]) begin
      fail($sformatf("pair %032x: lookup record paired twice", data));
    end
    if (stim_paired[pair.insert_port][insert_index]) begin
      fail($sformatf("pair %032x: inserted record paired twice", data));
    end
    stim_paired[pair.lookup_port][lookup_index] = 1'b1;
    stim_paired[pair.insert_port][insert_index] = 1'b1;
    flag_of_insert[pair.insert_port][insert_index] = pair.ambiguous;

    // A pair without the ambiguous flag must be the true one
    if (!pair.ambiguous && stim_origin[pair.lookup_port][lookup_index] != int'(pair.insert_port) * TRANSFERS + insert_index) begin
      fail($sformatf("pair %032x: not ambiguous, but the lookup's request came from elsewhere", data));
    end
  endtask

  // Pair monitor: take pairs, check that an offered pair holds until taken
  initial begin
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = '0;
  end

  always @(posedge core_clk) begin
    if (monitor_on && core_rst_n) begin
      if ($isunknown(pair_valid)) begin
        fail("pair_valid is unknown");
      end
      if (previous_valid && !previous_ready) begin
        if (!pair_valid) begin
          fail("pair_valid fell before the pair was taken");
        end else if (pair_data != previous_data) begin
          fail("pair_data changed before the pair was taken");
        end
      end
      if (pair_valid && pair_ready) begin
        check_pair(pair_data);
      end
    end
    previous_valid = monitor_on && core_rst_n && pair_valid;
    previous_ready = pair_ready;
    previous_data = pair_data;
  end

  // The north port's outputs move only at core_clk edges, never with pair_ready
  realtime core_edge_time;

  initial begin
    core_edge_time = 0.0;
  end

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  always @(pair_valid or pair_data) begin
    if (monitor_on && core_rst_n && $realtime - core_edge_time > 0.05) begin
      fail("pair_valid or pair_data changed between core_clk edges");
    end
  end

  // Core reset: pair_valid low from the first core edge
  int core_reset_edges;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges = core_reset_edges + 1;
      if (core_reset_edges >= 2 && pair_valid !== 1'b0) begin
        fail("pair_valid is not low during core reset");
      end
    end else begin
      core_reset_edges = 0;
    end
  end

  // AHB checks: two-cycle ERROR, zero-wait IDLE, quiet slave in reset
  logic error_first_cycle;
  logic idle_data_phase;
  int hreset_edges;

  initial begin
    error_first_cycle = 1'b0;
    idle_data_phase = 1'b0;
    hreset_edges = 0;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_edges = hreset_edges + 1;
      if (hreset_edges >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("the AHB slave is not ready and OKAY during hresetn");
      end
      error_first_cycle = 1'b0;
      idle_data_phase = 1'b0;
    end else begin
      hreset_edges = 0;
      if ($isunknown(hreadyout) || $isunknown(hresp)) begin
        fail("hreadyout or hresp is unknown");
      end
      if (error_first_cycle && !(hresp && hreadyout)) begin
        fail("ERROR response did not take two cycles");
      end
      if (hresp && hreadyout && !error_first_cycle) begin
        fail("ERROR response without its first cycle");
      end
      if (idle_data_phase && !(hreadyout && !hresp)) begin
        fail("IDLE or BUSY transfer did not get a zero-wait OKAY");
      end
      error_first_cycle = hresp && !hreadyout;
      idle_data_phase = hsel && hready && (htrans == HTRANS_IDLE || htrans == HTRANS_BUSY);
    end
  end

  // AHB-Lite master with pipelined address and data phases
  localparam int AHB_OPS = 8;
  bit ahb_write [AHB_OPS];
  logic [11:0] ahb_address [AHB_OPS];
  logic [2:0] ahb_size [AHB_OPS];
  logic [31:0] ahb_wdata [AHB_OPS];
  logic [31:0] ahb_rdata [AHB_OPS];
  bit ahb_error [AHB_OPS];
  int ahb_count;
  bit ahb_busy;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    ahb_busy = 1'b0;
  end

  task automatic ahb_drive_idle();
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  // Run the queued transfers; with now set, the first address phase is on the bus at once
  task automatic ahb_run(input bit now);
    int issue;
    int data;
    int waits;
    issue = 0;
    data = -1;
    waits = 0;
    if (!now) begin
      @(posedge hclk);
      #1.0;
    end
    forever begin
      if (issue < ahb_count) begin
        hsel = 1'b1;
        haddr = ahb_address[issue];
        htrans = HTRANS_NONSEQ;
        hwrite = ahb_write[issue];
        hsize = ahb_size[issue];
      end else begin
        ahb_drive_idle();
      end
      if (data >= 0 && ahb_write[data]) begin
        hwdata = ahb_wdata[data];
      end
      @(posedge hclk);
      if (ahb_abort) begin
        break;
      end
      if (hreadyout) begin
        if (data >= 0) begin
          ahb_rdata[data] = hrdata;
          ahb_error[data] = hresp;
        end
        data = issue < ahb_count ? issue : -1;
        if (issue < ahb_count) begin
          issue++;
        end
        waits = 0;
      end else begin
        waits++;
        if (waits > 200) begin
          fail("AHB transfer waited more than 200 hclk cycles");
          data = -1;
          issue = ahb_count;
        end
      end
      #1.0;
      if (data < 0 && issue >= ahb_count) begin
        break;
      end
    end
    ahb_drive_idle();
  endtask

  // One process owns the bus; the runs hand it transfers
  bit ahb_go;
  bit ahb_now;
  bit ahb_abort;

  initial begin
    ahb_go = 1'b0;
    ahb_now = 1'b0;
    ahb_abort = 1'b0;
    forever begin
      wait (ahb_go);
      ahb_busy = 1'b1;
      ahb_run(ahb_now);
      ahb_busy = 1'b0;
      ahb_go = 1'b0;
    end
  end

  task automatic ahb_start(input bit now);
    ahb_now = now;
    ahb_abort = 1'b0;
    ahb_go = 1'b1;
  endtask

  task automatic ahb_wait();
    wait (!ahb_go);
  endtask

  task automatic ahb_single(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, input bit now, output logic [31:0] rdata, output bit error);
    ahb_count = 1;
    ahb_write[0] = write;
    ahb_address[0] = address;
    ahb_size[0] = size;
    ahb_wdata[0] = wdata;
    ahb_error[0] = 1'b0;
    ahb_rdata[0] = '0;
    ahb_start(now);
    ahb_wait();
    rdata = ahb_rdata[0];
    error = ahb_error[0];
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    ahb_single(1'b1, address, value, 3'd2, 1'b0, rdata, error);
    if (error) begin
      fail($sformatf("write of %08x to %03x got ERROR", value, address));
    end
    if (address == ADDR_CONTROL && !error) begin
      control_value = value[15:0];
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_single(1'b0, address, 32'd0, 3'd2, 1'b0, value, error);
    if (error) begin
      fail($sformatf("read of %03x got ERROR", address));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %03x reads %08x, expected %08x", what, address, value, expected));
    end
  endtask

  function automatic logic [11:0] counter_address(input int group, input int port);
    return 12'h100 + 12'(group * 32 + port * 4);
  endfunction

  task automatic read_counters(input int group, output logic [31:0] values [PORTS]);
    for (int port = 0; port < port_count; port++) begin
      reg_read(counter_address(group, port), values[port]);
    end
  endtask

  // Wait for the core to answer after a core reset
  task automatic wait_core_ready();
    logic [31:0] value;
    bit error;
    for (int attempt = 0; attempt < retry_limit; attempt++) begin
      ahb_single(1'b0, ADDR_ID, 32'd0, 3'd2, 1'b0, value, error);
      if (!error && value == ID_VALUE) begin
        return;
      end
    end
    fail("core did not answer after reset");
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
  endtask

  // Phases: configure, start, change in mid-traffic, drain, compare registers
  task automatic begin_phase(input int phase);
    logic [31:0] value;
    for (int line = 0; line < REG_LINES; line++) begin
      if (reg_lines[line][95:88] == 8'hFF) begin
        break;
      end
      if (int'(reg_lines[line][95:88]) == phase && reg_lines[line][87:80] == 8'd1) begin
        reg_write(reg_lines[line][75:64], reg_lines[line][31:0]);
      end
    end
    if (phase_options[phase][3]) begin
      wait_core_cycles(400);
      reg_write(ADDR_STATUS, 32'd1);
    end
    current_phase = phase;
    expected_index = 0;
    while (expected_index < expected_pairs && int'(pair_lines[expected_index][159:152]) != phase) begin
      expected_index++;
    end
    $display("[%0t] phase %0d: start, mode %0d, control %04x", $time, phase, phase_mode[phase], control_value);
    start_phase(phase);
    for (int line = 0; line < REG_LINES; line++) begin
      if (reg_lines[line][95:88] == 8'hFF) begin
        break;
      end
      if (int'(reg_lines[line][95:88]) == phase && reg_lines[line][87:80] == 8'd2) begin
        wait_slot(0, phase, int'(reg_lines[line][63:32]));
        reg_write(reg_lines[line][75:64], reg_lines[line][31:0]);
        $display("[%0t] phase %0d: register %03x set to %08x at slot %0d", $time, phase, reg_lines[line][75:64],
                 reg_lines[line][31:0], current_slot(0, phase));
      end
    end
  endtask

  function automatic int expected_in_phase(input int phase);
    int count;
    count = 0;
    for (int line = 0; line < expected_pairs; line++) begin
      if (int'(pair_lines[line][159:152]) == phase) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic drain(input int phase, input int quiet_cycles, input int limit_us);
    longint deadline;
    int wanted;
    wanted = expected_in_phase(phase);
    deadline = core_cycle + longint'(real'(limit_us) * 1000.0 / core_period_ns);
    if (phase_mode[phase] == MODE_EXACT) begin
      while (phase_pairs_seen[phase] < wanted && core_cycle < deadline) begin
        wait_core_cycles(50);
      end
    end
    last_pair_cycle = core_cycle;
    while (core_cycle - last_pair_cycle < longint'(quiet_cycles) && core_cycle < deadline) begin
      wait_core_cycles(50);
    end
  endtask

  task automatic finish_phase(input int phase, input bit overflow_allowed);
    logic [31:0] value;
    int wanted;
    int overflow_total;
    wait_phase_sent(phase, 100);
    drain(phase, 600, 100);
    wanted = expected_in_phase(phase);
    overflow_total = 0;
    for (int port = 0; port < port_count; port++) begin
      reg_read(counter_address(3, port), value);
      overflow_total += int'(value);
    end
    $display("[%0t] phase %0d: %0d pairs seen, %0d expected by the model, %0d ambiguous so far, %0d overflow",
             $time, phase, phase_pairs_seen[phase], wanted, ambiguous_pairs, overflow_total);
    if (phase_mode[phase] == MODE_EXACT) begin
      if (overflow_total != 0 && !overflow_allowed && !phase_options[phase][4]) begin
        fail($sformatf("phase %0d: %0d records overflowed at a load that the block must take", phase,
                       overflow_total));
      end
      if (overflow_total != 0 && !phase_options[phase][4]) begin
        $display("[%0t] NOTE phase %0d: %0d records overflowed, so the model's pair stream no longer applies",
                 $time, phase, overflow_total);
      end else begin
        if (exact_mismatches != 0) begin
          fail($sformatf("phase %0d: %0d pairs differ from the model", phase, exact_mismatches));
        end
        if (phase_pairs_seen[phase] != wanted) begin
          fail($sformatf("phase %0d: %0d pairs seen, the model expects %0d", phase, phase_pairs_seen[phase], wanted));
        end
        for (int line = 0; line < REG_LINES; line++) begin
          if (reg_lines[line][95:88] == 8'hFF) begin
            break;
          end
          if (int'(reg_lines[line][95:88]) == phase && reg_lines[line][87:80] == 8'd0) begin
            reg_expect(reg_lines[line][75:64], reg_lines[line][31:0], $sformatf("phase %0d", phase));
          end
        end
      end
    end else if (phase_mode[phase] == MODE_PREFIX) begin
      if (exact_mismatches != 0) begin
        fail($sformatf("phase %0d: %0d pairs differ from the model's stream", phase, exact_mismatches));
      end
    end
    exact_mismatches = 0;
  endtask

  task automatic run_phase(input int phase);
    begin_phase(phase);
    finish_phase(phase, 1'b0);
  endtask

  // Resets
  // Every reset starts high and falls 0.1 ns later, before the first clock edge. An RTL
  // asynchronous clear acts only on a falling edge, so a reset that powers up low leaves the
  // reset synchronizers uncleared until their first clock edge. +reset_from_zero drives the
  // resets low from time zero instead, the drive that the random-start runs must fail on.
  task automatic reset_all();
    if ($test$plusargs("reset_from_zero")) begin
      core_rst_n = 1'b0;
      tap_a_rst_n = 1'b0;
      tap_b_rst_n = 1'b0;
      hresetn = 1'b0;
    end
    #0.1;
    core_rst_n = 1'b0;
    tap_a_rst_n = 1'b0;
    tap_b_rst_n = 1'b0;
    hresetn = 1'b0;
    #40.2;
    tap_a_rst_n = 1'b1;
    #1.7;
    tap_b_rst_n = 1'b1;
    #2.1;
    core_rst_n = 1'b1;
    #3.3;
    hresetn = 1'b1;
    repeat (12) begin
      @(posedge hclk);
    end
    #1.0;
    wait_core_ready();
    $display("[%0t] resets released", $time);
  endtask

  task automatic set_pair_ready(input logic value);
    @(posedge core_clk);
    #0.2;
    pair_ready = value;
  endtask

  // Accepted records per 1,000 core cycles over a generated phase
  task automatic report_throughput(input int phase, input string figure);
    logic [31:0] value;
    int overflow_total;
    int offered_total;
    int records;
    real window;
    real rate;
    overflow_total = 0;
    offered_total = 0;
    for (int port = 0; port < port_count; port++) begin
      reg_read(counter_address(3, port), value);
      overflow_total += int'(value);
      offered_total += offered[port][phase];
    end
    records = offered[0][phase];
    window = real'(last_send_cycle[phase] - first_send_cycle[phase]) * real'(records) / real'(records - 1);
    rate = real'(offered_total - overflow_total) * 1000.0 / window;
    $display("[%0t] %0d records offered in %0.0f core cycles, %0d overflowed", $time, offered_total, window,
             overflow_total);
    $display("FIGURE %s %0d", figure, int'($floor(rate)));
  endtask

  function automatic int matches_total(input logic [31:0] values [PORTS]);
    int total;
    total = 0;
    for (int port = 0; port < port_count; port++) begin
      total += int'(values[port]);
    end
    return total;
  endfunction

  // Runs
  task automatic run_workload();
    begin_phase(0);
    finish_phase(0, 1'b1);
    report_throughput(0, "records_per_kcycle");
  endtask

  task automatic run_half_share();
    logic [31:0] values [PORTS];
    begin_phase(0);
    finish_phase(0, 1'b1);
    read_counters(0, values);
    if (matches_total(values) != phase_pairs_seen[0]) begin
      fail($sformatf("MATCH counters add up to %0d, but %0d pairs left the block", matches_total(values),
                     phase_pairs_seen[0]));
    end
    report_throughput(0, "half_share_records_per_kcycle");
  endtask

  task automatic run_phases();
    for (int phase = 0; phase < phase_count; phase++) begin
      run_phase(phase);
    end
  endtask

  task automatic run_aging();
    run_phase(0);

    // Hold the north port long past the timeout
    set_pair_ready(1'b0);
    begin_phase(1);
    wait_phase_sent(1, 20);
    wait_core_cycles(3000);
    if (phase_pairs_seen[1] != 0 || !pair_valid) begin
      fail($sformatf("north port held low: %0d pairs taken, pair_valid %0b", phase_pairs_seen[1], pair_valid));
    end
    $display("[%0t] phase 1: north port released after %0d stalled core cycles", $time, 3000);
    set_pair_ready(1'b1);
    finish_phase(1, 1'b0);

    run_phase(2);
  endtask

  task automatic run_enable();
    role_check = 1'b0;
    run_phase(0);
    run_phase(1);
  endtask

  task automatic run_stall();
    logic [31:0] values [PORTS];
    int stall_slot;
    int flagged;
    int unflagged;
    logic [31:0] ready_pattern;
    begin_phase(0);
    stall_slot = 100;
    wait_slot(0, 0, stall_slot);
    set_pair_ready(1'b0);
    $display("[%0t] phase 0: north port held low", $time);
    wait_core_cycles(3000);
    set_pair_ready(1'b1);
    $display("[%0t] phase 0: north port released", $time);

    // Then take pairs in a random pattern for a while
    wait_core_cycles(500);
    ready_pattern = 32'h1234_5678;
    repeat (2000) begin
      @(posedge core_clk);
      #0.2;
      ready_pattern = xorshift(ready_pattern);
      pair_ready = ready_pattern[7];
    end
    set_pair_ready(1'b1);
    finish_phase(0, 1'b1);

    // Every port lost records and counted them, no pair was lost on the way out
    read_counters(3, values);
    for (int port = 0; port < port_count; port++) begin
      if (values[port] == 0) begin
        fail($sformatf("port %0d counted no overflow after a 3 us stall", port));
      end
    end
    read_counters(0, values);
    if (matches_total(values) != phase_pairs_seen[0]) begin
      fail($sformatf("MATCH counters add up to %0d, but %0d pairs left the block", matches_total(values),
                     phase_pairs_seen[0]));
    end

    // Inserts after the first loss are flagged
    flagged = 0;
    unflagged = 0;
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < stim_count[port]; index++) begin
        if (stim_phase[port][index] == 0 && stim_paired[port][index] && stim_slot[port][index] >= stall_slot + 400) begin
          if (late_insert_flagged(port, index)) begin
            flagged++;
          end else begin
            unflagged++;
          end
        end
      end
    end
    $display("[%0t] phase 0: %0d pairs with an insert after the loss, %0d of them ambiguous", $time,
             flagged + unflagged, flagged);
    if (flagged + unflagged == 0 || unflagged != 0) begin
      fail("pairs of requests inserted after a loss must all be ambiguous");
    end

    run_phase(1);

    // A silent port holds the merge at a known stream time while the others overflow
    run_phase(2);
    read_counters(3, values);
    $display("[%0t] phase 2: OVERFLOW %0d %0d %0d %0d %0d %0d %0d %0d", $time, values[0], values[1], values[2],
             values[3], values[4], values[5], values[6], values[7]);
    for (int port = 0; port < 7; port++) begin
      if (values[port] == 0) begin
        fail($sformatf("port %0d counted no overflow while port 7 was silent", port));
      end
    end
    if (values[7] != 0) begin
      fail("the silent port counted an overflow");
    end
    if (values[6] != values[5]) begin
      fail($sformatf("port 6 counted %0d overflows and port 5 %0d: nulls into a full FIFO were counted", values[6],
                     values[5]));
    end
  endtask

  function automatic bit late_insert_flagged(input int port, input int index);
    return flag_of_insert[port][index];
  endfunction

  // Release a reset just after an hclk edge and put a transfer on the bus in that same cycle
  task automatic release_with_access(input int which, input bit write, input logic [11:0] address,
                                     input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    @(posedge hclk);
    #0.5;
    case (which)
      0: core_rst_n = 1'b1;
      1: tap_a_rst_n = 1'b1;
      2: tap_b_rst_n = 1'b1;
      default: hresetn = 1'b1;
    endcase
    ahb_single(write, address, wdata, 3'd2, 1'b1, rdata, error);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    bit error;
    bit pending_error;
    begin_phase(0);
    wait_slot(0, 0, 1000);

    // Assert the reset while a read waits for the core
    ahb_count = 1;
    ahb_write[0] = 1'b0;
    ahb_address[0] = counter_address(0, 5);
    ahb_size[0] = 3'd2;
    ahb_error[0] = 1'b0;
    ahb_start(1'b0);
    @(posedge hclk);
    #1.5;
    while (hreadyout) begin
      @(posedge hclk);
      #0.3;
    end
    core_rst_n = 1'b0;
    $display("[%0t] core reset asserted at slot %0d, %0d pairs so far", $time, current_slot(0, 0),
             phase_pairs_seen[0]);
    ahb_wait();
    pending_error = ahb_error[0];
    if (!pending_error) begin
      fail("a read waiting for the core when core_rst_n asserted did not end with ERROR");
    end
    #60;
    ahb_single(1'b0, ADDR_ID, 32'd0, 3'd2, 1'b0, value, error);
    if (!error) begin
      fail("a read during core reset did not get ERROR");
    end
    #100;

    // First cycle after the reset ends, then eight cycles later
    release_with_access(0, 1'b0, ADDR_ID, 32'd0, value, error);
    if (!error) begin
      fail($sformatf("a read in the first hclk cycle after core reset got OKAY (%08x)", value));
    end
    repeat (8) begin
      @(posedge hclk);
    end
    #1.0;
    ahb_single(1'b0, ADDR_CONTROL, 32'd0, 3'd2, 1'b1, value, error);
    if (error || value != 32'd0) begin
      fail($sformatf("a read eight hclk cycles after core reset: ERROR %0b, CONTROL %08x", error, value));
    end
    control_value = 16'h0000;
    reg_expect(ADDR_TIMEOUT, 32'd20, "after core reset");
    reg_expect(ADDR_STATUS, 32'd0, "after core reset");
    for (int group = 0; group < group_count; group++) begin
      for (int port = 0; port < port_count; port++) begin
        reg_expect(counter_address(group, port), 32'd0, "after core reset");
      end
    end
    finish_phase(0, 1'b1);
    run_phase(1);
    run_reset_traffic(2);
  endtask

  // Requests on every port through a core reset: inserts on ports 0 to 3, their copies on ports 4 to 7
  localparam int COPY_DELAY = 4;
  localparam int TRAFFIC_FILL_SLOT = 280;
  localparam int TRAFFIC_RESET_SLOT = 320;
  localparam int TRAFFIC_DENSE_SLOTS = 400;
  localparam int TRAFFIC_SLOTS = 800;

  // Keys of the reset traffic, numbered across calls so that no key comes back within a run
  int traffic_keys;

  task automatic add_reset_traffic(input int phase, input logic [31:0] base, input int slots, input int dense_slots);
    int first_index [4];
    int earlier;
    int origin;
    logic [31:0] address;
    logic [37:0] key;
    logic [95:0] header;
    for (int port = 0; port < 4; port++) begin
      first_index[port] = stim_count[port];
    end
    for (int index = 0; 4 * index < slots; index++) begin

      // Give each insert its own key and the sets in turn, so that no insert finds both ways live
      for (int port = 0; port < 4; port++) begin
        if (4 * index < dense_slots || index % 4 == 0) begin
          address = {2'b01, 16'(traffic_keys), 8'd0, 6'd0};
          header = make_header(8'h40, 10'd1, 10'(index), 16'hA000 | 16'(port), 4'h0, 4'hF, address);
          key = header_key(header);
          address[13:6] = 8'(traffic_keys) ^ key[7:0];
          header = make_header(8'h40, 10'd1, 10'(index), 16'hA000 | 16'(port), 4'h0, 4'hF, address);
          traffic_keys++;
        end else begin
          header = make_header(8'h4A, 10'd1, 10'(index), 16'hC000 | 16'(port), 4'h0, 4'h0, 32'd0);
        end
        add_transfer(port, phase, 4 * index, base + 32'(8 * index + 2 * port), header, 1'b0, FILL_ADVANCE, -1);
      end

      // Forward each request unchanged four records later
      for (int port = 4; port < PORTS; port++) begin
        earlier = first_index[port - 4] + index - COPY_DELAY;
        origin = -1;
        header = make_header(8'h4A, 10'd1, 10'(index), 16'hC000 | 16'(port), 4'h0, 4'h0, 32'd0);
        if (index >= COPY_DELAY && is_request(stim_header[port - 4][earlier])) begin
          header = stim_header[port - 4][earlier];
          origin = (port - 4) * TRANSFERS + earlier;
        end
        add_transfer(port, phase, 4 * index, base + 32'(8 * index + 2 * (port - 4) + 1), header, 1'b0,
                     FILL_ADVANCE, origin);
      end
    end
  endtask

  // Core reset with full FIFOs and requests on every port, then the ports enabled as early as the slave allows
  task automatic run_reset_traffic(input int phase);
    logic [31:0] value;
    logic [31:0] counters [4][PORTS];
    bit error;
    realtime reset_start;
    realtime reset_end;
    realtime poll_start;
    realtime write_start;
    realtime write_done;
    realtime settled;
    realtime captured;
    realtime partner_captured;
    int polls;
    int source;
    int partner;
    int in_reset;
    int before_write;
    int unpaired;
    int lookups_taken [PORTS];
    int lookups_possible [PORTS];
    int pairs [PORTS];
    add_reset_traffic(phase, 32'h0100_0000, TRAFFIC_SLOTS, TRAFFIC_DENSE_SLOTS);
    reg_write(ADDR_CONTROL, 32'h0000_0FFF);
    current_phase = phase;
    set_pair_ready(1'b0);
    start_phase(phase);
    $display("[%0t] phase %0d: requests on every port, north port held low", $time, phase);

    // Fill the FIFOs until they drop records
    wait_slot(0, phase, TRAFFIC_FILL_SLOT);
    reg_read(counter_address(3, 1), counters[3][1]);
    reg_read(counter_address(3, 5), counters[3][5]);
    $display("[%0t] phase %0d: OVERFLOW[1] %0d, OVERFLOW[5] %0d before the reset", $time, phase, counters[3][1],
             counters[3][5]);
    if (counters[3][1] == 0 || counters[3][5] == 0) begin
      fail("the FIFOs of ports 1 and 5 did not overflow before the core reset");
    end

    // Assert the reset while every port sends requests
    wait_slot(0, phase, TRAFFIC_RESET_SLOT);
    core_rst_n = 1'b0;
    reset_start = $realtime;
    $display("[%0t] phase %0d: core reset asserted at slot %0d with full FIFOs", $time, phase,
             current_slot(0, phase));
    set_pair_ready(1'b1);
    #100.3;

    // Release it with a read in the same hclk cycle, then poll until the slave answers
    @(posedge hclk);
    #0.5;
    core_rst_n = 1'b1;
    reset_end = $realtime;
    ahb_single(1'b0, ADDR_ID, 32'd0, 3'd2, 1'b1, value, error);
    if (!error) begin
      fail($sformatf("a read in the first hclk cycle after core reset got OKAY (%08x)", value));
    end
    polls = 0;
    while (error && polls < retry_limit) begin
      poll_start = $realtime;
      ahb_single(1'b0, ADDR_ID, 32'd0, 3'd2, 1'b0, value, error);
      polls++;
      if (error && poll_start >= reset_end + 32.0) begin
        fail("a read that started eight hclk cycles after core reset got ERROR");
      end
    end
    if (error || value != ID_VALUE) begin
      fail($sformatf("the slave did not answer after core reset (ID %08x)", value));
    end

    // Enable every port as soon as the slave answers
    write_start = $realtime;
    ahb_single(1'b1, ADDR_CONTROL, 32'h0000_0FFF, 3'd2, 1'b0, value, error);
    write_done = $realtime;
    if (error) begin
      fail("the CONTROL write after core reset got ERROR");
    end
    control_value = 16'h0FFF;

    // Count the enable as applied one tap cycle after the eighth tap edge, since a capture lags its edge
    settled = write_done + 18.0;
    $display("[%0t] phase %0d: reset held %0.1f ns, %0d polls, CONTROL written %0.1f to %0.1f ns after it ended",
             $time, phase, reset_end - reset_start, polls, write_start - reset_end, write_done - reset_end);
    wait_phase_sent(phase, 20);
    drain(phase, 600, 50);

    // No record captured before the enabling write may appear in a pair
    in_reset = 0;
    before_write = 0;
    unpaired = 0;
    for (int port = 0; port < PORTS; port++) begin
      lookups_taken[port] = 0;
      lookups_possible[port] = 0;
      pairs[port] = 0;
      for (int index = 0; index < stim_count[port]; index++) begin
        captured = stim_captured[port][index];
        if (stim_phase[port][index] != phase || !is_request(stim_header[port][index]) || captured < 0.0) begin
          continue;
        end
        if (captured >= reset_start && captured < reset_end) begin
          in_reset++;
        end else if (captured >= reset_end && captured < write_start) begin
          before_write++;
        end
        if (stim_paired[port][index]) begin
          pairs[port]++;
          if (captured < reset_start) begin
            fail($sformatf("port %0d: a request captured before the core reset appears in a pair", port));
          end else if (captured < reset_end) begin
            fail($sformatf("port %0d: a request captured during the core reset appears in a pair", port));
          end else if (captured < write_start) begin
            fail($sformatf("port %0d: a request captured while the port was disabled appears in a pair", port));
          end
        end

        // Lookups from the eighth tap edge after the write must pair when their request was taken too
        if (port >= 4 && captured >= write_start) begin
          lookups_possible[port]++;
          if (captured >= settled) begin
            lookups_taken[port]++;
            source = stim_origin[port][index] / TRANSFERS;
            partner = stim_origin[port][index] % TRANSFERS;
            partner_captured = stim_captured[source][partner];
            if (partner_captured >= settled && !stim_paired[port][index]) begin
              unpaired++;
              fail($sformatf("port %0d: the copy of a request taken at %0.1f ns did not pair", port,
                             partner_captured));
            end
          end
        end
      end
    end
    $display("[%0t] phase %0d: %0d requests captured during the reset, %0d between its end and the write, %0d pairs",
             $time, phase, in_reset, before_write, phase_pairs_seen[phase]);

    // Counters hold only what was taken after the reset
    for (int group = 0; group < group_count; group++) begin
      read_counters(group, counters[group]);
    end
    for (int port = 0; port < port_count; port++) begin
      $display("[%0t] phase %0d: port %0d MATCH %0d MISS %0d CONFLICT %0d OVERFLOW %0d, %0d to %0d lookups taken",
               $time, phase, port, counters[0][port], counters[1][port], counters[2][port], counters[3][port],
               lookups_taken[port], lookups_possible[port]);
      if (port < 4 && (counters[0][port] != 0 || counters[1][port] != 0)) begin
        fail($sformatf("port %0d inserts, but counted lookups", port));
      end
      if (port >= 4 && counters[0][port] != 32'(pairs[port])) begin
        fail($sformatf("MATCH[%0d] reads %0d, but %0d of its lookups paired", port, counters[0][port], pairs[port]));
      end
      if (port >= 4 && (counters[0][port] + counters[1][port] < 32'(lookups_taken[port])
                        || counters[0][port] + counters[1][port] > 32'(lookups_possible[port]))) begin
        fail($sformatf("port %0d counted %0d lookups, expected %0d to %0d", port,
                       counters[0][port] + counters[1][port], lookups_taken[port], lookups_possible[port]));
      end
      if (counters[2][port] != 0 || counters[3][port] != 0) begin
        fail($sformatf("port %0d: CONFLICT %0d and OVERFLOW %0d after the reset, expected none", port,
                       counters[2][port], counters[3][port]));
      end
    end
  endtask

  task automatic run_tap_reset();
    logic [31:0] value;
    bit error;
    int released_slot;
    int late_pairs;
    begin_phase(0);

    // Quad A alone
    wait_slot(4, 0, 700);
    tap_a_rst_n = 1'b0;
    $display("[%0t] tap_a_rst_n asserted, %0d pairs so far", $time, phase_pairs_seen[0]);
    #40.7;
    release_with_access(1, 1'b0, ADDR_CONTROL, 32'd0, value, error);
    if (error || value != {16'd0, control_value}) begin
      fail($sformatf("a read in the first hclk cycle after tap_a reset: ERROR %0b, CONTROL %08x", error, value));
    end
    released_slot = current_slot(4, 0);

    // Quad B alone
    wait_slot(0, 0, 1800);
    tap_b_rst_n = 1'b0;
    $display("[%0t] tap_b_rst_n asserted, %0d pairs so far", $time, phase_pairs_seen[0]);
    #40.3;
    release_with_access(2, 1'b0, ADDR_TIMEOUT, 32'd0, value, error);
    if (error || value != 32'd20) begin
      fail($sformatf("a read in the first hclk cycle after tap_b reset: ERROR %0b, TIMEOUT %08x", error, value));
    end
    finish_phase(0, 1'b1);

    // Ports 0 to 3 pair again after their reset
    late_pairs = 0;
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < stim_count[port]; index++) begin
        if (stim_phase[port][index] == 0 && stim_paired[port][index] && stim_slot[port][index] > released_slot + 100
            && stim_slot[port][index] < 1700) begin
          late_pairs++;
        end
      end
    end
    $display("[%0t] phase 0: %0d pairs from ports 0 to 3 between the two resets", $time, late_pairs);
    if (late_pairs == 0) begin
      fail("ports 0 to 3 did not pair again after tap_a reset");
    end
    reg_expect(ADDR_STATUS, 32'd0, "after tap resets");
    run_phase(1);
  endtask

  task automatic run_hclk_reset();
    logic [31:0] value;
    bit error;
    begin_phase(0);
    wait_slot(0, 0, 1000);

    // Assert hresetn while a write waits for the core
    ahb_count = 1;
    ahb_write[0] = 1'b1;
    ahb_address[0] = ADDR_TIMEOUT;
    ahb_size[0] = 3'd2;
    ahb_wdata[0] = 32'd21;
    ahb_start(1'b0);
    @(posedge hclk);
    #1.5;
    while (hreadyout) begin
      @(posedge hclk);
      #0.3;
    end
    hresetn = 1'b0;
    $display("[%0t] hresetn asserted during a write", $time);
    ahb_abort = 1'b1;
    ahb_wait();
    #20.3;

    // First cycle after the reset ends: the access is done or refused, never dropped
    release_with_access(3, 1'b0, ADDR_TIMEOUT, 32'd0, value, error);
    if (!error && value != 32'd20 && value != 32'd21) begin
      fail($sformatf("a read in the first hclk cycle after hresetn got OKAY with %08x", value));
    end
    $display("[%0t] first read after hresetn: hresp %0b, TIMEOUT %08x", $time, error, value);
    repeat (6) begin
      @(posedge hclk);
    end
    reg_write(ADDR_TIMEOUT, 32'd22);
    reg_expect(ADDR_TIMEOUT, 32'd22, "after hresetn");
    wait_core_cycles(1000);
    reg_expect(ADDR_TIMEOUT, 32'd22, "1 us after hresetn");
    reg_expect(ADDR_CONTROL, {16'd0, control_value}, "after hresetn");
    reg_write(ADDR_TIMEOUT, 32'd20);
    finish_phase(0, 1'b0);
  endtask

  task automatic run_clock_stop();
    realtime stopped_at;
    logic [31:0] value;
    logic [31:0] misses_before [PORTS];
    logic [31:0] misses_after [PORTS];
    bit error;
    int polls;
    begin_phase(0);
    wait_slot(4, 0, 600);
    tap_a_running = 1'b0;
    stopped_at = $realtime;
    $display("[%0t] tap_a_clk stopped, %0d pairs so far", $time, phase_pairs_seen[0]);

    // The quad is found stopped and quad B carries on
    polls = 0;
    value = 32'd0;
    while (!value[1] && polls < 20) begin
      reg_read(ADDR_STATUS, value);
      polls++;
    end
    if (!value[1] || value[2]) begin
      fail($sformatf("STATUS %08x after tap_a_clk stopped", value));
    end
    read_counters(1, misses_before);
    wait_core_cycles(600);
    read_counters(1, misses_after);
    if (matches_total(misses_after) <= matches_total(misses_before)) begin
      fail("lookups of ports 4 to 7 stopped while quad A was stopped");
    end

    // Reset the quad while its clock is stopped, then restart it
    tap_a_rst_n = 1'b0;
    #50.3;
    // Keep quad A on the common time base: what it would have sent while stopped is never sent
    for (int port = 0; port < 4; port++) begin
      port_cycle[port] = port_cycle[port] + int'(($realtime - stopped_at) / 2.0);
    end
    skip_missed[0] = 1'b1;
    tap_a_running = 1'b1;
    #20.0;
    release_with_access(1, 1'b0, ADDR_CONTROL, 32'd0, value, error);
    if (error || value != {16'd0, control_value}) begin
      fail($sformatf("a read in the first hclk cycle after tap_a reset: ERROR %0b, CONTROL %08x", error, value));
    end
    polls = 0;
    value = 32'd2;
    while (value[1] && polls < 20) begin
      reg_read(ADDR_STATUS, value);
      polls++;
    end
    if (value[2:1] != 2'b00) begin
      fail($sformatf("STATUS %08x after tap_a reset ended", value));
    end
    finish_phase(0, 1'b1);
    for (int port = 4; port < PORTS; port++) begin
      reg_expect(counter_address(3, port), 32'd0, "quad B while quad A was stopped");
    end
    run_phase(1);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] lower;
    logic [31:0] upper;
    bit error;
    int start_slot;
    int done_slot;
    logic [11:0] unmapped [6];
    logic [31:0] timeouts [9];
    logic [31:0] saturated [9];

    // Reset values
    reg_expect(ADDR_CONTROL, 32'd0, "reset value");
    reg_expect(ADDR_TIMEOUT, 32'd20, "reset value");
    reg_expect(ADDR_STATUS, 32'd0, "reset value");
    reg_expect(ADDR_ID, ID_VALUE, "reset value");
    for (int group = 0; group < group_count; group++) begin
      for (int port = 0; port < port_count; port++) begin
        reg_expect(counter_address(group, port), 32'd0, "reset value");
      end
    end
    unmapped = '{12'h010, 12'h0FC, 12'h180, 12'h200, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'd0, "unmapped");
    end

    // Writable fields, reserved bits and read-only registers
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'h0000_FFFF, "reserved bits");
    reg_write(ADDR_CONTROL, 32'h0000_A55A);
    reg_expect(ADDR_CONTROL, 32'h0000_A55A, "CONTROL");
    reg_write(ADDR_CONTROL, 32'd0);
    timeouts = '{32'd0, 32'd5, 32'd6, 32'd13, 32'd24, 32'd25, 32'd31, 32'hFFFF_FFEC, 32'd20};
    saturated = '{32'd6, 32'd6, 32'd6, 32'd13, 32'd24, 32'd24, 32'd24, 32'd12, 32'd20};
    foreach (timeouts[index]) begin
      reg_write(ADDR_TIMEOUT, timeouts[index]);
      reg_expect(ADDR_TIMEOUT, saturated[index], $sformatf("TIMEOUT written with %08x", timeouts[index]));
    end
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS");
    reg_write(ADDR_ID, 32'd0);
    reg_expect(ADDR_ID, ID_VALUE, "ID");

    // Sizes and alignments other than a word get ERROR and change nothing
    for (int size = 0; size < size_count; size++) begin
      if (size != 2) begin
        ahb_single(1'b1, ADDR_CONTROL, 32'h0000_00FF, 3'(size), 1'b0, value, error);
        if (!error) begin
          fail($sformatf("write with hsize %0d did not get ERROR", size));
        end
        ahb_single(1'b0, ADDR_ID, 32'd0, 3'(size), 1'b0, value, error);
        if (!error) begin
          fail($sformatf("read with hsize %0d did not get ERROR", size));
        end
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_single(1'b1, ADDR_CONTROL + 12'(offset), 32'h0000_00FF, 3'd2, 1'b0, value, error);
      if (!error) begin
        fail($sformatf("write to CONTROL + %0d did not get ERROR", offset));
      end
      ahb_single(1'b0, ADDR_ID + 12'(offset), 32'd0, 3'd2, 1'b0, value, error);
      if (!error) begin
        fail($sformatf("read of ID + %0d did not get ERROR", offset));
      end
    end
    reg_expect(ADDR_CONTROL, 32'd0, "after refused writes");

    // IDLE and BUSY with the slave selected
    @(posedge hclk);
    #1.0;
    hsel = 1'b1;
    htrans = HTRANS_IDLE;
    @(posedge hclk);
    #1.0;
    htrans = HTRANS_BUSY;
    @(posedge hclk);
    #1.0;
    ahb_drive_idle();
    @(posedge hclk);

    // A write and a read back to back: the read sees the write
    ahb_count = 4;
    ahb_write = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    ahb_address = '{ADDR_CONTROL, ADDR_CONTROL, ADDR_TIMEOUT, ADDR_TIMEOUT, 12'd0, 12'd0, 12'd0, 12'd0};
    ahb_size = '{3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2};
    ahb_wdata = '{32'h0000_0F3C, 32'd0, 32'd9, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    ahb_start(1'b0);
    ahb_wait();
    if (ahb_error[0] || ahb_error[1] || ahb_error[2] || ahb_error[3] || ahb_rdata[1] != 32'h0000_0F3C
        || ahb_rdata[3] != 32'd9) begin
      fail($sformatf("back-to-back write and read: CONTROL %08x, TIMEOUT %08x", ahb_rdata[1], ahb_rdata[3]));
    end
    reg_write(ADDR_TIMEOUT, 32'd20);

    // Counters clear on any write, also while events arrive
    begin_phase(0);
    wait_slot(5, 0, 100);
    start_slot = current_slot(5, 0);
    reg_write(counter_address(1, 5), 32'hDEAD_BEEF);
    done_slot = current_slot(5, 0);
    finish_phase(0, 1'b0);
    lower = 0;
    upper = 0;
    for (int index = 0; index < stim_count[5]; index++) begin
      if (is_request(stim_header[5][index]) && stim_phase[5][index] == 0) begin
        if (stim_slot[5][index] > done_slot + 8) begin
          lower++;
        end
        if (stim_slot[5][index] > start_slot - 64) begin
          upper++;
        end
      end
    end
    reg_read(counter_address(1, 5), value);
    $display("[%0t] MISS[5] cleared between slots %0d and %0d reads %0d (between %0d and %0d)", $time,
             start_slot, done_slot, value, lower, upper);
    if (value < lower || value > upper) begin
      fail($sformatf("MISS[5] reads %0d after a clear in mid-traffic, expected %0d to %0d", value, lower, upper));
    end
    for (int group = 0; group < group_count - 1; group++) begin
      reg_write(counter_address(group, 5), 32'd0);
      reg_expect(counter_address(group, 5), 32'd0, "counter cleared");
    end
    for (int port = 0; port < port_count; port++) begin
      if (port != 5) begin
        reg_expect(counter_address(1, port), 32'd0, "other ports' misses");
      end
    end
  endtask

  // Long north stall
  // The bench carries the time base over the stall's length, in one jump or in steps below 2^30 ns,
  // instead of holding pair_ready low that long.
  localparam int STALL_CHECK_SLOTS = 5000;

  // Find a CONTROL write in the phase that disables the port and so discards what the port holds
  function automatic bit disabled_in_phase(input int phase, input int port);
    for (int line = 0; line < REG_LINES; line++) begin
      if (reg_lines[line][95:88] == 8'hFF) begin
        break;
      end
      if (int'(reg_lines[line][95:88]) == phase && reg_lines[line][87:80] == 8'd2
          && reg_lines[line][75:64] == ADDR_CONTROL && !reg_lines[line][port]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic run_long_stall();
    logic [31:0] paired;
    logic [31:0] missed;
    logic [31:0] value;
    logic [31:0] lookup_overflow;
    logic [31:0] jump;
    int lookups;
    int first_slot;
    int lookup_port;
    bit discarded;

    // Report each jump of the time base on port 0
    for (int index = 1; index < stim_count[0]; index++) begin
      if (stim_phase[0][index] == 0 && stim_null[0][index]) begin
        jump = stim_timestamp[0][index] - stim_timestamp[0][index - 1]
               - 32'(2 * (stim_slot[0][index] - stim_slot[0][index - 1]));
        if (jump != 32'd0) begin
          $display("[%0t] phase 0: the time base jumps by %0d ns modulo 2^32 at slot %0d of the stall", $time, jump,
                   stim_slot[0][index]);
        end
      end
    end

    // Hold the north port over the pairs, the completion, the jumps and the CONTROL writes
    set_pair_ready(1'b0);
    begin_phase(0);
    wait_slot(0, 0, phase_last_slot[0] + 4);
    $display("[%0t] phase 0: north port released after the time base jumped, %0d pairs so far", $time,
             phase_pairs_seen[0]);
    set_pair_ready(1'b1);
    finish_phase(0, 1'b0);

    // Count each stalled copy once. Copies still queued when the jump clears the table miss, and those that
    // port 1 held when it was disabled are discarded.
    lookups = 0;
    for (int index = 0; index < stim_count[1]; index++) begin
      if (stim_phase[1][index] == 0 && !stim_null[1][index] && is_request(stim_header[1][index])) begin
        lookups++;
      end
    end
    discarded = disabled_in_phase(0, 1);
    reg_read(counter_address(0, 1), paired);
    reg_read(counter_address(1, 1), missed);
    reg_read(ADDR_STATUS, value);
    $display("[%0t] phase 0: %0d of %0d stalled copies paired, %0d missed, STATUS %08x", $time, paired, lookups,
             missed, value);
    if (paired != 32'(phase_pairs_seen[0]) || paired + missed > 32'(lookups)
        || (!discarded && paired + missed != 32'(lookups))) begin
      fail($sformatf("MATCH[1] %0d and MISS[1] %0d after the stall, for %0d copies and %0d pairs", paired, missed,
                     lookups, phase_pairs_seen[0]));
    end
    if (value[2:1] != 2'b00) begin
      fail($sformatf("STATUS %08x after the stall", value));
    end
    for (int port = 0; port < port_count; port++) begin
      reg_expect(counter_address(3, port), 32'd0, "after the stall");
    end

    // Find the first request after the stall and the port that sees its copy
    first_slot = -1;
    lookup_port = -1;
    for (int index = 0; index < stim_count[0]; index++) begin
      if (first_slot < 0 && stim_phase[0][index] == 1 && is_request(stim_header[0][index])) begin
        first_slot = stim_slot[0][index];
      end
    end
    for (int port = 1; port < PORTS; port++) begin
      for (int index = 0; index < stim_count[port]; index++) begin
        if (lookup_port < 0 && stim_phase[port][index] == 1 && stim_origin[port][index] >= 0) begin
          lookup_port = port;
        end
      end
    end

    // The ports in the merge stay in it once the stall has ended
    begin_phase(1);
    wait_slot(0, 1, first_slot + STALL_CHECK_SLOTS);
    reg_read(counter_address(3, 0), value);
    reg_read(counter_address(3, lookup_port), lookup_overflow);
    $display("[%0t] phase 1: 10 us after the requests began, %0d pairs, OVERFLOW[0] %0d, OVERFLOW[%0d] %0d", $time,
             phase_pairs_seen[1], value, lookup_port, lookup_overflow);
    if (value != 32'd0 || lookup_overflow != 32'd0) begin
      fail($sformatf("OVERFLOW[0] reads %0d and OVERFLOW[%0d] %0d 10 us after the requests began", value,
                     lookup_port, lookup_overflow));
    end
    finish_phase(1, 1'b0);
  endtask

  // Core reset alone between two phases, while every port is silent
  task automatic run_order_after_reset();
    run_phase(0);
    core_rst_n = 1'b0;
    $display("[%0t] core reset asserted for 50 ns", $time);
    #50;
    core_rst_n = 1'b1;
    wait_core_ready();
    control_value = 16'h0000;
    run_phase(1);
  endtask

  // Reset races
  // A second reset is swept across the quad FIFO reset handshake that the first one starts. After
  // the last reset ends, the quad's ports must take records from the twentieth rising tap edge.
  localparam int RACE_LEAD_SLOTS = 100;
  localparam int RACE_SLOTS = 1200;
  localparam realtime RACE_PULSE_NS = 20.0;
  localparam realtime RACE_STEP_NS = 0.25;
  localparam realtime RACE_CORE_FIRST_NS = 0.5;
  localparam realtime RACE_CORE_LAST_NS = 6.5;
  localparam realtime RACE_TAP_FIRST_NS = 8.5;
  localparam realtime RACE_TAP_LAST_NS = 14.5;
  localparam int RACE_TIMEOUT = 10;
  localparam int RACE_WATCHDOG_US = 1000;

  int race_points;
  int race_failures;
  logic [31:0] race_match [PORTS];
  logic [31:0] race_overflow [PORTS];

  // Rising edges of the tap clocks
  realtime tap_rise_time [2];

  always @(posedge tap_a_clk) begin
    tap_rise_time[0] = $realtime;
  end

  always @(posedge tap_b_clk) begin
    tap_rise_time[1] = $realtime;
  end

  task automatic drive_tap_reset(input int quad, input logic value);
    if (quad == 0) begin
      tap_a_rst_n = value;
    end else begin
      tap_b_rst_n = value;
    end
  endtask

  function automatic bit captured_in(input realtime captured, input realtime window_start, input realtime window_end);
    return captured >= window_start && captured < window_end;
  endfunction

  // Run traffic on every port through two resets a gap apart, then check the two us after them
  task automatic race_point(input bit core_first, input int quad, input realtime gap);
    logic [31:0] match_after [PORTS];
    logic [31:0] overflow_after [PORTS];
    logic [31:0] status;
    realtime first_start;
    realtime first_end;
    realtime second_start;
    realtime second_end;
    realtime write_start;
    realtime settled [2];
    realtime captured;
    realtime partner_captured;
    string first_reset;
    string label;
    int pairs [PORTS];
    int required;
    int unpaired;
    int source;
    int partner;
    int failures_before;
    failures_before = failures;
    first_reset = "tap";
    if (core_first) begin
      first_reset = "core";
    end
    label = $sformatf("tap_%s reset %0.2f ns after a %s reset ended", quad == 0 ? "a" : "b", gap, first_reset);

    // Start fresh traffic on the running time base
    for (int port = 0; port < PORTS; port++) begin
      stim_count[port] = 0;
      next_index[port] = 0;
    end
    phase_pairs_seen[0] = 0;
    add_reset_traffic(0, 32'(2 * (port_cycle[0] + 16)), RACE_SLOTS, 0);
    start_phase(0);
    wait_slot(0, 0, RACE_LEAD_SLOTS);

    // Apply both resets from the same hclk phase at every point
    @(posedge hclk);
    #0.5;
    first_start = $realtime;
    if (core_first) begin
      core_rst_n = 1'b0;
    end else begin
      drive_tap_reset(quad, 1'b0);
    end
    #(RACE_PULSE_NS);
    if (core_first) begin
      core_rst_n = 1'b1;
    end else begin
      drive_tap_reset(quad, 1'b1);
    end
    first_end = $realtime;
    #(gap);
    drive_tap_reset(quad, 1'b0);
    second_start = $realtime;
    #(RACE_PULSE_NS);
    drive_tap_reset(quad, 1'b1);
    second_end = $realtime;

    // Count the twentieth rising edge from the last edge before the release, since the tap period is fixed
    settled[quad] = tap_rise_time[quad] + 40.0;
    settled[1 - quad] = 0.0;

    // Enable the ports again after a core reset, which also cleared the counters
    write_start = first_start;
    if (core_first) begin
      repeat (12) begin
        @(posedge hclk);
      end
      #1.0;
      write_start = $realtime;
      reg_write(ADDR_CONTROL, 32'h0000_0FFF);
      for (int side = 0; side < 2; side++) begin
        if (settled[side] < $realtime + 18.0) begin
          settled[side] = $realtime + 18.0;
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        race_match[port] = 32'd0;
        race_overflow[port] = 32'd0;
      end
    end
    wait_phase_sent(0, 20);
    drain(0, 300, 20);

    // Check the pairs against the capture times
    required = 0;
    unpaired = 0;
    for (int port = 0; port < PORTS; port++) begin
      pairs[port] = 0;
      for (int index = 0; index < stim_count[port]; index++) begin
        captured = stim_captured[port][index];
        if (!is_request(stim_header[port][index]) || captured < 0.0) begin
          continue;
        end
        if (stim_paired[port][index]) begin
          if (!core_first || captured >= first_start) begin
            pairs[port]++;
          end
          if (core_first && captured_in(captured, first_start, write_start)) begin
            fail($sformatf("%s: port %0d paired a request captured at %0.1f ns, before the ports were enabled",
                           label, port, captured));
          end
          if (port / 4 == quad && (captured_in(captured, second_start, second_end)
                                   || (!core_first && captured_in(captured, first_start, first_end)))) begin
            fail($sformatf("%s: port %0d paired a request captured during a reset, at %0.1f ns", label, port,
                           captured));
          end
        end

        // A copy pairs when it and its request were both captured once their ports take records
        if (port >= 4 && stim_origin[port][index] >= 0 && captured >= settled[1]) begin
          source = stim_origin[port][index] / TRANSFERS;
          partner = stim_origin[port][index] % TRANSFERS;
          partner_captured = stim_captured[source][partner];
          if (partner_captured >= settled[0]) begin
            required++;
            if (!stim_paired[port][index]) begin
              unpaired++;
            end
          end
        end
      end
    end

    // Check the counters and STATUS
    for (int port = 0; port < PORTS; port++) begin
      match_after[port] = race_match[port];
      if (port >= 4) begin
        reg_read(counter_address(0, port), match_after[port]);
      end
      reg_read(counter_address(3, port), overflow_after[port]);
    end
    reg_read(ADDR_STATUS, status);
    $display("[%0t] %s: %0d pairs, %0d of %0d required, MATCH moved %0d %0d %0d %0d, STATUS %08x", $time, label,
             phase_pairs_seen[0], required - unpaired, required, match_after[4] - race_match[4],
             match_after[5] - race_match[5], match_after[6] - race_match[6], match_after[7] - race_match[7], status);
    if (unpaired != 0 || required == 0) begin
      fail($sformatf("%s: %0d of %0d copies taken after the reset did not pair", label, unpaired, required));
    end
    for (int port = 0; port < PORTS; port++) begin
      if (port >= 4 && (match_after[port] == race_match[port]
                        || match_after[port] - race_match[port] != 32'(pairs[port]))) begin
        fail($sformatf("%s: MATCH[%0d] moved by %0d for %0d pairs", label, port, match_after[port] - race_match[port],
                       pairs[port]));
      end
      if (overflow_after[port] != race_overflow[port]) begin
        fail($sformatf("%s: OVERFLOW[%0d] moved by %0d", label, port, overflow_after[port] - race_overflow[port]));
      end
      race_match[port] = match_after[port];
      race_overflow[port] = overflow_after[port];
    end
    if (status != 32'd0) begin
      fail($sformatf("%s: STATUS %08x", label, status));
    end
    race_points++;
    if (failures != failures_before) begin
      race_failures++;
    end
  endtask

  task automatic run_reset_race();
    watchdog_us = RACE_WATCHDOG_US;
    watchdog_end = $realtime + real'(watchdog_us) * 1000.0;
    race_points = 0;
    race_failures = 0;
    current_phase = 0;
    for (int port = 0; port < PORTS; port++) begin
      race_match[port] = 32'd0;
      race_overflow[port] = 32'd0;
    end
    reg_write(ADDR_CONTROL, 32'h0000_0FFF);

    // Sweep a core reset, then a tap reset of each quad
    for (int quad = 0; quad < 2; quad++) begin
      for (realtime gap = RACE_CORE_FIRST_NS; gap <= RACE_CORE_LAST_NS + 0.001; gap += RACE_STEP_NS) begin
        race_point(1'b1, quad, gap);
      end
    end

    // Sweep a tap reset, then another of the same quad
    // A short timeout ages out the requests whose copies a reset of quad B lost, before their sets come round again.
    reg_write(ADDR_TIMEOUT, 32'(RACE_TIMEOUT));
    for (int quad = 0; quad < 2; quad++) begin
      for (realtime gap = RACE_TAP_FIRST_NS; gap <= RACE_TAP_LAST_NS + 0.001; gap += RACE_STEP_NS) begin
        race_point(1'b0, quad, gap);
      end
    end
    $display("[%0t] %0d reset races, %0d failed", $time, race_points, race_failures);
  endtask

  // Test state, cleared before each test of a run
  task automatic clear_test_state();
    phase_count = 0;
    tap_a_running = 1'b1;
    tap_b_running = 1'b1;
    skip_missed[0] = 1'b0;
    skip_missed[1] = 1'b0;
    pair_ready = 1'b1;
    monitor_on = 1'b1;
    role_check = 1'b1;
    control_value = 16'h0000;
    current_phase = 0;
    expected_index = 0;
    exact_mismatches = 0;
    ambiguous_pairs = 0;
    last_pair_cycle = 0;
    traffic_keys = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      phase_started[phase] = 1'b0;
      phase_pairs_seen[phase] = 0;
      first_send_cycle[phase] = -1;
      last_send_cycle[phase] = -1;
      for (int port = 0; port < PORTS; port++) begin
        phase_start_cycle[port][phase] = 0;
        offered[port][phase] = 0;
      end
    end

    // Restart the drivers on the running time base, two ns per tap cycle
    for (int port = 0; port < PORTS; port++) begin
      next_index[port] = 0;
      anchor_timestamp[port] = '0;
      anchor_cycle[port] = 0;
      anchor_fill[port] = FILL_ADVANCE;
      last_sent[port] = -4;
    end
  endtask

  // Run one test from a full reset
  task automatic run_test();
    clear_test_state();
    watchdog_us = 200;
    watchdog_end = $realtime + real'(watchdog_us) * 1000.0;
    $display("[%0t] run %s", $time, test_name);
    load_case(test_name);
    reset_all();
    case (test_name)
      "workload": run_workload();
      "pairing": run_phases();
      "aging": run_aging();
      "half_share": run_half_share();
      "stall": run_stall();
      "core_reset": run_core_reset();
      "tap_reset": run_tap_reset();
      "hclk_reset": run_hclk_reset();
      "clock_stop": run_clock_stop();
      "wrap": run_phases();
      "registers": run_registers();
      "enable": run_enable();
      "long_stall": run_long_stall();
      "stall_below_wrap": run_long_stall();
      "stall_below_two_wraps": run_long_stall();
      "reset_race": run_reset_race();
      "order_after_reset": run_order_after_reset();
      "order_after_idle": run_phases();
      "late_join": run_phases();
      "stall_short_of_wrap": run_long_stall();
      "stall_short_of_two_wraps": run_long_stall();
      "join_in_stall": run_long_stall();
      "rejoin_in_stall": run_long_stall();
      "jump_short_of_wrap": run_long_stall();
      "jump_short_of_two_wraps": run_long_stall();
      "aging_in_queue": run_phases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Main
  // A run is one test or a comma-separated list of tests, taken in turn.
  string test_list;
  int name_start;

  initial begin
    failures = 0;
    port_count = PORTS;
    group_count = 4;
    size_count = 8;
    retry_limit = 50;
    core_period_ns = 1.0;
    watchdog_end = 0.0;
    core_rst_n = 1'b1;
    tap_a_rst_n = 1'b1;
    tap_b_rst_n = 1'b1;
    hresetn = 1'b1;
    core_reset_edges = 0;
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core_clk period %0.3f ns", core_period_ns);
    end
    name_start = 0;
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index == test_list.len() || test_list[index] == ",") begin
        test_name = test_list.substr(name_start, index - 1);
        name_start = index + 1;
        run_test();
      end
    end
    $display("FIGURE cycles %0d", core_cycle);
    finish_run();
  end

  // Watchdog of the test in progress
  initial begin
    forever begin
      #1000;
      if (watchdog_end > 0.0 && $realtime > watchdog_end) begin
        fail($sformatf("watchdog: test %s did not end within %0d us", test_name, watchdog_us));
        finish_run();
      end
    end
  end

endmodule
