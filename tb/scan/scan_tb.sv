// Scan shift test of the stitched netlist, all nine chains at once
`timescale 1ns / 1ps

// Design top, robinia_xip unless the file list defines another
`ifndef XIP_TB_TOP
`define XIP_TB_TOP robinia_xip
`endif

module scan_tb;

  localparam int CHAINS = 9;
  localparam int EXTRA = 256;
  localparam time HALF_PERIOD = 25ns;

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

  // Both clocks in phase, so one loop shifts every chain
  always #HALF_PERIOD clk_core = ~clk_core;
  always #HALF_PERIOD clk_ring = ~clk_ring;

  int   length [CHAINS];
  bit   inverted [CHAINS];
  bit   pattern [CHAINS][];
  logic observed [CHAINS][];
  int   shifts;

  // Pseudo-random bits, a different xorshift seed for each chain
  function automatic void make_pattern(int chain);
    bit [31:0] state;
    state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
    pattern[chain] = new[shifts + 1];
    for (int index = 0; index <= shifts; index++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[chain][index] = state[0];
    end
  endfunction

  // Shift count after which the pattern leaves the chain intact, or -1
  function automatic int find_delay(int chain);
    for (int delay = 1; delay <= shifts - EXTRA / 2; delay++) begin
      bit intact;
      intact = 1'b1;
      for (int shift = delay; shift <= shifts && intact; shift++) begin
        if (observed[chain][shift] !== (pattern[chain][shift - delay] ^ inverted[chain])) begin
          intact = 1'b0;
        end
      end
      if (intact) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int failures;

    // Chain lengths from the netlist trace
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no +length_%0d given", chain);
      end
      if ($value$plusargs($sformatf("inverted_%0d=%%d", chain), value)) begin
        inverted[chain] = value != 0;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    shifts = longest + EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
      observed[chain] = new[shifts + 1];
    end

    // Shift mode, resets held off through the test-mode bypass
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    pix_tdata = '0;
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    pix_tuser = '0;
    res_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end

    // Inputs change and outputs are sampled at the falling edge
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
        scan_in[chain] = pattern[chain][shift];
      end
    end

    // After L shifts the first bit in is the one at scan_out
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      int first;
      wrong = 0;
      unknown = 0;
      first = 0;
      for (int shift = length[chain]; shift <= shifts; shift++) begin
        logic expected;
        expected = pattern[chain][shift - length[chain]] ^ inverted[chain];
        if (observed[chain][shift] !== expected) begin
          wrong++;
          if ($isunknown(observed[chain][shift])) begin
            unknown++;
          end
          if (first == 0) begin
            first = shift;
          end
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: length %0d, PASS", chain, length[chain]);
      end else begin
        int delay;
        delay = find_delay(chain);
        failures++;
        $display("chain %0d: length %0d, FAIL: %0d of %0d bits wrong (%0d unknown), first after shift %0d, %s",
                 chain, length[chain], wrong, shifts - length[chain] + 1, unknown, first,
                 delay < 0 ? "the pattern never comes out intact"
                           : $sformatf("the pattern comes out after %0d shifts", delay));
      end
    end

    if (failures > 0) begin
      $fatal(1, "scan shift: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("scan shift: all %0d chains passed after %0d shifts", CHAINS, shifts);
    $finish;
  end

endmodule
