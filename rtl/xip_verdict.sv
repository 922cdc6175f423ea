// Masses, checks and result records
//
// We take one lane's finished pack at a time, lowest lane first, and weigh
// its four compartments on one shift-and-add multiplier, one coefficient bit
// a cycle. The checked record goes into the lane's output slot, and error
// records from the intake wait in a pending slot until the lane is idle. The
// lowest full slot is moved into a four-beat output register and sent.
module xip_verdict
  import xip_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [3:0]         lane_idle,
  input  logic [3:0]         result_valid,
  input  lane_result_t [3:0] result,
  output logic [3:0]         result_done,
  input  recipe_t [3:0]      recipe,

  input  logic [3:0]         error_valid,
  input  logic [3:0][1:0]    error_code,
  input  logic [3:0][7:0]    error_sequence,

  output logic [31:0]        res_tdata,
  output logic               res_tvalid,
  output logic               res_tlast,
  input  logic               res_tready,

  output logic [3:0][7:0]    lost_records
);

  // Record without its lane and its zero low byte
  typedef struct packed {
    logic [21:0]      head;
    logic [31:0]      counts;
    logic [3:0][15:0] masses;
  } slot_record_t;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_LOAD = 3'd1;
  localparam logic [2:0] STATE_MULTIPLY = 3'd2;
  localparam logic [2:0] STATE_SATURATE = 3'd3;
  localparam logic [2:0] STATE_CHECK = 3'd4;
  localparam logic [2:0] STATE_PLACE = 3'd5;

  logic                verdict_clk;
  logic                verdict_enable;

  logic [2:0]          state;
  logic [1:0]          lane_taken;
  logic [1:0]          compartment;
  logic [3:0]          step;
  logic [3:0]          candidates;
  logic [1:0]          lowest_candidate;

  logic [1:0]          operand_compartment;
  logic [31:0]         operand_sum;
  logic [15:0]         operand_coefficient;
  logic [31:0]         multiplicand;
  logic [47:0]         product;
  logic [32:0]         product_high;
  logic [47:0]         product_step;
  logic [31:0]         product_final;
  logic                mass_write;
  logic [1:0]          mass_index;
  logic [3:0][15:0]    mass;

  lane_result_t        taken_result;
  recipe_t             taken_recipe;
  logic [3:0]          mass_passed;
  logic [3:0]          count_passed;
  logic [3:0]          mass_checked;
  logic [3:0]          count_checked;
  logic                pack_passed;
  slot_record_t        checked_record;

  logic [3:0]          place_result;
  logic [3:0]          slot_full;
  slot_record_t [3:0]  slot;
  logic [3:0]          pending_full;
  logic [3:0]          pending_released;
  logic [3:0][1:0]     pending_code;
  logic [3:0][7:0]     pending_sequence;
  logic [3:0]          unload;
  logic [3:0]          slot_available;
  logic [3:0]          move;
  logic [3:0][1:0]     lost_increment;
  logic [3:0][8:0]     lost_total;

  logic                output_load;
  logic [1:0]          output_lane;
  logic [3:0][31:0]    output_beats;
  logic [1:0]          output_count;

  // Clock gate
  assign verdict_enable = (state != STATE_IDLE) | (|result_valid) | (|result_done) | (|error_valid) | (|pending_full) | (|slot_full) | res_tvalid;

  xip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (verdict_enable),
    .test_enable (scan_en),
    .gated_clk   (verdict_clk)
  );

  // Lane choice
  assign candidates = result_valid & ~result_done;

  always_comb begin
    lowest_candidate = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (candidates[k]) begin
        lowest_candidate = k[1:0];
      end
    end
  end

  // Sequencing
  always_ff @(posedge verdict_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      lane_taken <= '0;
      compartment <= '0;
      step <= '0;
      result_done <= '0;
    end else begin
      result_done <= '0;
      case (state)
        STATE_IDLE: begin
          if (|candidates) begin
            lane_taken <= lowest_candidate;
            compartment <= '0;
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          step <= '0;
          state <= STATE_MULTIPLY;
        end
        STATE_MULTIPLY: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            compartment <= compartment + 2'd1;
            if (compartment == 2'd3) begin
              state <= STATE_SATURATE;
            end
          end
        end
        STATE_SATURATE: begin
          state <= STATE_CHECK;
        end
        STATE_CHECK: begin
          state <= STATE_PLACE;
        end
        default: begin
          result_done[lane_taken] <= 1'b1;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Operands
  // The next compartment's operands load in its predecessor's last step, so
  // each compartment takes exactly 16 cycles.
  assign operand_compartment = (state == STATE_LOAD) ? compartment : compartment + 2'd1;
  assign taken_result = result[lane_taken];
  assign taken_recipe = recipe[lane_taken];
  assign operand_sum = taken_result.sums[operand_compartment];
  assign operand_coefficient = taken_recipe.coefficient[operand_compartment];

  // Shift-and-add multiplier
  always_comb begin
    if (product[0]) begin
      product_high = {1'b0, product[47:16]} + {1'b0, multiplicand};
    end else begin
      product_high = {1'b0, product[47:16]};
    end
    product_step = {product_high, product[15:1]};
  end

  always_ff @(posedge verdict_clk) begin
    if ((state == STATE_LOAD) | ((state == STATE_MULTIPLY) & (step == 4'd15))) begin
      multiplicand <= operand_sum;
      product <= {32'b0, operand_coefficient};
    end else if (state == STATE_MULTIPLY) begin
      product <= product_step;
    end
  end

  // Masses
  // A finished product is saturated one cycle later, to keep the limit
  // compare off the end of the adder.
  always_ff @(posedge verdict_clk or negedge rst_n) begin
    if (!rst_n) begin
      mass_write <= 1'b0;
      mass_index <= '0;
    end else begin
      mass_write <= (state == STATE_MULTIPLY) & (step == 4'd15);
      mass_index <= compartment;
    end
  end

  always_ff @(posedge verdict_clk) begin
    if ((state == STATE_MULTIPLY) & (step == 4'd15)) begin
      product_final <= product_step[47:16];
    end
  end

  always_ff @(posedge verdict_clk) begin
    if (mass_write) begin
      mass[mass_index] <= (|product_final[31:16]) ? 16'hFFFF : product_final[15:0];
    end
  end

  // Checks
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mass_passed[i] = (mass[i] >= taken_recipe.mass_min[i]) & (mass[i] <= taken_recipe.mass_max[i]);
      count_passed[i] = (taken_result.counts[i] == taken_recipe.expected_count[i]);
    end
  end

  always_ff @(posedge verdict_clk) begin
    if (state == STATE_CHECK) begin
      mass_checked <= mass_passed;
      count_checked <= count_passed;
    end
  end

  always_comb begin
    pack_passed = ~taken_result.overflow & ~taken_result.tray_missing & (&mass_checked) & (&count_checked);
    checked_record.head = {taken_result.sequence_number, pack_passed, ERROR_NONE, taken_result.overflow, taken_result.tray_missing, taken_result.rule_enable, mass_checked, count_checked};
    checked_record.counts = taken_result.counts;
    checked_record.masses = mass;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      place_result[k] = (state == STATE_PLACE) & (lane_taken == k[1:0]);
    end
  end

  // Slot moves and losses
  // A pending error is released once its lane has been idle, and then waits
  // for a free output slot. If the lane's next record is placed first, the
  // error is moved in ahead of it and lost there, so that no record of the
  // lane ever leaves after a later one.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_available[k] = ~slot_full[k] | unload[k];
      move[k] = pending_full[k] & (lane_idle[k] | pending_released[k]) & (slot_available[k] | place_result[k]);
      lost_increment[k] = {1'b0, slot_full[k] & ~unload[k] & (place_result[k] | move[k])}
                        + {1'b0, place_result[k] & move[k]}
                        + {1'b0, error_valid[k] & pending_full[k] & ~move[k]};
      lost_total[k] = {1'b0, lost_records[k]} + {7'b0, lost_increment[k]};
    end
  end

  always_ff @(posedge verdict_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      pending_full <= '0;
      pending_released <= '0;
      lost_records <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        slot_full[k] <= (slot_full[k] & ~unload[k]) | place_result[k] | move[k];
        pending_full[k] <= error_valid[k] | (pending_full[k] & ~move[k]);
        if (error_valid[k]) begin
          pending_released[k] <= lane_idle[k];
        end else begin
          pending_released[k] <= pending_full[k] & ~move[k] & (pending_released[k] | lane_idle[k]);
        end
        if (lost_total[k][8]) begin
          lost_records[k] <= 8'hFF;
        end else begin
          lost_records[k] <= lost_total[k][7:0];
        end
      end
    end
  end

  always_ff @(posedge verdict_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (place_result[k]) begin
        slot[k] <= checked_record;
      end else if (move[k]) begin
        slot[k] <= '{head: {pending_sequence[k], 1'b0, pending_code[k], 11'b0}, counts: '0, masses: '0};
      end
      if (error_valid[k]) begin
        pending_code[k] <= error_code[k];
        pending_sequence[k] <= error_sequence[k];
      end
    end
  end

  // Output register
  // A new record loads only into an empty output register. The bubble after
  // every record keeps res_tready off the slot and loss logic, because
  // res_tready arrives late in the cycle.
  assign output_load = ~res_tvalid & (|slot_full);

  always_comb begin
    output_lane = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (slot_full[k]) begin
        output_lane = k[1:0];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      unload[k] = output_load & (output_lane == k[1:0]);
    end
  end

  always_ff @(posedge verdict_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
      output_count <= '0;
      output_beats <= '0;
    end else if (output_load) begin
      res_tvalid <= 1'b1;
      res_tlast <= 1'b0;
      output_count <= '0;
      output_beats[0] <= {output_lane, slot[output_lane].head, 8'b0};
      output_beats[1] <= slot[output_lane].counts;
      output_beats[2] <= slot[output_lane].masses[1:0];
      output_beats[3] <= slot[output_lane].masses[3:2];
    end else if (res_tvalid & res_tready) begin
      res_tvalid <= ~res_tlast;
      res_tlast <= (output_count == 2'd2);
      output_count <= output_count + 2'd1;
      output_beats[0] <= output_beats[1];
      output_beats[1] <= output_beats[2];
      output_beats[2] <= output_beats[3];
    end
  end

  assign res_tdata = output_beats[0];

endmodule
