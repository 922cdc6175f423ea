// Backward chamfer sweep of one pass, and the bin stream that labels it.
// The sweep runs from the bottom row up and from column 63 down to 0, one bin
// a cycle, or two on the top row when there is a row above, whose contact
// takes the second cycle. Words are read three cycles ahead of the distance
// stage, D of the row below sits in a 64-entry shift register, and the
// merge table gets each labeled bin two cycles after its distance.
module xip2_band_pass (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        pass_start,
  input  logic [6:0]  pass_top,
  input  logic [6:0]  pass_bottom,
  input  logic        pass_periodic,
  output logic        busy,
  output logic        sweep_done,
  output logic [15:0] sweep_cycles,

  output logic        band_select,
  output logic        band_write,
  output logic [3:0]  band_mask,
  output logic [8:0]  band_address,
  output logic [31:0] band_write_data,
  input  logic [31:0] band_read_data,

  output logic        label_select,
  output logic        label_write,
  output logic [8:0]  label_address,
  output logic [31:0] label_write_data,
  input  logic [31:0] label_read_data,

  output logic [6:0]  query_row,
  output logic [5:0]  query_column,
  input  logic [2:0]  query_compartment,

  output logic        op_valid,
  output logic        op_above,
  output logic        op_right_ok,
  output logic        op_below_ok,
  output logic        op_set_open,
  output logic        op_row_end,
  output logic [7:0]  op_distance,
  output logic [7:0]  op_right_distance,
  output logic [7:0]  op_other_distance,
  output logic [7:0]  op_other_label,
  output logic [2:0]  op_compartment,
  input  logic [7:0]  merge_label
);

  // Pass parameters
  logic [6:0] top_row;
  logic [6:0] bottom_row;
  logic [6:0] label_bottom;
  logic       periodic;
  logic [6:0] above_row;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      top_row <= pass_top;
      bottom_row <= pass_bottom;
      label_bottom <= pass_periodic ? pass_top + 7'd15 : pass_bottom;
      periodic <= pass_periodic;
    end
  end

  assign above_row = top_row - 7'd1;

  // Sweep position
  logic       s0_active;
  logic [6:0] s0_row;
  logic [5:0] s0_column;
  logic       s0_phase;
  logic       s0_double;
  logic       s0_last;

  assign s0_double = s0_row == top_row && top_row != 7'd0;
  assign s0_last = s0_row == top_row && s0_column == 6'd0 && (s0_phase || !s0_double);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_active <= 1'b0;
      s0_row <= '0;
      s0_column <= '0;
      s0_phase <= 1'b0;
    end else if (abort) begin
      s0_active <= 1'b0;
    end else if (pass_start) begin
      s0_active <= 1'b1;
      s0_row <= pass_bottom;
      s0_column <= 6'd63;
      s0_phase <= 1'b0;
    end else if (s0_active) begin
      if (s0_double && !s0_phase) begin
        s0_phase <= 1'b1;
      end else begin
        s0_phase <= 1'b0;
        s0_column <= s0_column - 6'd1;
        if (s0_column == 6'd0) begin
          s0_row <= s0_row - 7'd1;
        end
        if (s0_last) begin
          s0_active <= 1'b0;
        end
      end
    end
  end

  // Reads for the distance stage
  logic s0_word_start;
  logic s0_labeled;
  logic s0_below_labeled;
  logic read_distance;
  logic read_above_distance;
  logic read_below_label;
  logic read_above_label;

  assign s0_word_start = s0_active && s0_column[1:0] == 2'd3;
  assign s0_labeled = s0_row <= label_bottom;
  assign s0_below_labeled = s0_row < label_bottom;
  assign read_distance = s0_word_start && !s0_phase;
  assign read_above_distance = s0_word_start && s0_double && s0_phase;
  assign read_below_label = s0_word_start && !s0_phase && s0_below_labeled;
  assign read_above_label = s0_word_start && s0_double && s0_phase;

  // Stage tags
  typedef struct packed {
    logic       valid;
    logic [6:0] row;
    logic [5:0] column;
    logic       phase;
    logic       bottom;
    logic       labeled;
    logic       below_labeled;
    logic       writeback;
  } tag_t;

  tag_t s0_tag;
  tag_t s1_tag;
  tag_t s2_tag;
  tag_t s3_tag;
  tag_t s4_tag;
  tag_t s5_tag;
  tag_t s6_tag;
  logic [1:0] s1_band_read;
  logic [1:0] s2_band_read;
  logic [1:0] s1_label_read;
  logic [1:0] s2_label_read;

  assign s0_tag.valid = s0_active;
  assign s0_tag.row = s0_row;
  assign s0_tag.column = s0_column;
  assign s0_tag.phase = s0_phase;
  assign s0_tag.bottom = s0_row == bottom_row;
  assign s0_tag.labeled = s0_labeled;
  assign s0_tag.below_labeled = s0_below_labeled;
  assign s0_tag.writeback = periodic && s0_row == label_bottom;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_tag <= '0;
      s2_tag <= '0;
      s3_tag <= '0;
      s4_tag <= '0;
      s5_tag <= '0;
      s6_tag <= '0;
      s1_band_read <= '0;
      s2_band_read <= '0;
      s1_label_read <= '0;
      s2_label_read <= '0;
    end else if (abort) begin
      s1_tag.valid <= 1'b0;
      s2_tag.valid <= 1'b0;
      s3_tag.valid <= 1'b0;
      s4_tag.valid <= 1'b0;
      s5_tag.valid <= 1'b0;
      s6_tag.valid <= 1'b0;
      s1_band_read <= '0;
      s2_band_read <= '0;
      s1_label_read <= '0;
      s2_label_read <= '0;
    end else begin
      s1_tag <= s0_tag;
      s2_tag <= s1_tag;
      s3_tag <= s2_tag;
      s4_tag <= s3_tag;
      s5_tag <= s4_tag;
      s6_tag <= s5_tag;
      s1_band_read <= {read_above_distance, read_distance};
      s2_band_read <= s1_band_read;
      s1_label_read <= {read_above_label, read_below_label};
      s2_label_read <= s1_label_read;
    end
  end

  // Word capture
  logic [31:0] distance_word;
  logic [31:0] above_distance_word;
  logic [31:0] below_label_word;
  logic [31:0] above_label_word;

  always_ff @(posedge gated_clk) begin
    if (s2_band_read[0]) begin
      distance_word <= band_read_data;
    end
    if (s2_band_read[1]) begin
      above_distance_word <= band_read_data;
    end
    if (s2_label_read[0]) begin
      below_label_word <= label_read_data;
    end
    if (s2_label_read[1]) begin
      above_label_word <= label_read_data;
    end
  end

  // Distance stage
  logic [63:0][7:0] below_distances;
  logic [7:0]       below_right_distance;

  function automatic logic [7:0] add_saturated(input logic [7:0] value, input logic [2:0] weight);
    logic [8:0] total;
    total = {1'b0, value} + {6'd0, weight};
    add_saturated = total[8] ? 8'hFF : total[7:0];
  endfunction

  function automatic logic [7:0] minimum(input logic [7:0] a, input logic [7:0] b);
    minimum = (a < b) ? a : b;
  endfunction

  logic       s3_bin;
  logic [1:0] s3_byte;
  logic [7:0] forward_distance;
  logic [7:0] right;
  logic [7:0] below_right;
  logic [7:0] below;
  logic [7:0] below_left;
  logic [7:0] fill;
  logic [7:0] distance;
  logic [7:0] below_term;
  logic [7:0] below_distance;

  assign s3_bin = s3_tag.valid && !s3_tag.phase;
  assign fill = periodic ? 8'hFF : 8'd0;

  // The three terms from the row below are taken one stage early. The row
  // buffer then still holds the bin in the distance stage, unless that bin is
  // a second cycle of the top row, which does not shift.
  always_comb begin
    if (s3_bin) begin
      below_right = below_distances[0];
      below = below_distances[1];
      below_left = below_distances[2];
    end else begin
      below_right = below_right_distance;
      below = below_distances[0];
      below_left = below_distances[1];
    end
    if (s2_tag.bottom) begin
      below_right = fill;
      below = fill;
      below_left = fill;
    end
    if (s2_tag.column == 6'd63) begin
      below_right = 8'd0;
    end
    if (s2_tag.column == 6'd0) begin
      below_left = 8'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s2_tag.valid && !s2_tag.phase) begin
      below_term <= minimum(minimum(add_saturated(below_right, 3'd4), add_saturated(below, 3'd3)),
        add_saturated(below_left, 3'd4));
      below_distance <= below;
    end
  end

  assign s3_byte = s3_tag.column[1:0];
  assign forward_distance = distance_word[8 * s3_byte +: 8];
  assign right = (s3_tag.column == 6'd63) ? 8'd0 : below_distances[63];
  assign distance = minimum(minimum(forward_distance, add_saturated(right, 3'd3)), below_term);

  always_ff @(posedge gated_clk) begin
    if (s3_bin) begin
      below_right_distance <= below_distances[0];
      below_distances <= {distance, below_distances[63:1]};
    end
  end

  // Merge table operation, registered so that the merge table's own
  // compares start from flops
  assign query_row = s3_tag.row;
  assign query_column = s3_tag.column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= s3_tag.valid && s3_tag.labeled && !abort;
    end
  end

  always_ff @(posedge gated_clk) begin
    op_above <= s3_tag.phase;
    op_right_ok <= s3_tag.column != 6'd63;
    op_below_ok <= s3_tag.phase || s3_tag.below_labeled;
    op_set_open <= s3_tag.writeback;
    // Last bin of a labeled row but the top one, where the merge table loads
    // a fold round
    op_row_end <= !s3_tag.phase && s3_tag.column == 6'd0 && s3_tag.row != top_row;
    op_distance <= s3_tag.phase ? below_distances[63] : distance;
    op_right_distance <= right;
    op_other_distance <= s3_tag.phase ? above_distance_word[8 * s3_byte +: 8] : below_distance;
    op_other_label <= s3_tag.phase ? above_label_word[8 * s3_byte +: 8] : below_label_word[8 * s3_byte +: 8];
    op_compartment <= query_compartment;
  end

  // Distance write-back of the bottom labeled row
  logic [3:1][7:0] writeback_bytes;
  logic            writeback_pending;
  logic [8:0]      writeback_address;

  always_ff @(posedge gated_clk) begin
    if (s3_bin && s3_tag.writeback) begin
      if (s3_byte != 2'd0) begin
        writeback_bytes[s3_byte] <= distance;
      end
      writeback_address <= {s3_tag.row[4:0], s3_tag.column[5:2]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_pending <= 1'b0;
    end else begin
      writeback_pending <= s3_bin && s3_tag.writeback && s3_byte == 2'd0 && !abort;
    end
  end

  // Label write of labeled rows
  logic [1:0]      s6_byte;
  logic [3:1][7:0] label_bytes;
  logic [31:0]     label_word;
  logic [8:0]      label_word_address;
  logic            label_pending;
  logic            label_read;

  assign s6_byte = s6_tag.column[1:0];
  assign label_read = read_below_label || read_above_label;

  always_ff @(posedge gated_clk) begin
    if (s6_tag.valid && s6_tag.labeled && !s6_tag.phase) begin
      if (s6_byte != 2'd0) begin
        label_bytes[s6_byte] <= merge_label;
      end else begin
        label_word <= {label_bytes[3], label_bytes[2], label_bytes[1], merge_label};
        label_word_address <= {s6_tag.row[4:0], s6_tag.column[5:2]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_pending <= 1'b0;
    end else if (abort) begin
      label_pending <= 1'b0;
    end else if (s6_tag.valid && s6_tag.labeled && !s6_tag.phase && s6_byte == 2'd0) begin
      label_pending <= 1'b1;
    end else if (!label_read) begin
      label_pending <= 1'b0;
    end
  end

  // Band SRAM port
  always_comb begin
    band_select = read_distance || read_above_distance || writeback_pending;
    band_write = writeback_pending;
    band_mask = 4'b1111;
    band_write_data = {writeback_bytes[3], writeback_bytes[2], writeback_bytes[1], below_distances[63]};
    if (writeback_pending) begin
      band_address = writeback_address;
    end else if (read_above_distance) begin
      band_address = {above_row[4:0], s0_column[5:2]};
    end else begin
      band_address = {s0_row[4:0], s0_column[5:2]};
    end
  end

  // Label SRAM port
  always_comb begin
    label_select = label_read || label_pending;
    label_write = !label_read;
    label_write_data = label_word;
    if (read_above_label) begin
      label_address = {above_row[4:0], s0_column[5:2]};
    end else if (read_below_label) begin
      label_address = {s0_row[4:0] + 5'd1, s0_column[5:2]};
    end else begin
      label_address = label_word_address;
    end
  end

  // Pass length and end
  logic pipeline_busy;
  logic update_busy;

  assign update_busy = s0_active || s1_tag.valid || s2_tag.valid || s3_tag.valid || s4_tag.valid || s5_tag.valid;
  assign pipeline_busy = update_busy || s6_tag.valid || label_pending || writeback_pending;
  assign busy = pipeline_busy;

  logic finishing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_cycles <= '0;
      finishing <= 1'b0;
      sweep_done <= 1'b0;
    end else if (abort) begin
      finishing <= 1'b0;
      sweep_done <= 1'b0;
    end else begin
      if (pass_start) begin
        sweep_cycles <= '0;
      end else if (update_busy) begin
        sweep_cycles <= sweep_cycles + 16'd1;
      end
      if (pass_start) begin
        finishing <= 1'b1;
      end else if (finishing && !pipeline_busy) begin
        finishing <= 1'b0;
      end
      sweep_done <= finishing && !pipeline_busy && !pass_start;
    end
  end

endmodule
