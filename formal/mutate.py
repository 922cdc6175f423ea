#!/usr/bin/env python3
"""Write a copy of the RTL with one surviving mutant applied."""

import argparse
import json
import pathlib
import re
import sys

# Each change is (file, text before, text after). A module that every lane
# shares takes the change only in the instance that the draw named, through a
# condition on the lane's LANE parameter or a parameter added for the purpose.
MUTANTS = {
    # u_verdict.verdict_enable: '|result_done' stuck at 0
    96: [
        ("rtl/xip_verdict.sv",
         "(|result_valid) | (|result_done) | (|error_valid)",
         "(|result_valid) | 1'b0 | (|error_valid)"),
    ],
    # u_lane2.stage1_valid: '!abort' stuck at 1
    105: [
        ("rtl/xip2_lane.sv",
         "stage1_valid <= bin_valid && (engaged || first_bin) && !abort;",
         "stage1_valid <= bin_valid && (engaged || first_bin) && (LANE == 2 || !abort);"),
    ],
    # u_lane3.stage1_last_row loads when bin_valid is 0
    8: [
        ("rtl/xip2_lane.sv",
         "      stage1_column <= bin_column;\n"
         "      stage1_last_row <= bin_last_row;\n"
         "    end\n",
         "      stage1_column <= bin_column;\n"
         "    end\n"
         "    if (bin_valid ^ (LANE == 3)) begin\n"
         "      stage1_last_row <= bin_last_row;\n"
         "    end\n"),
    ],
    # u_lane1.u_lane_count.counts[3] without its reset
    12: [
        ("rtl/xip2_lane.sv",
         "xip_lane_count u_lane_count (",
         "xip_lane_count #(.UNRESET_LAST(LANE == 1)) u_lane_count ("),
        ("rtl/xip_lane_count.sv",
         "module xip_lane_count (",
         "module xip_lane_count #(\n  parameter bit UNRESET_LAST = 1'b0\n) ("),
        ("rtl/xip_lane_count.sv",
         "  always_ff @(posedge clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
         "      counts <= '0;\n",
         "  logic [3:0][7:0] counts_held;\n"
         "  logic [7:0] last_held;\n"
         "\n"
         "  assign counts = UNRESET_LAST ? {last_held, counts_held[2:0]} : counts_held;\n"
         "\n"
         "  always_ff @(posedge clk) begin\n"
         "    if (clear) begin\n"
         "      last_held <= '0;\n"
         "    end else if (item_valid && !item_compartment[2] && item_compartment[1:0] == 2'd3 && counts[3] != 8'hFF) begin\n"
         "      last_held <= counts[3] + 8'd1;\n"
         "    end\n"
         "  end\n"
         "\n"
         "  always_ff @(posedge clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
         "      counts_held <= '0;\n"),
        ("rtl/xip_lane_count.sv",
         "    end else if (clear) begin\n"
         "      counts <= '0;\n"
         "    end else if (item_valid && !item_compartment[2] && counts[item_compartment[1:0]] != 8'hFF) begin\n"
         "      counts[item_compartment[1:0]] <= counts[item_compartment[1:0]] + 8'd1;\n",
         "    end else if (clear) begin\n"
         "      counts_held <= '0;\n"
         "    end else if (item_valid && !item_compartment[2] && counts[item_compartment[1:0]] != 8'hFF) begin\n"
         "      counts_held[item_compartment[1:0]] <= counts[item_compartment[1:0]] + 8'd1;\n"),
    ],
    # u_lane2.u_merge_table.best_found set when 'port_taken && group_higher' is 0
    22: [
        ("rtl/xip2_lane.sv",
         "xip2_merge_table u_merge_table (",
         "xip2_merge_table #(.INVERT_BEST_FOUND(LANE == 2)) u_merge_table ("),
        ("rtl/xip2b/xip2_merge_table.sv",
         "  parameter int SCAN_PORTS = 4\n",
         "  parameter int SCAN_PORTS = 4,\n  parameter bit INVERT_BEST_FOUND = 1'b0\n"),
        ("rtl/xip2b/xip2_merge_table.sv",
         "      if (port_taken && group_higher) begin\n"
         "        best_found <= 1'b1;\n"
         "        best_saddle <= group_saddle;\n"
         "        best_other <= group_other;\n"
         "      end\n",
         "      if ((port_taken && group_higher) ^ INVERT_BEST_FOUND) begin\n"
         "        best_found <= 1'b1;\n"
         "      end\n"
         "      if (port_taken && group_higher) begin\n"
         "        best_saddle <= group_saddle;\n"
         "        best_other <= group_other;\n"
         "      end\n"),
    ],
    # u_lane0.u_sum_gate on the inverted clock
    17: [
        ("rtl/xip2_lane.sv",
         "  xip_clock_gate u_sum_gate (\n"
         "    .clk         (clk),\n",
         "  xip_clock_gate u_sum_gate (\n"
         "    .clk         (LANE == 0 ? ~clk : clk),\n"),
    ],
}

# Changes for the harnesses' negative runs and the check on equal copies
OTHER_CHANGES = {
    # No change: two equal copies must prove
    "none": [],
    # Control mutant 102: u_verdict.slot_available[3] stuck at 0 in the move
    # of a pending error
    102: [
        ("rtl/xip_verdict.sv",
         "& (slot_available[k] | place_result[k]);",
         "& ((slot_available[k] & (k != 3)) | place_result[k]);"),
    ],
    # Lane 1's counts cleared by no first bin (not in the draw)
    "count-clear": [
        ("rtl/xip2_lane.sv",
         "xip_lane_count u_lane_count (",
         "xip_lane_count #(.SKIP_CLEAR(LANE == 1)) u_lane_count ("),
        ("rtl/xip_lane_count.sv",
         "module xip_lane_count (",
         "module xip_lane_count #(\n  parameter bit SKIP_CLEAR = 1'b0\n) ("),
        ("rtl/xip_lane_count.sv",
         "    end else if (clear) begin\n",
         "    end else if (clear && !SKIP_CLEAR) begin\n"),
    ],
    # Lane 1's result_valid reset to 1 (not in the draw)
    "result-valid-set": [
        ("rtl/xip2_lane.sv",
         "      unlabeled_row <= '0;\n      result_valid <= 1'b0;\n    end else if (start) begin",
         "      unlabeled_row <= '0;\n      result_valid <= LANE == 1;\n    end else if (start) begin"),
    ],
    # u_binning: lane 3's column 63 bin carries the inverted last-row flag
    # (not in the draw)
    "last-row-flip": [
        ("rtl/xip_binning.sv",
         "      bin_last <= pair_last_row;\n",
         "      bin_last <= pair_last_row ^ (pair_address == 8'hFF);\n"),
    ],
    # Lane 3's stage2_last_row loads the inverted flag (not in the draw)
    "last-row-stage2": [
        ("rtl/xip2_lane.sv",
         "      stage2_last_row <= stage1_last_row;\n",
         "      stage2_last_row <= stage1_last_row ^ (LANE == 3);\n"),
    ],
    # A fold frees every contact of its region, also those with other
    # regions (not in the draw)
    "fold-free-all": [
        ("rtl/xip2b/xip2_merge_table.sv",
         "fold_free[j] = fold && x_hit[j] && (x_first[j] ? contact_second[j] : contact_first[j]) == fold_y;",
         "fold_free[j] = fold && x_hit[j];"),
    ],
    # A fold leaves the entry of its region valid (not in the draw)
    "fold-keeps-region": [
        ("rtl/xip2b/xip2_merge_table.sv",
         "          & ~(fold ? (ENTRIES'(1) << fold_x) : '0);\n",
         "          ;\n"),
    ],
}


def module_names(texts):
    names = set()
    for text in texts:
        names.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", help="mutant number, or the name of a caught change")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    parser.add_argument("--design", default="design_xip2b_90.json")
    parser.add_argument("--suffix", default="_mutant",
                        help="added to every module name of the copy")
    arguments = parser.parse_args()

    key = int(arguments.change) if arguments.change.isdigit() else arguments.change
    changes = MUTANTS[key] if key in MUTANTS else OTHER_CHANGES[key]

    design = json.loads((arguments.root / arguments.design).read_text())
    files = [name for name in design["files"] if not name.endswith("_pkg.sv")]
    texts = {name: (arguments.root / name).read_text() for name in files}

    for name, before, after in changes:
        count = texts[name].count(before)
        if count != 1:
            sys.exit(f"{arguments.change}: {name}: the text to change is found {count} times")
        texts[name] = texts[name].replace(before, after)

    # Module names take the suffix, so that both copies can be read together
    if arguments.suffix:
        names = module_names(texts.values())
        pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
        texts = {name: pattern.sub(lambda match: match.group(1) + arguments.suffix, text)
                 for name, text in texts.items()}

    arguments.output.mkdir(parents=True, exist_ok=True)
    listing = []
    for name in files:
        target = arguments.output / pathlib.Path(name).name
        target.write_text(texts[name])
        listing.append(str(target))
    (arguments.output / "files.f").write_text("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
