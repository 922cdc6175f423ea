// Intake and binning: lane 3's column 63 bin is never next to another lane 3
// bin, and the bin bus's last-row flag does not change with it
module bin_order_harness (
  input wire clk
);

  // Power-up at the first step, reset at the second
  (* keep *) reg first_step = 1'b1;
  reg reset_step = 1'b0;

  always @($global_clock) begin
    first_step <= 1'b0;
    reset_step <= first_step;
  end

  (* anyseq *) wire        rst_n_free;
  (* anyseq *) wire        scan_en;
  (* anyseq *) wire [23:0] pix_tdata;
  (* anyseq *) wire        pix_tvalid;
  (* anyseq *) wire        pix_tlast;
  (* anyseq *) wire [7:0]  pix_tuser;

  wire rst_n = rst_n_free & !reset_step;

  wire        pix_tready;
  wire        beat_valid;
  wire [23:0] beat_data;
  wire [9:0]  beat_index;
  wire [3:0]  lane_accumulate;
  wire [3:0]  lane_row_first_line;
  wire [3:0]  lane_row_emit;
  wire [3:0]  lane_last_row;
  wire [27:0] lane_row;
  wire [31:0] lane_sequence;
  wire [3:0]  pack_abort;
  wire [3:0]  pack_done;
  wire [3:0]  error_valid;
  wire [7:0]  error_code;
  wire [31:0] error_sequence;

  xip_intake intake (
    .clk (clk), .rst_n (rst_n), .pix_tdata (pix_tdata), .pix_tvalid (pix_tvalid),
    .pix_tlast (pix_tlast), .pix_tuser (pix_tuser), .pix_tready (pix_tready),
    .beat_valid (beat_valid), .beat_data (beat_data), .beat_index (beat_index),
    .lane_accumulate (lane_accumulate), .lane_row_first_line (lane_row_first_line),
    .lane_row_emit (lane_row_emit), .lane_last_row (lane_last_row), .lane_row (lane_row),
    .lane_sequence (lane_sequence), .pack_abort (pack_abort), .pack_done (pack_done),
    .error_valid (error_valid), .error_code (error_code), .error_sequence (error_sequence)
  );

  wire [3:0]  bin_valid;
  wire [17:0] bin_sum;
  wire [5:0]  bin_column;
  wire [6:0]  bin_row;
  wire        bin_last_row;

  xip_binning binning (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .beat_valid (beat_valid), .beat_data (beat_data), .beat_index (beat_index),
    .lane_accumulate (lane_accumulate), .lane_row_first_line (lane_row_first_line),
    .lane_row_emit (lane_row_emit), .lane_last_row (lane_last_row), .lane_row (lane_row),
    .bin_valid (bin_valid), .bin_sum (bin_sum), .bin_column (bin_column), .bin_row (bin_row),
    .bin_last_row (bin_last_row)
  );

  reg previous_valid;
  reg previous_last_row;

  always @(posedge clk) begin
    previous_valid <= bin_valid[3];
    previous_last_row <= bin_last_row;
  end

  always @* begin
    if (!first_step && bin_valid[3] && bin_column == 6'd63) begin
      assert (!previous_valid && bin_last_row == previous_last_row);
    end
  end

endmodule
