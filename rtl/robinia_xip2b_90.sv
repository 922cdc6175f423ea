// Robinia-XIP 2B-90 top level, the 90 MHz grade of robinia_xip2b: the same function, ports and SRAMs
module robinia_xip2b_90
  import xip_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  input  logic [23:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tlast,
  input  logic [7:0]  pix_tuser,
  output logic        pix_tready,

  output logic [31:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,

  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic ring_rst_n;

  xip_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n)
  );

  xip_reset_sync u_rst_ring (
    .clk        (clk_ring),
    .rst_in_n   (rst_ring_n),
    .test_mode  (test_mode),
    .rst_out_n  (ring_rst_n)
  );

  // Intake
  logic            beat_valid;
  logic [23:0]     beat_data;
  logic [9:0]      beat_index;
  logic [3:0]      lane_accumulate;
  logic [3:0]      lane_row_first_line;
  logic [3:0]      lane_row_emit;
  logic [3:0]      lane_last_row;
  logic [3:0][6:0] lane_row;
  logic [3:0][7:0] lane_sequence;
  logic [3:0]      pack_abort;
  logic [3:0]      pack_done;
  logic [3:0]      error_valid;
  logic [3:0][1:0] error_code;
  logic [3:0][7:0] error_sequence;

  xip_intake u_intake (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .pix_tdata           (pix_tdata),
    .pix_tvalid          (pix_tvalid),
    .pix_tlast           (pix_tlast),
    .pix_tuser           (pix_tuser),
    .pix_tready          (pix_tready),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_index          (beat_index),
    .lane_accumulate     (lane_accumulate),
    .lane_row_first_line (lane_row_first_line),
    .lane_row_emit       (lane_row_emit),
    .lane_last_row       (lane_last_row),
    .lane_row            (lane_row),
    .lane_sequence       (lane_sequence),
    .pack_abort          (pack_abort),
    .pack_done           (pack_done),
    .error_valid         (error_valid),
    .error_code          (error_code),
    .error_sequence      (error_sequence)
  );

  // Binning
  logic [3:0]  bin_valid;
  logic [17:0] bin_sum;
  logic [5:0]  bin_column;
  logic [6:0]  bin_row;
  logic        bin_last_row;

  xip_binning u_binning (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_index          (beat_index),
    .lane_accumulate     (lane_accumulate),
    .lane_row_first_line (lane_row_first_line),
    .lane_row_emit       (lane_row_emit),
    .lane_last_row       (lane_last_row),
    .lane_row            (lane_row),
    .bin_valid           (bin_valid),
    .bin_sum             (bin_sum),
    .bin_column          (bin_column),
    .bin_row             (bin_row),
    .bin_last_row        (bin_last_row)
  );

  // Lanes
  recipe_t [3:0]      active_recipe;
  logic [3:0]         recipe_take;
  logic [3:0]         lane_idle;
  logic [3:0]         result_valid;
  lane_result_t [3:0] result;
  logic [3:0]         result_done;
  logic [3:0][15:0]   pass_cycles;

  xip2_lane #(.LANE(0)) u_lane0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bin_valid    (bin_valid[0]),
    .bin_sum      (bin_sum),
    .bin_column   (bin_column),
    .bin_row      (bin_row),
    .bin_last_row (bin_last_row),
    .pack_sequence(lane_sequence[0]),
    .pack_abort   (pack_abort[0]),
    .pack_done    (pack_done[0]),
    .recipe       (active_recipe[0]),
    .recipe_take  (recipe_take[0]),
    .idle         (lane_idle[0]),
    .result_valid (result_valid[0]),
    .result       (result[0]),
    .result_done  (result_done[0]),
    .pass_cycles  (pass_cycles[0])
  );

  xip2_lane #(.LANE(1)) u_lane1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bin_valid    (bin_valid[1]),
    .bin_sum      (bin_sum),
    .bin_column   (bin_column),
    .bin_row      (bin_row),
    .bin_last_row (bin_last_row),
    .pack_sequence(lane_sequence[1]),
    .pack_abort   (pack_abort[1]),
    .pack_done    (pack_done[1]),
    .recipe       (active_recipe[1]),
    .recipe_take  (recipe_take[1]),
    .idle         (lane_idle[1]),
    .result_valid (result_valid[1]),
    .result       (result[1]),
    .result_done  (result_done[1]),
    .pass_cycles  (pass_cycles[1])
  );

  xip2_lane #(.LANE(2)) u_lane2 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bin_valid    (bin_valid[2]),
    .bin_sum      (bin_sum),
    .bin_column   (bin_column),
    .bin_row      (bin_row),
    .bin_last_row (bin_last_row),
    .pack_sequence(lane_sequence[2]),
    .pack_abort   (pack_abort[2]),
    .pack_done    (pack_done[2]),
    .recipe       (active_recipe[2]),
    .recipe_take  (recipe_take[2]),
    .idle         (lane_idle[2]),
    .result_valid (result_valid[2]),
    .result       (result[2]),
    .result_done  (result_done[2]),
    .pass_cycles  (pass_cycles[2])
  );

  xip2_lane #(.LANE(3)) u_lane3 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bin_valid    (bin_valid[3]),
    .bin_sum      (bin_sum),
    .bin_column   (bin_column),
    .bin_row      (bin_row),
    .bin_last_row (bin_last_row),
    .pack_sequence(lane_sequence[3]),
    .pack_abort   (pack_abort[3]),
    .pack_done    (pack_done[3]),
    .recipe       (active_recipe[3]),
    .recipe_take  (recipe_take[3]),
    .idle         (lane_idle[3]),
    .result_valid (result_valid[3]),
    .result       (result[3]),
    .result_done  (result_done[3]),
    .pass_cycles  (pass_cycles[3])
  );

  // Verdict and results
  logic [3:0][7:0] lost_records;

  xip_verdict u_verdict (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lane_idle      (lane_idle),
    .result_valid   (result_valid),
    .result         (result),
    .result_done    (result_done),
    .recipe         (active_recipe),
    .error_valid    (error_valid),
    .error_code     (error_code),
    .error_sequence (error_sequence),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (res_tready),
    .lost_records   (lost_records)
  );

  // Register bank and ring crossing
  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic        access_done;
  logic [31:0] access_read_data;

  xip_regs u_regs (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .recipe_take        (recipe_take),
    .lane_idle          (lane_idle),
    .active_recipe      (active_recipe),
    .lost_records       (lost_records),
    .pass_cycles        (pass_cycles)
  );

  xip_ring_node u_ring_node (
    .clk                (clk_ring),
    .rst_n              (ring_rst_n),
    .core_rst_n         (rst_core_n),
    .test_mode          (test_mode),
    .ring_in_valid      (ring_in_valid),
    .ring_in_sof        (ring_in_sof),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_sof       (ring_out_sof),
    .ring_out_data      (ring_out_data),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_done        (access_done),
    .access_read_data   (access_read_data)
  );

endmodule
