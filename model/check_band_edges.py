#!/usr/bin/env python3
"""Counts the directed touching shapes at every offset against the pass edges,
and optionally random shapes against the split rule on the whole pack."""

import argparse
import sys
from multiprocessing import Pool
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


# Two touching items of the ready-meal product (peaks 15 and 14, saddle 7)
MEAL_PAIR = (
    "................#######",
    "...............##########",
    "..............###########",
    "..............############",
    "..............############",
    "..............############",
    ".........#################",
    "........#################",
    "........################",
    ".......##########.#####",
    ".......##########",
    ".......##########",
    "........########",
    "........########",
    ".........######")


def meal_pair(rows):
    mask = np.zeros((rows, model.COLUMNS), bool)
    for row, text in enumerate(MEAL_PAIR):
        for column, mark in enumerate(text):
            mask[5 + row, column] = mark == "#"
    return mask


def strip_pair(rows):
    mask = mask_disk(rows, 15, 20, 6) | mask_disk(rows, 15, 40, 6)
    mask[21, 10:51] = True
    return mask


def edge_squares(rows):
    mask = np.zeros((rows, model.COLUMNS), bool)
    mask[3:13, 30:40] = True
    mask[16:26, 30:40] = True
    mask[13:16, 39] = True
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
    ("ready-meal pair", meal_pair(ROWS), 6, 2),
    ("two round items on a strip", strip_pair(ROWS), 4, 2),
    ("stacked squares joined on an edge", edge_squares(ROWS), 4, 2),
]


def shifted(mask, offset):
    rows = np.zeros((ROWS, model.COLUMNS), bool)
    rows[offset:offset + len(mask)] = mask[:ROWS - offset]
    assert not mask[ROWS - offset:].any(), "shape leaves the pack"
    return rows


def count(mask, margin, cut):
    # The foreground alone decides distances and labels, so plain bins will do
    recipe = model.Recipe(item_threshold=1, tray_threshold=0, margin=margin)
    recipe.height[0] = recipe.width[0] = 255
    bins = np.where(mask, 2, 0)
    result = model.judge_lane(bins, recipe, entries=1000, cut=cut)
    return result.counts[0]


def whole_pack_count(distances, mask, margin):
    """The split rule on the whole pack's final distances, with 4-connected
    flooding from the highest bins down and no passes or tables."""
    rows = len(distances)
    bins = sorted(((distances[r][c], r, c) for r in range(rows) for c in range(model.COLUMNS)
                   if mask[r][c]), key=lambda item: -item[0])
    parent = {}
    peak = {}
    items = 0

    def find(a):
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    for distance, r, c in bins:
        here = (r, c)
        parent[here] = here
        peak[here] = distance
        for there in ((r + 1, c), (r - 1, c), (r, c + 1), (r, c - 1)):
            if there not in parent:
                continue
            a, b = find(here), find(there)
            if a == b:
                continue
            higher, lower = (a, b) if peak[a] >= peak[b] else (b, a)
            if peak[lower] - distance > margin:
                items += 1
            parent[lower] = higher
    return items + len({find(a) for a in parent})


def random_shape(seed):
    """Up to four ellipses and two bars, kept within rows 0 to 39."""
    rng = np.random.default_rng(seed)
    mask = np.zeros((ROWS, model.COLUMNS), bool)
    for _ in range(rng.integers(1, 5)):
        mask |= mask_disk(ROWS, rng.uniform(8, 30), rng.uniform(6, 58), rng.uniform(2, 9),
                          rng.uniform(2, 9), rng.choice([1.5, 2.0, 3.0]))
    for _ in range(rng.integers(0, 3)):
        top, left = int(rng.integers(3, 36)), int(rng.integers(2, 60))
        if rng.random() < 0.5:
            mask[top:top + int(rng.integers(2, 8)), left:left + int(rng.integers(1, 4))] = True
        else:
            mask[top:top + int(rng.integers(1, 4)), left:left + int(rng.integers(2, 8))] = True
    mask[40:] = False
    return mask, int(rng.integers(1, 12))


def check_random(seed):
    mask, margin = random_shape(seed)
    counts = []
    expected = []
    for k in OFFSETS:
        recipe = model.Recipe(item_threshold=1, tray_threshold=0, margin=margin)
        recipe.height[0] = recipe.width[0] = 255
        moved = shifted(mask, k)
        result = model.judge_lane(np.where(moved, 2, 0), recipe, entries=1000)
        counts.append(result.counts[0])
        expected.append(whole_pack_count(result.distances, moved, margin))
    return seed, margin, counts, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--no-cut", action="store_true",
                        help="let descending candidates pass their labels up a rise")
    parser.add_argument("--random", type=int, default=0, metavar="N",
                        help="also count N random shapes against the split rule on the whole pack")
    parser.add_argument("--seed", type=int, default=1, help="first seed of the random shapes")
    parser.add_argument("--jobs", type=int, default=1, help="processes for the random shapes")
    arguments = parser.parse_args()
    wrong = 0
    print(f"{'shape':40s} margin expected  counts at offsets 0 to 15")
    for name, mask, margin, expected in SHAPES:
        counts = [count(shifted(mask, k), margin, not arguments.no_cut) for k in OFFSETS]
        misses = [k for k, n in zip(OFFSETS, counts) if n != expected]
        wrong += len(misses)
        mark = "  differs at " + " ".join(map(str, misses)) if misses else ""
        print(f"{name:40s} {margin:6d} {expected:8d}  {' '.join(map(str, counts))}{mark}")
    if arguments.random:
        seeds = range(arguments.seed, arguments.seed + arguments.random)
        with Pool(arguments.jobs) as pool:
            for seed, margin, counts, expected in pool.imap(check_random, seeds):
                misses = [k for k in OFFSETS if counts[k] != expected[k]]
                if misses:
                    wrong += len(misses)
                    print(f"random shape {seed}, margin {margin}: counts {counts}, "
                          f"whole pack {expected}")
        print(f"{arguments.random} random shapes from seed {arguments.seed} at 16 offsets each")
    print("all counts as expected" if not wrong else f"{wrong} counts differ")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
