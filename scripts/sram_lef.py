#!/usr/bin/env python3
"""Run-time copy of a kit SRAM LEF for the layout flow."""

import re
import sys

ANTENNA_GATE_AREA = 0.06
SUPPLIES = ("vccd1", "vssd1")
RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)")


def subtract(rect, cut):
    """Pieces of rect left outside cut."""
    x1, y1, x2, y2 = rect
    c1, d1, c2, d2 = cut
    if c1 >= x2 or c2 <= x1 or d1 >= y2 or d2 <= y1:
        return [rect]
    pieces = []
    if d1 > y1:
        pieces.append((x1, y1, x2, d1))
    if d2 < y2:
        pieces.append((x1, d2, x2, y2))
    low, high = max(y1, d1), min(y2, d2)
    if c1 > x1:
        pieces.append((x1, low, c1, high))
    if c2 < x2:
        pieces.append((c2, low, x2, high))
    return [piece for piece in pieces if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6]


def main(source, target, spacing):
    lines = open(source).read().splitlines()
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", "\n".join(lines)).group(1))

    # Antenna gate area on every input pin
    with_antenna = []
    for line in lines:
        with_antenna.append(line)
        if re.match(r"^\s*DIRECTION INPUT ;", line):
            indent = re.match(r"^(\s*)", line).group(1)
            with_antenna.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;")
    lines = with_antenna

    # Supply ring sides along the data edge, widened to both macro edges
    # The ring lies 1.36 um inside the outline and the abstract fences it on
    # met3 and met4, so the only way in without met5 is along these two
    # sides. The GDS has no other metal in the corners that they cross.
    extended = []
    pin = None
    layer = None
    lowest = {}
    for index, line in enumerate(lines):
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        elif pin and re.match(rf"^\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if pin in SUPPLIES and layer == "met3" and match:
            y1 = float(match.group(3))
            if pin not in lowest or y1 < lowest[pin][1]:
                lowest[pin] = (index, y1)
    for pin in SUPPLIES:
        index, _ = lowest[pin]
        match = RECT.match(lines[index])
        indent, _, y1, _, y2 = match.groups()
        lines[index] = f"{indent}RECT  0.0 {y1} {width:g} {y2} ;"
        x_inner_left = float(match.group(2))
        x_inner_right = float(match.group(4))
        extended.append((0.0, float(y1), x_inner_left, float(y2)))
        extended.append((x_inner_right, float(y1), width, float(y2)))

    # Obstructions trimmed clear of the widened sides
    cuts = [(x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing) for x1, y1, x2, y2 in extended]
    result = []
    in_obs = False
    layer = None
    for line in lines:
        if re.match(r"^\s*OBS\b", line):
            in_obs = True
        elif in_obs and re.match(r"^\s*END\s*$", line):
            in_obs = False
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if in_obs and layer == "met3" and match:
            indent = match.group(1)
            pieces = [tuple(float(value) for value in match.groups()[1:])]
            original = list(pieces)
            for cut in cuts:
                pieces = [part for piece in pieces for part in subtract(piece, cut)]
            if pieces == original:
                result.append(line)
                continue
            for x1, y1, x2, y2 in pieces:
                result.append(f"{indent}RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;")
            continue
        result.append(line)

    with open(target, "w") as output:
        output.write("\n".join(result) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], 0.4)
