// Region and contact tables of one lane, and the resolve step after a pass.
// During a pass each labeled bin updates the tables in one cycle (new region,
// peak raise, up to two contacts and a group join), and every entry compares
// its root with both roots of the join so that the rewrite is a late select.
// The resolve step makes each region of a closed group an item, takes the
// contacts by falling saddle and rising entry number through the same join
// logic, counts the item roots and frees the closed entries.
// In robinia_xip2 a labeled bin passes its label to one child that does not
// fall, equal peaks go to the lower compartment number, and a fold engine
// beside the sweep frees closed regions whose merge is already decided.
// Revision B has the same registers with the same next values and shares
// more logic: one peak compare serves the winner entry, x's root test reads
// a root flag of each entry, and the peak and contact writes merge branches
// that always carry the same data.
module xip2_merge_table #(
  parameter int ENTRIES = xip_pkg::MERGE_ENTRIES,
  parameter int SCAN_PORTS = 4
) (
  input  logic       clk,
  input  logic       gated_clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       pass_start,
  output logic       clock_enable,

  input  logic       op_valid,
  input  logic       op_above,
  input  logic       op_right_ok,
  input  logic       op_below_ok,
  input  logic       op_set_open,
  input  logic       op_row_end,
  input  logic [7:0] op_distance,
  input  logic [7:0] op_right_distance,
  input  logic [7:0] op_other_distance,
  input  logic [7:0] op_other_label,
  input  logic [2:0] op_compartment,
  output logic [7:0] label,

  input  logic       resolve_start,
  input  logic [7:0] margin,
  input  logic       rule_enable,
  output logic       resolve_done,
  output logic       item_valid,
  output logic [2:0] item_compartment,
  output logic       overflow
);

  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam logic [7:0] NONE = xip_pkg::NO_LABEL;

  typedef logic [INDEX_WIDTH-1:0] index_t;

  // Tables
  logic [ENTRIES-1:0]            region_valid;
  logic [ENTRIES-1:0]            region_open;
  logic [ENTRIES-1:0][7:0]       region_peak;
  logic [ENTRIES-1:0][2:0]       region_compartment;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] region_root;
  logic [ENTRIES-1:0]            contact_valid;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] contact_first;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] contact_second;
  logic [ENTRIES-1:0][7:0]       contact_saddle;
  logic [7:0]                    max_saddle;

  // Operation registers
  logic       bin_valid;
  logic       bin_above;
  logic       bin_right_ok;
  logic       bin_below_ok;
  logic       bin_set_open;
  logic       bin_row_end;
  logic [7:0] bin_distance;
  logic [2:0] bin_compartment;
  logic [7:0] operand_a;
  logic [7:0] operand_b;
  logic [INDEX_WIDTH-1:0] carried_root;
  logic       bin_right_wins;
  logic       bin_above_right;
  logic       bin_below_right;
  logic       bin_above_other;
  logic       bin_below_other;
  logic [7:0] bin_right_saddle;
  logic [7:0] bin_other_saddle;
  logic       right_descending;
  logic [63:0] descending_row;
  logic [62:0] rising_row;

  // Resolve state
  typedef enum logic [3:0] {
    RESOLVE_IDLE,
    RESOLVE_INIT,
    RESOLVE_WAIT,
    RESOLVE_GROUP,
    RESOLVE_ITEM,
    RESOLVE_MERGE,
    RESOLVE_COUNT,
    RESOLVE_FREE
  } resolve_state_t;

  resolve_state_t state;

  // Lookups
  index_t index_a;
  index_t index_b;
  logic [ENTRIES-1:0] select_a;
  logic [ENTRIES-1:0] select_b;
  index_t     root_a;
  index_t     root_b;
  logic [7:0] peak_a;
  logic [7:0] peak_b;
  logic [2:0] compartment_a;
  logic [2:0] compartment_b;
  logic       open_a;
  logic       open_b;
  logic       valid_a;

  assign index_a = operand_a[INDEX_WIDTH-1:0];
  assign index_b = operand_b[INDEX_WIDTH-1:0];

  // Reads are plain indexed selects, so that synthesis builds mux trees on
  // the index bits. An index past the last entry only comes from label 255,
  // which is never a candidate. The tables are read through copies padded
  // with zeros to every index value, because a select past the end of a
  // packed array is unknown and that unknown reached registers when
  // MERGE_ENTRIES is not a power of two, which left equivalence undecided.
  localparam int SLOTS = 1 << INDEX_WIDTH;

  logic [SLOTS-1:0]                  valid_slots;
  logic [SLOTS-1:0]                  open_slots;
  logic [SLOTS-1:0][7:0]             peak_slots;
  logic [SLOTS-1:0][2:0]             compartment_slots;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0] root_slots;

  assign valid_slots = $bits(valid_slots)'(region_valid);
  assign open_slots = $bits(open_slots)'(region_open);
  assign peak_slots = $bits(peak_slots)'(region_peak);
  assign compartment_slots = $bits(compartment_slots)'(region_compartment);
  assign root_slots = $bits(root_slots)'(region_root);

  assign select_a = ENTRIES'(1) << index_a;
  assign select_b = ENTRIES'(1) << index_b;
  assign root_a = (state == RESOLVE_IDLE) ? carried_root : root_slots[index_a];
  assign root_b = root_slots[index_b];
  assign peak_a = peak_slots[index_a];
  assign peak_b = peak_slots[index_b];
  assign compartment_a = compartment_slots[index_a];
  assign compartment_b = compartment_slots[index_b];
  assign open_a = open_slots[index_a];
  assign open_b = open_slots[index_b];
  assign valid_a = valid_slots[index_a];

  // Lowest free entries
  logic [ENTRIES-1:0] region_free;
  logic [ENTRIES-1:0] contact_free;
  logic               region_free_any;
  logic               contact_free_any;
  index_t             region_free_index;

  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] lower;
    lower = bits << 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      lower = lower | (lower << shift);
    end
    lowest_one = bits & ~lower;
  endfunction

  function automatic index_t index_of(input logic [ENTRIES-1:0] one_hot);
    index_of = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index_of = index_of | (index_t'(i) & {INDEX_WIDTH{one_hot[i]}});
    end
  endfunction

  logic [ENTRIES-1:0] contact_second_free;
  logic               contact_second_free_any;

  assign region_free = lowest_one(~region_valid);
  assign contact_free = lowest_one(~contact_valid);
  assign contact_second_free = lowest_one(~contact_valid & ~contact_free);
  assign region_free_index = index_of(region_free);

  assign region_free_any = !(&region_valid);
  assign contact_free_any = !(&contact_valid);
  assign contact_second_free_any = contact_second_free != '0;

  // Bin decision
  logic pass_update;
  logic foreground;
  logic candidate_a;
  logic candidate_b;
  logic admit_a;
  logic admit_b;
  logic same_label;
  logic take_a;
  logic new_region;
  logic join_label;
  logic two_regions;
  logic pair_contact;
  logic below_descending;
  logic descending;
  logic [7:0] saddle;

  assign pass_update = bin_valid && state == RESOLVE_IDLE;
  assign foreground = bin_distance != 8'd0;
  assign same_label = operand_a == operand_b;
  assign candidate_a = operand_a != NONE && (bin_above || bin_right_ok);
  assign candidate_b = operand_b != NONE && bin_below_ok;

  // A candidate on a descent passes no label up a rise, so that every
  // region climbs to its peak from wherever the sweep entered it.
  assign below_descending = descending_row[63];
  assign admit_a = candidate_a && !(bin_above_right && right_descending);

  // One rising child: a candidate that has already passed its label to a
  // child that does not fall admits x only if x falls from it. The right
  // neighbor has no child yet when x reads it (its children are x and the
  // bin above it), so only the candidate below is tested. Its flag can have
  // been set by its left neighbor, one labeled bin after it, so each bin
  // pushes the flag of its right neighbor, which is then final, and the flag
  // of the bin below comes out 63 pushes later.
  logic below_rising;
  logic falls_b;
  logic rising_right;

  assign below_rising = rising_row[62];
  assign falls_b = bin_below_other || (!bin_above_other && below_descending);
  assign admit_b = candidate_b && !(bin_above_other && below_descending) && (falls_b || !below_rising);
  assign take_a = bin_above || (admit_a && (!admit_b || bin_right_wins));
  assign new_region = !bin_above && foreground && !admit_a && !admit_b;
  assign join_label = !bin_above && foreground && (admit_a || admit_b);
  assign two_regions = foreground && candidate_a && candidate_b && !same_label;
  assign pair_contact = pass_update && two_regions && !new_region;
  assign saddle = take_a ? bin_other_saddle : bin_right_saddle;

  assign descending = join_label && (take_a
    ? (bin_below_right || (!bin_above_right && right_descending))
    : (bin_below_other || (!bin_above_other && below_descending)));

  // x took the right candidate's label and does not fall from it
  assign rising_right = join_label && take_a && !descending;

  always_ff @(posedge gated_clk) begin
    if (pass_update && !bin_above) begin
      right_descending <= descending;
      descending_row <= {descending_row[62:0], descending};
      rising_row <= {rising_row[61:0], rising_right};
    end
  end

  // Cut contacts of a new region: the first with the right candidate, or the
  // one below when there is none, and a second with the one below when the
  // two carry different labels
  logic       cut;
  logic       cut_first;
  logic       cut_second;
  logic       cut_to_a;
  logic [7:0] cut_saddle;

  assign cut = pass_update && new_region && region_free_any && (candidate_a || candidate_b);
  assign cut_first = cut && contact_free_any;
  assign cut_second = cut && candidate_a && candidate_b && !same_label && contact_second_free_any;
  assign cut_to_a = candidate_a;
  assign cut_saddle = !candidate_a ? bin_other_saddle
    : (candidate_b && same_label && bin_other_saddle > bin_right_saddle) ? bin_other_saddle
    : bin_right_saddle;

  // Contact lookup
  logic [ENTRIES-1:0] contact_match;
  logic               contact_match_any;
  logic               contact_recorded;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      contact_match[j] = contact_valid[j]
        && ((contact_first[j] == index_a && contact_second[j] == index_b)
         || (contact_first[j] == index_b && contact_second[j] == index_a));
    end
  end

  assign contact_match_any = |contact_match;
  assign contact_recorded = contact_match_any || contact_free_any;

  // Resolve merge decision, registered one cycle before the join. The
  // smaller peak, the margin test and the root test stay named nets in the
  // netlist, because the ECO of the split rule attaches its term to them.
  logic       merge_items;
  (* keep *) logic [7:0] smaller_peak;
  (* keep *) logic       item_within;
  (* keep *) logic       item_distinct;
  logic [8:0] merge_limit;
  logic       half_saddle;
  logic       a_wins;
  logic       a_is_root;
  logic [7:0] current_saddle;
  logic       item_merge;
  logic [7:0] item_peak;
  logic [2:0] item_winner_compartment;
  logic       item_a_is_root;
  logic       join_to_a;

  assign smaller_peak = (peak_a < peak_b) ? peak_a : peak_b;
  assign merge_limit = {1'b0, current_saddle} + {1'b0, margin};
  assign half_saddle = rule_enable && {current_saddle, 1'b0} >= {1'b0, smaller_peak};
  assign a_is_root = root_a < root_b;
  assign a_wins = (peak_a > peak_b)
    || (peak_a == peak_b && (compartment_a != compartment_b ? compartment_a < compartment_b : a_is_root));
  assign item_within = {1'b0, smaller_peak} <= merge_limit;
  assign item_distinct = root_a != root_b;

  always_ff @(posedge gated_clk) begin
    if (state == RESOLVE_ITEM) begin
      item_merge <= item_distinct && (item_within || half_saddle);
      item_peak <= a_wins ? peak_a : peak_b;
      item_winner_compartment <= a_wins ? compartment_a : compartment_b;
      item_a_is_root <= a_is_root;
    end
  end

  assign merge_items = state == RESOLVE_MERGE && item_merge;

  // Group and item joins
  logic       join_groups;
  index_t     joined_root;
  logic       joined_open;
  logic       set_open;
  logic [ENTRIES-1:0] in_group_a;
  logic [ENTRIES-1:0] in_group_b;

  logic       join_a;
  logic       join_b;
  index_t     pair_root;

  assign join_groups = (pair_contact && contact_recorded) || merge_items;
  assign join_a = join_groups || (cut_first && cut_to_a);
  assign join_b = join_groups || (cut_first && !cut_to_a) || cut_second;
  assign join_to_a = (state == RESOLVE_MERGE) ? item_a_is_root : a_is_root;
  assign pair_root = join_to_a ? root_a : root_b;

  // A cut region joins the groups of its contacts, and the lowest entry
  // number becomes the root
  always_comb begin
    if (!cut_first) begin
      joined_root = pair_root;
    end else if (cut_second) begin
      joined_root = (pair_root < region_free_index) ? pair_root : region_free_index;
    end else begin
      joined_root = (cut_to_a ? root_a : root_b) < region_free_index
        ? (cut_to_a ? root_a : root_b) : region_free_index;
    end
  end

  assign joined_open = (join_a && open_a) || (join_b && open_b) || bin_set_open;
  assign set_open = pass_update && join_label && bin_set_open;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      in_group_a[i] = region_root[i] == root_a;
      in_group_b[i] = region_root[i] == root_b;
    end
  end

  // Peak write
  logic               write_peak;
  logic [ENTRIES-1:0] peak_select;
  logic [7:0]         peak_value;
  logic [2:0]         peak_compartment;

  // Only the winner entry can be written, and its peak is already read at
  // index_a or index_b, so one compare serves all entries. An index past the
  // last entry reads a zero pad, but its select is then zero as well. The
  // read now lies in front of the write enable, which costs the peak
  // endpoints about 0.2 ns in the table alone.
  logic [ENTRIES-1:0] winner_select;
  logic [ENTRIES-1:0] peak_raise;
  logic               winner_raise;

  assign winner_select = take_a ? select_a : select_b;
  assign winner_raise = {bin_distance, ~bin_compartment}
    > (take_a ? {peak_a, ~compartment_a} : {peak_b, ~compartment_b});
  assign peak_raise = {ENTRIES{winner_raise}};

  always_comb begin
    if (state == RESOLVE_MERGE) begin
      write_peak = merge_items;
      peak_select = item_a_is_root ? select_a : select_b;
      peak_value = item_peak;
      peak_compartment = item_winner_compartment;
    end else begin
      write_peak = pass_update && join_label;
      peak_select = winner_select & peak_raise;
      peak_value = bin_distance;
      peak_compartment = bin_compartment;
    end
  end

  // A new region writes the bin's peak, which is peak_value outside the
  // resolve, so the entry picks only between x's peak and peak_value.
  logic [ENTRIES-1:0] peak_new;
  logic [ENTRIES-1:0] peak_take;

  assign peak_new = (pass_update && new_region) ? region_free : '0;
  assign peak_take = (fold_take ? y_select : '0) & ~peak_new;

  // Contact selection in Kruskal order
  logic [ENTRIES-1:0] contact_pending;
  logic [7:0]         level;
  logic [ENTRIES-1:0] level_hit;
  logic [ENTRIES-1:0] level_first;
  logic               level_hit_any;
  logic               chosen_valid;
  logic [ENTRIES-1:0] chosen;
  index_t             chosen_first;
  index_t             chosen_second;
  logic [7:0]         chosen_saddle;
  logic               chosen_take;
  logic               selecting;
  logic [ENTRIES-1:0] current_contact;

  // The search alternates between comparing every saddle with the level and
  // picking the lowest pending match, two cycles a step.
  logic               search_pick;
  logic [ENTRIES-1:0] level_match;
  logic               search_done;

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      level_match[j] <= contact_saddle[j] == level;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_pick <= 1'b0;
    end else begin
      search_pick <= selecting && !search_pick && (!chosen_valid || chosen_take);
    end
  end

  assign level_hit = contact_pending & level_match & {ENTRIES{search_pick}};
  assign level_first = lowest_one(level_hit);
  assign search_done = contact_pending == '0 || (search_pick && !level_hit_any && level == 8'd0);

  // The chosen contact's regions are read from its one-hot register, one
  // cycle after the search.
  always_comb begin
    chosen_first = '0;
    chosen_second = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      chosen_first = chosen_first | (contact_first[j] & {INDEX_WIDTH{chosen[j]}});
      chosen_second = chosen_second | (contact_second[j] & {INDEX_WIDTH{chosen[j]}});
    end
  end

  assign level_hit_any = |level_hit;
  assign selecting = state == RESOLVE_WAIT || state == RESOLVE_GROUP || state == RESOLVE_ITEM || state == RESOLVE_MERGE;

  always_ff @(posedge gated_clk) begin
    if (state == RESOLVE_INIT) begin
      contact_pending <= contact_valid;
      level <= max_saddle;
    end else if (search_pick && (!chosen_valid || chosen_take)) begin
      if (level_hit_any) begin
        contact_pending <= contact_pending & ~level_first;
        chosen <= level_first;
        chosen_saddle <= level;
      end else if (level != 8'd0) begin
        level <= level - 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else if (clear || state == RESOLVE_INIT) begin
      chosen_valid <= 1'b0;
    end else if (!chosen_valid || chosen_take) begin
      chosen_valid <= level_hit_any;
    end
  end

  // Resolve sequence
  logic   resolve_next;
  logic   count_last;
  logic   closed_a;

  assign closed_a = valid_a && !open_a;
  assign resolve_next = chosen_valid;
  assign chosen_take = resolve_next
    && (state == RESOLVE_WAIT || state == RESOLVE_MERGE || (state == RESOLVE_GROUP && !closed_a));
  assign count_last = index_a == index_t'(ENTRIES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESOLVE_IDLE;
      resolve_done <= 1'b0;
    end else if (clear) begin
      state <= RESOLVE_IDLE;
      resolve_done <= 1'b0;
    end else begin
      resolve_done <= 1'b0;
      case (state)
        RESOLVE_IDLE: begin
          if (resolve_start) begin
            state <= RESOLVE_INIT;
          end
        end
        RESOLVE_INIT: begin
          state <= RESOLVE_WAIT;
        end
        RESOLVE_WAIT: begin
          if (chosen_take) begin
            state <= RESOLVE_GROUP;
          end else if (!chosen_valid && !level_hit_any && search_done) begin
            state <= RESOLVE_COUNT;
          end
        end
        RESOLVE_GROUP: begin
          if (closed_a) begin
            state <= RESOLVE_ITEM;
          end else if (!chosen_take) begin
            state <= RESOLVE_WAIT;
          end
        end
        RESOLVE_ITEM: begin
          state <= RESOLVE_MERGE;
        end
        RESOLVE_MERGE: begin
          if (chosen_take) begin
            state <= RESOLVE_GROUP;
          end else begin
            state <= RESOLVE_WAIT;
          end
        end
        RESOLVE_COUNT: begin
          if (count_last) begin
            state <= RESOLVE_FREE;
          end
        end
        default: begin
          state <= RESOLVE_IDLE;
          resolve_done <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (chosen_take) begin
      current_contact <= chosen;
      current_saddle <= chosen_saddle;
    end
  end

  // Item counting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= state == RESOLVE_COUNT && closed_a && root_a == index_a && !clear;
    end
  end

  always_ff @(posedge clk) begin
    item_compartment <= compartment_a;
  end

  // Both saddles are formed before the bin's cycle, which then only selects
  // the one of the candidate that it does not take.
  logic op_right_wins;

  assign op_right_wins = op_right_distance > op_other_distance;

  // Operation registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= op_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    bin_above <= op_above;
    bin_right_ok <= op_right_ok;
    bin_below_ok <= op_below_ok;
    bin_set_open <= op_set_open;
    bin_row_end <= op_row_end;
    bin_compartment <= op_compartment;
    bin_distance <= op_distance;
    bin_right_wins <= op_right_wins;
    bin_above_right <= op_distance > op_right_distance;
    bin_below_right <= op_distance < op_right_distance;
    bin_above_other <= op_distance > op_other_distance;
    bin_below_other <= op_distance < op_other_distance;
    bin_right_saddle <= (op_distance < op_right_distance) ? op_distance : op_right_distance;
    bin_other_saddle <= (op_distance < op_other_distance) ? op_distance : op_other_distance;
  end


  logic [7:0] next_label;

  always_comb begin
    if (bin_above) begin
      next_label = operand_a;
    end else if (new_region) begin
      next_label = region_free_any ? 8'(region_free_index) : NONE;
    end else if (join_label) begin
      next_label = take_a ? operand_a : operand_b;
    end else begin
      next_label = NONE;
    end
  end

  // The root of the last label goes with it, so that the right neighbor
  // needs no lookup in the next cycle.
  always_ff @(posedge clk) begin
    if (pass_update) begin
      if (new_region) begin
        carried_root <= cut_first ? joined_root : region_free_index;
      end else if (join_groups) begin
        carried_root <= joined_root;
      end else if (!take_a) begin
        carried_root <= root_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == RESOLVE_IDLE) begin
      if (pass_update) begin
        operand_a <= next_label;
      end
      operand_b <= op_other_label;
    end else if (state == RESOLVE_INIT) begin
      operand_a <= '0;
    end else if (state == RESOLVE_GROUP && closed_a) begin
      operand_a <= 8'(root_a);
      operand_b <= 8'(root_b);
    end else if (chosen_take) begin
      operand_a <= 8'(chosen_first);
      operand_b <= 8'(chosen_second);
    end else if (state == RESOLVE_WAIT && !chosen_valid && !level_hit_any && search_done) begin
      operand_a <= '0;
    end else if (state == RESOLVE_COUNT) begin
      operand_a <= operand_a + 8'd1;
    end
  end

  assign label = operand_a;

  // Table updates
  logic new_contact;
  logic raise_contact;

  assign new_contact = (pair_contact && !contact_match_any && contact_free_any) || cut_first;
  assign raise_contact = pair_contact && contact_match_any;

  // Contact write data. A second cut contact comes only with a first one
  // (its free entry implies a free first entry), so both write the new
  // region as first, and a raise comes only without a cut.
  logic [ENTRIES-1:0] contact_new;
  index_t             new_first;
  logic [7:0]         new_saddle;

  assign contact_new = (new_contact ? contact_free : '0) | (cut_second ? contact_second_free : '0);
  assign new_first = cut_first ? region_free_index : index_a;
  assign new_saddle = cut_first ? cut_saddle : saddle;

  // Fold engine
  // A closed region x that is not its group's root folds into the region y
  // of its highest contact (the lower entry on equal saddles) once their
  // merge is decided. The engine reads the contact table SCAN_PORTS entries a
  // cycle into a register stage, takes each group a cycle later and notes
  // the entries that hold x, then decides in one more cycle on the table as
  // the bins before it left it. At that edge y takes x's
  // peak if it is the higher one, counting the raise of y by the bin of the
  // same cycle, the contacts of x with y are freed, the others get y for x,
  // and the entry of x is freed. The engine steps in bin cycles only.
  //
  // A round is loaded at each pass start with the regions that the resolve
  // kept and that have no bin in its bottom labeled row, and in the first bin
  // cycle after a labeled row end when the last round is done. It leaves out
  // group roots, the regions of the row just labeled and those kept for the
  // pass (in the bottom labeled row of this pass or the last one).
  localparam int SCAN_STEPS = (ENTRIES + SCAN_PORTS - 1) / SCAN_PORTS;
  localparam int STEP_WIDTH = $clog2(SCAN_STEPS + 3);
  localparam int STEP_SLOTS = 1 << STEP_WIDTH;

  typedef logic [STEP_WIDTH-1:0] step_t;

  logic [ENTRIES-1:0] row_seen;
  logic [ENTRIES-1:0] row_done;
  logic [ENTRIES-1:0] fold_kept;
  logic [ENTRIES-1:0] fold_bottom;
  logic [ENTRIES-1:0] fold_rest;
  logic [ENTRIES-1:0] seen_set;
  logic [ENTRIES-1:0] seen_next;
  logic [ENTRIES-1:0] region_is_root;
  logic               fold_busy;
  logic               fold_load;
  index_t             fold_x;
  step_t              fold_count;
  logic               fold_reading;
  logic               fold_comparing;
  logic               fold_deciding;
  logic               fold_finish;
  logic               fold_idle_next;

  assign fold_reading = pass_update && fold_busy && fold_count <= step_t'(SCAN_STEPS);
  assign fold_comparing = pass_update && fold_busy && fold_count == step_t'(SCAN_STEPS + 1);
  assign fold_deciding = fold_busy && fold_count == step_t'(SCAN_STEPS + 2);
  assign fold_finish = pass_update && fold_deciding;
  assign fold_idle_next = !fold_busy || (fold_finish && fold_rest == '0);

  // The regions of this bin's label
  assign seen_set = (pass_update && !bin_above)
    ? ((join_label ? winner_select : '0) | ((new_region && region_free_any) ? region_free : '0))
    : '0;
  assign seen_next = row_seen | seen_set;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      region_is_root[i] = region_root[i] == index_t'(i);
    end
  end

  // Root flags padded like the tables. A pad reads as no root, because the
  // zero root of a pad never equals an index past the last entry.
  logic [SLOTS-1:0] root_flag_slots;

  assign root_flag_slots = $bits(root_flag_slots)'(region_is_root);

  // Next candidate
  logic [ENTRIES-1:0] start_vector;
  logic [ENTRIES-1:0] row_vector;
  logic [ENTRIES-1:0] fold_source;
  logic [ENTRIES-1:0] next_x_select;
  logic               fold_pick;

  assign start_vector = region_valid & ~fold_bottom & ~region_is_root;
  assign row_vector = region_valid & ~fold_kept & ~row_done & ~region_is_root;
  assign fold_pick = pass_start || (pass_update && fold_load) || (fold_finish && fold_rest != '0);

  always_comb begin
    if (pass_start) begin
      fold_source = start_vector;
    end else if (fold_load) begin
      fold_source = row_vector;
    end else begin
      fold_source = fold_rest;
    end
  end

  // The lowest candidate, by a tree of halves, since a ripple through 48
  // entries does not fit the cycle
  localparam int PICK_SLOTS = 1 << INDEX_WIDTH;

  index_t next_x;

  always_comb begin
    logic [PICK_SLOTS-1:0] bits;
    logic [INDEX_WIDTH:0][PICK_SLOTS-1:0] any;
    logic [INDEX_WIDTH:0][PICK_SLOTS-1:0][INDEX_WIDTH-1:0] low;
    bits = PICK_SLOTS'(fold_source);
    any = '0;
    low = '0;
    for (int k = 0; k < PICK_SLOTS; k++) begin
      any[0][k] = bits[k];
    end
    for (int level = 0; level < INDEX_WIDTH; level++) begin
      for (int k = 0; k < (PICK_SLOTS >> (level + 1)); k++) begin
        any[level + 1][k] = any[level][2 * k] || any[level][2 * k + 1];
        low[level + 1][k] = any[level][2 * k] ? low[level][2 * k] : low[level][2 * k + 1];
        low[level + 1][k][level] = !any[level][2 * k];
      end
    end
    next_x = low[INDEX_WIDTH][0];
  end

  assign next_x_select = ENTRIES'(1) << next_x;

  // Contact reads, SCAN_PORTS entries a step. The grid is padded with
  // invalid entries to every step value, since the deciding step's count is
  // past the last read.
  logic [STEP_SLOTS-1:0][SCAN_PORTS-1:0]                  grid_valid;
  logic [STEP_SLOTS-1:0][SCAN_PORTS-1:0][INDEX_WIDTH-1:0] grid_first;
  logic [STEP_SLOTS-1:0][SCAN_PORTS-1:0][INDEX_WIDTH-1:0] grid_second;
  logic [STEP_SLOTS-1:0][SCAN_PORTS-1:0][7:0]             grid_saddle;

  always_comb begin
    grid_valid = '0;
    grid_first = '0;
    grid_second = '0;
    grid_saddle = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      grid_valid[j / SCAN_PORTS][j % SCAN_PORTS] = contact_valid[j];
      grid_first[j / SCAN_PORTS][j % SCAN_PORTS] = contact_first[j];
      grid_second[j / SCAN_PORTS][j % SCAN_PORTS] = contact_second[j];
      grid_saddle[j / SCAN_PORTS][j % SCAN_PORTS] = contact_saddle[j];
    end
  end

  // Each group's highest contact of x is formed by a tree before the
  // register stage, and the stage after compares it with the best so far
  // alone, since a chain of SCAN_PORTS compares does not fit the cycle.
  localparam int TREE_LEVELS = $clog2(SCAN_PORTS);

  logic [SCAN_PORTS-1:0]                  read_holds;
  logic [SCAN_PORTS-1:0]                  read_first_is_x;
  logic [SCAN_PORTS-1:0][INDEX_WIDTH-1:0] read_other;
  logic                                   group_found_next;
  logic [7:0]                             group_saddle_next;
  index_t                                 group_other_next;

  always_comb begin
    logic [TREE_LEVELS:0][SCAN_PORTS-1:0]                  found;
    logic [TREE_LEVELS:0][SCAN_PORTS-1:0][7:0]             level_saddle;
    logic [TREE_LEVELS:0][SCAN_PORTS-1:0][INDEX_WIDTH-1:0] level_other;
    found = '0;
    level_saddle = '0;
    level_other = '0;
    for (int p = 0; p < SCAN_PORTS; p++) begin
      read_first_is_x[p] = grid_first[fold_count][p] == fold_x;
      read_holds[p] = grid_valid[fold_count][p] && (read_first_is_x[p] || grid_second[fold_count][p] == fold_x);
      read_other[p] = read_first_is_x[p] ? grid_second[fold_count][p] : grid_first[fold_count][p];
      found[0][p] = read_holds[p];
      level_saddle[0][p] = grid_saddle[fold_count][p];
      level_other[0][p] = read_other[p];
    end
    for (int level = 0; level < TREE_LEVELS; level++) begin
      for (int k = 0; k < (SCAN_PORTS >> (level + 1)); k++) begin
        if (found[level][2 * k + 1]
            && (!found[level][2 * k] || level_saddle[level][2 * k + 1] > level_saddle[level][2 * k])) begin
          found[level + 1][k] = 1'b1;
          level_saddle[level + 1][k] = level_saddle[level][2 * k + 1];
          level_other[level + 1][k] = level_other[level][2 * k + 1];
        end else begin
          found[level + 1][k] = found[level][2 * k];
          level_saddle[level + 1][k] = level_saddle[level][2 * k];
          level_other[level + 1][k] = level_other[level][2 * k];
        end
      end
    end
    group_found_next = found[TREE_LEVELS][0];
    group_saddle_next = level_saddle[TREE_LEVELS][0];
    group_other_next = level_other[TREE_LEVELS][0];
  end

  logic [SCAN_PORTS-1:0] port_holds;
  logic [SCAN_PORTS-1:0] port_first_is_x;
  step_t                 port_step;
  logic                  group_found;
  logic [7:0]            group_saddle;
  index_t                group_other;

  always_ff @(posedge gated_clk) begin
    if (fold_reading) begin
      port_step <= fold_count;
      port_holds <= read_holds;
      port_first_is_x <= read_first_is_x;
      group_found <= group_found_next;
      group_saddle <= group_saddle_next;
      group_other <= group_other_next;
    end
  end

  // The register stage holds a group from the second reading step on
  logic port_taken;

  assign port_taken = fold_reading && fold_count != '0;

  // Highest contact so far, in entry order
  logic       best_found;
  logic [7:0] best_saddle;
  index_t     best_other;
  logic       group_higher;

  assign group_higher = group_found && (!best_found || group_saddle > best_saddle);

  // Entries that hold x, and whether x is their first region
  logic [ENTRIES-1:0] x_hit;
  logic [ENTRIES-1:0] x_first;

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (port_taken && port_step == step_t'(j / SCAN_PORTS)) begin
        x_hit[j] <= port_holds[j % SCAN_PORTS];
        x_first[j] <= port_first_is_x[j % SCAN_PORTS];
      end
    end
  end

  // Decision
  logic [7:0] x_peak;
  logic [2:0] x_compartment;
  logic       x_is_root;
  logic       x_within;
  logic       x_half;
  logic       fold;
  index_t     fold_y;
  logic [ENTRIES-1:0] y_select;

  assign x_peak = peak_slots[fold_x];
  assign x_compartment = compartment_slots[fold_x];
  assign x_is_root = root_flag_slots[fold_x];
  assign x_within = {1'b0, x_peak} <= {1'b0, best_saddle} + {1'b0, margin};
  assign x_half = rule_enable && {best_saddle, 1'b0} >= {1'b0, x_peak};
  assign fold = fold_finish && best_found && (x_within || x_half) && !x_is_root;
  assign fold_y = best_other;
  assign y_select = ENTRIES'(1) << fold_y;

  // Region y takes the peak of x if it is higher than y's after this cycle's
  // bin, equal peaks going to the lower compartment number. The compare with
  // y's peak is registered a cycle ahead, together with the bin of that
  // cycle, because the peak lookup and the write select of every entry do
  // not fit one cycle. The deciding cycle only takes its own bin into account.
  logic [7:0] y_peak;
  logic [2:0] y_compartment;
  index_t     bin_winner;
  logic       bin_above_y;
  logic       bin_raises_y;
  logic       x_over_y;
  logic       x_over_bin;
  logic       x_over_y_next;
  logic       fold_take;

  assign y_peak = peak_slots[fold_y];
  assign y_compartment = compartment_slots[fold_y];
  assign bin_winner = take_a ? index_a : index_b;
  assign bin_above_y = {bin_distance, ~bin_compartment} > {y_peak, ~y_compartment};
  assign bin_raises_y = write_peak && bin_winner == fold_y && bin_above_y;
  assign x_over_bin = {x_peak, ~x_compartment} > {bin_distance, ~bin_compartment};
  assign x_over_y_next = bin_raises_y ? x_over_bin : {x_peak, ~x_compartment} > {y_peak, ~y_compartment};

  always_ff @(posedge gated_clk) begin
    if (fold_comparing) begin
      x_over_y <= x_over_y_next;
    end
  end

  assign fold_take = fold && (bin_raises_y ? x_over_bin : x_over_y);

  // Contacts of x: freed if with y, else renamed
  logic [ENTRIES-1:0] fold_free;
  logic [ENTRIES-1:0] fold_rename;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      fold_free[j] = fold && x_hit[j] && (x_first[j] ? contact_second[j] : contact_first[j]) == fold_y;
      fold_rename[j] = fold && x_hit[j] && !fold_free[j];
    end
  end

  // Engine state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_busy <= 1'b0;
      fold_load <= 1'b0;
    end else if (clear) begin
      fold_busy <= 1'b0;
      fold_load <= 1'b0;
    end else begin
      if (fold_pick) begin
        fold_busy <= fold_source != '0;
      end else if (fold_finish) begin
        fold_busy <= 1'b0;
      end
      if (pass_start) begin
        fold_load <= 1'b0;
      end else if (pass_update && !bin_above && bin_row_end) begin
        fold_load <= fold_idle_next;
      end else if (pass_update) begin
        fold_load <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fold_pick) begin
      fold_x <= next_x;
      fold_rest <= fold_source & ~next_x_select;
      fold_count <= '0;
      best_found <= 1'b0;
      best_saddle <= '0;
      best_other <= '0;
    end else if (fold_reading || fold_comparing) begin
      fold_count <= fold_count + step_t'(1);
      if (port_taken && group_higher) begin
        best_found <= 1'b1;
        best_saddle <= group_saddle;
        best_other <= group_other;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pass_start) begin
      row_seen <= '0;
      fold_kept <= fold_bottom & region_valid;
      fold_bottom <= '0;
    end else if (pass_update && !bin_above) begin
      if (bin_row_end) begin
        row_seen <= '0;
        row_done <= seen_next;
        if (bin_set_open) begin
          fold_kept <= fold_kept | seen_next;
          fold_bottom <= seen_next;
        end
      end else begin
        row_seen <= seen_next;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      region_valid <= '0;
      contact_valid <= '0;
    end else if (clear) begin
      region_valid <= '0;
      contact_valid <= '0;
    end else begin
      if (state == RESOLVE_FREE) begin
        region_valid <= region_valid & region_open;
      end else begin
        region_valid <= (region_valid | ((pass_update && new_region) ? region_free : '0))
          & ~(fold ? (ENTRIES'(1) << fold_x) : '0);
      end
      if (state == RESOLVE_MERGE) begin
        contact_valid <= contact_valid & ~current_contact;
      end else begin
        contact_valid <= (contact_valid
          | (new_contact ? (contact_free | (cut_second ? contact_second_free : '0)) : '0))
          & ~fold_free;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (state == RESOLVE_INIT && region_valid[i] && !region_open[i]) begin
        region_root[i] <= index_t'(i);
      end else if (pass_update && new_region && region_free[i]) begin
        region_root[i] <= cut_first ? joined_root : index_t'(i);
      end else if ((join_a && in_group_a[i]) || (join_b && in_group_b[i])) begin
        region_root[i] <= joined_root;
      end
      if (pass_start) begin
        region_open[i] <= 1'b0;
      end else if (pass_update && new_region && region_free[i]) begin
        region_open[i] <= joined_open;
      end else if (pass_update && ((join_a && in_group_a[i]) || (join_b && in_group_b[i]))) begin
        region_open[i] <= joined_open;
      end else if (set_open && (take_a ? in_group_a[i] : in_group_b[i])) begin
        region_open[i] <= 1'b1;
      end
      if (peak_take[i]) begin
        region_peak[i] <= x_peak;
        region_compartment[i] <= x_compartment;
      end else if (peak_new[i] || (write_peak && peak_select[i])) begin
        region_peak[i] <= peak_value;
        region_compartment[i] <= peak_compartment;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (contact_new[j]) begin
        contact_first[j] <= new_first;
        contact_second[j] <= (contact_free[j] && cut_first && cut_to_a) ? index_a : index_b;
      end
      if (contact_new[j] || (raise_contact && contact_match[j] && saddle > contact_saddle[j])) begin
        contact_saddle[j] <= (cut_second && contact_second_free[j]) ? bin_other_saddle : new_saddle;
      end
      if (fold_rename[j]) begin
        if (x_first[j]) begin
          contact_first[j] <= fold_y;
        end else begin
          contact_second[j] <= fold_y;
        end
      end
    end
  end

  // Overflow and the highest saddle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      max_saddle <= '0;
    end else if (clear) begin
      overflow <= 1'b0;
      max_saddle <= '0;
    end else if (pass_update) begin
      if ((new_region && !region_free_any) || (pair_contact && !contact_recorded)
          || (cut && !contact_free_any)
          || (cut && candidate_a && candidate_b && !same_label && !contact_second_free_any)) begin
        overflow <= 1'b1;
      end
      if (pair_contact && contact_recorded && saddle > max_saddle) begin
        max_saddle <= saddle;
      end else if (cut_first && cut_saddle > max_saddle) begin
        max_saddle <= cut_saddle;
      end
      if (cut_second && bin_other_saddle > max_saddle && bin_other_saddle > cut_saddle) begin
        max_saddle <= bin_other_saddle;
      end
    end
  end

  assign clock_enable = clear || pass_start || bin_valid || state != RESOLVE_IDLE;

endmodule
