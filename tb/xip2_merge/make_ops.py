#!/usr/bin/env python3
"""Op streams for the merge-table unit bench of robinia_xip2: each shape is
judged by the model under the derivative's labeling scheme, and the bins of every pass are sent to
the merge table as the band pass sends them, with the model's labels of the
rows below and above. The bench checks every label and prints the items and
the tables at each pass end, which check_ops.py compares with the model."""

import argparse
import json
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import xip_model as model  # noqa: E402
import check_band_edges as edges  # noqa: E402

IDLE, OP, PASS_START, RESOLVE, CLEAR, DUMP, END = range(7)


def word(kind, above=0, right_ok=0, below_ok=0, set_open=0, row_end=0, distance=0,
         right_distance=0, other_distance=0, other_label=255, compartment=4, label=255, check=0):
    value = kind
    value |= above << 4 | right_ok << 5 | below_ok << 6 | set_open << 7 | row_end << 8
    value |= distance << 9 | right_distance << 17 | other_distance << 25 | other_label << 33
    value |= compartment << 41 | label << 44 | check << 52
    return value


def recipe_for(margin, rule_enable):
    recipe = model.Recipe(item_threshold=1, tray_threshold=0, margin=margin, rule_enable=rule_enable)
    # Four compartments over the pack, so that peaks name different ones
    boxes = [(0, 0, 20, 32), (0, 32, 20, 32), (20, 0, 20, 32), (20, 32, 200, 32)]
    for i, (top, left, height, width) in enumerate(boxes):
        recipe.top[i], recipe.left[i], recipe.height[i], recipe.width[i] = top, left, height, width
    return recipe


def shape_ops(mask, margin, entries, rule_enable):
    recipe = recipe_for(margin, rule_enable)
    bins = np.where(mask, 2, 0)
    result = model.judge_lane(bins, recipe, entries, scheme=model.XIP2_SCHEME, half_saddle_rule=True)
    comp = result.compartments
    labels = result.labels
    final = result.distances
    words = [word(CLEAR, above=rule_enable, distance=margin), word(IDLE)]
    expect = []
    for p in result.passes:
        top, bottom = p["rows"]
        label_top, label_bottom = p["labeled"]
        periodic = p["periodic"]
        D = p["distances"]
        words += [word(PASS_START), word(IDLE), word(IDLE), word(IDLE)]
        for r in range(label_bottom, label_top - 1, -1):
            for c in range(model.COLUMNS - 1, -1, -1):
                d = D[r][c]
                below_ok = r < label_bottom
                other_label = labels[r + 1][c] if below_ok else 255
                other_distance = D[r + 1][c] if r + 1 <= bottom else 0
                words.append(word(
                    OP, 0, int(c != 63), int(below_ok), int(periodic and r == label_bottom),
                    int(c == 0 and r != label_top), d, D[r][c + 1] if c < 63 else 0,
                    other_distance, other_label, 4 if comp[r][c] is None else comp[r][c],
                    labels[r][c], 1))
                if r == label_top and label_top > 0:
                    words.append(word(
                        OP, 1, int(c != 63), 1, int(periodic and r == label_bottom), 0, d, d,
                        final[r - 1][c], labels[r - 1][c], 4 if comp[r][c] is None else comp[r][c],
                        labels[r][c], 1))
        words += [word(IDLE)] * 4 + [word(DUMP), word(RESOLVE), word(IDLE)]
        table = p["table"]
        expect.append({
            "regions": table["regions"],
            "contacts": table["contacts"],
            "items": [4 if i[2] is None else i[2] for i in p["items"]],
        })
    return words, {"passes": expect, "overflow": bool(result.overflow), "counts": result.counts}


# Drawn shapes in which a bin raises y to exactly x's peak in the cycle in
# which x folds into y, found by find_tied_takes.py on seeds 20,001 to 20,400
# of each set (DR-40). They run in every bench.
TIED_TAKES = [("tall", 20183)]


# Directed op streams for DR-40 across compartments, in which no shape is
# drawn. A pass of three labeled rows, each bin as (distance, compartment,
# label), swept bottom row first. y (entry 0, peak 2) and x (entry 1, peak 3)
# meet in the bottom row at saddle 1, and x has no bin in the middle row, so
# the round of that row end holds x alone. Its steps are the top row's bins
# from column 62 on, and the bin of its last step raises y to 3 in another
# compartment than x's. y must keep the lower compartment number of the two.
def tie_across(x_compartment, y_compartment, entries):
    steps = -(-entries // 4) + 3
    w = model.COLUMNS - 1 - steps
    rows = {
        2: {w + 2: (1, y_compartment, 0), w + 1: (2, y_compartment, 0), w: (1, y_compartment, 0),
            w - 1: (2, x_compartment, 1), w - 2: (3, x_compartment, 1), w - 3: (1, x_compartment, 1)},
        1: {w + 1: (2, y_compartment, 0)},
        0: {w + 1: (2, y_compartment, 0), w: (3, y_compartment, 0)},
    }
    return {"rows": rows, "x": 1, "y": 0, "decide": (0, w + 1), "write": (0, w), "margin": 2}


DIRECTED = [
    ("tie across compartments, x lower (the fold writes y)", 0, 1, 0),
    ("tie across compartments, y lower (the bin writes y)", 1, 0, 1),
]


def directed_ops(case, entries, rule_enable):
    rows = case["rows"]
    top, bottom = min(rows), max(rows)
    margin = case["margin"]
    x, y = case["x"], case["y"]
    table = model.MergeTable(entries, compartment_ties=True)

    def at(r, c):
        return rows.get(r, {}).get(c, (0, 4, 255))

    words = [word(CLEAR, above=rule_enable, distance=margin), word(IDLE)]
    words += [word(PASS_START), word(IDLE), word(IDLE), word(IDLE)]
    decided = None
    ties = []
    for r in range(bottom, top - 1, -1):
        for c in range(model.COLUMNS - 1, -1, -1):
            d, compartment, label = at(r, c)
            right = at(r, c + 1) if c < model.COLUMNS - 1 else (0, 4, 255)
            below = at(r + 1, c) if r < bottom else (0, 4, 255)
            words.append(word(
                OP, 0, int(c != 63), int(r < bottom), 0, int(c == 0 and r != top), d, right[0],
                below[0], below[2], compartment, label, 1))

            # Table as the model keeps it
            if label != 255:
                if table.regions[label] is None:
                    assert table.new_region(d, compartment) == label
                else:
                    table.join(label, d, compartment)
                for other in (right, below):
                    if other[2] != 255:
                        table.contact(label, other[2], min(d, other[0]))
            if (r, c) == case["decide"]:
                decided = model.fold_decision(table, x, margin, bool(rule_enable))
                assert decided == y, (decided, y)
            if (r, c) == case["write"]:
                peak_x, peak_y = table.regions[x], table.regions[y]
                assert peak_x.peak == peak_y.peak and peak_x.compartment != peak_y.compartment
                assert label == y and d == peak_x.peak
                ties.append([peak_x.peak, peak_x.compartment, compartment])
                model.fold_apply(table, x, decided)

    words += [word(IDLE)] * 4 + [word(DUMP), word(RESOLVE), word(IDLE)]
    before = table.snapshot()
    counts = [0] * 4
    items = model.resolve(table, margin, counts, bool(rule_enable))
    expect = {"regions": before["regions"], "contacts": before["contacts"],
              "items": [4 if i[2] is None else i[2] for i in items]}
    return words, {"passes": [expect], "overflow": before["overflow"], "counts": counts, "ties": ties}


def shapes(count, seed):
    out = []
    for kind, s in TIED_TAKES:
        mask, margin = edges.SETS[kind](s)
        out.append((f"{kind} {s} (tied take)", mask, margin))
    for name, mask, margin, _ in edges.SHAPES:
        for k in (0, 5, 11):
            out.append((f"{name} +{k}", edges.shifted(mask, k), margin))
    for s in range(seed, seed + count):
        mask, margin = edges.random_shape(s)
        out.append((f"random {s}", mask, margin))
    for s in range(seed, seed + count):
        mask, margin = edges.tray_shape(s)
        out.append((f"tray {s}", mask, margin))
    for s in range(seed, seed + max(1, count // 4)):
        mask, margin = edges.tall_shape(s)
        out.append((f"tall {s}", mask, margin))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--entries", type=int, default=model.MERGE_ENTRIES)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    words = []
    expected = []
    for name, x_compartment, y_compartment, rule_enable in DIRECTED:
        case = tie_across(x_compartment, y_compartment, arguments.entries)
        w, e = directed_ops(case, arguments.entries, rule_enable)
        e["name"] = name
        words += w
        expected.append(e)
    for n, (name, mask, margin) in enumerate(shapes(arguments.count, arguments.seed)):
        # The rule bit on every other shape
        try:
            w, e = shape_ops(mask, margin, arguments.entries, n % 2)
        except AssertionError as error:
            print(f"{name}: model assert: {error}")
            continue
        e["name"] = name
        words += w
        expected.append(e)
    words.append(word(END))
    (out / "ops.hex").write_text("".join(f"{w:016x}\n" for w in words))
    (out / "expected.json").write_text(json.dumps(expected))
    overflows = sum(e["overflow"] for e in expected)
    print(f"{len(DIRECTED)} directed streams and {len(expected) - len(DIRECTED)} shapes "
          f"({overflows} overflow), {len(words)} words")


if __name__ == "__main__":
    main()
