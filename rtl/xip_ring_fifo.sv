// Eight-entry forwarding FIFO of the ring node
module xip_ring_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [8:0] push_data,
  input  logic       pop,
  output logic [8:0] pop_data,
  output logic       empty
);

  logic [8:0] entry [8];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;

  assign empty = write_pointer == read_pointer;
  assign pop_data = entry[read_pointer[2:0]];

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop && !empty) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer[2:0]] <= push_data;
    end
  end

endmodule
