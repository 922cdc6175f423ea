// Lane 1's counts and the verdict, against the mutant's counts
// Assumed here and proved by lane_started.v on the lane: lane 1's
// result_valid is 0 from a reset until the lane's first start, which is also
// the counts' clear. The mutant's counts take UNRESET_LAST = 1 from the run.
module count_verdict_harness (
  input wire clk
);

  // Power-up at the first step, reset at the second
  (* keep *) reg first_step = 1'b1;
  reg reset_step = 1'b0;

  always @($global_clock) begin
    first_step <= 1'b0;
    reset_step <= first_step;
  end

  (* anyseq *) wire          rst_n_free;
  (* anyseq *) wire          scan_en;
  (* anyseq *) wire          clear;
  (* anyseq *) wire          item_valid;
  (* anyseq *) wire [2:0]    item_compartment;
  (* anyseq *) wire [3:0]    lane_idle;
  (* anyseq *) wire [3:0]    result_valid_free;
  (* anyseq *) wire [683:0]  result_free;
  (* anyseq *) wire [1587:0] recipe;
  (* anyseq *) wire [3:0]    error_valid;
  (* anyseq *) wire [7:0]    error_code;
  (* anyseq *) wire [31:0]   error_sequence;
  (* anyseq *) wire          res_tready;

  wire rst_n = rst_n_free & !reset_step;

  // Assumption, as a restriction of the free input
  reg started;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (clear) begin
      started <= 1'b1;
    end
  end

  wire [3:0] result_valid = result_valid_free & {2'b11, started, 1'b1};

  // Lane 1's counts are bits 31:0 of its 171-bit result
  wire [31:0] golden_counts, mutant_counts;

  xip_lane_count golden_count (
    .clk (clk), .rst_n (rst_n), .clear (clear), .item_valid (item_valid),
    .item_compartment (item_compartment), .counts (golden_counts)
  );

  xip_lane_count_mutant mutant_count (
    .clk (clk), .rst_n (rst_n), .clear (clear), .item_valid (item_valid),
    .item_compartment (item_compartment), .counts (mutant_counts)
  );

  wire [683:0] golden_result = {result_free[683:203], golden_counts, result_free[170:0]};
  wire [683:0] mutant_result = {result_free[683:203], mutant_counts, result_free[170:0]};

  wire [3:0]  golden_result_done, mutant_result_done;
  wire [31:0] golden_res_tdata, mutant_res_tdata;
  wire        golden_res_tvalid, mutant_res_tvalid;
  wire        golden_res_tlast, mutant_res_tlast;
  wire [31:0] golden_lost_records, mutant_lost_records;

  xip_verdict golden_verdict (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .lane_idle (lane_idle), .result_valid (result_valid), .result (golden_result),
    .result_done (golden_result_done), .recipe (recipe),
    .error_valid (error_valid), .error_code (error_code), .error_sequence (error_sequence),
    .res_tdata (golden_res_tdata), .res_tvalid (golden_res_tvalid), .res_tlast (golden_res_tlast),
    .res_tready (res_tready), .lost_records (golden_lost_records)
  );

  xip_verdict_mutant mutant_verdict (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .lane_idle (lane_idle), .result_valid (result_valid), .result (mutant_result),
    .result_done (mutant_result_done), .recipe (recipe),
    .error_valid (error_valid), .error_code (error_code), .error_sequence (error_sequence),
    .res_tdata (mutant_res_tdata), .res_tvalid (mutant_res_tvalid), .res_tlast (mutant_res_tlast),
    .res_tready (res_tready), .lost_records (mutant_lost_records)
  );

  // Ports equal at every step from the reset on
  always @* begin
    if (!first_step) begin
      assert (golden_result_done == mutant_result_done);
      assert (golden_res_tdata == mutant_res_tdata);
      assert (golden_res_tvalid == mutant_res_tvalid);
      assert (golden_res_tlast == mutant_res_tlast);
      assert (golden_lost_records == mutant_lost_records);
    end
  end

endmodule
