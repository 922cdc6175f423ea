// A lane's result_valid is never 1 before its first start after a reset
module lane_started_harness (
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
  (* anyseq *) wire         bin_valid;
  (* anyseq *) wire [17:0]  bin_sum;
  (* anyseq *) wire [5:0]   bin_column;
  (* anyseq *) wire [6:0]   bin_row;
  (* anyseq *) wire         bin_last_row;
  (* anyseq *) wire [7:0]   pack_sequence;
  (* anyseq *) wire         pack_abort;
  (* anyseq *) wire         pack_done;
  (* anyseq *) wire [396:0] recipe;
  (* anyseq *) wire         result_done;

  wire rst_n = rst_n_free & !reset_step;

  wire         recipe_take;
  wire         idle;
  wire         result_valid;
  wire [170:0] result;
  wire [15:0]  pass_cycles;

  xip2_lane lane (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .bin_valid (bin_valid), .bin_sum (bin_sum), .bin_column (bin_column), .bin_row (bin_row),
    .bin_last_row (bin_last_row), .pack_sequence (pack_sequence), .pack_abort (pack_abort),
    .pack_done (pack_done), .recipe (recipe), .recipe_take (recipe_take), .idle (idle),
    .result_valid (result_valid), .result (result), .result_done (result_done),
    .pass_cycles (pass_cycles)
  );

  // A start is the lane's first bin, which also clears its counts
  wire start = bin_valid && bin_row == 7'd0 && bin_column == 6'd0;
  reg  started;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end
  end

  always @* begin
    if (!first_step) begin
      assert (!result_valid || started);
    end
  end

endmodule
