// Four 32-bit compartment accumulators, adding one cycle after the select
module xip_compartment_sum (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             add_valid,
  input  logic [2:0]       compartment,
  input  logic [17:0]      bin_sum,
  output logic [3:0][31:0] sums
);

  // Select
  logic        add_pending;
  logic [1:0]  add_index;
  logic [31:0] add_base;
  logic [17:0] add_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_pending <= 1'b0;
    end else begin
      add_pending <= add_valid && !compartment[2] && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid) begin
      add_index <= compartment[1:0];
      add_base <= sums[compartment[1:0]];
      add_value <= bin_sum;
    end
  end

  // Add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums <= '0;
    end else if (clear) begin
      sums <= '0;
    end else if (add_pending) begin
      sums[add_index] <= add_base + {14'd0, add_value};
    end
  end

endmodule
