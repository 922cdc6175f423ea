// Item counts per compartment, saturating at 255
module xip_lane_count (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            item_valid,
  input  logic [2:0]      item_compartment,
  output logic [3:0][7:0] counts
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts <= '0;
    end else if (clear) begin
      counts <= '0;
    end else if (item_valid && !item_compartment[2] && counts[item_compartment[1:0]] != 8'hFF) begin
      counts[item_compartment[1:0]] <= counts[item_compartment[1:0]] + 8'd1;
    end
  end

endmodule
