// Pixel intake and pack framing
//
// We accept every pixel beat and pass it on one cycle later with its position
// in the line. Each lane frames its packs from the flags on a line's first
// beat, so the line signals of a lane are worked out at that beat and held
// for the rest of the line. Packs close at the last beat of their last line,
// or with an error at a restart, at pack line 1,023 or on a broken line.
module xip_intake
  import xip_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic [23:0]     pix_tdata,
  input  logic            pix_tvalid,
  input  logic            pix_tlast,
  input  logic [7:0]      pix_tuser,
  output logic            pix_tready,

  output logic            beat_valid,
  output logic [23:0]     beat_data,
  output logic [9:0]      beat_index,
  output logic [3:0]      lane_accumulate,
  output logic [3:0]      lane_row_first_line,
  output logic [3:0]      lane_row_emit,
  output logic [3:0]      lane_last_row,
  output logic [3:0][6:0] lane_row,
  output logic [3:0][7:0] lane_sequence,

  output logic [3:0]      pack_abort,
  output logic [3:0]      pack_done,
  output logic [3:0]      error_valid,
  output logic [3:0][1:0] error_code,
  output logic [3:0][7:0] error_sequence
);

  logic            accepted;
  logic [9:0]      beat_count;
  logic            line_first;
  logic            line_final;
  logic            line_broken;

  logic [3:0]      pack_open;
  logic [3:0][9:0] pack_line;

  logic [3:0]      start_flag;
  logic [3:0]      end_flag;
  logic [3:0]      open_line;
  logic [3:0]      last_line;
  logic [3:0][9:0] line_number;
  logic [3:0][7:0] sequence_number;
  logic [3:0]      open_next;
  logic [3:0]      short_pack;
  logic [3:0]      restart_error;
  logic [3:0]      long_error;
  logic [3:0]      framing_close;
  logic [3:0]      short_close;
  logic [3:0]      judged_close;

  // Ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tready <= 1'b0;
    end else begin
      pix_tready <= 1'b1;
    end
  end

  assign accepted = pix_tvalid & pix_tready;

  // Line position
  assign line_first = (beat_count == 10'd0);
  assign line_final = pix_tlast | (beat_count == 10'd1023);
  assign line_broken = pix_tlast ^ (beat_count == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (accepted) begin
      if (line_final) begin
        beat_count <= '0;
      end else begin
        beat_count <= beat_count + 10'd1;
      end
    end
  end

  assign start_flag = pix_tuser[3:0];
  assign end_flag = pix_tuser[7:4];

  // Pack framing per lane
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      restart_error[k] = 1'b0;
      long_error[k] = 1'b0;
      open_line[k] = lane_accumulate[k];
      last_line[k] = lane_last_row[k];
      line_number[k] = pack_line[k];
      sequence_number[k] = lane_sequence[k];

      if (line_first) begin
        restart_error[k] = start_flag[k] & pack_open[k];
        long_error[k] = ~start_flag[k] & pack_open[k] & ~end_flag[k] & (pack_line[k] == 10'd1022);
        open_line[k] = start_flag[k] | (pack_open[k] & ~long_error[k]);
        last_line[k] = open_line[k] & end_flag[k];
        if (start_flag[k]) begin
          line_number[k] = '0;
          sequence_number[k] = lane_sequence[k] + 8'd1;
        end else if (pack_open[k]) begin
          line_number[k] = pack_line[k] + 10'd1;
        end
      end

      short_pack[k] = (line_number[k] < 10'd7);
      framing_close[k] = line_final & open_line[k] & line_broken;
      short_close[k] = line_final & open_line[k] & last_line[k] & ~line_broken & short_pack[k];
      judged_close[k] = line_final & open_line[k] & last_line[k] & ~line_broken & ~short_pack[k];
      open_next[k] = open_line[k] & ~(line_final & (line_broken | last_line[k]));
    end
  end

  // Pack state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_open <= '0;
      pack_line <= '0;
    end else if (accepted) begin
      pack_open <= open_next;
      pack_line <= line_number;
    end
  end

  // The count resets to 255 so that the first start flag numbers its pack 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sequence <= {4{8'hFF}};
    end else if (accepted) begin
      lane_sequence <= sequence_number;
    end
  end

  // Beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_index <= '0;
    end else begin
      beat_valid <= accepted;
      if (accepted) begin
        beat_index <= beat_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      beat_data <= pix_tdata;
    end
  end

  // Line signals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_accumulate <= '0;
      lane_row_first_line <= '0;
      lane_row_emit <= '0;
      lane_last_row <= '0;
    end else if (accepted & line_first) begin
      for (int k = 0; k < 4; k++) begin
        lane_accumulate[k] <= open_line[k];
        lane_row_first_line[k] <= (line_number[k][2:0] == 3'd0);
        lane_row_emit[k] <= ~short_pack[k] & ((line_number[k][2:0] == 3'd7) | last_line[k]);
        lane_last_row[k] <= last_line[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_row[k] = pack_line[k][9:3];
    end
  end

  // Closes and errors
  // A one-beat line with a start flag on an open pack closes two packs at
  // once. Only the new pack's framing error is reported, because a lane
  // carries one error per cycle.
  // pack_abort and pack_done leave four cycles after their beat, on the
  // cycle in which the bin bus carries the bin that ends on that beat
  // (xip_binning), so that a lane sees them in order with its pack's bins.
  // Error records take the earlier pulse, since the verdict holds them
  // until the lane is idle.
  logic [2:0][3:0] abort_delay;
  logic [2:0][3:0] done_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_delay <= '0;
      done_delay <= '0;
      pack_abort <= '0;
      pack_done <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        abort_delay[0][k] <= accepted & (restart_error[k] | long_error[k] | framing_close[k]);
        done_delay[0][k] <= accepted & judged_close[k];
      end
      abort_delay[2:1] <= abort_delay[1:0];
      done_delay[2:1] <= done_delay[1:0];
      pack_abort <= abort_delay[2];
      pack_done <= done_delay[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= '0;
      error_code <= '0;
      error_sequence <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        error_valid[k] <= accepted & (restart_error[k] | long_error[k] | framing_close[k] | short_close[k]);
        if (accepted & (framing_close[k] | short_close[k])) begin
          error_code[k] <= framing_close[k] ? ERROR_FRAMING : ERROR_SHORT;
          error_sequence[k] <= sequence_number[k];
        end else if (accepted & restart_error[k]) begin
          error_code[k] <= ERROR_FRAMING;
          error_sequence[k] <= lane_sequence[k];
        end else if (accepted & long_error[k]) begin
          error_code[k] <= ERROR_LONG;
          error_sequence[k] <= lane_sequence[k];
        end
      end
    end
  end

endmodule
