#!/usr/bin/env python3
"""Outline and pin order of a derivative, derived from its synthesized netlist.

Usage:
  derive_outline.py --netlist SYNTH.v --lef FILE... --channels W0 W1 W2 W3 E0 E1 E2 E3
                    --margin X Y --pins-from BASE.pins --pin-pitch UM
                    --outline OUT.tcl --pins OUT.pins [--title TEXT]

The sizes follow the floorplan of flow/xip2/floorplan.tcl, which reads the
outline that this script writes and stops if an SRAM place disagrees: the
cell area as scan flops with spares, times the repair allowance of 1.10,
over 48% less the taps' share, is the area that must be left after macros,
halos and keep-outs. The core height follows from the SRAM columns and the
channels, and the spine from that area, rounded up to a whole site.

Pins keep the base file's edges, order, layers and names. The west and east
groups sit in the wide channel of their column at the base's offset above
its floor, at the pitch given, and the north group moves so that clk_core is
on the first met2 track at or east of the spine's centre.
"""

import argparse
import math
import re
import sys

LANE = "sky130_sram_2kbyte_1rw1r_32x512_8"
BINNING = "sky130_sram_1kbyte_1rw1r_32x256_8"
SPARES = {
    "sky130_fd_sc_hd__nand2_2": 6, "sky130_fd_sc_hd__nor2_2": 6, "sky130_fd_sc_hd__inv_2": 6,
    "sky130_fd_sc_hd__buf_2": 4, "sky130_fd_sc_hd__a21oi_2": 4, "sky130_fd_sc_hd__o21ai_2": 4,
    "sky130_fd_sc_hd__mux2_2": 4, "sky130_fd_sc_hd__xor2_2": 2, "sky130_fd_sc_hd__and2_2": 2,
    "sky130_fd_sc_hd__or2_2": 2,
}
REPAIR_GROWTH = 1.10
TARGET = 0.48
SITE = 0.46
ROW = 2.72
TAP_DISTANCE = 14.0
HALO = 5.0
STRIP = 4 * ROW
MOUTH = 60.0
TRACK_PERIOD = 6.9
TOP_OFFSET = 0.8
MET2_X = (0.23, 0.46)
MET3_Y = (0.34, 0.68)


def sizes(paths):
    found = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                found[master] = (float(words[1]), float(words[3]))
                master = None
    return found


def cell_area(netlist, size):
    total = 0.0
    counts = {}
    for master in re.findall(r"^\s*(sky130_\w+)\s+\S+\s*\(", open(netlist).read(), re.M):
        counts[master] = counts.get(master, 0) + 1
    if not counts:
        sys.exit(f"derive_outline: no cells in {netlist}")
    for master, count in counts.items():
        if master.startswith("sky130_sram"):
            continue
        match = re.match(r"^(sky130_fd_sc_hd__)(e?)(df[a-z]+)_(\d+)$", master)
        if match:
            twin = f"{match.group(1)}s{match.group(2)}{match.group(3)}_{match.group(4)}"
            if twin not in size:
                twin = f"{match.group(1)}s{match.group(2)}{match.group(3)}_1"
            master = twin
        if master not in size:
            sys.exit(f"derive_outline: no LEF size for {master}")
        width, height = size[master]
        total += count * width * height
    for master, count in SPARES.items():
        width, height = size[master]
        total += 4 * count * width * height
    return total


def tcl_round(value):
    # Halves go away from zero, as in the floorplan's Tcl
    return math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5)


TOP_GRID = [TRACK_PERIOD, TOP_OFFSET]


def snap_top(top):
    period, offset = TOP_GRID
    return tcl_round((top - offset) / period) * period + offset


def first_track(value, track):
    offset, pitch = track
    return offset + math.ceil(round((value - offset) / pitch, 6)) * pitch


def size_outline(channel, cells, margin_x, margin_y, lane_width, lane_height, binning_width, binning_height):
    # Vertical plan, as the floorplan lays it out
    core_bottom = margin_y
    bottom_top = core_bottom + lane_height
    bottom_top = snap_top(bottom_top + TOP_GRID[0]) if snap_top(bottom_top) < bottom_top else snap_top(bottom_top)
    lane_bottom = bottom_top - lane_height
    sram_y = {}
    for side in ("west", "east"):
        top = bottom_top
        sram_y[side, 3] = lane_bottom
        for row in (2, 1, 0):
            top = snap_top(top + channel[side, row + 1] + lane_height)
            sram_y[side, row] = top - lane_height
    column_top = sram_y["west", 0] + lane_height
    if abs(column_top - (sram_y["east", 0] + lane_height)) > 0.001:
        sys.exit("derive_outline: west and east columns differ in height")
    core_top = core_bottom + math.ceil(round((column_top + channel["west", 0] - core_bottom) / ROW, 6)) * ROW
    core_height = core_top - core_bottom

    # Blocked area
    blocked = 8 * lane_width * lane_height + binning_width * binning_height
    blocked += 2 * HALO * (binning_height + HALO) + binning_width * HALO
    for side in ("west", "east"):
        for row in range(4):
            floor = sram_y[side, row] + lane_height
            ceiling = core_top if row == 0 else sram_y[side, row - 1]
            strip_top = floor + HALO + STRIP
            blocked += lane_width * HALO + HALO * lane_height
            if channel[side, row] > 60:
                blocked += (lane_width - MOUTH) * (ceiling - strip_top) + MOUTH * HALO
            else:
                blocked += lane_width * (ceiling - strip_top)
        blocked += lane_width * (lane_bottom - core_bottom)

    tap_share = SITE / (2 * TAP_DISTANCE)
    needed = cells / (TARGET - tap_share)
    # Whole sites, as many as 1 more than a multiple of 4, which puts the east
    # SRAMs on the met4 grid as the west ones and the binning SRAM half a
    # pitch off it, as in the routed layouts of Robinia-XIP 2
    sites = math.ceil(round((needed + blocked) / core_height / SITE, 6))
    sites += (1 - sites) % 4
    core_width = sites * SITE
    spine = core_width - 2 * lane_width
    available = core_width * core_height - blocked
    utilization = 100 * (cells / available + tap_share)
    core_left = margin_x
    core_right = core_left + core_width
    die_width = core_right + margin_x
    die_height = core_top + margin_y
    # The floorplan places the binning SRAM from the outline's written figures
    written_spine = (float(f"{core_right:.2f}") - float(f"{core_left:.2f}")) - 2 * lane_width
    binning_x = core_left + lane_width + tcl_round((written_spine - binning_width) / 2 / SITE) * SITE

    return {"channel": channel, "sram_y": sram_y, "core_bottom": core_bottom, "core_top": core_top,
            "core_height": core_height, "blocked": blocked, "core_width": core_width, "spine": spine,
            "available": available, "utilization": utilization, "core_left": core_left, "core_right": core_right,
            "die_width": die_width, "die_height": die_height, "binning_x": binning_x, "lane_bottom": lane_bottom,
            "aspect": max(die_width, die_height) / min(die_width, die_height)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--channels", nargs=8, type=float, required=True)
    parser.add_argument("--margin", nargs=2, type=float, required=True)
    parser.add_argument("--pins-from", required=True)
    parser.add_argument("--pin-pitch", type=float, required=True)
    parser.add_argument("--pin-offset", type=float,
                        help="first west and east pin this far above the wide channel's floor, um (the base's offset if left out)")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--title", default="Outline")
    parser.add_argument("--aspect-limit", type=float, default=1.6)
    parser.add_argument("--top-grid", nargs=2, type=float, default=[TRACK_PERIOD, TOP_OFFSET],
                        help="period and offset of the grid for the SRAM top edges, um")
    args = parser.parse_args()

    TOP_GRID[:] = args.top_grid
    if abs(args.margin[0] / 0.92 - round(args.margin[0] / 0.92)) > 1e-6:
        sys.exit("derive_outline: the west margin must be a multiple of 0.92 um, the met4 pitch")
    size = sizes(args.lef)
    lane_width, lane_height = size[LANE]
    binning_width, binning_height = size[BINNING]
    cells = cell_area(args.netlist, size) * REPAIR_GROWTH
    margin_x, margin_y = args.margin
    grown = 0
    while True:
        channel = {("west", k): args.channels[k] + grown * TRACK_PERIOD for k in range(4)}
        channel.update({("east", k): args.channels[4 + k] + grown * TRACK_PERIOD for k in range(4)})
        plan = size_outline(channel, cells, margin_x, margin_y, lane_width, lane_height, binning_width, binning_height)
        if plan["aspect"] <= args.aspect_limit:
            break
        grown += 1
        if grown > 20:
            sys.exit("derive_outline: no channel growth brings the aspect ratio within the limit")
    sram_y, core_bottom, core_top, core_height = plan["sram_y"], plan["core_bottom"], plan["core_top"], plan["core_height"]
    blocked, available, utilization = plan["blocked"], plan["available"], plan["utilization"]
    core_width, spine, core_left, core_right = plan["core_width"], plan["spine"], plan["core_left"], plan["core_right"]
    die_width, die_height, binning_x = plan["die_width"], plan["die_height"], plan["binning_x"]
    if grown:
        print(f"every channel grown by {grown} steps of {TRACK_PERIOD} um for the aspect limit")

    print(f"cells {cells:.0f} um2 with the allowance, blocked {blocked:.0f} um2, available {available:.0f} um2")
    print(f"spine {spine:.2f} um, core {core_width:.2f} x {core_height:.2f} um, utilization {utilization:.2f}%")
    print(f"die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.0f} um2, "
          f"aspect {max(die_width, die_height) / min(die_width, die_height):.3f}")

    def um(value):
        return f"{value:.2f}".rstrip("0").rstrip(".") if False else f"{value:.2f}"

    with open(args.outline, "w") as out:
        out.write(f"# {args.title}\n")
        out.write("# Written by scripts/derive_outline.py from the synthesized netlist\n\n")
        out.write("# Die and core, um\n")
        out.write(f"set outline_die {{0 0 {um(die_width)} {um(die_height)}}}\n")
        out.write(f"set outline_core {{{um(core_left)} {um(core_bottom)} {um(core_right)} {um(core_top)}}}\n\n")
        out.write("# Channel above the lane SRAM of row k, west and east, um\n")
        out.write("set outline_channels {\n")
        for side in ("west", "east"):
            out.write("  " + " ".join(f"{side},{k} {channel[side, k]:g}" for k in range(4)) + "\n")
        out.write("}\n\n")
        if TOP_GRID != [TRACK_PERIOD, TOP_OFFSET]:
            out.write("# Grid of the SRAM top edges, period and offset, um\n")
            out.write(f"set outline_top_grid {{{TOP_GRID[0]:g} {TOP_GRID[1]:g}}}\n\n")
        out.write("# SRAMs: lower-left corner in um and orientation\n")
        out.write("set outline_macros {\n")
        for lane in range(4):
            out.write(f"  u_lane{lane}.u_band_sram.u_macro     {um(core_left)} {um(sram_y['west', lane])} R180\n")
        for lane in range(4):
            out.write(f"  u_lane{lane}.u_label_sram.u_macro  {um(core_right - lane_width)} {um(sram_y['east', lane])} MX\n")
        out.write(f"  u_binning.u_sram.u_macro      {um(binning_x)} {um(core_bottom)} MX\n")
        out.write("}\n")

    # Pins
    lines = open(args.pins_from).read().splitlines()
    pins = []
    for line in lines:
        if re.match(r"^\s*(#|$)", line):
            continue
        words = line.split()
        if len(words) != 5:
            sys.exit(f"derive_outline: cannot read pin line '{line}'")
        pins.append([words[0], int(words[1]), words[2], float(words[3]), words[4]])
    wide = {}
    for side in ("west", "east"):
        rows = [row for row in range(4) if channel[side, row] > 60]
        if len(rows) != 1:
            sys.exit(f"derive_outline: the {side} column needs exactly one channel wider than 60 um")
        wide[side] = rows[0]
    # The base's offset of each group above its channel floor
    base_floor = {"west": 428.60, "east": 904.70}
    placed = {}
    for side in ("west", "east"):
        group = sorted((p for p in pins if p[0] == side), key=lambda p: p[1])
        floor = sram_y[side, wide[side]] + lane_height
        ceiling = sram_y[side, wide[side] - 1]
        offset = args.pin_offset if args.pin_offset is not None else group[0][3] - base_floor[side]
        start = first_track(floor + offset, MET3_Y)
        steps = round(args.pin_pitch / MET3_Y[1])
        for index, pin in enumerate(group):
            pin[3] = start + index * steps * MET3_Y[1]
        if group[-1][3] > ceiling - HALO:
            sys.exit(f"derive_outline: the {side} pins end at {group[-1][3]:.2f} um, past the channel's ceiling "
                     f"{ceiling:.2f} um less the halo")
        placed[side] = (group[0][3], group[-1][3], floor, ceiling)
    north = [p for p in pins if p[0] == "north"]
    clock = [p for p in north if p[4] == "clk_core"]
    if len(clock) != 1:
        sys.exit("derive_outline: clk_core is not on the north edge")
    centre = core_left + lane_width + spine / 2
    shift = first_track(centre, MET2_X) - clock[0][3]
    for pin in north:
        pin[3] += shift
    with open(args.pins, "w") as out:
        out.write(f"# {args.title}: pin order. Edges, order, layers and names are those of\n")
        out.write(f"# {args.pins_from}. Written by scripts/derive_outline.py: the west and east groups\n")
        out.write(f"# sit in their column's wide channel at a {args.pin_pitch:g} um pitch, and clk_core is\n")
        out.write("# on the first met2 track at or east of the spine's centre. Position is the pin\n")
        out.write("# centre in um along its edge (y on west and east, x on north), and order counts\n")
        out.write("# from the south end on west and east and from the west end on north.\n\n")
        out.write("# edge   order  layer  position  pin\n")
        for pin in pins:
            out.write(f"  {pin[0]:5s} {pin[1]:5d}  {pin[2]}  {pin[3]:9.2f}  {pin[4]}\n")
    for side, (first, last, floor, ceiling) in placed.items():
        print(f"{side} pins {first:.2f} to {last:.2f} um in the channel from {floor:.2f} to {ceiling:.2f} um")
    print(f"north pins moved {shift:+.2f} um, clk_core at {clock[0][3]:.2f} um")


if __name__ == "__main__":
    main()
