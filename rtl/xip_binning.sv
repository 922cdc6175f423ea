// Eight-by-eight bin sums for the four lanes
//
// Each beat's two pixels are added into the sum of the bin that the beat
// belongs to. After a bin's fourth beat, its sum over the line is written to
// the SRAM on a row's first line, or added to the word read there at the
// bin's first beat on the other lines. On a row's emit line the total goes
// out on the bin bus instead, three cycles after the fourth beat.
module xip_binning
  import xip_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            beat_valid,
  input  logic [23:0]     beat_data,
  input  logic [9:0]      beat_index,
  input  logic [3:0]      lane_accumulate,
  input  logic [3:0]      lane_row_first_line,
  input  logic [3:0]      lane_row_emit,
  input  logic [3:0]      lane_last_row,
  input  logic [3:0][6:0] lane_row,

  output logic [3:0]      bin_valid,
  output logic [17:0]     bin_sum,
  output logic [5:0]      bin_column,
  output logic [6:0]      bin_row,
  output logic            bin_last_row
);

  logic        binning_clk;
  logic        binning_enable;

  logic [1:0]  beat_lane;
  logic        beat_accumulate;
  logic        read_request;
  logic [12:0] pixel_pair;

  logic        pair_valid;
  logic [12:0] pair_sum;
  logic [1:0]  pair_beat;
  logic [7:0]  pair_address;
  logic        pair_first_line;
  logic        pair_emit;
  logic        pair_last_row;
  logic [6:0]  pair_row;

  logic [14:0] line_sum;
  logic [14:0] partial_sum;

  logic        bin_ready;
  logic [14:0] bin_line_sum;
  logic [7:0]  bin_address;
  logic        bin_first_line;
  logic        bin_emit;
  logic        bin_last;
  logic [6:0]  bin_row_number;

  logic [31:0] read_data;
  logic [17:0] bin_total;

  logic        write_pending;
  logic [7:0]  write_address;
  logic [17:0] write_data;

  logic        sram_select;
  logic [7:0]  sram_address;

  // Clock gate
  assign binning_enable = beat_valid | pair_valid | bin_ready | write_pending | (|bin_valid);

  xip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (binning_enable),
    .test_enable (scan_en),
    .gated_clk   (binning_clk)
  );

  // Beat
  assign beat_lane = beat_index[9:8];
  assign beat_accumulate = beat_valid & lane_accumulate[beat_lane];
  assign read_request = beat_accumulate & (beat_index[1:0] == 2'd0) & ~lane_row_first_line[beat_lane];
  assign pixel_pair = {1'b0, beat_data[11:0]} + {1'b0, beat_data[23:12]};

  always_ff @(posedge binning_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= beat_accumulate;
    end
  end

  always_ff @(posedge binning_clk) begin
    if (beat_accumulate) begin
      pair_sum <= pixel_pair;
      pair_beat <= beat_index[1:0];
      pair_address <= beat_index[9:2];
      pair_first_line <= lane_row_first_line[beat_lane];
      pair_emit <= lane_row_emit[beat_lane];
      pair_last_row <= lane_last_row[beat_lane];
      pair_row <= lane_row[beat_lane];
    end
  end

  // Line sum of a bin
  always_comb begin
    if (pair_beat == 2'd0) begin
      line_sum = {2'b0, pair_sum};
    end else begin
      line_sum = partial_sum + {2'b0, pair_sum};
    end
  end

  always_ff @(posedge binning_clk) begin
    if (pair_valid) begin
      partial_sum <= line_sum;
    end
  end

  always_ff @(posedge binning_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_ready <= 1'b0;
    end else begin
      bin_ready <= pair_valid & (pair_beat == 2'd3);
    end
  end

  always_ff @(posedge binning_clk) begin
    if (pair_valid & (pair_beat == 2'd3)) begin
      bin_line_sum <= line_sum;
      bin_address <= pair_address;
      bin_first_line <= pair_first_line;
      bin_emit <= pair_emit;
      bin_last <= pair_last_row;
      bin_row_number <= pair_row;
    end
  end

  // Row total
  // The word read at the bin's first beat is still held here, because the
  // next read can only be issued at the next bin's first beat.
  always_comb begin
    if (bin_first_line) begin
      bin_total = {3'b0, bin_line_sum};
    end else begin
      bin_total = read_data[17:0] + {3'b0, bin_line_sum};
    end
  end

  // Bin bus
  always_ff @(posedge binning_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= '0;
      bin_sum <= '0;
      bin_column <= '0;
      bin_row <= '0;
      bin_last_row <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bin_valid[k] <= bin_ready & bin_emit & (bin_address[7:6] == k[1:0]);
      end
      if (bin_ready & bin_emit) begin
        bin_sum <= bin_total;
        bin_column <= bin_address[5:0];
        bin_row <= bin_row_number;
        bin_last_row <= bin_last;
      end
    end
  end

  // Write holding
  // Reads come at least four cycles apart, so a write waits at most one
  // cycle and is always done before the next bin's write arrives.
  always_ff @(posedge binning_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (bin_ready & ~bin_emit) begin
      write_pending <= 1'b1;
    end else if (~read_request) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge binning_clk) begin
    if (bin_ready & ~bin_emit) begin
      write_address <= bin_address;
      write_data <= bin_total;
    end
  end

  // Partial sum SRAM
  assign sram_select = read_request | write_pending;
  assign sram_address = read_request ? beat_index[9:2] : write_address;

  xip_sram_256x32 u_sram (
    .clk        (clk),
    .select     (sram_select),
    .write      (~read_request),
    .write_mask (4'hF),
    .address    (sram_address),
    .write_data ({14'b0, write_data}),
    .read_data  (read_data)
  );

endmodule
