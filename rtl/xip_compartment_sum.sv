// Four 32-bit compartment accumulators
module xip_compartment_sum (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             add_valid,
  input  logic [2:0]       compartment,
  input  logic [17:0]      bin_sum,
  output logic [3:0][31:0] sums
);

  logic [31:0] selected;
  logic [31:0] total;

  assign selected = sums[compartment[1:0]];
  assign total = selected + {14'd0, bin_sum};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums <= '0;
    end else if (clear) begin
      sums <= '0;
    end else if (add_valid && !compartment[2]) begin
      sums[compartment[1:0]] <= total;
    end
  end

endmodule
