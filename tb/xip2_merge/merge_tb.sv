// Merge-table unit bench of robinia_xip2: drives op streams from
// make_ops.py, checks each label, and prints items and tables for
// check_ops.py. It reads the table flops by hierarchical name.
module merge_tb;
  parameter int E = xip_pkg::MERGE_ENTRIES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear = 1'b0;
  logic pass_start = 1'b0;
  logic clock_enable;
  logic op_valid = 1'b0, op_above = 1'b0, op_right_ok = 1'b0, op_below_ok = 1'b0;
  logic op_set_open = 1'b0, op_row_end = 1'b0;
  logic [7:0] op_distance = '0, op_right_distance = '0, op_other_distance = '0;
  logic [7:0] op_other_label = 8'hFF;
  logic [2:0] op_compartment = 3'd4;
  logic [7:0] label;
  logic resolve_start = 1'b0;
  logic [7:0] margin = '0;
  logic       rule_enable = 1'b0;
  logic resolve_done, item_valid, overflow;
  logic [2:0] item_compartment;

  always #5 clk = ~clk;

  xip2_merge_table #(.ENTRIES(E)) dut (
    .clk(clk), .gated_clk(clk), .rst_n(rst_n), .clear(clear), .pass_start(pass_start),
    .clock_enable(clock_enable), .op_valid(op_valid), .op_above(op_above),
    .op_right_ok(op_right_ok), .op_below_ok(op_below_ok), .op_set_open(op_set_open),
    .op_row_end(op_row_end), .op_distance(op_distance), .op_right_distance(op_right_distance),
    .op_other_distance(op_other_distance), .op_other_label(op_other_label),
    .op_compartment(op_compartment), .label(label), .resolve_start(resolve_start),
    .margin(margin), .rule_enable(rule_enable), .resolve_done(resolve_done), .item_valid(item_valid),
    .item_compartment(item_compartment), .overflow(overflow));

  logic [63:0] words [0:4194303];
  logic [7:0] expect_label [0:1];
  logic       expect_check [0:1];
  int errors = 0;
  int checked = 0;
  int folds = 0;
  int fd;

  // Same-cycle cases of the fold engine and the bin, and folds by rule
  int y_raised = 0;
  int y_tied = 0;
  int y_tied_across = 0;
  int takes = 0;
  int renames = 0;
  int half_only = 0;
  int next_after_fold = 0;

  always @(posedge clk) begin
    if (dut.fold) folds++;
    if (dut.fold && dut.bin_raises_y) begin
      y_raised++;
      if (dut.bin_distance == dut.x_peak) begin
        y_tied++;
        if (dut.bin_compartment != dut.x_compartment) y_tied_across++;
        $fdisplay(fd, "TIE %0d %0d %0d", dut.x_peak, dut.x_compartment, dut.bin_compartment);
      end
    end
    if (dut.fold_take) takes++;
    if (dut.fold && dut.fold_rename != '0) renames++;
    if (dut.fold && !dut.x_within) half_only++;
    if (dut.fold && dut.fold_rest != '0) next_after_fold++;
  end

  task automatic idle_ops();
    op_valid = 1'b0;
    op_above = 1'b0;
    op_row_end = 1'b0;
    op_set_open = 1'b0;
  endtask

  // The label of an op comes out at the clock edge after the one that takes
  // the op, so it is checked one tick later
  task automatic tick(input logic check, input logic [7:0] expected);
    @(negedge clk);
    if (expect_check[0]) begin
      checked++;
      if (label !== expect_label[0]) begin
        errors++;
        if (errors < 20) $display("LABEL MISMATCH at %0t: rtl %0d model %0d", $time, label, expect_label[0]);
        $fdisplay(fd, "LABEL MISMATCH rtl %0d model %0d", label, expect_label[0]);
      end
    end
    expect_label[0] = expected;
    expect_check[0] = check;
  endtask

  initial begin
    int n;
    logic [63:0] w;
    string path;
    if (!$value$plusargs("ops=%s", path)) path = "ops.hex";
    $readmemh(path, words);
    fd = $fopen("merge_tb.log", "w");
    expect_check[0] = 1'b0;
    expect_check[1] = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    n = 0;
    forever begin
      w = words[n];
      n++;
      case (w[3:0])
        4'd0: begin
          idle_ops();
          tick(1'b0, 8'hFF);
        end
        4'd1: begin
          op_valid = 1'b1;
          op_above = w[4];
          op_right_ok = w[5];
          op_below_ok = w[6];
          op_set_open = w[7];
          op_row_end = w[8];
          op_distance = w[16:9];
          op_right_distance = w[24:17];
          op_other_distance = w[32:25];
          op_other_label = w[40:33];
          op_compartment = w[43:41];
          tick(w[52], w[51:44]);
        end
        4'd2: begin
          idle_ops();
          pass_start = 1'b1;
          tick(1'b0, 8'hFF);
          pass_start = 1'b0;
        end
        4'd3: begin
          idle_ops();
          resolve_start = 1'b1;
          tick(1'b0, 8'hFF);
          resolve_start = 1'b0;
          while (!resolve_done) begin
            if (item_valid) $fdisplay(fd, "ITEM %0d", item_compartment);
            tick(1'b0, 8'hFF);
          end
          $fdisplay(fd, "RESOLVED");
        end
        4'd4: begin
          idle_ops();
          // margin rides in the distance field of the clear word, the
          // rule bit in the above field
          margin = w[16:9];
          rule_enable = w[4];
          clear = 1'b1;
          tick(1'b0, 8'hFF);
          clear = 1'b0;
          $fdisplay(fd, "SHAPE");
        end
        4'd5: begin
          idle_ops();
          $fdisplay(fd, "DUMP overflow %0d", overflow);
          for (int i = 0; i < E; i++) begin
            if (dut.region_valid[i]) $fdisplay(fd, "R %0d %0d %0d", i, dut.region_peak[i], dut.region_compartment[i]);
            if (dut.region_valid[i]) $fdisplay(fd, "G %0d %0d %0d %0d", i, dut.region_root[i], dut.region_open[i], dut.fold_bottom[i]);
          end
          for (int j = 0; j < E; j++) begin
            if (dut.contact_valid[j]) $fdisplay(fd, "C %0d %0d %0d %0d", j, dut.contact_first[j], dut.contact_second[j], dut.contact_saddle[j]);
          end
          tick(1'b0, 8'hFF);
        end
        default: begin
          $fdisplay(fd, "END");
          $fclose(fd);
          $display("merge_tb: %0d labels checked, %0d wrong, %0d folds", checked, errors, folds);
          $display("merge_tb: %0d peak takes, %0d with renames, %0d by the half-saddle rule alone, %0d with a next candidate",
                   takes, renames, half_only, next_after_fold);
          $display("merge_tb: same cycle: %0d y raised by the bin (%0d tied with x, %0d of them across compartments)",
                   y_raised, y_tied, y_tied_across);
          $finish;
        end
      endcase
    end
  end
endmodule
