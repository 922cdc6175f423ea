// Four-state reset test: control outputs known after reset from an unknown start
`timescale 1ns / 1ps

// Design top, robinia_xip unless the file list defines another
`ifndef XIP_TB_TOP
`define XIP_TB_TOP robinia_xip
`endif

module xstate_tb;

  localparam realtime CORE_PERIOD = 13.333ns;
  localparam realtime CORE_HIGH_AT = 6.666ns;
  localparam realtime RING_HALF = 50ns;
  localparam realtime RING_OFFSET = 37ns;
  localparam realtime DRIVE_DELAY = 1ns;
  localparam realtime CLOCK_START = 200ns;
  localparam int PACKS = 2;
  localparam int PACK_LINES = 8;
  localparam int BEATS = 1024;
  localparam int RECORDS = 4 * PACKS;
  localparam int DRAIN_CYCLES = 20000;
  localparam logic [7:0] ADDRESS_PASS_CYCLES_01 = 8'h17;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n;
  logic        rst_ring_n;
  logic [23:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tlast;
  logic [7:0]  pix_tuser;
  logic        pix_tready;
  logic [31:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tready;
  logic        ring_in_valid;
  logic        ring_in_sof;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  `XIP_TB_TOP dut (.*);

  // Clocks from CLOCK_START on. Before it, only a two-state run gets a few
  // pulses of its own (see the reset below).
  initial begin
    #(CLOCK_START);
    forever begin
      #(CORE_HIGH_AT) clk_core = 1'b1;
      #(CORE_PERIOD - CORE_HIGH_AT) clk_core = 1'b0;
    end
  end

  initial begin
    #(CLOCK_START + RING_OFFSET);
    forever begin
      clk_ring = ~clk_ring;
      #(RING_HALF);
    end
  end

  // Output checks
  // Checking starts at the first edge of each clock with its reset low. Every
  // signal reports its first unknown value only, and the run goes on so that
  // the log shows all of them.
  bit    core_checking;
  bit    ring_checking;
  bit    core_released;
  int    core_cycle;
  int    unknowns;
  string reported [string];
  int    records;
  int    beats;
  int    trace = 0;

  function automatic void check_known(string name, logic [31:0] value, int width, string clock, int cycle);
    if ($isunknown(value)) begin
      string bits;
      bits = "";
      for (int i = width - 1; i >= 0; i--) begin
        bits = {bits, $sformatf("%b", value[i])};
      end
      unknowns++;
      if (!reported.exists(name)) begin
        reported[name] = "";
        $display("X: %s is %s at %0t, %s cycle %0d %s", name, bits, $time, clock, cycle,
                 core_released ? "after the core reset" : "during the core reset");
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_checking) begin
      core_cycle++;
      check_known("pix_tready", pix_tready, 1, "core", core_cycle);
      check_known("res_tvalid", res_tvalid, 1, "core", core_cycle);
      check_known("res_tlast", res_tlast, 1, "core", core_cycle);
      check_known("scan_out", scan_out, 9, "core", core_cycle);
      if (res_tvalid === 1'b1) begin
        check_known("res_tdata", res_tdata, 32, "core", core_cycle);
        if (res_tready === 1'b1) begin
          beats++;
          $display("record beat %0d: %h%s", beats, res_tdata, res_tlast === 1'b1 ? " last" : "");
          if (res_tlast === 1'b1) begin
            records++;
          end
        end
      end
      // scan_out stays out of the trace: the laid-out netlist drives it from
      // each chain's last flop, where the RTL ties it to 0
      if (trace != 0) begin
        $fdisplay(trace, "core %0d %b %b %b %h", core_cycle, pix_tready, res_tvalid, res_tlast,
                  res_tvalid === 1'b1 ? res_tdata : 32'h0);
      end
    end
  end

  int ring_cycle;
  logic [7:0] response [$];

  always @(negedge clk_ring) begin
    if (ring_checking) begin
      ring_cycle++;
      check_known("ring_out_valid", ring_out_valid, 1, "ring", ring_cycle);
      check_known("ring_out_sof", ring_out_sof, 1, "ring", ring_cycle);
      if (ring_out_valid === 1'b1) begin
        check_known("ring_out_data", ring_out_data, 8, "ring", ring_cycle);
        if (ring_out_sof === 1'b1) begin
          response.delete();
        end
        response.push_back(ring_out_data);
      end
      if (trace != 0) begin
        $fdisplay(trace, "ring %0d %b %b %h", ring_cycle, ring_out_valid, ring_out_sof,
                  ring_out_valid === 1'b1 ? ring_out_data : 8'h0);
      end
    end
  end

  // Stimulus
  function automatic logic [11:0] pixel(int line, int position);
    return ((line * 7 + position / 8) % 23 < 9) ? 12'd3000 : 12'd20;
  endfunction

  task automatic send_line(int line, logic [7:0] user);
    for (int beat = 0; beat < BEATS; beat++) begin
      @(posedge clk_core);
      pix_tvalid <= #(DRIVE_DELAY) 1'b1;
      pix_tdata <= #(DRIVE_DELAY) {pixel(line, 2 * beat + 1), pixel(line, 2 * beat)};
      pix_tlast <= #(DRIVE_DELAY) beat == BEATS - 1;
      pix_tuser <= #(DRIVE_DELAY) beat == 0 ? user : 8'h00;
    end
  endtask

  task automatic send_ring_byte(logic [7:0] data, bit first);
    @(posedge clk_ring);
    ring_in_valid <= #(DRIVE_DELAY) 1'b1;
    ring_in_sof <= #(DRIVE_DELAY) first;
    ring_in_data <= #(DRIVE_DELAY) data;
  endtask

  initial begin
    int waited;
    string trace_file;

    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("trace=%s", trace_file)) begin
      trace = $fopen(trace_file, "w");
    end

    // Inputs and state start unknown, then both resets fall together
    #(DRIVE_DELAY);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pix_tvalid = 1'b0;
    pix_tdata = '0;
    pix_tlast = 1'b0;
    pix_tuser = '0;
    res_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = '0;

    // A two-state start can set a reset synchronizer's output to 0, and the
    // flops behind it then see no falling reset edge and keep their start
    // values, where real flops clear on the level. Such a run gets three
    // clock pulses with the resets at 1 before the clocks start. The
    // four-state run gets no pulses, because with unknown resets the
    // synchronizers would release and the design would run before its reset.
    if ($test$plusargs("preamble")) begin
      rst_core_n = 1'b1;
      rst_ring_n = 1'b1;
      repeat (3) begin
        #20ns;
        clk_core = 1'b1;
        clk_ring = 1'b1;
        #20ns;
        clk_core = 1'b0;
        clk_ring = 1'b0;
      end
    end
    #(CLOCK_START + DRIVE_DELAY - $realtime);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_checking = 1'b1;
    ring_checking = 1'b1;

    // Minimum lengths: 16 core and 4 ring cycles for the core, 4 ring cycles
    // for the ring, so four whole ring cycles set both
    repeat (5) @(posedge clk_ring);
    if (core_cycle < 16) begin
      $fatal(1, "core reset only %0d cycles long", core_cycle);
    end
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    core_released = 1'b1;
    $display("resets released at %0t", $time);

    // Two packs of eight lines on every lane
    wait (pix_tready === 1'b1);
    for (int line = 0; line < PACKS * PACK_LINES; line++) begin
      logic [7:0] user;
      user = 8'h00;
      if (line % PACK_LINES == 0) begin
        user[3:0] = 4'hF;
      end
      if (line % PACK_LINES == PACK_LINES - 1) begin
        user[7:4] = 4'hF;
      end
      send_line(line, user);
    end
    @(posedge clk_core);
    pix_tvalid <= #(DRIVE_DELAY) 1'b0;
    pix_tlast <= #(DRIVE_DELAY) 1'b0;

    // Every record out, or the drain time over
    waited = 0;
    while (records < RECORDS && waited < DRAIN_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    $display("%0d of %0d records after %0d cycles of drain", records, RECORDS, waited);

    // One ring read, hop count 0, of PASS_CYCLES_01
    send_ring_byte(8'h00, 1'b1);
    send_ring_byte(8'h00, 1'b0);
    send_ring_byte(ADDRESS_PASS_CYCLES_01, 1'b0);
    repeat (4) send_ring_byte(8'h00, 1'b0);
    @(posedge clk_ring);
    ring_in_valid <= #(DRIVE_DELAY) 1'b0;
    ring_in_sof <= #(DRIVE_DELAY) 1'b0;
    repeat (40) @(posedge clk_ring);
    if (response.size() == 7) begin
      $display("ring response %p", response);
    end else begin
      $display("ring response has %0d bytes", response.size());
    end

    if (trace != 0) begin
      $fclose(trace);
    end
    if (records != RECORDS || response.size() != 7) begin
      $error("traffic incomplete: %0d records, %0d response bytes", records, response.size());
    end
    if (unknowns > 0) begin
      $fatal(1, "four-state check: %0d unknown samples on %0d outputs", unknowns, reported.num());
    end
    $display("four-state check: every control output known, %0d record beats and the ring response known", beats);
    $finish;
  end

endmodule
