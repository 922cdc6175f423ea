// Merge table inputs as the lane drives them, for the fold harnesses
// Included inside a harness module that declares clk, rst_n, clear and
// resolve_done. The table takes a pass start only between passes, bins only
// in a pass, and the resolve only after the sweep's last bin has left it.
// Labels from the label SRAM are an entry number or NO_LABEL. The first bin
// of a pass is the column 63 bin of its lowest labeled row, in phase 0, so it
// has neither a right neighbor nor a bin above it.

`ifndef MERGE_ENTRIES
`define MERGE_ENTRIES 48
`endif

  localparam integer ENTRIES = `MERGE_ENTRIES;
  localparam integer INDEX_WIDTH = $clog2(ENTRIES);

  (* anyseq *) wire       pass_start_free;
  (* anyseq *) wire       op_valid_free;
  (* anyseq *) wire       resolve_start_free;
  (* anyseq *) wire [7:0] op_other_label_free;
  (* anyseq *) wire       op_above_free;
  (* anyseq *) wire       op_right_ok_free;

  localparam [1:0] PHASE_IDLE = 2'd0;
  localparam [1:0] PHASE_PASS = 2'd1;
  localparam [1:0] PHASE_RESOLVE = 2'd2;

  reg [1:0] phase;
  reg       previous_op_valid;
  reg       first_op;

  wire pass_start = pass_start_free && phase == PHASE_IDLE && !clear;
  wire op_valid = op_valid_free && phase == PHASE_PASS;
  wire resolve_start = resolve_start_free && phase == PHASE_PASS && !op_valid && !previous_op_valid;
  wire op_above = op_above_free && !first_op;
  wire op_right_ok = op_right_ok_free && !first_op;
  wire [7:0] op_other_label = (op_other_label_free < ENTRIES) ? op_other_label_free : 8'hFF;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      previous_op_valid <= 1'b0;
      first_op <= 1'b0;
    end else begin
      previous_op_valid <= op_valid && !clear;
      if (pass_start) begin
        first_op <= 1'b1;
      end else if (op_valid) begin
        first_op <= 1'b0;
      end
      if (clear) begin
        phase <= PHASE_IDLE;
      end else if (pass_start) begin
        phase <= PHASE_PASS;
      end else if (resolve_start) begin
        phase <= PHASE_RESOLVE;
      end else if (phase == PHASE_RESOLVE && resolve_done) begin
        phase <= PHASE_IDLE;
      end
    end
  end
