// Lane 3 against its mutant, the units without the change shared
// Assumed here and proved by bin_order.v on the intake and binning: a
// column 63 bin never follows a bin in the cycle before, and bin_last_row is
// the same in both cycles.
module lane_last_row_harness (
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
  (* anyseq *) wire         bin_valid_free;
  (* anyseq *) wire [17:0]  bin_sum;
  (* anyseq *) wire [5:0]   bin_column;
  (* anyseq *) wire [6:0]   bin_row;
  (* anyseq *) wire         bin_last_row_free;
  (* anyseq *) wire [7:0]   pack_sequence;
  (* anyseq *) wire         pack_abort;
  (* anyseq *) wire         pack_done;
  (* anyseq *) wire [396:0] recipe;
  (* anyseq *) wire         result_done;

  wire rst_n = rst_n_free & !reset_step;

  // Assumption, as a restriction of the free inputs
  reg previous_valid;
  reg previous_last_row;
  wire last_column = bin_column == 6'd63;
  wire bin_valid = bin_valid_free && !(last_column && previous_valid);
  wire bin_last_row = (bin_valid && last_column) ? previous_last_row : bin_last_row_free;

  always @(posedge clk) begin
    previous_valid <= bin_valid;
    previous_last_row <= bin_last_row;
  end

  wire         golden_recipe_take, mutant_recipe_take;
  wire         golden_idle, mutant_idle;
  wire         golden_result_valid, mutant_result_valid;
  wire [170:0] golden_result, mutant_result;
  wire [15:0]  golden_pass_cycles, mutant_pass_cycles;

  xip2_lane golden (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .bin_valid (bin_valid), .bin_sum (bin_sum), .bin_column (bin_column), .bin_row (bin_row),
    .bin_last_row (bin_last_row), .pack_sequence (pack_sequence), .pack_abort (pack_abort),
    .pack_done (pack_done), .recipe (recipe), .recipe_take (golden_recipe_take),
    .idle (golden_idle), .result_valid (golden_result_valid), .result (golden_result),
    .result_done (result_done), .pass_cycles (golden_pass_cycles)
  );

  xip2_lane_mutant mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .bin_valid (bin_valid), .bin_sum (bin_sum), .bin_column (bin_column), .bin_row (bin_row),
    .bin_last_row (bin_last_row), .pack_sequence (pack_sequence), .pack_abort (pack_abort),
    .pack_done (pack_done), .recipe (recipe), .recipe_take (mutant_recipe_take),
    .idle (mutant_idle), .result_valid (mutant_result_valid), .result (mutant_result),
    .result_done (result_done), .pass_cycles (mutant_pass_cycles)
  );

  // Lemmas on the registers that the change touches. The flops of the two
  // copies are otherwise asserted equal by the run (prepare.py).
  reg settled = 1'b0;

  always @($global_clock) begin
    settled <= reset_step | settled;
  end

  (* probe = "golden.stage1_valid" *)                       wire       stage1_valid;
  (* probe = "golden.stage1_column" *)                      wire [5:0] stage1_column;
  (* probe = "golden.stage1_last_row" *)                    wire       golden_stage1_last_row;
  (* probe = "mutant.stage1_last_row" *)                    wire       mutant_stage1_last_row;
  (* probe = "golden.stage2_column" *)                      wire [5:0] stage2_column;
  (* probe = "golden.stage2_last_row" *)                    wire       golden_stage2_last_row;
  (* probe = "mutant.stage2_last_row" *)                    wire       mutant_stage2_last_row;
  (* probe = "golden.u_chamfer_forward.held_column" *)      wire [5:0] held_column;
  (* probe = "golden.u_chamfer_forward.held_last_row" *)    wire       golden_held_last_row;
  (* probe = "mutant.u_chamfer_forward.held_last_row" *)    wire       mutant_held_last_row;
  (* probe = "golden.row_done" *)                           wire       row_done;
  (* probe = "golden.row_done_last" *)                      wire       golden_row_done_last;
  (* probe = "mutant.row_done_last" *)                      wire       mutant_row_done_last;

`ifndef PORTS_ONLY
  always @* begin
    assert (first_step ? !reset_step && !settled : reset_step != settled);
    if (settled) begin
      assert (previous_valid || mutant_stage1_last_row == previous_last_row);
      assert (!(stage1_valid && stage1_column == 6'd63) || golden_stage1_last_row == mutant_stage1_last_row);
      assert (stage2_column != 6'd63 || golden_stage2_last_row == mutant_stage2_last_row);
      assert (held_column != 6'd63 || golden_held_last_row == mutant_held_last_row);
      assert (!row_done || golden_row_done_last == mutant_row_done_last);
    end
  end
`endif

  // Ports equal at every step from the reset on
  always @* begin
    if (!first_step) begin
      assert (golden_recipe_take == mutant_recipe_take);
      assert (golden_idle == mutant_idle);
      assert (golden_result_valid == mutant_result_valid);
      assert (golden_result == mutant_result);
      assert (golden_pass_cycles == mutant_pass_cycles);
    end
  end

endmodule
