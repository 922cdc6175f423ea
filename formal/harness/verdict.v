// Verdict against its mutant, every input free
module verdict_harness (
  input wire clk
);

  // Power-up at the first step, reset at the second
  (* keep *) reg first_step = 1'b1;
  reg reset_step = 1'b0;

  always @($global_clock) begin
    first_step <= 1'b0;
    reset_step <= first_step;
  end

  (* anyseq *) wire         rst_n_free;
  (* anyseq *) wire         scan_en;
  (* anyseq *) wire [3:0]   lane_idle;
  (* anyseq *) wire [3:0]   result_valid;
  (* anyseq *) wire [683:0] result;
  (* anyseq *) wire [1587:0] recipe;
  (* anyseq *) wire [3:0]   error_valid;
  (* anyseq *) wire [7:0]   error_code;
  (* anyseq *) wire [31:0]  error_sequence;
  (* anyseq *) wire         res_tready;

  // The reset is forced rather than assumed, so that signal correspondence
  // never meets a run without it
  wire rst_n = rst_n_free & !reset_step;

  wire [3:0]  golden_result_done, mutant_result_done;
  wire [31:0] golden_res_tdata, mutant_res_tdata;
  wire        golden_res_tvalid, mutant_res_tvalid;
  wire        golden_res_tlast, mutant_res_tlast;
  wire [31:0] golden_lost_records, mutant_lost_records;

  xip_verdict golden (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .lane_idle (lane_idle), .result_valid (result_valid), .result (result),
    .result_done (golden_result_done), .recipe (recipe),
    .error_valid (error_valid), .error_code (error_code), .error_sequence (error_sequence),
    .res_tdata (golden_res_tdata), .res_tvalid (golden_res_tvalid), .res_tlast (golden_res_tlast),
    .res_tready (res_tready), .lost_records (golden_lost_records)
  );

  xip_verdict_mutant mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .lane_idle (lane_idle), .result_valid (result_valid), .result (result),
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
