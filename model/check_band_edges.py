#!/usr/bin/env python3
"""Counts the directed touching shapes at every offset against the pass edges."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import xip_model as model  # noqa: E402
from make_cases import edge_pair, mask_disk, pair_columns, stacked_pair  # noqa: E402

ROWS = 80
OFFSETS = range(16)


def dr2_pair(rows):
    mask = np.zeros((rows, model.COLUMNS), bool)
    mask[3:8, 10:15] = True
    mask[3:8, 16:21] = True
    mask[5, 15] = True
    return mask


# Name, mask in an 80-row pack at offset 0, margin, true count
SHAPES = [
    ("side-by-side pair", pair_columns(ROWS, 17, 5, 26, (24, 32)), 10, 2),
    ("side-by-side pair, mirrored", pair_columns(ROWS, 17, 5, 26, (24, 32))[:, ::-1], 10, 2),
    ("stacked pair, narrow neck", stacked_pair(ROWS, 14, 3, 7.5), 4, 2),
    ("stacked pair, narrow neck, upside down", stacked_pair(ROWS, 14, 3, 7.5)[:48][::-1], 4, 2),
    ("stacked pair, wide neck", stacked_pair(ROWS, 47, 5, 8.5), 4, 2),
    ("stacked pair, wide neck, upside down", stacked_pair(ROWS, 47, 5, 8.5)[:48][::-1], 4, 2),
    ("round item", mask_disk(ROWS, 48, 12, 4.5), 4, 1),
    ("flat item", mask_disk(ROWS, 48.5, 46, 3.6, 9.0), 4, 1),
    ("DR-2 pair", dr2_pair(ROWS), 4, 2),
    ("contact pair", edge_pair(ROWS, 46, 4.6, 4.6, 1, 1), 10, 2),
]


def shifted(mask, offset):
    rows = np.zeros((ROWS, model.COLUMNS), bool)
    rows[offset:offset + len(mask)] = mask[:ROWS - offset]
    assert not mask[ROWS - offset:].any(), "shape leaves the pack"
    return rows


def count(mask, margin, valley):
    # The foreground alone decides distances and labels, so plain bins will do
    recipe = model.Recipe(item_threshold=1, tray_threshold=0, margin=margin)
    recipe.height[0] = recipe.width[0] = 255
    bins = np.where(mask, 2, 0)
    result = model.judge_lane(bins, recipe, entries=1000, valley=valley)
    return result.counts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--no-valley", action="store_true",
                        help="leave the valley case out of the labeling")
    arguments = parser.parse_args()
    wrong = 0
    print(f"{'shape':40s} margin expected  counts at offsets 0 to 15")
    for name, mask, margin, expected in SHAPES:
        counts = [count(shifted(mask, k), margin, not arguments.no_valley) for k in OFFSETS]
        misses = [k for k, n in zip(OFFSETS, counts) if n != expected]
        wrong += len(misses)
        mark = "  differs at " + " ".join(map(str, misses)) if misses else ""
        print(f"{name:40s} {margin:6d} {expected:8d}  {' '.join(map(str, counts))}{mark}")
    print("all counts as expected" if not wrong else f"{wrong} counts differ")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
