// 256x32 SRAM with port 1 tied off and a read capture register
module xip_sram_256x32 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [3:0]  write_mask,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;
  logic        read_taken;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~select),
    .web0   (~write),
    .wmask0 (write_mask),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  ()
  );

  always_ff @(posedge clk) begin
    read_taken <= select & ~write;
  end

  // dout0 is valid only after the falling edge that follows a read, so it is
  // captured with no logic in front and held until the next read
  always_ff @(posedge clk) begin
    if (read_taken) begin
      read_data <= macro_read_data;
    end
  end

endmodule
