// Merge table: a candidate that is not its group's root has a contact, which
// the fold engine has found by its decision
// Assumed here, from the lane: a candidate label names a valid region that
// is neither the fold engine's region nor one waiting in its round, and every
// contact is written with a saddle of at least 1, since both of its bins are
// foreground.
module merge_contact_harness (
  input wire clk
);

  // Power-up at the first step, reset at the second
  (* keep *) reg first_step = 1'b1;
  reg reset_step = 1'b0;

  always @($global_clock) begin
    first_step <= 1'b0;
    reset_step <= first_step;
  end

  (* anyseq *) wire       rst_n_free;
  (* anyseq *) wire       scan_en;
  (* anyseq *) wire       clear;
  (* anyseq *) wire       op_below_ok;
  (* anyseq *) wire       op_set_open;
  (* anyseq *) wire       op_row_end;
  (* anyseq *) wire [7:0] op_distance;
  (* anyseq *) wire [7:0] op_right_distance;
  (* anyseq *) wire [7:0] op_other_distance;
  (* anyseq *) wire [2:0] op_compartment;
  (* anyseq *) wire [7:0] margin;
  (* anyseq *) wire       rule_enable;

  wire rst_n = rst_n_free & !reset_step;

  wire       gated_clk;
  wire       clock_enable;
  wire [7:0] label;
  wire       resolve_done;
  wire       item_valid;
  wire [2:0] item_compartment;
  wire       overflow;

`include "merge_protocol.vh"

  xip_clock_gate gate (
    .clk (clk), .enable (clock_enable), .test_enable (scan_en), .gated_clk (gated_clk)
  );

  xip2_merge_table table (
    .clk (clk), .gated_clk (gated_clk), .rst_n (rst_n), .clear (clear),
    .pass_start (pass_start), .clock_enable (clock_enable), .op_valid (op_valid),
    .op_above (op_above), .op_right_ok (op_right_ok), .op_below_ok (op_below_ok),
    .op_set_open (op_set_open), .op_row_end (op_row_end), .op_distance (op_distance),
    .op_right_distance (op_right_distance), .op_other_distance (op_other_distance),
    .op_other_label (op_other_label), .op_compartment (op_compartment), .label (label),
    .resolve_start (resolve_start), .margin (margin), .rule_enable (rule_enable),
    .resolve_done (resolve_done), .item_valid (item_valid),
    .item_compartment (item_compartment), .overflow (overflow)
  );

  (* probe = "table.fold_finish" *)         wire               fold_finish;
  (* probe = "table.x_is_root" *)           wire               x_is_root;
  (* probe = "table.best_found" *)          wire               best_found;
  (* probe = "table.port_taken" *)          wire               port_taken;
  (* probe = "table.group_found" *)         wire               group_found;
  (* probe = "table.group_saddle" *)        wire [7:0]         group_saddle;
  (* probe = "table.contact_new" *)         wire [ENTRIES-1:0] contact_new;
  (* probe = "table.contact_second_free" *) wire [ENTRIES-1:0] contact_second_free;
  (* probe = "table.cut_second" *)          wire               cut_second;
  (* probe = "table.new_saddle" *)          wire [7:0]         new_saddle;
  (* probe = "table.bin_other_saddle" *)    wire [7:0]         bin_other_saddle;

  (* probe = "table.pass_update" *)         wire               pass_update;
  (* probe = "table.candidate_a" *)         wire               candidate_a;
  (* probe = "table.candidate_b" *)         wire               candidate_b;
  (* probe = "table.operand_a" *)           wire [7:0]         operand_a;
  (* probe = "table.operand_b" *)           wire [7:0]         operand_b;
  (* probe = "table.region_valid" *)        wire [ENTRIES-1:0] region_valid;
  (* probe = "table.fold_busy" *)           wire               fold_busy;
  (* probe = "table.fold_x" *)              wire [INDEX_WIDTH-1:0] fold_x;
  (* probe = "table.fold_rest" *)           wire [ENTRIES-1:0] fold_rest;

  wire [ENTRIES-1:0] folding = fold_rest | (fold_busy ? {{(ENTRIES-1){1'b0}}, 1'b1} << fold_x : {ENTRIES{1'b0}});

  // Candidates and saddles of new contacts
  integer j;

  always @* begin
    j = 0;
    if (!first_step) begin
      if (pass_update && candidate_a) begin
        assume (operand_a < ENTRIES && region_valid[operand_a] && !folding[operand_a]);
      end
      if (pass_update && candidate_b) begin
        assume (operand_b < ENTRIES && region_valid[operand_b] && !folding[operand_b]);
      end
      for (j = 0; j < ENTRIES; j = j + 1) begin
        if (contact_new[j]) begin
          assume (((cut_second && contact_second_free[j]) ? bin_other_saddle : new_saddle) != 8'd0);
        end
      end
    end
  end

`ifdef FOUND_LEMMAS
  // Lemmas for the induction, at a small table only, since the connection
  // of a group is formed as a closure over every pair of entries
  (* probe = "table.region_root" *)     wire [ENTRIES*INDEX_WIDTH-1:0] region_root;
  (* probe = "table.region_open" *)     wire [ENTRIES-1:0]             region_open;
  (* probe = "table.contact_valid" *)   wire [ENTRIES-1:0]             contact_valid;
  (* probe = "table.contact_first" *)   wire [ENTRIES*INDEX_WIDTH-1:0] contact_first;
  (* probe = "table.contact_second" *)  wire [ENTRIES*INDEX_WIDTH-1:0] contact_second;
  (* probe = "table.contact_saddle" *)  wire [ENTRIES*8-1:0]           contact_saddle;
  (* probe = "table.contact_pending" *) wire [ENTRIES-1:0]             contact_pending;
  (* probe = "table.chosen" *)          wire [ENTRIES-1:0]             chosen;
  (* probe = "table.chosen_valid" *)    wire                           chosen_valid;
  (* probe = "table.current_contact" *) wire [ENTRIES-1:0]             current_contact;
  (* probe = "table.level" *)           wire [7:0]                     level;
  (* probe = "table.level_match" *)     wire [ENTRIES-1:0]             level_match;
  (* probe = "table.search_pick" *)     wire                           search_pick;
  (* probe = "table.max_saddle" *)      wire [7:0]                     max_saddle;
  (* probe = "table.state" *)           wire [3:0]                     state;
  (* probe = "table.carried_root" *)    wire [INDEX_WIDTH-1:0]         carried_root;
  localparam integer SCAN_STEPS = (ENTRIES + 3) / 4;
  localparam integer STEP_WIDTH = $clog2(SCAN_STEPS + 3);

  (* probe = "table.fold_count" *)      wire [STEP_WIDTH-1:0]          fold_count;
  (* probe = "table.x_hit" *)           wire [ENTRIES-1:0]             x_hit;
  (* probe = "table.port_holds" *)      wire [3:0]                     port_holds;
  (* probe = "table.fold_load" *)       wire                           fold_load;
  (* probe = "table.port_step" *)       wire [STEP_WIDTH-1:0]          port_step;
  (* probe = "table.x_first" *)         wire [ENTRIES-1:0]             x_first;
  (* probe = "table.port_first_is_x" *) wire [3:0]                     port_first_is_x;
  (* probe = "table.best_other" *)      wire [INDEX_WIDTH-1:0]         best_other;
  (* probe = "table.group_other" *)     wire [INDEX_WIDTH-1:0]         group_other;
  (* probe = "table.bin_valid" *)       wire                           bin_valid;
  (* probe = "table.bin_above" *)       wire                           bin_above;
  (* probe = "table.bin_right_ok" *)    wire                           bin_right_ok;

  localparam [3:0] IDLE = 4'd0, INIT = 4'd1, WAIT = 4'd2, GROUP = 4'd3, ITEM = 4'd4, MERGE = 4'd5,
                   COUNT = 4'd6, FREE = 4'd7;

  // The pass has labeled its first bin
  reg labeled;

  always @(posedge clk) begin
    if (pass_start || !rst_n) begin
      labeled <= 1'b0;
    end else if (pass_update) begin
      labeled <= 1'b1;
    end
  end

  function [INDEX_WIDTH-1:0] root_of(input integer i);
    root_of = region_root[i*INDEX_WIDTH +: INDEX_WIDTH];
  endfunction

  function [INDEX_WIDTH-1:0] first_of(input integer j);
    first_of = contact_first[j*INDEX_WIDTH +: INDEX_WIDTH];
  endfunction

  function [INDEX_WIDTH-1:0] second_of(input integer j);
    second_of = contact_second[j*INDEX_WIDTH +: INDEX_WIDTH];
  endfunction

  // Regions joined by a path of contacts between valid regions
  reg [ENTRIES*ENTRIES-1:0] joined;
  reg [ENTRIES*ENTRIES-1:0] step;
  reg [ENTRIES-1:0]         holds_x;
  reg                       best_held;
  reg [ENTRIES-1:0]         taken;
  reg [3:0]                 row_holds;
  reg [3:0]                 row_first;
  reg [ENTRIES-1:0]         first_is_x;
  reg                       group_held;
  integer a, b, c, round;
  integer e, f, k;

  always @* begin
    joined = 0;
    for (a = 0; a < ENTRIES; a = a + 1) begin
      joined[a*ENTRIES + a] = 1'b1;
    end
    for (c = 0; c < ENTRIES; c = c + 1) begin
      if (contact_valid[c] && region_valid[first_of(c)] && region_valid[second_of(c)]) begin
        joined[first_of(c)*ENTRIES + second_of(c)] = 1'b1;
        joined[second_of(c)*ENTRIES + first_of(c)] = 1'b1;
      end
    end
    for (round = 0; round < INDEX_WIDTH; round = round + 1) begin
      step = joined;
      for (a = 0; a < ENTRIES; a = a + 1) begin
        for (b = 0; b < ENTRIES; b = b + 1) begin
          for (c = 0; c < ENTRIES; c = c + 1) begin
            if (step[a*ENTRIES + c] && step[c*ENTRIES + b]) begin
              joined[a*ENTRIES + b] = 1'b1;
            end
          end
        end
      end
    end
    // Contacts of the region under fold, those in the rows that the engine
    // has taken and those in the row of its register stage
    best_held = 1'b0;
    group_held = 1'b0;
    row_holds = 0;
    row_first = 0;
    for (c = 0; c < ENTRIES; c = c + 1) begin
      holds_x[c] = contact_valid[c] && (first_of(c) == fold_x || second_of(c) == fold_x);
      first_is_x[c] = first_of(c) == fold_x;
      taken[c] = c / 4 + 1 < fold_count;
      if (c / 4 + 1 == fold_count) begin
        row_holds[c % 4] = holds_x[c];
        row_first[c % 4] = first_is_x[c];
      end
      if (holds_x[c] && taken[c] && (first_of(c) == fold_x ? second_of(c) : first_of(c)) == best_other) begin
        best_held = 1'b1;
      end
      if (holds_x[c] && c / 4 + 1 == fold_count
          && (first_of(c) == fold_x ? second_of(c) : first_of(c)) == group_other) begin
        group_held = 1'b1;
      end
    end
  end

  wire selecting = state == WAIT || state == GROUP || state == ITEM || state == MERGE;
  wire holding = state == GROUP || state == ITEM || state == MERGE;
  wire chosen_one = chosen != 0 && (chosen & (chosen - 1'b1)) == 0;
  wire current_one = current_contact != 0 && (current_contact & (current_contact - 1'b1)) == 0;

  reg [INDEX_WIDTH-1:0] current_first;
  reg [INDEX_WIDTH-1:0] current_second;

  always @* begin
    current_first = 0;
    current_second = 0;
    for (a = 0; a < ENTRIES; a = a + 1) begin
      if (current_contact[a]) begin
        current_first = current_first | first_of(a);
        current_second = current_second | second_of(a);
      end
    end
  end

  always @* begin
    e = 0;
    f = 0;
    k = 0;
    if (!first_step && !reset_step) begin
      assert ((phase == PHASE_RESOLVE) || state == IDLE);
      assert (state <= FREE);
      for (e = 0; e < ENTRIES; e = e + 1) begin
        if (region_valid[e]) begin
          // Roots
          assert (root_of(e) <= e && region_valid[root_of(e)] && root_of(root_of(e)) == root_of(e));
          assert (region_open[e] == region_open[root_of(e)]);
          // Connection of a group, of its open part during the resolve
          for (f = 0; f < ENTRIES; f = f + 1) begin
            if (region_valid[f] && root_of(e) == root_of(f) && (state == IDLE || region_open[e])) begin
              assert (joined[e*ENTRIES + f]);
            end
          end
        end
      end
      for (k = 0; k < ENTRIES; k = k + 1) begin
        if (contact_valid[k]) begin
          assert (region_valid[first_of(k)] && region_valid[second_of(k)] && first_of(k) != second_of(k));
          assert (region_open[first_of(k)] == region_open[second_of(k)]);
          assert (contact_saddle[k*8 +: 8] <= max_saddle);
          if (state == IDLE || region_open[first_of(k)]) begin
            assert (root_of(first_of(k)) == root_of(second_of(k)));
          end
          if (state == COUNT || state == FREE) begin
            assert (region_open[first_of(k)]);
          end
          if (selecting && !region_open[first_of(k)]) begin
            assert (contact_pending[k] || (chosen_valid && chosen[k])
              || (current_contact[k] && state != WAIT));
          end
        end
        if (selecting && contact_pending[k]) begin
          assert (contact_valid[k] && contact_saddle[k*8 +: 8] <= level && !(chosen_valid && chosen[k]));
          if (search_pick) begin
            assert (level_match[k] == (contact_saddle[k*8 +: 8] == level));
          end
        end
      end
      // The contact that the resolve holds
      if (selecting && chosen_valid) begin
        assert (chosen_one && (chosen & contact_valid) != 0 && (chosen & contact_pending) == 0);
        assert (!holding || (chosen & current_contact) == 0);
      end
      if (holding) begin
        assert (current_one && (current_contact & contact_valid) != 0 && (current_contact & contact_pending) == 0);
      end
      if (state == GROUP) begin
        assert (operand_a == current_first && operand_b == current_second);
      end
      if (state == ITEM || state == MERGE) begin
        assert (!region_open[current_first]);
        assert (operand_a == root_of(current_first) && operand_b == root_of(current_second));
      end
      // The label that the next bin reads as its right candidate
      if (phase == PHASE_PASS && !labeled) begin
        assert (bin_valid ? !bin_above && !bin_right_ok && !first_op : first_op);
      end
      if (phase == PHASE_PASS && labeled && operand_a < ENTRIES && region_valid[operand_a]) begin
        assert (carried_root == root_of(operand_a));
      end
      // The region under fold and its round
      assert (!(fold_load && fold_busy) || fold_count == '0);
      if (phase == PHASE_PASS && fold_busy) begin
        assert (region_valid[fold_x] && root_of(fold_x) != fold_x && !fold_rest[fold_x]);
        assert (fold_count <= SCAN_STEPS + 2);
        if (fold_count == '0) begin
          assert (!best_found);
        end else begin
          assert ((x_hit & taken) == (holds_x & taken));
          assert ((x_first & holds_x & taken) == (first_is_x & holds_x & taken));
          assert (best_found == |(holds_x & taken) && (!best_found || best_held));
        end
        if (fold_count != '0 && fold_count <= SCAN_STEPS + 1) begin
          assert (port_step == fold_count - 1'b1);
          assert (port_holds == row_holds && (port_first_is_x & row_holds) == (row_first & row_holds));
          assert (group_found == (|row_holds) && (!group_found || group_held));
        end
      end
      for (e = 0; e < ENTRIES; e = e + 1) begin
        if (phase == PHASE_PASS && fold_rest[e]) begin
          assert (region_valid[e] && root_of(e) != e);
        end
      end
    end
  end
`endif

  // Claims, one a run
  always @* begin
    if (!first_step) begin
`ifdef SADDLE_CLAIM
      assert (!(port_taken && group_found) || group_saddle != 8'd0);
`else
      assert (!(fold_finish && !x_is_root) || best_found);
`endif
    end
  end

endmodule
