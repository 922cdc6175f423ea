// Tray corner search and bin to compartment mapping for the stream and the band pass
module xip_tray_map (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             bin_valid,
  input  logic [17:0]      bin_sum,
  input  logic [6:0]       bin_row,
  input  logic [5:0]       bin_column,
  input  logic [17:0]      tray_threshold,
  input  logic [3:0][7:0]  top,
  input  logic [3:0][7:0]  left,
  input  logic [3:0][7:0]  height,
  input  logic [3:0][7:0]  width,
  input  logic [6:0]       stream_row,
  input  logic [5:0]       stream_column,
  output logic [2:0]       stream_compartment,
  input  logic [6:0]       pass_row,
  input  logic [5:0]       pass_column,
  output logic [2:0]       pass_compartment,
  output logic             tray_found
);

  logic [1:0] corner_row;
  logic [5:0] corner_column;

  // Corner search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tray_found <= 1'b0;
      corner_row <= '0;
      corner_column <= '0;
    end else if (start) begin
      tray_found <= 1'b0;
    end else if (bin_valid && !tray_found && bin_row < 7'd4 && bin_sum >= tray_threshold) begin
      tray_found <= 1'b1;
      corner_row <= bin_row[1:0];
      corner_column <= bin_column;
    end
  end

  // Mapping
  function automatic logic [2:0] compartment_of(
    input logic [6:0]      row,
    input logic [5:0]      column,
    input logic            found,
    input logic [1:0]      origin_row,
    input logic [5:0]      origin_column,
    input logic [3:0][7:0] rect_top,
    input logic [3:0][7:0] rect_left,
    input logic [3:0][7:0] rect_height,
    input logic [3:0][7:0] rect_width
  );
    logic [7:0] row_offset;
    logic [6:0] column_offset;
    logic [8:0] row_inside;
    logic [8:0] column_inside;
    logic [3:0] hit;
    row_offset = {1'b0, row} - {6'd0, origin_row};
    column_offset = {1'b0, column} - {1'b0, origin_column};
    for (int i = 0; i < 4; i++) begin
      row_inside = {1'b0, row_offset} - {1'b0, rect_top[i]};
      column_inside = {2'b0, column_offset} - {1'b0, rect_left[i]};
      hit[i] = found
        && !row_offset[7] && !column_offset[6]
        && !row_inside[8] && row_inside[7:0] < rect_height[i]
        && !column_inside[8] && column_inside[7:0] < rect_width[i];
    end
    if (hit[0]) begin
      compartment_of = 3'd0;
    end else if (hit[1]) begin
      compartment_of = 3'd1;
    end else if (hit[2]) begin
      compartment_of = 3'd2;
    end else if (hit[3]) begin
      compartment_of = 3'd3;
    end else begin
      compartment_of = 3'd4;
    end
  endfunction

  assign stream_compartment = compartment_of(stream_row, stream_column, tray_found,
    corner_row, corner_column, top, left, height, width);
  assign pass_compartment = compartment_of(pass_row, pass_column, tray_found,
    corner_row, corner_column, top, left, height, width);

endmodule
