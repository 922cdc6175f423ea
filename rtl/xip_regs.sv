// Register bank and the core side of the register crossing
//
// The bank holds the pending recipe, one active recipe per lane and the commit
// state. It performs one ring access per rising edge of the synchronized
// request, answers through access_done and access_read_data, and keeps the
// acknowledge high until the request falls. A committed recipe is copied into
// each lane's active recipe when that lane takes it, at its next first bin or
// while it is idle.
module xip_regs
  import xip_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              access_request,
  input  logic              access_write,
  input  logic [7:0]        access_address,
  input  logic [31:0]       access_write_data,
  output logic              access_acknowledge,
  output logic              access_done,
  output logic [31:0]       access_read_data,

  input  logic [3:0]        recipe_take,
  input  logic [3:0]        lane_idle,
  output recipe_t [3:0]     active_recipe,
  input  logic [3:0][7:0]   lost_records,
  input  logic [3:0][15:0]  pass_cycles
);

  localparam logic [7:0] ADDRESS_ITEM_THRESHOLD = 8'h00;
  localparam logic [7:0] ADDRESS_TRAY_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDRESS_SPLIT = 8'h02;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h14;
  localparam logic [7:0] ADDRESS_ACTIVE_RULE = 8'h15;
  localparam logic [7:0] ADDRESS_LOST = 8'h16;
  localparam logic [7:0] ADDRESS_PASS_CYCLES_01 = 8'h17;
  localparam logic [7:0] ADDRESS_PASS_CYCLES_23 = 8'h18;

  // Request synchronizer and handshake
  logic request_seen;
  logic access_start;

  xip_sync u_request_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .d      (access_request),
    .q      (request_seen)
  );

  assign access_start = request_seen && !access_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_acknowledge <= 1'b0;
    end else if (access_start) begin
      access_acknowledge <= 1'b1;
    end else if (!request_seen) begin
      access_acknowledge <= 1'b0;
    end
  end

  // Address decode
  logic [3:0] commit_outstanding;
  logic [3:0] compartment_select;
  logic       pending_address;
  logic       commit_address;
  logic       write_refused;
  logic       pending_write;
  logic       commit_write;

  for (genvar i = 0; i < 4; i++) begin : g_compartment_select
    assign compartment_select[i] = access_address[7:2] == 6'(i + 1);
  end

  assign pending_address = access_address == ADDRESS_ITEM_THRESHOLD
                           || access_address == ADDRESS_TRAY_THRESHOLD
                           || access_address == ADDRESS_SPLIT
                           || |compartment_select;
  assign commit_address = access_address == ADDRESS_COMMIT;
  assign write_refused = access_write && |commit_outstanding && (pending_address || commit_address);
  assign pending_write = access_start && access_write && pending_address && !write_refused;
  assign commit_write = access_start && access_write && commit_address && !write_refused;

  // Pending recipe
  recipe_t pending_recipe;
  logic    pending_clk;

  xip_clock_gate u_pending_gate (
    .clk          (clk),
    .enable       (pending_write),
    .test_enable  (scan_en),
    .gated_clk    (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_recipe <= '0;
    end else begin
      case (access_address)
        ADDRESS_ITEM_THRESHOLD: pending_recipe.item_threshold <= access_write_data[17:0];
        ADDRESS_TRAY_THRESHOLD: pending_recipe.tray_threshold <= access_write_data[17:0];
        ADDRESS_SPLIT: begin
          pending_recipe.margin <= access_write_data[7:0];
          pending_recipe.rule_enable <= access_write_data[8];
        end
        default: ;
      endcase

      for (int i = 0; i < 4; i++) begin
        if (compartment_select[i]) begin
          case (access_address[1:0])
            2'd0: begin
              pending_recipe.top[i] <= access_write_data[7:0];
              pending_recipe.left[i] <= access_write_data[15:8];
              pending_recipe.height[i] <= access_write_data[23:16];
              pending_recipe.width[i] <= access_write_data[31:24];
            end
            2'd1: pending_recipe.coefficient[i] <= access_write_data[15:0];
            2'd2: begin
              pending_recipe.mass_min[i] <= access_write_data[15:0];
              pending_recipe.mass_max[i] <= access_write_data[31:16];
            end
            default: pending_recipe.expected_count[i] <= access_write_data[7:0];
          endcase
        end
      end
    end
  end

  // Commit and lane takes
  logic [3:0] lane_take;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    recipe_t active;
    logic    active_clk;

    assign lane_take[lane] = (commit_outstanding[lane] || commit_write)
                             && (recipe_take[lane] || lane_idle[lane]);

    xip_clock_gate u_active_gate (
      .clk          (clk),
      .enable       (lane_take[lane]),
      .test_enable  (scan_en),
      .gated_clk    (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active <= '0;
      end else begin
        active <= pending_recipe;
      end
    end

    assign active_recipe[lane] = active;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_outstanding <= '0;
    end else begin
      commit_outstanding <= (commit_outstanding | {4{commit_write}}) & ~lane_take;
    end
  end

  // Read view
  logic [3:0]  active_rule;
  logic [31:0] read_value;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_active_rule
    assign active_rule[lane] = active_recipe[lane].rule_enable;
  end

  always_comb begin
    read_value = '0;

    case (access_address)
      ADDRESS_ITEM_THRESHOLD: read_value[17:0] = pending_recipe.item_threshold;
      ADDRESS_TRAY_THRESHOLD: read_value[17:0] = pending_recipe.tray_threshold;
      ADDRESS_SPLIT: read_value[8:0] = {pending_recipe.rule_enable, pending_recipe.margin};
      ADDRESS_COMMIT: read_value[3:0] = commit_outstanding;
      ADDRESS_ACTIVE_RULE: read_value[3:0] = active_rule;
      ADDRESS_LOST: read_value = lost_records;
      ADDRESS_PASS_CYCLES_01: read_value = {pass_cycles[1], pass_cycles[0]};
      ADDRESS_PASS_CYCLES_23: read_value = {pass_cycles[3], pass_cycles[2]};
      default: ;
    endcase

    for (int i = 0; i < 4; i++) begin
      if (compartment_select[i]) begin
        case (access_address[1:0])
          2'd0: read_value = {pending_recipe.width[i], pending_recipe.height[i],
                              pending_recipe.left[i], pending_recipe.top[i]};
          2'd1: read_value[15:0] = pending_recipe.coefficient[i];
          2'd2: read_value = {pending_recipe.mass_max[i], pending_recipe.mass_min[i]};
          default: read_value[7:0] = pending_recipe.expected_count[i];
        endcase
      end
    end
  end

  // Answer to the ring, without reset so that it survives a core reset
  logic answer_clk;

  xip_clock_gate u_answer_gate (
    .clk          (clk),
    .enable       (access_start),
    .test_enable  (scan_en),
    .gated_clk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    access_done <= !write_refused;
    access_read_data <= read_value;
  end

endmodule
