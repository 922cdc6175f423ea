#!/usr/bin/env python3
"""Routing demand in the channels between the SRAMs of a routed DEF.

Usage: channel_demand.py ROUTED.def [--step UM] [--json OUT.json]

A channel is the strip between two SRAMs of one column (or between an SRAM
and the core edge), as wide as the column's SRAMs. At cut lines every STEP
um across the channel, the script counts the horizontal wire segments on
met1 and met3 that cross the line inside the channel (tracks used) and the
tracks of that layer whose y lies inside it (tracks offered), signal nets
only. It reports the most used cut of each channel, for each layer and for
both together, and the height that the used tracks would fill. Cells are not
counted: the rows of the placeable strip carry the met1 rails, which are
special nets and not counted as used either.
"""

import argparse
import json
import re
import sys

SIZES = {"sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54),
         "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5)}
HORIZONTAL = ("met1", "met3")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--step", type=float, default=10.0)
    parser.add_argument("--json")
    parser.add_argument("--halo", type=float, default=5.0)
    args = parser.parse_args()

    text = open(args.def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS (X|Y) (\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        if axis == "Y":
            tracks[layer] = (int(start), int(count), int(step))
    for layer in HORIZONTAL:
        if layer not in tracks:
            sys.exit(f"channel_demand: no Y tracks for {layer}")

    core = None
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    if not rows:
        sys.exit("channel_demand: no rows")
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (sky130_sram_\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        width, height = SIZES[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x), int(y)
        macros.append((name, x, y, x + round(width * dbu), y + round(height * dbu)))
    if len(macros) != 9:
        sys.exit(f"channel_demand: {len(macros)} SRAMs found, 9 expected")
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    row_y = sorted({int(y) for _, y, _, _ in rows})
    row_height = row_y[1] - row_y[0]
    core_bottom = row_y[0]
    core_top = row_y[-1] + row_height

    # Columns: lane SRAMs stacked at the same x
    columns = {}
    for name, x1, y1, x2, y2 in macros:
        if "u_binning" in name:
            continue
        columns.setdefault((x1, x2), []).append((y1, y2, name))
    channels = []
    for (x1, x2), stack in sorted(columns.items()):
        stack.sort()
        side = "west" if x1 < (die[2] // 2) else "east"
        edges = [(core_bottom, core_bottom, "core bottom")] + stack + [(core_top, core_top, "core top")]
        for below, above in zip(edges, edges[1:]):
            y1, y2 = below[1], above[0]
            if y2 - y1 <= 0:
                continue
            channels.append({"side": side, "x1": x1, "x2": x2, "y1": y1, "y2": y2,
                             "below": below[2], "above": above[2]})

    # Horizontal segments of signal nets
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets_section:
        sys.exit("channel_demand: no NETS section")
    segments = {layer: [] for layer in HORIZONTAL}
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    for net_text in re.split(r"\n\s*- ", nets_section.group(1))[1:]:
        name = net_text.split(None, 1)[0]
        for part in re.split(r"\+ ROUTED |\bNEW ", net_text)[1:]:
            words = part.split(None, 1)
            layer = words[0]
            if layer not in segments or len(words) < 2:
                continue
            body = words[1]
            body = re.sub(r"RECT \( [^)]* \)", "", body)
            body = body.split(" + ")[0].split(";")[0]
            last = None
            for x, y in point.findall(body):
                if last is None:
                    last = (int(x), int(y))
                    continue
                nx = last[0] if x == "*" else int(x)
                ny = last[1] if y == "*" else int(y)
                if ny == last[1] and nx != last[0]:
                    segments[layer].append((min(nx, last[0]), max(nx, last[0]), ny, name))
                last = (nx, ny)

    results = []
    for channel in channels:
        x1, x2, y1, y2 = channel["x1"], channel["x2"], channel["y1"], channel["y2"]
        offered = {}
        for layer in HORIZONTAL:
            start, count, step = tracks[layer]
            offered[layer] = sum(1 for k in range(count) if y1 < start + k * step < y2)
        inside = {layer: [s for s in segments[layer] if y1 < s[2] < y2 and s[1] > x1 and s[0] < x2]
                  for layer in HORIZONTAL}
        best = {layer: (0, None) for layer in HORIZONTAL + ("both",)}
        cut = x1 + args.step * dbu / 2
        while cut < x2:
            used = {}
            for layer in HORIZONTAL:
                used[layer] = len({(s[2], s[3]) for s in inside[layer] if s[0] <= cut <= s[1]})
                if used[layer] > best[layer][0]:
                    best[layer] = (used[layer], cut)
            total = sum(used.values())
            if total > best["both"][0]:
                best["both"] = (total, cut)
            cut += args.step * dbu
        height = (y2 - y1) / dbu
        used_height = sum(best[layer][0] * tracks[layer][2] / dbu for layer in HORIZONTAL) / len(HORIZONTAL)
        result = dict(channel)
        result.update({
            "height_um": height,
            "offered": offered,
            "most_used": {layer: best[layer][0] for layer in best},
            "at_x_um": {layer: (best[layer][1] / dbu if best[layer][1] is not None else None) for layer in best},
            "share": {layer: (best[layer][0] / offered[layer] if offered[layer] else None) for layer in HORIZONTAL},
        })
        results.append(result)

    # Outline: die, core margin, SRAMs, halos and keep-outs. A placement
    # blockage no wider than the halo is counted as a halo.
    core_x = sorted({int(x) for x, _, _, _ in rows})[0]
    core_right = max(int(x) + int(count) * int(step) for x, _, count, step in rows)
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu ** 2
    core_area = (core_right - core_x) * (core_top - core_bottom) / dbu ** 2
    macro_area = sum((x2 - x1) * (y2 - y1) for _, x1, y1, x2, y2 in macros) / dbu ** 2
    halo_area = keepout_area = 0.0
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not blockages:
        sys.exit("channel_demand: no BLOCKAGES section")
    for x1, y1, x2, y2 in re.findall(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                     blockages.group(1), re.S):
        width, height = (int(x2) - int(x1)) / dbu, (int(y2) - int(y1)) / dbu
        if min(width, height) <= args.halo + 0.01:
            halo_area += width * height
        else:
            keepout_area += width * height
    left = core_area - macro_area - halo_area - keepout_area
    print(f"outline of {args.def_path}")
    for label, value in (("die", die_area), ("core margin", die_area - core_area), ("SRAMs", macro_area),
                         ("halos", halo_area), ("channel keep-outs", keepout_area),
                         ("left after macros, halos and keep-outs", left)):
        print(f"  {label:40s} {value:12.0f} um2 {100 * value / die_area:6.1f}%")
    print()
    print(f"channel demand of {args.def_path}, cuts every {args.step:g} um")
    print(f"{'channel':34s} {'height':>7s} {'met1 used/offered':>18s} {'met3 used/offered':>18s} {'at x (um)':>10s}")
    for r in results:
        label = f"{r['side']} {r['below'].split('.')[0]} .. {r['above'].split('.')[0]}"
        m1 = f"{r['most_used']['met1']}/{r['offered']['met1']}"
        m3 = f"{r['most_used']['met3']}/{r['offered']['met3']}"
        at = r["at_x_um"]["both"]
        print(f"{label:34s} {r['height_um']:7.2f} {m1:>18s} {m3:>18s} {at if at is None else round(at, 1)!s:>10s}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(results, handle, indent=1)


if __name__ == "__main__":
    main()
