// Robinia-XIP shared sizes and types
package xip_pkg;

  // Region entries and contact entries per lane merge table. The first
  // synthesis gave 87,311 cells at 48, 104,752 at 64 and 147,948 at 96, so 48
  // comes nearest the planned 36,000 (trial record in runs/).
  parameter int MERGE_ENTRIES = 48;

  parameter int LANES = 4;
  parameter int BIN_COLUMNS = 64;
  parameter int SUM_WIDTH = 18;
  parameter int ACCUMULATOR_WIDTH = 32;
  parameter int DISTANCE_WIDTH = 8;
  parameter int LABEL_WIDTH = 8;
  parameter logic [7:0] NO_LABEL = 8'hFF;

  // Record error codes
  parameter logic [1:0] ERROR_NONE = 2'd0;
  parameter logic [1:0] ERROR_SHORT = 2'd1;
  parameter logic [1:0] ERROR_LONG = 2'd2;
  parameter logic [1:0] ERROR_FRAMING = 2'd3;

  // Active recipe of one lane
  typedef struct packed {
    logic [17:0] item_threshold;
    logic [17:0] tray_threshold;
    logic [7:0] margin;
    logic rule_enable;
    logic [3:0][7:0] top;
    logic [3:0][7:0] left;
    logic [3:0][7:0] height;
    logic [3:0][7:0] width;
    logic [3:0][15:0] coefficient;
    logic [3:0][15:0] mass_min;
    logic [3:0][15:0] mass_max;
    logic [3:0][7:0] expected_count;
  } recipe_t;

  // Finished pack handed from a lane to the verdict
  typedef struct packed {
    logic [7:0] sequence_number;
    logic overflow;
    logic tray_missing;
    logic rule_enable;
    logic [3:0][31:0] sums;
    logic [3:0][7:0] counts;
  } lane_result_t;

endpackage
