#!/usr/bin/env python3
"""Counts the directed touching shapes at every offset against the pass edges,
and optionally sets of random shapes and trays, drawn from seeds, against the
split rule on the whole pack, under the base's or the derivative's labeling."""

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import xip_model as model  # noqa: E402
from make_cases import (ITEM_THRESHOLD, edge_pair, grid_tray, mask_disk, meal_tray,  # noqa: E402
                        pair_columns, place_items, product_tray, random_product, stacked_pair)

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


# Items across the edge between compartment 0 (above) and compartment 2:
# name, mask at offset 0, margin, first row of compartment 2, true counts.
# Their flat tops lie in both compartments, and the item must count in the
# same one at every offset.
def edge_bar(rows):
    mask = np.zeros((rows, model.COLUMNS), bool)
    mask[6:34, 10:19] = True
    return mask


EDGE_SHAPES = [
    ("bar across a compartment edge", edge_bar(ROWS), 6, 20, [1, 0, 0, 0]),
    ("round item on a compartment edge", mask_disk(ROWS, 20, 30, 7.5, 5.5), 6, 20, [1, 0, 0, 0]),
]


def compartment_counts(mask, margin, edge, offset, scheme="flag"):
    """Counts by compartment of a shape moved down by `offset` rows, with
    the compartment edge moved along and the tray corner at (0, 0)."""
    bins = np.where(shifted(mask, offset), 2, 0)
    bins[0, 0] = 1
    recipe = model.Recipe(item_threshold=2, tray_threshold=1, margin=margin)
    recipe.height[0] = edge + offset
    recipe.width[0] = recipe.width[2] = model.COLUMNS
    recipe.top[2] = edge + offset
    recipe.height[2] = ROWS
    recipe.rule_enable = int(HALF_SADDLE)
    return model.judge_lane(bins, recipe, entries=1000, scheme=scheme, half_saddle_rule=HALF_SADDLE).counts


def shifted(mask, offset):
    rows = np.zeros((ROWS, model.COLUMNS), bool)
    rows[offset:offset + len(mask)] = mask[:ROWS - offset]
    assert not mask[ROWS - offset:].any(), "shape leaves the pack"
    return rows


# The split rule of SPLIT bit 8: with --half-saddle every pack is judged
# with the bit set, by the scheme and by the whole-pack rule alike
HALF_SADDLE = False


def judge(mask, margin, scheme="flag", cut=True):
    """The lane's result for a foreground mask, in one compartment that covers
    the pack, with a table too large to overflow. The foreground alone decides
    distances and labels, so plain bins will do."""
    recipe = model.Recipe(item_threshold=1, tray_threshold=0, margin=margin)
    recipe.height[0] = recipe.width[0] = 255
    recipe.rule_enable = int(HALF_SADDLE)
    return model.judge_lane(np.where(mask, 2, 0), recipe, entries=1000, cut=cut, scheme=scheme,
                            half_saddle_rule=HALF_SADDLE)


def entries_used(result):
    """Region and contact entries in use at most, at any time of the pack."""
    return result.most_regions, result.most_contacts


def count(mask, margin, cut, scheme="flag"):
    return judge(mask, margin, scheme, cut).counts[0]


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
            if peak[lower] - distance > margin and not (HALF_SADDLE and 2 * distance >= peak[lower]):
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


def item_mask(tray):
    """The bins of a tray image that reach the item threshold."""
    return tray.image() * 64 + 224 >= ITEM_THRESHOLD


def tray_shape(seed):
    """A tray-like pack: one of the three products of the test cases or a
    random product of the random runs, 15 to 40 rows (a tenth of them of 6
    to 14), with the product margin of 6 or a random one of 3 to 8."""
    rng = np.random.default_rng(seed)
    rows = int(rng.integers(6, 15)) if rng.random() < 0.1 else int(rng.integers(15, 41))
    kind = int(rng.integers(0, 4))
    if kind < 3:
        tray, _ = meal_tray(rng, rows, kind, [None, "missing", "extra"][int(rng.integers(0, 3))])
    else:
        tray, _ = product_tray(rng, rows, random_product(rng))
    margin = 6 if rng.random() < 0.5 else int(rng.integers(3, 9))
    return item_mask(tray), margin


def tall_shape(seed):
    """A tall dense tray: 40 to 64 rows of a grid of 2 to 3 by 3 to 6
    compartments, each with 2 to 4 small round items, some touching."""
    rng = np.random.default_rng(seed)
    rows = int(rng.integers(40, 65))
    across, down = int(rng.integers(2, 4)), int(rng.integers(3, 7))
    fills = [int(v) for v in rng.integers(150, 700, size=across * down)]
    tray, interiors = grid_tray(rng, rows, across, down, fills)
    for interior in interiors:
        top, left, height, width = interior
        if height < 3 or width < 3:
            continue
        largest = max(1.3, min(height, width) / 2 - 0.5)
        items = [(float(rng.uniform(1.3, min(2.8, largest) + 0.01)), int(rng.integers(1900, 3900)))
                 for _ in range(int(rng.integers(2, 5)))]
        place_items(tray, interior, items, rng, touching=int(rng.integers(1, 3)))
    return item_mask(tray), int(rng.integers(3, 9))


SETS = {"random": random_shape, "tray": tray_shape, "tall": tall_shape}


def check_shape(job):
    """Counts of one drawn shape at every offset, against the whole-pack rule.
    Trays get 16 rows of belt more than they need, so that every offset fits."""
    kind, seed, scheme, half_saddle = job
    global HALF_SADDLE
    HALF_SADDLE = half_saddle
    mask, margin = SETS[kind](seed)
    if kind != "random":
        mask = np.vstack([mask, np.zeros((len(OFFSETS), model.COLUMNS), bool)])
    counts = []
    expected = []
    regions = contacts = cycles = 0
    for k in OFFSETS:
        moved = np.roll(mask, k, axis=0)
        assert not mask[len(mask) - k:].any(), "shape leaves the pack"
        result = judge(moved, margin, scheme)
        counts.append(result.counts[0])
        expected.append(whole_pack_count(result.distances, moved, margin))
        used = entries_used(result)
        regions, contacts = max(regions, used[0]), max(contacts, used[1])
        cycles = max(cycles, max(p["cycles"] for p in result.passes))
    return seed, margin, counts, expected, regions, contacts, cycles


def check_random(seed):
    seed, margin, counts, expected, _, _, _ = check_shape(("random", seed, "flag", False))
    return seed, margin, counts, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--no-cut", action="store_true",
                        help="let descending candidates pass their labels up a rise")
    parser.add_argument("--scheme", default="flag", choices=model.SCHEMES,
                        help="labeling scheme, flag (the base's, default) or scan-4 (the derivative's)")
    parser.add_argument("--set", default="random", choices=sorted(SETS),
                        help="kind of the drawn shapes (default random)")
    parser.add_argument("--random", type=int, default=0, metavar="N",
                        help="also count N drawn shapes of the set against the split rule on the whole pack")
    parser.add_argument("--seed", type=int, default=1, help="first seed of the drawn shapes")
    parser.add_argument("--jobs", type=int, default=1, help="processes for the drawn shapes")
    parser.add_argument("--skip-directed", action="store_true", help="count the drawn shapes only")
    parser.add_argument("--half-saddle", action="store_true",
                        help="judge with SPLIT bit 8 set, in the scheme and in the whole-pack rule")
    arguments = parser.parse_args()
    global HALF_SADDLE
    HALF_SADDLE = arguments.half_saddle
    wrong = 0
    if not arguments.skip_directed:
        print(f"scheme {arguments.scheme}{', SPLIT bit 8 set' if HALF_SADDLE else ''}")
        print(f"{'shape':40s} margin expected  counts at offsets 0 to 15")
        regions = contacts = 0
        for name, mask, margin, expected in SHAPES:
            results = [judge(shifted(mask, k), margin, arguments.scheme, not arguments.no_cut) for k in OFFSETS]
            counts = [result.counts[0] for result in results]
            for result in results:
                used = entries_used(result)
                regions, contacts = max(regions, used[0]), max(contacts, used[1])
            if HALF_SADDLE:
                # The true count under the half-saddle rule is the whole-pack
                # rule's with the same setting, which is the same at every
                # offset
                wholes = {whole_pack_count(result.distances, shifted(mask, k), margin)
                          for k, result in zip(OFFSETS, results)}
                assert len(wholes) == 1, f"{name}: whole-pack counts {wholes}"
                expected = wholes.pop()
            misses = [k for k, n in zip(OFFSETS, counts) if n != expected]
            wrong += len(misses)
            mark = "  differs at " + " ".join(map(str, misses)) if misses else ""
            print(f"{name:40s} {margin:6d} {expected:8d}  {' '.join(map(str, counts))}{mark}")
        print(f"directed shapes: {wrong} of {len(SHAPES) * len(OFFSETS)} offsets wrong, "
              f"entries at most {regions} regions and {contacts} contacts")
        edge_wrong = 0
        print(f"{'shape':40s} margin expected  compartments at offsets 0 to 15")
        for name, mask, margin, edge, expected in EDGE_SHAPES:
            counts = [compartment_counts(mask, margin, edge, k, arguments.scheme) for k in OFFSETS]
            misses = [k for k in OFFSETS if counts[k] != expected]
            edge_wrong += len(misses)
            marks = " ".join("".join(map(str, c)) for c in counts)
            mark = "  differs at " + " ".join(map(str, misses)) if misses else ""
            print(f"{name:40s} {margin:6d} {''.join(map(str, expected)):>8s}  {marks}{mark}")
        print(f"shapes across a compartment edge: {edge_wrong} of {len(EDGE_SHAPES) * len(OFFSETS)} "
              f"offsets in the wrong compartment")
        wrong += edge_wrong
    if arguments.random:
        seeds = range(arguments.seed, arguments.seed + arguments.random)
        jobs = [(arguments.set, seed, arguments.scheme, arguments.half_saddle) for seed in seeds]
        shapes_wrong = offsets_wrong = overflows = 0
        regions = contacts = cycles = 0
        with Pool(arguments.jobs) as pool:
            for seed, margin, counts, expected, used_regions, used_contacts, used_cycles in \
                    pool.imap(check_shape, jobs, chunksize=4):
                misses = [k for k in OFFSETS if counts[k] != expected[k]]
                regions, contacts = max(regions, used_regions), max(contacts, used_contacts)
                cycles = max(cycles, used_cycles)
                if max(used_regions, used_contacts) > model.MERGE_ENTRIES:
                    overflows += 1
                    print(f"{arguments.set} shape {seed}: {used_regions} regions and "
                          f"{used_contacts} contacts, over {model.MERGE_ENTRIES} entries")
                if misses:
                    shapes_wrong += 1
                    offsets_wrong += len(misses)
                    print(f"{arguments.set} shape {seed}, margin {margin}: counts {counts}, "
                          f"whole pack {expected}")
        wrong += offsets_wrong
        print(f"{arguments.set} shapes, seeds {arguments.seed} to {arguments.seed + arguments.random - 1}, "
              f"scheme {arguments.scheme}: {shapes_wrong} of {arguments.random} shapes wrong at "
              f"{offsets_wrong} of {arguments.random * len(OFFSETS)} offsets; entries at most "
              f"{regions} regions and {contacts} contacts; {overflows} shapes over "
              f"{model.MERGE_ENTRIES} entries; pass cycles at most {cycles}")
    print("all counts as expected" if not wrong else f"{wrong} counts differ")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
