// Formal models of the two SRAM macros, port 0 only, on the rising edge
// The kit's simulation model takes its inputs at the rising edge, writes or
// reads at the falling edge after it, and shows x on dout0 from the next
// rising edge until the next read. Every wrapper captures dout0 only at the
// second rising edge after a read request, where both give the word read, and
// one port can't write between the two. This model therefore reads and
// writes at the rising edge that takes the inputs and holds dout0 until the
// next read. Port 1 is tied off in every wrapper and has no model.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [0:511];

  always_ff @(posedge clk0) begin
    if (!csb0 && !web0) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0[b]) begin
          memory[addr0][8 * b +: 8] <= din0[8 * b +: 8];
        end
      end
    end
    if (!csb0 && web0) begin
      dout0 <= memory[addr0];
    end
  end

  assign dout1 = '0;

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [0:255];

  always_ff @(posedge clk0) begin
    if (!csb0 && !web0) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0[b]) begin
          memory[addr0][8 * b +: 8] <= din0[8 * b +: 8];
        end
      end
    end
    if (!csb0 && web0) begin
      dout0 <= memory[addr0];
    end
  end

  assign dout1 = '0;

endmodule
