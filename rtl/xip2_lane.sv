// Lane engine: judges one lane's pack from its bin stream.
// Bins are registered first, so the recipe that the first bin takes is used
// from the next cycle on. As bins arrive we find the tray corner, add the
// compartment sums and write forward distances to the band SRAM. Every 16
// rows, and once more at the pack's end, a band pass sweeps the band SRAM,
// labels rows into the merge table and writes labels to the label SRAM, and
// the merge table then resolves and counts the closed groups.
module xip2_lane
  import xip_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bin_valid,
  input  logic [17:0]  bin_sum,
  input  logic [5:0]   bin_column,
  input  logic [6:0]   bin_row,
  input  logic         bin_last_row,
  input  logic [7:0]   pack_sequence,
  input  logic         pack_abort,
  input  logic         pack_done,
  input  recipe_t      recipe,
  output logic         recipe_take,
  output logic         idle,
  output logic         result_valid,
  output lane_result_t result,
  input  logic         result_done,
  output logic [15:0]  pass_cycles
);

  // Engagement
  // pack_abort and pack_done come with the bin that ends on their beat, so
  // the lane sees a pack's bins and its close in stream order. The first bin
  // of a pack engages the lane, unless an abort comes with it: the pack's
  // line then broke on that bin's last beat, and the bin is dropped. An abort
  // ends the engaged pack only until that pack's pack_done: once the pack is
  // closed, an abort belongs to a later pack that has not sent a bin.
  logic engaged;
  logic first_bin;
  logic abort;
  logic start;
  logic pack_done_seen;

  assign first_bin = bin_valid && bin_row == 7'd0 && bin_column == 6'd0;
  assign start = first_bin && !pack_abort;
  assign recipe_take = start;
  assign abort = pack_abort && engaged && !pack_done_seen;
  assign idle = !engaged;

  // Bin stages
  logic        stage1_valid;
  logic [17:0] stage1_sum;
  logic [6:0]  stage1_row;
  logic [5:0]  stage1_column;
  logic        stage1_last_row;
  logic        stage2_valid;
  logic [17:0] stage2_sum;
  logic [6:0]  stage2_row;
  logic [5:0]  stage2_column;
  logic        stage2_last_row;
  logic        stage2_foreground;
  logic        stage3_valid;
  logic [17:0] stage3_sum;
  logic [2:0]  stage3_compartment;
  logic        stage4_valid;
  logic [7:0]  sequence_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= bin_valid && (start || (engaged && !pack_done_seen)) && !abort;
      stage2_valid <= stage1_valid && !abort;
      stage3_valid <= stage2_valid && !abort;
      stage4_valid <= stage3_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      stage1_sum <= bin_sum;
      stage1_row <= bin_row;
      stage1_column <= bin_column;
      stage1_last_row <= bin_last_row;
    end
    if (stage1_valid) begin
      stage2_sum <= stage1_sum;
      stage2_row <= stage1_row;
      stage2_column <= stage1_column;
      stage2_last_row <= stage1_last_row;
      stage2_foreground <= stage1_sum >= recipe.item_threshold;
    end
    if (stage2_valid) begin
      stage3_sum <= stage2_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else if (start) begin
      sequence_number <= pack_sequence;
    end
  end

  // Clock gates
  logic forward_clk;
  logic band_clk;
  logic merge_clk;
  logic sum_clk;
  logic band_busy;
  logic merge_enable;
  logic sum_enable;

  assign sum_enable = start || stage3_valid || stage4_valid;

  xip_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  xip_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (band_busy),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  xip_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  xip_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Registration
  logic [6:0] query_row;
  logic [5:0] query_column;
  logic [2:0] query_compartment;
  logic [2:0] stream_compartment;
  logic       tray_found;

  xip_tray_map u_tray_map (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .bin_valid          (stage1_valid),
    .bin_sum            (stage1_sum),
    .bin_row            (stage1_row),
    .bin_column         (stage1_column),
    .tray_threshold     (recipe.tray_threshold),
    .top                (recipe.top),
    .left               (recipe.left),
    .height             (recipe.height),
    .width              (recipe.width),
    .stream_row         (stage2_row),
    .stream_column      (stage2_column),
    .stream_compartment (stream_compartment),
    .pass_row           (query_row),
    .pass_column        (query_column),
    .pass_compartment   (query_compartment),
    .tray_found         (tray_found)
  );

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_compartment <= stream_compartment;
    end
  end

  // Compartment sums
  logic [3:0][31:0] sums;

  xip_compartment_sum u_compartment_sum (
    .clk         (sum_clk),
    .rst_n       (rst_n),
    .clear       (start),
    .add_valid   (stage3_valid),
    .compartment (stage3_compartment),
    .bin_sum     (stage3_sum),
    .sums        (sums)
  );

  // Forward pass
  logic        forward_request;
  logic [8:0]  forward_address;
  logic [3:0]  forward_mask;
  logic [31:0] forward_data;
  logic        forward_grant;
  logic        row_done;
  logic [6:0]  row_done_row;
  logic        row_done_last;

  xip_chamfer_forward u_chamfer_forward (
    .clk            (clk),
    .gated_clk      (forward_clk),
    .rst_n          (rst_n),
    .clear          (abort),
    .bin_valid      (stage2_valid),
    .bin_foreground (stage2_foreground),
    .bin_row        (stage2_row),
    .bin_column     (stage2_column),
    .bin_last_row   (stage2_last_row),
    .write_request  (forward_request),
    .write_address  (forward_address),
    .write_mask     (forward_mask),
    .write_data     (forward_data),
    .write_grant    (forward_grant),
    .row_done       (row_done),
    .row_done_row   (row_done_row),
    .row_done_last  (row_done_last)
  );

  // Pass control
  logic       pass_start;
  logic [6:0] pass_top;
  logic [6:0] pass_bottom;
  logic       pass_periodic;
  logic       pass_running;
  logic       pass_final;
  logic       periodic_pending;
  logic [6:0] periodic_row;
  logic       last_row_done;
  logic [6:0] last_row;
  logic       final_started;
  logic       final_issued;
  logic [6:0] unlabeled_row;
  logic       sweep_done;
  logic [15:0] sweep_cycles;
  logic       resolve_done;

  assign final_started = last_row_done && pack_done_seen;
  assign pass_start = engaged && !pass_running && !abort
    && (periodic_pending || (final_started && !final_issued));
  assign pass_periodic = periodic_pending;
  assign pass_bottom = periodic_pending ? periodic_row : last_row;
  assign pass_top = periodic_pending ? periodic_row - 7'd29 : unlabeled_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engaged <= 1'b0;
      pass_running <= 1'b0;
      pass_final <= 1'b0;
      periodic_pending <= 1'b0;
      periodic_row <= '0;
      last_row_done <= 1'b0;
      last_row <= '0;
      pack_done_seen <= 1'b0;
      final_issued <= 1'b0;
      unlabeled_row <= '0;
      result_valid <= 1'b0;
    end else if (start) begin
      engaged <= 1'b1;
      pass_running <= 1'b0;
      pass_final <= 1'b0;
      periodic_pending <= 1'b0;
      last_row_done <= 1'b0;
      pack_done_seen <= 1'b0;
      final_issued <= 1'b0;
      unlabeled_row <= '0;
      result_valid <= 1'b0;
    end else if (abort) begin
      engaged <= 1'b0;
      pass_running <= 1'b0;
      pass_final <= 1'b0;
      periodic_pending <= 1'b0;
      last_row_done <= 1'b0;
      pack_done_seen <= 1'b0;
      final_issued <= 1'b0;
    end else begin
      if (row_done && engaged) begin
        if (row_done_last) begin
          last_row_done <= 1'b1;
          last_row <= row_done_row;
        end else if (row_done_row[3:0] == 4'd13 && row_done_row >= 7'd29) begin
          periodic_pending <= 1'b1;
          periodic_row <= row_done_row;
        end
      end
      if (pack_done && engaged) begin
        pack_done_seen <= 1'b1;
      end
      if (pass_start) begin
        pass_running <= 1'b1;
        pass_final <= !periodic_pending;
        if (periodic_pending) begin
          periodic_pending <= 1'b0;
          unlabeled_row <= periodic_row - 7'd13;
        end else begin
          final_issued <= 1'b1;
        end
      end
      if (resolve_done) begin
        pass_running <= 1'b0;
        if (pass_final) begin
          result_valid <= 1'b1;
        end
      end
      if (result_done && result_valid) begin
        result_valid <= 1'b0;
        engaged <= 1'b0;
      end
    end
  end

  // Longest pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycles <= '0;
    end else if (sweep_done && sweep_cycles > pass_cycles) begin
      pass_cycles <= sweep_cycles;
    end
  end

  // Band pass
  logic        pass_band_select;
  logic        pass_band_write;
  logic [3:0]  pass_band_mask;
  logic [8:0]  pass_band_address;
  logic [31:0] pass_band_write_data;
  logic [31:0] band_read_data;
  logic        label_select;
  logic        label_write;
  logic [8:0]  label_address;
  logic [31:0] label_write_data;
  logic [31:0] label_read_data;

  logic       op_valid;
  logic       op_above;
  logic       op_right_ok;
  logic       op_below_ok;
  logic       op_set_open;
  logic       op_row_end;
  logic [7:0] op_distance;
  logic [7:0] op_right_distance;
  logic [7:0] op_other_distance;
  logic [7:0] op_other_label;
  logic [2:0] op_compartment;
  logic [7:0] merge_label;

  xip2_band_pass u_band_pass (
    .clk               (clk),
    .gated_clk         (band_clk),
    .rst_n             (rst_n),
    .abort             (abort),
    .pass_start        (pass_start),
    .pass_top          (pass_top),
    .pass_bottom       (pass_bottom),
    .pass_periodic     (pass_periodic),
    .busy              (band_busy),
    .sweep_done        (sweep_done),
    .sweep_cycles      (sweep_cycles),
    .band_select       (pass_band_select),
    .band_write        (pass_band_write),
    .band_mask         (pass_band_mask),
    .band_address      (pass_band_address),
    .band_write_data   (pass_band_write_data),
    .band_read_data    (band_read_data),
    .label_select      (label_select),
    .label_write       (label_write),
    .label_address     (label_address),
    .label_write_data  (label_write_data),
    .label_read_data   (label_read_data),
    .query_row         (query_row),
    .query_column      (query_column),
    .query_compartment (query_compartment),
    .op_valid          (op_valid),
    .op_above          (op_above),
    .op_right_ok       (op_right_ok),
    .op_below_ok       (op_below_ok),
    .op_set_open       (op_set_open),
    .op_row_end        (op_row_end),
    .op_distance       (op_distance),
    .op_right_distance (op_right_distance),
    .op_other_distance (op_other_distance),
    .op_other_label    (op_other_label),
    .op_compartment    (op_compartment),
    .merge_label       (merge_label)
  );

  // Band SRAM, band pass first
  logic        band_select;
  logic        band_write;
  logic [3:0]  band_mask;
  logic [8:0]  band_address;
  logic [31:0] band_write_data;

  assign forward_grant = forward_request && !pass_band_select;
  assign band_select = pass_band_select || forward_request;
  assign band_write = pass_band_select ? pass_band_write : 1'b1;
  assign band_mask = pass_band_select ? pass_band_mask : forward_mask;
  assign band_address = pass_band_select ? pass_band_address : forward_address;
  assign band_write_data = pass_band_select ? pass_band_write_data : forward_data;

  xip_sram_512x32 u_band_sram (
    .clk        (clk),
    .select     (band_select),
    .write      (band_write),
    .write_mask (band_mask),
    .address    (band_address),
    .write_data (band_write_data),
    .read_data  (band_read_data)
  );

  xip_sram_512x32 u_label_sram (
    .clk        (clk),
    .select     (label_select),
    .write      (label_write),
    .write_mask (4'b1111),
    .address    (label_address),
    .write_data (label_write_data),
    .read_data  (label_read_data)
  );

  // Merge table and counts
  logic       merge_clear;
  logic       item_valid;
  logic [2:0] item_compartment;
  logic       overflow;
  logic [3:0][7:0] counts;

  assign merge_clear = start || abort;

  xip2_merge_table u_merge_table (
    .clk               (clk),
    .gated_clk         (merge_clk),
    .rst_n             (rst_n),
    .clear             (merge_clear),
    .pass_start        (pass_start),
    .clock_enable      (merge_enable),
    .op_valid          (op_valid),
    .op_above          (op_above),
    .op_right_ok       (op_right_ok),
    .op_below_ok       (op_below_ok),
    .op_set_open       (op_set_open),
    .op_row_end        (op_row_end),
    .op_distance       (op_distance),
    .op_right_distance (op_right_distance),
    .op_other_distance (op_other_distance),
    .op_other_label    (op_other_label),
    .op_compartment    (op_compartment),
    .label             (merge_label),
    .resolve_start     (sweep_done),
    .margin            (recipe.margin),
    .rule_enable       (recipe.rule_enable),
    .resolve_done      (resolve_done),
    .item_valid        (item_valid),
    .item_compartment  (item_compartment),
    .overflow          (overflow)
  );

  xip_lane_count u_lane_count (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (start),
    .item_valid       (item_valid),
    .item_compartment (item_compartment),
    .counts           (counts)
  );

  // Result
  assign result.sequence_number = sequence_number;
  assign result.overflow = overflow;
  assign result.tray_missing = !tray_found;
  assign result.rule_enable = recipe.rule_enable;
  assign result.sums = sums;
  assign result.counts = counts;

endmodule
