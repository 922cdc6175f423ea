// Forward chamfer pass (3-4 weights) on the bin stream.
// Each bin's F comes from its left neighbor and three neighbors of the row
// above, which a 64-entry shift register of flops holds, so the band SRAM is
// only written. The write waits in a holding register while the band pass has
// the port, and a row counts as done once its column 63 write has gone out.
module xip_chamfer_forward (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        bin_valid,
  input  logic        bin_foreground,
  input  logic [6:0]  bin_row,
  input  logic [5:0]  bin_column,
  input  logic        bin_last_row,
  output logic        write_request,
  output logic [8:0]  write_address,
  output logic [3:0]  write_mask,
  output logic [31:0] write_data,
  input  logic        write_grant,
  output logic        row_done,
  output logic [6:0]  row_done_row,
  output logic        row_done_last
);

  logic [63:0][7:0] row_buffer;
  logic [7:0]       up_left_distance;

  logic [7:0] left;
  logic [7:0] up_left;
  logic [7:0] up;
  logic [7:0] up_right;
  logic [7:0] distance;

  function automatic logic [7:0] add_saturated(input logic [7:0] value, input logic [2:0] weight);
    logic [8:0] total;
    total = {1'b0, value} + {6'd0, weight};
    add_saturated = total[8] ? 8'hFF : total[7:0];
  endfunction

  function automatic logic [7:0] minimum(input logic [7:0] a, input logic [7:0] b);
    minimum = (a < b) ? a : b;
  endfunction

  // Neighbors, outside the lane and above the pack as 0
  assign left = (bin_column == 6'd0) ? 8'd0 : row_buffer[63];
  assign up_left = (bin_column == 6'd0 || bin_row == 7'd0) ? 8'd0 : up_left_distance;
  assign up = (bin_row == 7'd0) ? 8'd0 : row_buffer[0];
  assign up_right = (bin_column == 6'd63 || bin_row == 7'd0) ? 8'd0 : row_buffer[1];

  assign distance = bin_foreground
    ? minimum(minimum(add_saturated(left, 3'd3), add_saturated(up_left, 3'd4)),
              minimum(add_saturated(up, 3'd3), add_saturated(up_right, 3'd4)))
    : 8'd0;

  // Row buffer
  always_ff @(posedge gated_clk) begin
    if (bin_valid) begin
      up_left_distance <= row_buffer[0];
      row_buffer <= {distance, row_buffer[63:1]};
    end
  end

  // Holding register
  logic       held_valid;
  logic [6:0] held_row;
  logic [5:0] held_column;
  logic       held_last_row;
  logic [7:0] held_distance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (clear) begin
      held_valid <= 1'b0;
    end else if (bin_valid) begin
      held_valid <= 1'b1;
    end else if (write_grant) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      held_row <= bin_row;
      held_column <= bin_column;
      held_last_row <= bin_last_row;
      held_distance <= distance;
    end
  end

  assign write_request = held_valid;
  assign write_address = {held_row[4:0], held_column[5:2]};
  assign write_mask = 4'b0001 << held_column[1:0];
  assign write_data = {4{held_distance}};

  // Row completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_done <= 1'b0;
    end else begin
      row_done <= held_valid && write_grant && held_column == 6'd63 && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid && write_grant) begin
      row_done_row <= held_row;
      row_done_last <= held_last_row;
    end
  end

endmodule
