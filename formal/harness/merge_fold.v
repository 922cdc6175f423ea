// A merge table against its mutant 22, every input free
// Assumed here and proved by merge_contact.v on the table, under that
// harness's own assumptions: a fold decision on a region that is not a root
// has found a contact of it, and a group taken from the contact reads has a
// saddle of at least 1. Each copy has its own
// clock gate on its own clock_enable, as in the lane.
`ifndef MERGE_ENTRIES
`define MERGE_ENTRIES 48
`endif

// Width of the fold engine's step count, as in xip2_merge_table
`define STEP_WIDTH $clog2((`MERGE_ENTRIES + 3) / 4 + 3)

module merge_fold_harness (
  input wire clk
);

  // Power-up at the first step, reset at the second
  (* keep *) reg first_step = 1'b1;
  reg reset_step = 1'b0;

  always @($global_clock) begin
    first_step <= 1'b0;
    reset_step <= first_step;
  end

  (* anyseq *) wire       rst_n_free;
  (* anyseq *) wire       scan_en;
  (* anyseq *) wire       clear;
  (* anyseq *) wire       pass_start;
  (* anyseq *) wire       op_valid;
  (* anyseq *) wire       op_above;
  (* anyseq *) wire       op_right_ok;
  (* anyseq *) wire       op_below_ok;
  (* anyseq *) wire       op_set_open;
  (* anyseq *) wire       op_row_end;
  (* anyseq *) wire [7:0] op_distance;
  (* anyseq *) wire [7:0] op_right_distance;
  (* anyseq *) wire [7:0] op_other_distance;
  (* anyseq *) wire [7:0] op_other_label;
  (* anyseq *) wire [2:0] op_compartment;
  (* anyseq *) wire       resolve_start;
  (* anyseq *) wire [7:0] margin;
  (* anyseq *) wire       rule_enable;

  wire rst_n = rst_n_free & !reset_step;

  wire       golden_gated_clk, mutant_gated_clk;
  wire       golden_clock_enable, mutant_clock_enable;
  wire [7:0] golden_label, mutant_label;
  wire       golden_resolve_done, mutant_resolve_done;
  wire       golden_item_valid, mutant_item_valid;
  wire [2:0] golden_item_compartment, mutant_item_compartment;
  wire       golden_overflow, mutant_overflow;

  xip_clock_gate golden_gate (
    .clk (clk), .enable (golden_clock_enable), .test_enable (scan_en), .gated_clk (golden_gated_clk)
  );

  xip_clock_gate mutant_gate (
    .clk (clk), .enable (mutant_clock_enable), .test_enable (scan_en), .gated_clk (mutant_gated_clk)
  );

  xip2_merge_table golden (
    .clk (clk), .gated_clk (golden_gated_clk), .rst_n (rst_n), .clear (clear),
    .pass_start (pass_start), .clock_enable (golden_clock_enable), .op_valid (op_valid),
    .op_above (op_above), .op_right_ok (op_right_ok), .op_below_ok (op_below_ok),
    .op_set_open (op_set_open), .op_row_end (op_row_end), .op_distance (op_distance),
    .op_right_distance (op_right_distance), .op_other_distance (op_other_distance),
    .op_other_label (op_other_label), .op_compartment (op_compartment), .label (golden_label),
    .resolve_start (resolve_start), .margin (margin), .rule_enable (rule_enable),
    .resolve_done (golden_resolve_done), .item_valid (golden_item_valid),
    .item_compartment (golden_item_compartment), .overflow (golden_overflow)
  );

  xip2_merge_table_mutant mutant (
    .clk (clk), .gated_clk (mutant_gated_clk), .rst_n (rst_n), .clear (clear),
    .pass_start (pass_start), .clock_enable (mutant_clock_enable), .op_valid (op_valid),
    .op_above (op_above), .op_right_ok (op_right_ok), .op_below_ok (op_below_ok),
    .op_set_open (op_set_open), .op_row_end (op_row_end), .op_distance (op_distance),
    .op_right_distance (op_right_distance), .op_other_distance (op_other_distance),
    .op_other_label (op_other_label), .op_compartment (op_compartment), .label (mutant_label),
    .resolve_start (resolve_start), .margin (margin), .rule_enable (rule_enable),
    .resolve_done (mutant_resolve_done), .item_valid (mutant_item_valid),
    .item_compartment (mutant_item_compartment), .overflow (mutant_overflow)
  );

  (* probe = "golden.fold_busy" *)    wire       fold_busy;
  (* probe = "golden.fold_finish" *)  wire       fold_finish;
  (* probe = "golden.x_is_root" *)    wire       x_is_root;
  (* probe = "golden.port_taken" *)   wire       port_taken;
  (* probe = "golden.group_found" *)  wire       group_found;
  (* probe = "golden.group_saddle" *) wire [7:0] group_saddle;
  (* probe = "golden.best_saddle" *)  wire [7:0] best_saddle;
  (* probe = "golden.fold_count" *)   wire [`STEP_WIDTH-1:0] fold_count;
  (* probe = "golden.best_found" *)   wire       golden_best_found;
  (* probe = "mutant.best_found" *)   wire       mutant_best_found;

  always @* begin
    if (!first_step) begin
      assume (!(fold_finish && !x_is_root) || golden_best_found);
      assume (!(port_taken && group_found) || group_saddle != 8'd0);
    end
  end

  // Lemmas on best_found, the one register that the change touches. The
  // flops of the two copies are otherwise asserted equal by the run
  // (prepare.py). The mutant sets it at the first read of a region, and the
  // golden copy's best saddle stays 0 until it sets it too.
`ifndef PORTS_ONLY
  always @* begin
    if (!first_step && fold_busy) begin
      assert (fold_count == '0 ? !golden_best_found && !mutant_best_found : mutant_best_found);
      assert (golden_best_found || best_saddle == 8'd0);
    end
  end
`endif

  // Ports equal at every step from the reset on
  always @* begin
    if (!first_step) begin
      assert (golden_clock_enable == mutant_clock_enable);
      assert (golden_label == mutant_label);
      assert (golden_resolve_done == mutant_resolve_done);
      assert (golden_item_valid == mutant_item_valid);
      assert (golden_item_compartment == mutant_item_compartment);
      assert (golden_overflow == mutant_overflow);
    end
  end

endmodule
