// Robinia-XIP top-level testbench
`timescale 1ns / 1ps

module xip_tb;

  // Clocks
  real core_period = 13.333;
  real ring_period = 100.0;
  real ring_offset = 37.0;
  bit  clocks_configured = 0;

  // Inputs change this long after the clock edge, to keep clear of races with the sampling edge
  localparam realtime DRIVE_DELAY = 1.0;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  // Inputs of the design
  logic        rst_core_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [23:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tlast = 1'b0;
  logic [7:0]  pix_tuser = '0;
  logic        res_tready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sof = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;

  // Outputs of the design
  logic        pix_tready;
  logic [31:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic [7:0]  ring_out_data;
  logic [8:0]  scan_out;

  // The derivative robinia_xip2 has the same ports, and its design file sets XIP_TB_TOP
`ifndef XIP_TB_TOP
  `define XIP_TB_TOP robinia_xip
`endif

  `XIP_TB_TOP dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .pix_tdata      (pix_tdata),
    .pix_tvalid     (pix_tvalid),
    .pix_tlast      (pix_tlast),
    .pix_tuser      (pix_tuser),
    .pix_tready     (pix_tready),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (res_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Case files
  localparam int STREAM_WORDS = 16384;
  localparam int IMAGE_WORDS = 65536;
  localparam int RING_WORDS = 4096;
  localparam int EXPECTED_WORDS = 65536;

  logic [127:0] stream_words [0:STREAM_WORDS-1];
  logic [15:0]  image_words [0:IMAGE_WORDS-1];
  logic [95:0]  ring_words [0:RING_WORDS-1];
  logic [31:0]  expected_words [0:EXPECTED_WORDS-1];

  string test_name = "workload";
  string case_dir = "tests/cases";
  int    line_count;
  int    operation_count;
  int    record_count;

  // Register addresses
  localparam logic [7:0] ADDRESS_ITEM_THRESHOLD = 8'h00;
  localparam logic [7:0] ADDRESS_TRAY_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDRESS_SPLIT = 8'h02;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h14;
  localparam logic [7:0] ADDRESS_LOST = 8'h16;
  localparam logic [7:0] ADDRESS_PASS_CYCLES_01 = 8'h17;
  localparam logic [7:0] ADDRESS_PASS_CYCLES_23 = 8'h18;

  // Run state
  int      error_count = 0;
  longint  cycle = 0;
  longint  ring_cycle = 0;
  longint  run_start_cycle = 0;
  longint  last_progress_cycle = 0;
  longint  watchdog_cycles = 0;
  int      current_line = -1;
  int      operations_done = 0;
  longint  stream_end_cycle = 0;
  int      core_resets_after_start = 0;
  bit      ring_busy = 0;
  bit      in_start_reset = 1;

  // Figures
  longint  stall_cycles = 0;
  bit      stall_armed = 0;
  longint  worst_latency = -1;
  int      judged_latencies = 0;
  longint  worst_pass_cycles = -1;
  logic [31:0] lost_value = '0;

  // Result stalls
  logic [31:0] random_state = 32'h1;
  bit      stalls_enabled = 0;
  int      stall_left = 0;
  bit      hold_window = 0;
  bit      hold_used = 0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Beat gaps
  logic [31:0] gap_state = 32'h1;
  bit      gaps_enabled = 0;

  function automatic int next_gap();
    gap_state ^= gap_state << 13;
    gap_state ^= gap_state >> 17;
    gap_state ^= gap_state << 5;
    return (gap_state[4:0] == 5'd0) ? 1 + int'(gap_state[9:8] == 2'd0) : 0;
  endfunction

  function automatic logic [31:0] name_hash(string text);
    logic [31:0] hash = 32'h811C9DC5;
    for (int i = 0; i < text.len(); i++) begin
      hash = (hash ^ 32'(text[i])) * 32'h01000193;
    end
    return hash;
  endfunction

  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: too many errors, stopping");
      $finish;
    end
  endtask

  // Clock generation
  initial begin
    wait (clocks_configured);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Edge count and time are kept by the generator itself, so that they are current before any process wakes on the edge
  longint  ring_edges = 0;
  realtime ring_edge_time = -1000.0;

  initial begin
    wait (clocks_configured);
    #(ring_offset);
    forever begin
      ring_edges++;
      ring_edge_time = $realtime;
      clk_ring = 1'b1;
      #(ring_period / 2.0);
      clk_ring = 1'b0;
      #(ring_period / 2.0);
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  // Watchdog
  always @(posedge clk_core) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      $display("BENCH FAIL at cycle %0d: watchdog, run exceeded %0d cycles", cycle, watchdog_cycles);
      $finish;
    end
    if (cycle - last_progress_cycle > 400000) begin
      $display("BENCH FAIL at cycle %0d: watchdog, no progress since cycle %0d", cycle, last_progress_cycle);
      $finish;
    end
  end

  // Pixel of a lane, from the image row and pattern phase
  function automatic logic [11:0] pixel_value(int row, int phase, int x);
    int value;
    value = int'(image_words[row * 64 + x / 8]) + ((5 * (x % 8) + phase) % 8);
    if (value > 4095) value = 4095;
    return 12'(value);
  endfunction

  // Pack framing as the block sees it, kept for latency and closure counts
  bit     pack_open [0:3];
  bit     pack_ending [0:3];
  int     pack_line [0:3];
  int     next_sequence [0:3];
  int     current_sequence [0:3];
  int     closures [0:3];
  longint pack_end_cycle [0:3][0:255];
  bit     pack_end_known [0:3][0:255];

  task automatic clear_framing();
    for (int k = 0; k < 4; k++) begin
      pack_open[k] = 0;
      pack_ending[k] = 0;
      pack_line[k] = 0;
      next_sequence[k] = 0;
      current_sequence[k] = 0;
      closures[k] = 0;
      for (int s = 0; s < 256; s++) pack_end_known[k][s] = 0;
    end
  endtask

  task automatic close_pack(int lane);
    pack_open[lane] = 0;
    pack_ending[lane] = 0;
    closures[lane]++;
  endtask

  task automatic track_beat(int position, bit last, logic [7:0] user, longint taken_cycle);
    bit broken;
    if (position == 0) begin
      for (int k = 0; k < 4; k++) begin
        if (pack_open[k]) pack_line[k]++;
        if (user[k]) begin
          if (pack_open[k] && last) begin
            pack_open[k] = 0;
            pack_ending[k] = 0;
          end else if (pack_open[k]) begin
            close_pack(k);
          end
          pack_open[k] = 1;
          pack_line[k] = 0;
          current_sequence[k] = next_sequence[k];
          next_sequence[k] = (next_sequence[k] + 1) % 256;
        end
        pack_ending[k] = pack_open[k] && user[4 + k];
        if (pack_open[k] && !pack_ending[k] && pack_line[k] == 1023) close_pack(k);
      end
    end
    if (last || position == 1023) begin
      broken = (position != 1023) || !last;
      for (int k = 0; k < 4; k++) begin
        if (pack_open[k] && broken) begin
          close_pack(k);
        end else if (pack_open[k] && pack_ending[k]) begin
          if (pack_line[k] >= 7) begin
            pack_end_cycle[k][current_sequence[k]] = taken_cycle;
            pack_end_known[k][current_sequence[k]] = 1;
          end
          close_pack(k);
        end
      end
    end
  endtask

  // Core reset handling
  longint core_release_cycle = -100;

  bit core_reset_applied = 0;

  task automatic core_reset_begin();
    rst_core_n <= #(DRIVE_DELAY) 1'b0;
    core_reset_applied = 1;
    stall_armed = 0;
    clear_framing();
    clear_shadow();
  endtask

  // Each reset changes just after an edge of its own clock, never on an edge of the other
  task automatic core_reset_pulse(int extra_ring_cycles = 0);
    longint core_start;
    longint ring_start;
    @(posedge clk_core);
    core_start = cycle;
    ring_start = ring_cycle;
    core_reset_begin();
    do @(posedge clk_core);
    while (cycle < core_start + 16 || ring_cycle < ring_start + 4 + extra_ring_cycles);
    rst_core_n <= #(DRIVE_DELAY) 1'b1;
    core_release_cycle = cycle;
    core_resets_after_start++;
  endtask

  // Core reset in a process of its own, since the simulator mishandles fork-join in long procedures
  bit core_reset_running = 0;

  task automatic start_core_reset(int delay_cycles, int extra_ring_cycles);
    core_reset_running = 1;
    fork
      begin
        repeat (delay_cycles) @(posedge clk_core);
        core_reset_pulse(extra_ring_cycles);
        core_reset_running = 0;
      end
    join_none
  endtask

  // Stream
  int blocking_need [int];
  int begun_line = -1;

  // The stream thread drives with blocking assignments, always just after a core edge
  task automatic core_edge();
    @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  task automatic drive_line(logic [127:0] word);
    int beats;
    int idle;
    logic [7:0] user;
    int row [0:3];
    int phase [0:3];
    beats = int'(word[10:0]);
    user = word[18:11];
    idle = int'(word[26:19]);
    for (int k = 0; k < 4; k++) begin
      row[k] = int'(word[28 + 24 * k +: 10]);
      phase[k] = int'(word[28 + 24 * k + 10 +: 3]);
    end
    if (word[27]) begin
      core_reset_pulse();
      #(DRIVE_DELAY);
    end
    repeat (idle) core_edge();
    for (int b = 0; b < beats; b++) begin
      int lane;
      int x;
      bit taken;
      longint taken_cycle;
      if (gaps_enabled && b > 0) begin
        int gap;
        gap = next_gap();
        if (gap > 0) begin
          pix_tvalid = 1'b0;
          repeat (gap) core_edge();
        end
      end
      lane = (b % 1024) / 256;
      x = 2 * (b % 256);
      pix_tdata = {pixel_value(row[lane], phase[lane], x + 1), pixel_value(row[lane], phase[lane], x)};
      pix_tuser = (b == 0) ? user : 8'h00;
      pix_tlast = (b == beats - 1);
      pix_tvalid = 1'b1;
      if (b == 0) begin
        if (word[124] !== hold_window) begin
          hold_window = word[124];
          res_tready = !word[124];
        end
        begun_line = current_line;
      end
      do begin
        @(posedge clk_core);
        taken = pix_tready;
        taken_cycle = cycle;
        #(DRIVE_DELAY);
      end while (!taken);
      last_progress_cycle = taken_cycle;
      driven_beats++;
      if (!stall_armed) stall_armed = 1;
      track_beat(b % 1024, b == beats - 1, (b == 0) ? user : 8'h00, taken_cycle);
    end
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    pix_tuser = 8'h00;
  endtask

  task automatic run_stream();
    int need = 0;
    core_edge();
    for (int line = 0; line < line_count; line++) begin
      current_line = line;
      if (blocking_need.exists(line) && blocking_need[line] > need) need = blocking_need[line];
      if (operations_done < need) begin
        wait (operations_done >= need);
        core_edge();
      end
      drive_line(stream_words[line + 1]);
    end
    @(posedge clk_core);
    current_line = line_count;
    begun_line = line_count;
    stream_end_cycle = cycle;
    hold_window = 0;
  endtask

  // Stall count
  longint driven_beats = 0;
  longint seen_beats = 0;

  always @(posedge clk_core) begin
    if (pix_tvalid && pix_tready) seen_beats <= seen_beats + 1;
    if (stall_armed && rst_core_n && pix_tvalid && !pix_tready) stall_cycles <= stall_cycles + 1;
  end

  // Reset behaviour of the outputs
  always @(posedge clk_core) begin
    if (core_reset_applied && (!rst_core_n || cycle <= core_release_cycle + 2)) begin
      if (pix_tready !== 1'b0) fail("pix_tready is not 0 during core reset");
      if (res_tvalid !== 1'b0) fail("res_tvalid is not 0 during core reset");
    end
  end

  longint ring_reset_start = 0;
  always @(posedge clk_ring) begin
    if (!rst_ring_n && ring_cycle > ring_reset_start && ring_out_valid !== 1'b0) fail("ring_out_valid is not 0 during ring reset");
  end

  // Result stream
  logic [127:0] expected_queue [0:3][$];
  logic [31:0]  record_beats [0:3];
  int           record_beat = 0;
  bit           held_valid = 0;
  logic [31:0]  held_data = '0;
  logic         held_last = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && cycle > core_release_cycle + 2 && !in_start_reset) begin
      if (held_valid && (res_tvalid !== 1'b1 || res_tdata !== held_data || res_tlast !== held_last))
        fail($sformatf("result beat changed before it transferred (was %08h)", held_data));
      if (res_tvalid && record_beat == 0 && !held_valid) check_lane_order(int'(res_tdata[31:30]));
      if (res_tvalid && res_tready) begin
        record_beats[record_beat] = res_tdata;
        if (res_tlast !== (record_beat == 3)) fail($sformatf("res_tlast is %0b on beat %0d of a record", res_tlast, record_beat));
        if (record_beat == 3) begin
          record_beat = 0;
          take_record({record_beats[0], record_beats[1], record_beats[2], record_beats[3]});
        end else begin
          record_beat++;
        end
      end
    end else begin
      record_beat = 0;
    end
    held_valid <= rst_core_n && res_tvalid && !res_tready;
    held_data <= res_tdata;
    held_last <= res_tlast;
  end

  function automatic string record_text(logic [127:0] record);
    logic [31:0] head;
    head = record[127:96];
    return $sformatf("lane %0d seq %0d pass %0b error %0d overflow %0b tray_missing %0b rule %0b mass_ok %h count_ok %h low %02h | %08h %08h %08h",
      head[31:30], head[29:22], head[21], head[20:19], head[18], head[17], head[16], head[15:12], head[11:8], head[7:0],
      record[95:64], record[63:32], record[31:0]);
  endfunction

  // A judged pack's record is ready within the verdict latency limit of its last beat
  localparam longint READY_CYCLES = 5000;

  task automatic check_lane_order(int lane);
    logic [127:0] head;
    int sequence_number;
    for (int j = 0; j < lane; j++) begin
      if (expected_queue[j].size() != 0) begin
        head = expected_queue[j][0];
        sequence_number = int'(head[125:118]);
        if (head[116:115] == 2'd0 && pack_end_known[j][sequence_number] && cycle - pack_end_cycle[j][sequence_number] > READY_CYCLES)
          fail($sformatf("lane %0d record offered while lane %0d record %0d, whose pack ended %0d cycles ago, waits",
                         lane, j, sequence_number, cycle - pack_end_cycle[j][sequence_number]));
      end
    end
  endtask

  task automatic take_record(logic [127:0] record);
    int lane;
    int sequence_number;
    logic [127:0] expected;
    lane = int'(record[127:126]);
    sequence_number = int'(record[125:118]);
    last_progress_cycle = cycle;
    if (expected_queue[lane].size() == 0) begin
      fail($sformatf("record that was not expected: %s", record_text(record)));
      return;
    end
    expected = expected_queue[lane].pop_front();
    if (record !== expected) begin
      fail($sformatf("record mismatch on lane %0d", lane));
      $display("  got      %s", record_text(record));
      $display("  expected %s", record_text(expected));
    end

    // Each recipe of the pass_edges run expects the true count of every
    // compartment, and no pack of it may overflow, whatever the model says
    if (test_name == "pass_edges" && record[116:115] == 2'd0 && (!record[117] || record[114] || record[107:104] != 4'hF))
      fail($sformatf("pass_edges pack counted wrong or overflowed: %s", record_text(record)));
    if (record[116:115] == 2'd0 && pack_end_known[lane][sequence_number]) begin
      longint latency;
      latency = cycle - pack_end_cycle[lane][sequence_number];
      pack_end_known[lane][sequence_number] = 0;
      judged_latencies++;
      if (latency > worst_latency) worst_latency = latency;
    end
  endtask

  // Reject controller
  always @(posedge clk_core) begin
    logic ready;
    if (hold_window) begin
      ready = 1'b0;
    end else if (!stalls_enabled) begin
      ready = 1'b1;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      ready = 1'b0;
    end else if (next_random() % 24 == 0) begin
      stall_left <= int'(next_random() % 4);
      ready = 1'b0;
    end else begin
      ready = 1'b1;
    end
    if (ready !== res_tready) res_tready <= #(DRIVE_DELAY) ready;
  end

  // Ring output collector
  logic [55:0] ring_packets [$];
  logic [7:0]  ring_stray [$];
  logic [55:0] partial_packet = '0;
  int          partial_bytes = 0;

  always @(posedge clk_ring) begin
    if (!rst_ring_n || in_start_reset) begin
      partial_bytes = 0;
    end else if (ring_out_valid) begin
      if (ring_out_sof) begin
        if (partial_bytes != 0) fail($sformatf("ring output packet cut after %0d bytes", partial_bytes));
        partial_packet = {ring_out_data, 48'h0};
        partial_bytes = 1;
      end else if (partial_bytes != 0) begin
        partial_packet[8 * (6 - partial_bytes) +: 8] = ring_out_data;
        partial_bytes++;
      end else begin
        ring_stray.push_back(ring_out_data);
      end
      if (partial_bytes == 7) begin
        ring_packets.push_back(partial_packet);
        partial_bytes = 0;
      end
    end
  end

  // Ring driver
  task automatic ring_acquire();
    while (ring_busy) @(posedge clk_ring);
    ring_busy = 1;
  endtask

  task automatic ring_release();
    ring_busy = 0;
  endtask

  function automatic logic [55:0] request_packet(logic [6:0] hop, bit write, logic [7:0] address, logic [31:0] data);
    return {1'b0, hop, 7'h00, write, address, data};
  endfunction

  // First ring edge at which the node takes bytes again after a ring reset
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  longint ring_accept_edge = 0;

  task automatic ring_reset_assert();
    rst_ring_n <= #(DRIVE_DELAY) 1'b0;
    ring_reset_start = ring_cycle;
    ring_accept_edge = NEVER;
  endtask

  // Called just after a ring edge. Bytes at the next two edges are dropped.
  task automatic ring_reset_release();
    rst_ring_n <= #(DRIVE_DELAY) 1'b1;
    ring_accept_edge = ring_edges + 3;
  endtask

  // Bytes go out on consecutive clk_ring cycles from the next edge. A caller that is too close to that edge
  // waits one more, so that byte 0 is never shorter than a cycle. Unless early is set, byte 0 also waits for
  // the node to take bytes after a ring reset.
  task automatic send_bytes(logic [55:0] packet, int count = 7, bit with_sof = 1, int gap = 0, bit early = 0);
    if (ring_edge_time + ring_period - $realtime <= DRIVE_DELAY) @(posedge clk_ring);
    if (!early) while (ring_edges + 1 < ring_accept_edge) @(posedge clk_ring);
    // Delay once and then assign. The simulator holds the process for each delayed assignment in turn, even
    // one to a concatenation, so three of them land 1, 2 and 3 ns late, and a request that starts between
    // ring edges could show the node a byte with valid set and no start of frame.
    for (int i = 0; i < count; i++) begin
      #(DRIVE_DELAY);
      ring_in_valid <= 1'b1;
      ring_in_sof <= with_sof && (i == 0);
      ring_in_data <= packet[8 * (6 - i) +: 8];
      @(posedge clk_ring);
      if (gap > 0 && i < count - 1) begin
        #(DRIVE_DELAY);
        ring_in_valid <= 1'b0;
        ring_in_sof <= 1'b0;
        repeat (gap) @(posedge clk_ring);
      end
    end
    #(DRIVE_DELAY);
    ring_in_valid <= 1'b0;
    ring_in_sof <= 1'b0;
    ring_in_data <= 8'h00;
  endtask

  task automatic wait_packet(output logic [55:0] packet, output bit got, input int limit = 400);
    got = 0;
    for (int i = 0; i < limit && ring_packets.size() == 0; i++) @(posedge clk_ring);
    if (ring_packets.size() != 0) begin
      packet = ring_packets.pop_front();
      got = 1;
    end
  endtask

  // Bits 7:2 of response byte 1 are not defined, so they are not compared
  function automatic bit response_ok(logic [55:0] packet, bit write, logic [7:0] address);
    bit done;
    done = packet[41];
    if (packet[55:48] !== 8'h80) return 0;
    if (packet[40] !== write || packet[41] === 1'bx) return 0;
    if (packet[39:32] !== address) return 0;
    if ((write || !done) && packet[31:0] !== 32'h0) return 0;
    return 1;
  endfunction

  task automatic check_idle_ring();
    if (ring_packets.size() != 0) fail($sformatf("ring packet that was not asked for: %014h", ring_packets.pop_front()));
    if (ring_stray.size() != 0) fail($sformatf("%0d bytes outside a packet left the node, first %02h", ring_stray.size(), ring_stray[0]));
    ring_packets.delete();
    ring_stray.delete();
  endtask

  function automatic string access_text(bit write);
    return write ? "write" : "read";
  endfunction

  // The node answers not-done while it sees the core in reset, which lags the pin by its synchronizer
  realtime core_reset_change_time = -1.0e9;
  always @(rst_core_n) core_reset_change_time = $realtime;
  bit access_near_core_reset = 0;

  // One request to this node, answered by one response
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data, output bit done, output logic [31:0] read_data);
    logic [55:0] packet;
    bit got;
    realtime start;
    check_idle_ring();
    start = $realtime;
    write_in_flight = write ? int'(address) : -1;
    send_bytes(request_packet(7'd0, write, address, data));
    wait_packet(packet, got);
    write_in_flight = -1;
    access_near_core_reset = (rst_core_n !== 1'b1) || (core_reset_change_time > start - 4.0 * ring_period);
    done = 0;
    read_data = '0;
    if (!got) begin
      fail($sformatf("no ring response to %s of register %02h", access_text(write), address));
      return;
    end
    if (!response_ok(packet, write, address)) fail($sformatf("malformed ring response %014h to %s of register %02h", packet, access_text(write), address));
    done = packet[41];
    read_data = packet[31:0];
    last_progress_cycle = cycle;
  endtask

  // Pending recipe as written through the ring
  logic [31:0] shadow [0:31];
  bit          shadow_known [0:31];
  int          write_in_flight = -1;

  function automatic logic [31:0] field_mask(logic [7:0] address);
    if (address == 8'h00 || address == 8'h01) return 32'h0003_FFFF;
    if (address == 8'h02) return 32'h0000_01FF;
    if (address >= 8'h04 && address <= 8'h13) begin
      case (address[1:0])
        2'd0: return 32'hFFFF_FFFF;
        2'd1: return 32'h0000_FFFF;
        2'd2: return 32'hFFFF_FFFF;
        default: return 32'h0000_00FF;
      endcase
    end
    return 32'h0;
  endfunction

  // Only the pending recipe and COMMIT can refuse a write
  function automatic bit refusable(logic [7:0] address);
    return address <= ADDRESS_COMMIT && address != 8'h03;
  endfunction

  task automatic clear_shadow();
    for (int i = 0; i < 32; i++) begin
      shadow[i] = '0;
      shadow_known[i] = (i != write_in_flight);
    end
  endtask

  task automatic write_until_done(logic [7:0] address, logic [31:0] data);
    bit done;
    logic [31:0] read_data;
    forever begin
      ring_access(1, address, data, done, read_data);
      if (done) break;
      if (!refusable(address) && !access_near_core_reset) fail($sformatf("write of register %02h answered not-done", address));
      repeat (16) @(posedge clk_ring);
    end
    if (address < 8'h14) begin
      shadow[address] = data & field_mask(address);
      shadow_known[address] = 1;
    end
  endtask

  task automatic read_until_done(logic [7:0] address, output logic [31:0] read_data);
    bit done;
    forever begin
      ring_access(0, address, 32'h0, done, read_data);
      if (done) break;
      if (!access_near_core_reset) fail($sformatf("read of register %02h answered not-done", address));
      repeat (8) @(posedge clk_ring);
    end
  endtask

  task automatic check_shadow(logic [7:0] address, string where);
    logic [31:0] value;
    read_until_done(address, value);
    if (address < 8'h14 && shadow_known[address] && value !== shadow[address])
      fail($sformatf("%s: register %02h reads %08h, expected %08h", where, address, value, shadow[address]));
  endtask

  // Ring operations of the case
  task automatic run_operation(logic [95:0] word);
    int start_line;
    int kind;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    bit done;
    start_line = int'(word[19:0]);
    kind = int'(word[23:20]);
    address = {1'b0, word[31:25]};
    data = word[63:32];
    mask = word[95:64];
    // A blocking operation holds the stream before its line, the others wait for the line's first beat
    if (word[24]) wait (current_line >= start_line);
    else wait (begun_line >= start_line);
    ring_acquire();
    case (kind)
      1: write_until_done(address, data);
      2: begin
        read_until_done(address, value);
        if ((value & mask) !== (data & mask))
          fail($sformatf("ring read of register %02h at line %0d gave %08h, expected %08h under mask %08h", address, current_line, value, data, mask));
      end
      3: begin
        forever begin
          read_until_done(ADDRESS_COMMIT, value);
          if (value == 32'h0) break;
          repeat (8) @(posedge clk_ring);
        end
      end
      4: begin
        ring_access(1, address, data, done, value);
        if (done) fail($sformatf("ring write of register %02h at line %0d was done, expected not-done", address, current_line));
      end
      default: fail($sformatf("unknown ring operation kind %0d", kind));
    endcase
    ring_release();
  endtask

  task automatic run_operations();
    for (int i = 0; i < operation_count; i++) begin
      run_operation(ring_words[i + 1]);
      operations_done = i + 1;
    end
  endtask

  // Busy node, passing packets and cut requests
  task automatic ring_node_checks();
    logic [55:0] packet;
    logic [55:0] passing;
    logic [55:0] passing_response;
    logic [55:0] outputs [$];
    bit got;
    bit seen_read;
    bit seen_passing;
    bit seen_response;

    ring_acquire();

    // Second request while the first is pending, third dropped
    check_idle_ring();
    send_bytes(request_packet(7'd0, 0, ADDRESS_ITEM_THRESHOLD, 32'h0));
    send_bytes(request_packet(7'd0, 0, ADDRESS_TRAY_THRESHOLD, 32'h0));
    send_bytes(request_packet(7'd0, 0, ADDRESS_SPLIT, 32'h0));
    outputs.delete();
    for (int i = 0; i < 3; i++) begin
      wait_packet(packet, got, 60);
      if (got) outputs.push_back(packet);
    end
    $display("ring busy check: %0d responses to three back-to-back requests", outputs.size());
    if (outputs.size() != 2) begin
      fail($sformatf("busy check: %0d responses, expected 2", outputs.size()));
      foreach (outputs[i]) $display("  response %014h", outputs[i]);
    end else begin
      // Responses from the two slots leave in the order of their requests
      if (!response_ok(outputs[0], 0, ADDRESS_ITEM_THRESHOLD) || !outputs[0][41]) fail($sformatf("busy check: first response %014h, expected a done read of register 00", outputs[0]));
      else if (shadow_known[0] && outputs[0][31:0] !== shadow[0]) fail($sformatf("busy check: first read gave %08h, expected %08h", outputs[0][31:0], shadow[0]));
      if (!response_ok(outputs[1], 0, ADDRESS_TRAY_THRESHOLD) || outputs[1][41]) fail($sformatf("busy check: second response %014h, expected a not-done read of register 01", outputs[1]));
    end

    // Response against passing packets and a stray byte
    check_idle_ring();
    passing = request_packet(7'd1, 1, 8'h55, 32'hA5C3_0F96);
    passing_response = {8'h80, 8'h03, 8'h21, 32'h1234_5678};
    send_bytes(request_packet(7'd0, 0, ADDRESS_ITEM_THRESHOLD, 32'h0));
    send_bytes(passing);
    send_bytes(passing_response);
    send_bytes({8'h5A, 48'h0}, 1, 0);
    outputs.delete();
    for (int i = 0; i < 3; i++) begin
      wait_packet(packet, got, 200);
      if (got) outputs.push_back(packet);
    end
    repeat (4) @(posedge clk_ring);
    seen_read = 0;
    seen_passing = 0;
    seen_response = 0;
    foreach (outputs[i]) begin
      if (outputs[i] === {1'b0, 7'd0, passing[47:0]}) seen_passing = 1;
      else if (outputs[i] === passing_response) begin
        if (!seen_passing) fail("passing check: the passing response overtook the passing request");
        seen_response = 1;
      end else if (response_ok(outputs[i], 0, ADDRESS_ITEM_THRESHOLD) && outputs[i][41]) begin
        seen_read = 1;
        if (shadow_known[0] && outputs[i][31:0] !== shadow[0]) fail($sformatf("passing check: read gave %08h, expected %08h", outputs[i][31:0], shadow[0]));
      end else fail($sformatf("passing check: unexpected ring output %014h", outputs[i]));
    end
    if (!seen_read) fail("passing check: read response missing");
    if (!seen_passing) fail("passing check: request with hop count 1 did not leave with hop count 0");
    if (!seen_response) fail("passing check: passing response did not leave unchanged");
    if (ring_stray.size() != 1 || ring_stray[0] !== 8'h5A) fail($sformatf("passing check: %0d stray bytes left the node, expected one 5a", ring_stray.size()));
    ring_stray.delete();

    // Request with spaced bytes, hop count decrement
    send_bytes(request_packet(7'd5, 0, 8'h44, 32'h0102_0304), 7, 1, 2);
    wait_packet(packet, got, 100);
    if (!got || packet !== request_packet(7'd4, 0, 8'h44, 32'h0102_0304)) fail($sformatf("hop check: got %014h", packet));

    // Request cut short by a new start of frame
    send_bytes(request_packet(7'd0, 1, ADDRESS_ITEM_THRESHOLD, 32'h0000_0BAD), 3);
    send_bytes(request_packet(7'd0, 0, ADDRESS_TRAY_THRESHOLD, 32'h0), 7, 1, 1);
    wait_packet(packet, got, 200);
    if (!got || !response_ok(packet, 0, ADDRESS_TRAY_THRESHOLD) || !packet[41]) fail($sformatf("cut request check: response %014h", packet));
    else if (shadow_known[1] && packet[31:0] !== shadow[1]) fail($sformatf("cut request check: read gave %08h", packet[31:0]));
    repeat (20) @(posedge clk_ring);
    if (ring_packets.size() != 0) fail($sformatf("cut request check: extra ring output %014h", ring_packets.pop_front()));
    check_shadow(ADDRESS_ITEM_THRESHOLD, "cut request check");

    ring_release();
  endtask

  // Ring reset alone, called just after a ring edge
  task automatic ring_reset_pulse();
    ring_reset_assert();
    repeat (4) @(posedge clk_ring);
    ring_reset_release();
  endtask

  // Line for the ring reset of the resets run, in the middle of the widest stretch without ring operations or core resets
  int ring_reset_line = 0;

  task automatic choose_ring_reset_line();
    int events [$];
    int widest;
    for (int i = 0; i < operation_count; i++) events.push_back(int'(ring_words[i + 1][19:0]));
    for (int line = 0; line < line_count; line++) if (stream_words[line + 1][27]) events.push_back(line);
    events.sort();
    widest = -1;
    for (int i = 0; i + 1 < events.size(); i++) begin
      if (events[i + 1] - events[i] > widest) begin
        widest = events[i + 1] - events[i];
        ring_reset_line = (events[i] + events[i + 1]) / 2;
      end
    end
    if (widest < 0) ring_reset_line = line_count / 2;
  endtask

  // Ring resets while pixels and records flow. A request whose first byte comes in the first or the second
  // ring cycle after the release loses its leading bytes and the rest pass as bytes outside a packet. One
  // that starts in the third cycle is answered.
  task automatic ring_reset_in_traffic();
    logic [55:0] packet;
    logic [55:0] probe;
    bit got;
    ring_acquire();
    check_idle_ring();
    probe = request_packet(7'd0, 0, ADDRESS_TRAY_THRESHOLD, 32'hC35A_963C);
    for (int late = 0; late < 2; late++) begin
      @(posedge clk_ring);
      ring_reset_pulse();
      repeat (late) @(posedge clk_ring);
      send_bytes(probe, 7, 1, 0, 1);
      wait_packet(packet, got, 40);
      if (got) fail($sformatf("ring reset: request from release cycle %0d was answered with %014h", late + 1, packet));
      if (ring_stray.size() != 5 + late) begin
        fail($sformatf("ring reset: request from release cycle %0d left %0d bytes outside a packet, expected %0d", late + 1, ring_stray.size(), 5 + late));
      end else begin
        for (int i = 0; i < 5 + late; i++)
          if (ring_stray[i] !== probe[8 * (4 - i + late) +: 8])
            fail($sformatf("ring reset: byte %0d of the request from release cycle %0d left as %02h", i + 2 - late, late + 1, ring_stray[i]));
      end
      ring_stray.delete();
    end

    @(posedge clk_ring);
    ring_reset_pulse();
    send_bytes(request_packet(7'd0, 0, ADDRESS_ITEM_THRESHOLD, 32'h96C3_A55A));
    wait_packet(packet, got);
    if (!got) fail("no response to the request in the first ring cycle that the node takes after ring reset");
    else if (!response_ok(packet, 0, ADDRESS_ITEM_THRESHOLD) || !packet[41]) fail($sformatf("bad response right after ring reset: %014h", packet));
    else if (shadow_known[0] && packet[31:0] !== shadow[0]) fail($sformatf("read right after ring reset gave %08h, expected %08h", packet[31:0], shadow[0]));
    check_idle_ring();
    ring_release();
    $display("ring resets in traffic at line %0d", current_line);
  endtask

  // Short pack on one lane after a core reset, giving a known error record
  task automatic short_pack_after_reset(int lane, int sequence_number);
    logic [127:0] word;
    word = '0;
    word[10:0] = 11'd1024;
    word[18:11] = 8'(8'h11 << lane);
    expected_queue[lane].push_back({2'(lane), 8'(sequence_number), 1'b0, 2'd1, 19'h0, 96'h0});
    drive_line(word);
  endtask

  // Resets at every offset of a crossing
  int late_writes = 0;
  int not_done_after_reset = 0;

  task automatic send_and_collect(bit write, logic [7:0] address, logic [31:0] data, int offset, bit core_side,
                                  output bit got, output logic [55:0] packet);
    check_idle_ring();
    write_in_flight = write ? int'(address) : -1;
    send_bytes(request_packet(7'd0, write, address, data));
    if (core_side) begin
      start_core_reset(offset, 0);
      wait_packet(packet, got, 200);
      wait (!core_reset_running);
    end else begin
      repeat (offset) @(posedge clk_ring);
      ring_reset_pulse();
      wait_packet(packet, got, 60);
    end
    write_in_flight = -1;
  endtask

  task automatic crossing_resets();
    logic [55:0] packet;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit got;
    bit done;

    ring_acquire();

    // Ring reset in each ring cycle of a write and of a read crossing
    for (int offset = 0; offset < 10; offset++) begin
      old_value = 32'h0001_2345 ^ 32'(offset);
      new_value = 32'h0002_A5A5 ^ 32'(offset << 4);
      write_until_done(ADDRESS_ITEM_THRESHOLD, old_value);
      send_and_collect(1, ADDRESS_ITEM_THRESHOLD, new_value, offset, 0, got, packet);
      if (got && (!response_ok(packet, 1, ADDRESS_ITEM_THRESHOLD) || !packet[41])) fail($sformatf("ring reset offset %0d: write response %014h", offset, packet));
      read_until_done(ADDRESS_ITEM_THRESHOLD, value);
      if (value !== old_value && value !== new_value) fail($sformatf("ring reset offset %0d: write crossing left %08h (old %08h, new %08h)", offset, value, old_value, new_value));
      if (got && value !== new_value) fail($sformatf("ring reset offset %0d: write answered done but register holds %08h", offset, value));
      shadow[0] = value;
      shadow_known[0] = 1;

      send_and_collect(0, ADDRESS_ITEM_THRESHOLD, 32'h0, offset, 0, got, packet);
      if (got && (!response_ok(packet, 0, ADDRESS_ITEM_THRESHOLD) || (packet[41] && packet[31:0] !== value)))
        fail($sformatf("ring reset offset %0d: read response %014h, register holds %08h", offset, packet, value));
      check_shadow(ADDRESS_ITEM_THRESHOLD, $sformatf("ring reset offset %0d", offset));
    end

    // Core reset in each core cycle of a write and of a read crossing
    for (int offset = 0; offset < 64; offset++) begin
      new_value = 32'h0003_0F0F ^ 32'(offset);
      send_and_collect(1, ADDRESS_ITEM_THRESHOLD, new_value, offset, 1, got, packet);
      if (!got) fail($sformatf("core reset offset %0d: no response to the write", offset));
      else if (!response_ok(packet, 1, ADDRESS_ITEM_THRESHOLD)) fail($sformatf("core reset offset %0d: write response %014h", offset, packet));
      read_until_done(ADDRESS_ITEM_THRESHOLD, value);
      if (value !== 32'h0 && value !== new_value) fail($sformatf("core reset offset %0d: write crossing left %08h", offset, value));
      if (got && !packet[41] && value !== 32'h0) fail($sformatf("core reset offset %0d: write answered not-done but register holds %08h", offset, value));
      if (value === new_value) late_writes++;
      if (got && !packet[41]) not_done_after_reset++;
      shadow[0] = value;
      shadow_known[0] = 1;

      old_value = 32'h0001_C3C3 ^ 32'(offset << 2);
      write_until_done(ADDRESS_ITEM_THRESHOLD, old_value);
      send_and_collect(0, ADDRESS_ITEM_THRESHOLD, 32'h0, offset, 1, got, packet);
      if (!got) fail($sformatf("core reset offset %0d: no response to the read", offset));
      else if (!response_ok(packet, 0, ADDRESS_ITEM_THRESHOLD)) fail($sformatf("core reset offset %0d: read response %014h", offset, packet));
      else if (packet[41] && packet[31:0] !== old_value) fail($sformatf("core reset offset %0d: read answered done with %08h, expected %08h", offset, packet[31:0], old_value));
      if (got && !packet[41]) not_done_after_reset++;
      check_shadow(ADDRESS_ITEM_THRESHOLD, $sformatf("core reset offset %0d", offset));
    end

    // Ring accesses while the core is held in reset
    start_core_reset(0, 30);
    repeat (4) @(posedge clk_ring);
    send_and_collect_plain(1, ADDRESS_ITEM_THRESHOLD, 32'h0000_7777, 1);
    send_and_collect_plain(0, ADDRESS_ITEM_THRESHOLD, 32'h0, 1);
    wait (rst_core_n === 1'b1);
    ring_access(0, ADDRESS_ITEM_THRESHOLD, 32'h0, done, value);
    if (done && value !== 32'h0) fail($sformatf("read right after core reset gave %08h", value));
    wait (!core_reset_running);
    check_shadow(ADDRESS_ITEM_THRESHOLD, "write during core reset");

    ring_release();
    $display("crossing resets: %0d writes landed across a core reset, %0d not-done answers", late_writes, not_done_after_reset);
  endtask

  task automatic send_and_collect_plain(bit write, logic [7:0] address, logic [31:0] data, bit expect_not_done);
    bit done;
    logic [31:0] value;
    ring_access(write, address, data, done, value);
    if (expect_not_done && done) fail($sformatf("%s of register %02h during core reset was answered done", access_text(write), address));
  endtask

  // Both resets together at their minimum length, released within one core cycle
  task automatic both_resets_pulse();
    longint core_start;
    @(posedge clk_ring);
    ring_reset_assert();
    @(posedge clk_core);
    core_start = cycle;
    core_reset_begin();
    repeat (4) @(posedge clk_ring);
    while (cycle < core_start + 16) @(posedge clk_ring);
    ring_reset_release();
    @(posedge clk_core);
    rst_core_n <= #(DRIVE_DELAY) 1'b1;
    core_release_cycle = cycle;
  endtask

  // Both resets, then a beat in the first cycle after them and a ring read in the first cycle that the node takes
  bit short_pack_running = 0;

  task automatic both_resets();
    logic [55:0] packet;
    bit got;
    ring_acquire();
    both_resets_pulse();
    core_resets_after_start++;
    short_pack_running = 1;
    fork
      begin
        #(DRIVE_DELAY);
        short_pack_after_reset(2, 0);
        short_pack_running = 0;
      end
    join_none
    send_bytes(request_packet(7'd0, 0, ADDRESS_TRAY_THRESHOLD, 32'h0));
    wait_packet(packet, got);
    if (!got || !response_ok(packet, 0, ADDRESS_TRAY_THRESHOLD)) fail($sformatf("both resets: response %014h", packet));
    else if (packet[41] && packet[31:0] !== 32'h0) fail($sformatf("both resets: read gave %08h after reset", packet[31:0]));
    check_shadow(ADDRESS_TRAY_THRESHOLD, "both resets");
    wait (!short_pack_running);
    ring_release();
  endtask

  // Test mode bypasses both reset synchronizers, so each reset releases in the first cycle of its clock
  task automatic test_mode_resets();
    logic [55:0] packet;
    bit got;
    longint core_start;
    longint ring_start;
    ring_acquire();
    @(posedge clk_core);
    test_mode <= #(DRIVE_DELAY) 1'b1;

    @(posedge clk_core);
    core_start = cycle;
    ring_start = ring_cycle;
    core_reset_begin();
    do @(posedge clk_core);
    while (cycle < core_start + 16 || ring_cycle < ring_start + 4);
    rst_core_n <= #(DRIVE_DELAY) 1'b1;
    @(posedge clk_core);
    #(DRIVE_DELAY);
    if (pix_tready !== 1'b1) fail("test mode: pix_tready is not 1 in the first cycle after rst_core_n rises");
    core_resets_after_start++;

    // A passing request while rst_ring_n is low must be dropped
    @(posedge clk_ring);
    ring_reset_assert();
    send_bytes(request_packet(7'd1, 0, ADDRESS_TRAY_THRESHOLD, 32'h0), 7, 1, 0, 1);
    repeat (4) @(posedge clk_ring);
    rst_ring_n <= #(DRIVE_DELAY) 1'b1;
    ring_accept_edge = ring_edges + 1;
    send_bytes(request_packet(7'd0, 0, ADDRESS_TRAY_THRESHOLD, 32'h0), 7, 1, 0, 1);
    wait_packet(packet, got);
    if (!got || !response_ok(packet, 0, ADDRESS_TRAY_THRESHOLD) || !packet[41] || packet[31:0] !== 32'h0)
      fail($sformatf("test mode: read in the first ring cycle after rst_ring_n rises, response %014h", packet));
    repeat (20) @(posedge clk_ring);
    check_idle_ring();

    @(posedge clk_core);
    test_mode <= #(DRIVE_DELAY) 1'b0;
    both_resets_pulse();
    core_resets_after_start++;
    ring_release();
  endtask

  // End of run
  task automatic wait_records(longint limit);
    longint start;
    int left;
    start = cycle;
    forever begin
      left = 0;
      for (int k = 0; k < 4; k++) left += expected_queue[k].size();
      if (left == 0) break;
      if (cycle - start > limit) begin
        fail($sformatf("%0d expected records did not arrive", left));
        for (int k = 0; k < 4; k++) if (expected_queue[k].size() != 0) $display("  lane %0d next expected %s", k, record_text(expected_queue[k][0]));
        break;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic read_status();
    logic [31:0] value;
    logic [31:0] second;
    ring_acquire();
    read_until_done(ADDRESS_PASS_CYCLES_01, value);
    read_until_done(ADDRESS_PASS_CYCLES_23, second);
    worst_pass_cycles = 0;
    if (value[15:0] > worst_pass_cycles) worst_pass_cycles = value[15:0];
    if (value[31:16] > worst_pass_cycles) worst_pass_cycles = value[31:16];
    if (second[15:0] > worst_pass_cycles) worst_pass_cycles = second[15:0];
    if (second[31:16] > worst_pass_cycles) worst_pass_cycles = second[31:16];
    $display("PASS_CYCLES lanes 0 to 3: %0d %0d %0d %0d", value[15:0], value[31:16], second[15:0], second[31:16]);
    read_until_done(ADDRESS_LOST, lost_value);
    $display("LOST lanes 0 to 3: %0d %0d %0d %0d", lost_value[7:0], lost_value[15:8], lost_value[23:16], lost_value[31:24]);
    ring_release();
  endtask

  int expected_per_lane [0:3];
  int traffic_left = 3;

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 13.333;
    random_state = name_hash(test_name) | 32'h1;
    ring_offset = 37.0 + 2.0 * real'(name_hash(test_name) % 25);
    clocks_configured = 1;
    $display("test %s, clk_core %0.3f ns, clk_ring %0.1f ns from %0.0f ns", test_name, core_period, ring_period, ring_offset);

    // Case files
    stream_words[0] = '1;
    ring_words[0] = '1;
    expected_words[0] = '1;
    $readmemh({case_dir, "/", test_name, "/stream.hex"}, stream_words);
    $readmemh({case_dir, "/", test_name, "/images.hex"}, image_words);
    $readmemh({case_dir, "/", test_name, "/ring.hex"}, ring_words);
    $readmemh({case_dir, "/", test_name, "/expected.hex"}, expected_words);
    if (stream_words[0] === '1 || ring_words[0] === '1 || expected_words[0] === '1) begin
      $display("BENCH FAIL: case files of %s are missing or empty under %s", test_name, case_dir);
      $finish;
      #1;
    end
    line_count = int'(stream_words[0][31:0]);
    operation_count = int'(ring_words[0][31:0]);
    record_count = int'(expected_words[0]);
    if (line_count >= STREAM_WORDS || operation_count >= RING_WORDS || 4 * record_count >= EXPECTED_WORDS) begin
      $display("BENCH FAIL: case %s is larger than the bench arrays", test_name);
      $finish;
      #1;
    end
    for (int k = 0; k < 4; k++) expected_per_lane[k] = 0;
    for (int i = 0; i < record_count; i++) begin
      logic [127:0] record;
      record = {expected_words[4 * i + 1], expected_words[4 * i + 2], expected_words[4 * i + 3], expected_words[4 * i + 4]};
      expected_queue[record[127:126]].push_back(record);
      expected_per_lane[record[127:126]]++;
    end
    for (int line = 0; line < line_count; line++) if (stream_words[line + 1][124]) hold_used = 1;
    stalls_enabled = (test_name != "workload" && !hold_used);
    gaps_enabled = (test_name == "lanes" || test_name == "random1" || test_name == "random2" || test_name == "random");
    gap_state = name_hash({test_name, "gaps"}) | 32'h1;
    if (test_name == "resets") choose_ring_reset_line();
    for (int i = 0; i < operation_count; i++) begin
      int line;
      line = int'(ring_words[i + 1][19:0]);
      if (ring_words[i + 1][24] && (!blocking_need.exists(line) || blocking_need[line] < i + 1)) blocking_need[line] = i + 1;
    end
    watchdog_cycles = 400000;
    for (int line = 0; line < line_count; line++) watchdog_cycles += longint'(stream_words[line + 1][10:0]) + longint'(stream_words[line + 1][26:19]) + 64;
    watchdog_cycles += 20000 * longint'(operation_count);
    $display("%0d lines, %0d ring operations, %0d records", line_count, operation_count, record_count);
    clear_framing();
    clear_shadow();

    // Both resets at their minimum length, from any state
    // They are held at 1 for three cycles of each clock first. The simulator may start a reset synchronizer
    // at 0, and flops behind it on a gated clock clear only on a falling edge of its output.
    while (cycle < 3 || ring_cycle < 3) @(posedge clk_core);
    both_resets_pulse();
    ring_packets.delete();
    ring_stray.delete();
    @(posedge clk_core);
    run_start_cycle = cycle;
    in_start_reset = 0;

    // Traffic, without fork-join, which the simulator mishandles in long procedures
    fork
      begin
        run_stream();
        traffic_left--;
      end
      begin
        run_operations();
        traffic_left--;
      end
      begin
        if (test_name == "resets") begin
          wait (begun_line >= ring_reset_line);
          ring_reset_in_traffic();
        end
        traffic_left--;
      end
    join_none
    wait (traffic_left == 0);

    // Node checks after the case, so that they cannot move its timed operations
    if (test_name == "ring") ring_node_checks();

    // Records and status
    wait_records(200000);
    while (cycle < stream_end_cycle + 5000) @(posedge clk_core);
    read_status();
    if (core_resets_after_start == 0) begin
      for (int k = 0; k < 4; k++) begin
        int lost;
        lost = closures[k] - expected_per_lane[k];
        if (lost > 255) lost = 255;
        if (lost < 0) fail($sformatf("lane %0d: the stream closes %0d packs but %0d records are expected", k, closures[k], expected_per_lane[k]));
        else if (int'(lost_value[8 * k +: 8]) != lost) fail($sformatf("lane %0d: LOST reads %0d, expected %0d", k, lost_value[8 * k +: 8], lost));
      end
    end

    // Resets after the case
    if (test_name == "resets") begin
      both_resets();
      wait_records(20000);
      crossing_resets();
      both_resets();
      wait_records(20000);
      test_mode_resets();
    end

    if (driven_beats != seen_beats) fail($sformatf("stream driver counted %0d beats, the port saw %0d", driven_beats, seen_beats));

    // Figures
    $display("FIGURE cycles %0d", cycle - run_start_cycle);
    $display("FIGURE intake_stall_cycles %0d", stall_cycles);
    if (worst_pass_cycles >= 0) $display("FIGURE band_pass_cycles %0d", worst_pass_cycles);
    if (judged_latencies > 0) $display("FIGURE verdict_latency_cycles %0d", worst_latency);
    if (test_name == "workload") begin
      if (stall_cycles > 0) fail($sformatf("intake stalled for %0d cycles", stall_cycles));
      if (worst_pass_cycles > 2048) fail($sformatf("band pass took %0d cycles", worst_pass_cycles));
      if (judged_latencies == 0) fail("no judged pack to measure the verdict latency on");
      else if (worst_latency > 5000) fail($sformatf("verdict latency of %0d cycles", worst_latency));
    end
    @(posedge clk_core);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
