"""Cases of the derivative robinia_xip2, written to tests/cases/xip2 by
make_cases.py --revision xip2."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_cases as base  # noqa: E402
import xip_model as model  # noqa: E402
from check_band_edges import EDGE_SHAPES, OFFSETS, SHAPES, whole_pack_count  # noqa: E402
from make_cases import (COLUMNS, LANES, TAIL_LINES, Case, PackPlan, Recipe, Tray, blob_grid,  # noqa: E402
                        chain_grid, contact_grid, crowded_tray, double_cut_mask, edge_pair,
                        mask_disk, mask_rect, pair_columns, recipe_for, sweets_tray, tune)

RELEASE_JUDGE = model.judge_lane


def derivative_judge(bins, recipe, entries=None, half_saddle_rule=True, cut=True, scheme=model.XIP2_SCHEME,
                     fold=True):
    """judge_lane as robinia_xip2 judges a pack: the derivative's labeling
    scheme, and the half-saddle rule wherever the recipe sets SPLIT bit 8."""
    return RELEASE_JUDGE(bins, recipe, entries, half_saddle_rule, cut, scheme, fold)


def release_counts(bins, recipe):
    """Counts of release 1.0, which has the descending-flag labeling and
    ignores the rule bit."""
    return RELEASE_JUDGE(bins, recipe, scheme="flag").counts


def directed_tray(rng, rows, masks, top=1):
    tray = Tray(rng, rows, top=top)
    tray.wall(top, 32, rows - top - 1, 1)
    for mask in masks:
        tray.solid(mask)
    return tray


def single_pack(case, lane, start, length, image, note):
    """A pack whose even and odd lines share one image row, so that a long
    run stays within the 1,024 image rows that a line word can address."""
    rows = (length + 7) // 8
    plan = PackPlan(lane, start, length, image[:rows], note=note)
    first = len(case.images)
    case.images.extend(row.copy() for row in plan.image)
    plan.image_rows = [(first + n, first + n) for n in range(rows)]
    plan.phases = [int(q) for q in case.rng.integers(0, 8, size=length)]
    case.packs.append(plan)
    return plan


def moved(mask, rows, down, right=0):
    """A shape of the band-edge check moved down and right, in a pack of `rows` rows."""
    used = np.argwhere(mask)
    assert used[:, 0].min() + down >= 0 and used[:, 0].max() + down < rows, (down, rows)
    assert used[:, 1].min() + right >= 0 and used[:, 1].max() + right < COLUMNS, right
    out = np.zeros((rows, COLUMNS), bool)
    for r, c in used:
        out[r + down, c + right] = True
    return out


# Runs: touching

def touching():
    """The touching run of the ECO revision: the same packs and recipes, the
    rule bit in effect on the pairs of lanes 2 and 3. The contact grid takes as
    many blob rows as the derivative needs to overflow its contact table, and
    sits in lane 2 after the pair, since it is taller than the base's."""
    case = Case("touching", 1004)
    rng = case.rng
    case.total = 520

    def directed(rows, masks):
        return directed_tray(rng, rows, masks)

    quadrants = [(1, 1, 43, 31), (1, 33, 43, 29), (44, 1, 18, 31), (44, 33, 18, 29)]
    halves = [(1, 1, 60, 25), (1, 26, 60, 36), (0, 0, 0, 0), (0, 0, 0, 0)]

    # Lane 0: four passes, items straddling the edges at rows 15/16, 31/32 and 47/48
    rows = 64
    masks = [base.stacked_pair(rows, 14, 3, 7.5), base.stacked_pair(rows, 47, 5, 8.5),
             mask_disk(rows, 48, 12, 4.5), mask_disk(rows, 48.5, 46, 3.6, 9.0)]
    band_edges = case.pack(0, 3, 512, directed(rows, masks).image(), note="stacked pairs")

    # Lane 1: DR-2, then a contact across rows 15 and 16
    rows = 12
    dr2 = np.zeros((rows, COLUMNS), bool)
    dr2[3:8, 10:15] = True
    dr2[3:8, 16:21] = True
    dr2[5, 15] = True
    case.pack(1, 3, 96, directed(rows, [dr2]).image(), note="DR-2")
    edge = directed(32, [edge_pair(32, 46, 4.6, 4.6, 1, 1)]).image()
    case.pack(1, 100, 256, edge, note="contact across rows 15 and 16")

    # Lanes 2 and 3: the side-by-side pair across rows 31 and 32 and inside one pass
    rows = 48
    across = directed(rows, [pair_columns(rows, 17, 5, 26, (23, 33), 3.0)]).image()
    case.pack(2, 12, 384, across, note="pair across rows 31 and 32")
    rows = 30
    within = directed(rows, [pair_columns(rows, 4, 5, 26, (10, 20), 3.0)]).image()
    inside = case.pack(3, 12, 240, within, note="pair inside one pass")

    # Lane 3: the contact pair six rows lower
    rows = 38
    lower = np.zeros((rows, COLUMNS), bool)
    lower[6:] = edge_pair(32, 46, 4.6, 4.6, 1, 1)
    case.pack(3, 260, 8 * rows, directed(rows, [lower]).image(), note="contact pair six rows lower")

    first = recipe_for((1, 1), quadrants, margin=4)
    first = tune(first, case.judge(band_edges, first), slack=0.2)
    case.recipe(2, first)
    second = recipe_for((1, 1), halves, margin=10, rule_enable=1)
    plain = Recipe.from_registers(second.registers())
    plain.rule_enable = 0
    second = tune(second, case.judge(inside, plain), slack=0.2)
    case.recipe(12, second)

    # The rule bit merges the pairs of lanes 2 and 3, which stay apart with
    # the bit clear
    for plan in (case.packs[3], inside):
        assert case.judge(plan, plain).counts == [1, 1, 0, 0]
        merged = case.judge(plan, second)
        assert sum(merged.counts) == 1, merged.counts

    # Grid of blobs: the fewest blob rows, and then the widest grid, that
    # overflow the contact table while the regions still fit
    def cut_grid(rows, blob_rows, width):
        mask = blob_grid(rows, blob_rows)
        mask[:, width:] = False
        return mask

    sizes = [(blob_rows, width) for blob_rows in range(3, 12) for width in (64, 56, 48, 40)]
    for blob_rows, width in sizes:
        rows = 4 * blob_rows + 2
        filled = model.judge_lane(np.where(cut_grid(rows, blob_rows, width), 200000, 0), second)
        if filled.overflow and filled.most_regions < model.MERGE_ENTRIES:
            break
    else:
        raise AssertionError(("touching", "no grid overflows the contact table alone"))
    grid = case.pack(2, 400, 8 * rows, directed(rows, [cut_grid(rows, blob_rows, width)]).image(),
                     note="contact overflow")

    # The double cuts of the base run, where one bin writes two contacts
    rows = 14
    mask = contact_grid(rows, 2, 8, 42) | double_cut_mask(rows, 2, 2)
    entry_42 = case.pack(0, 520, 8 * rows, directed(rows, [mask]).image(), note="double cut")

    rows = 31
    mask = contact_grid(rows, 2, 8, model.MERGE_ENTRIES) | double_cut_mask(rows, 2, 2)
    mask[5:16, 6] = True
    for n in range(model.MERGE_ENTRIES - 1):
        mask[26 - 2 * (n // 24), 2 + 2 * (n % 24)] = True
    carried = case.pack(1, 473, 8 * rows, directed(rows, [mask]).image(), note="double cut, carried bar")

    rows = 15
    mask = contact_grid(rows, 2, 8, model.MERGE_ENTRIES - 3)
    mask |= double_cut_mask(rows, 10, 58) | double_cut_mask(rows, 2, 2)
    ends = case.pack(3, 569, 8 * rows, directed(rows, [mask]).image(), note="double cuts at both ends")
    case.total = max(p.start + p.length for p in case.packs) + TAIL_LINES + 2

    result = case.judge(grid, second)
    assert result.overflow and result.most_regions < model.MERGE_ENTRIES

    # The single bins of the final pass fill the region table. Whether the
    # double-cut packs overflow depends on the fold engine, so it is not held.
    result = case.judge(carried, second)
    assert result.most_regions == model.MERGE_ENTRIES, result.most_regions
    return case


# Run: overflow

def overflow():
    """The base run. Its grain pack overflows the region table at any size."""
    case = base.overflow()
    grains = case.packs[0]
    recipe = Recipe.from_registers(case.pending)
    result = case.judge(grains, recipe)
    assert result.overflow and result.most_regions == model.MERGE_ENTRIES
    return case


# Run: lanes

def lanes():
    """The base run with the contact grids drawn until they fill the contact
    table under the derivative's scheme."""
    case = Case("lanes", 1010)
    rng = case.rng
    rectangles = [(1, 1, 5, 20), (1, 24, 5, 240), (7, 10, 250, 250), (6, 0, 1, 255)]

    crowded = []
    for lane in range(LANES):
        rows = 12
        tray = crowded_tray(rng, rows, 5 + lane)
        crowded.append(case.pack(lane, 3 + lane, 8 * rows - lane, tray.image(), note="crowded tray"))

    # Grids of joined blobs, drawn until the contact table holds 43 to 48
    # pairs at once without overflow and at least eight of the regions merge
    recipe = recipe_for((0, 0), rectangles, margin=2)
    grids = []
    for lane in range(LANES):
        start = crowded[lane].start + crowded[lane].length + 1
        blob_rows = 3
        rows = 4 * blob_rows + 2
        for attempt in range(200):
            tray = Tray(rng, rows, top=1, left=5 + lane, height=rows - 2, width=COLUMNS - 6 - lane)
            tray.solid(chain_grid(rng, rows, blob_rows, int(rng.choice([28, 32, 36, 40, 44, 48]))))
            image = tray.image()
            plan = PackPlan(lane, start, 8 * rows, image[:rows])
            plan.image_rows = case.add_rows(plan.image)
            plan.phases = [int(q) for q in rng.integers(0, 8, size=plan.length)]
            result = case.judge(plan, recipe)
            if (not result.overflow and 43 <= result.most_contacts <= model.MERGE_ENTRIES
                    and result.most_regions >= 20 and 2 < sum(result.counts) <= result.most_regions - 8):
                break
            case.images = case.images[:plan.image_rows[0][0]]
            case.cache = None
        else:
            raise AssertionError(("lanes", "no contact grid fits", lane))
        plan.note = "contact grid"
        case.packs.append(plan)
        grids.append(plan)

    line = max(p.start + p.length for p in grids) + 6
    for lane, beats in enumerate((132, 388, 602, 858)):
        for k in range(LANES):
            case.pack(k, line + k % 2, 20, sweets_tray(rng, 3)[0].image(), end_flag=False, note="cut by a short line")
        case.beats[line + 8] = beats
        line += 10
    case.pack(2, line, 24, sweets_tray(rng, 3)[0].image(), note="after the short lines")
    case.total = line + 24 + TAIL_LINES + 3

    recipe = tune(recipe, case.judge(crowded[0], recipe), slack=0.02, targets=(21000, 16000, 14000, 20000))
    case.recipe(2, recipe)
    return case


# Run: tables

def tables():
    """One pack per lane in a single final pass. Single bins on the bottom
    rows hold their regions to the end of the pass, and a grid of joined blobs
    above them is drawn until the contact table is exactly full. The bins are
    as many as the region table has room for beside the grid. Packs of fixed
    fields follow in lanes 1 to 3."""
    case = Case("tables", 1011)
    rng = case.rng
    rectangles = [(1, 8, 3, 255), (4, 8, 3, 255), (7, 8, 3, 255), (10, 8, 250, 255)]
    recipe = recipe_for((0, 0), rectangles, margin=2)
    rows = 20
    packs = []
    for lane in range(LANES):
        corner = 5 + lane
        for attempt in range(1000):
            grid = np.zeros((rows, COLUMNS), bool)
            grid[1:15] = chain_grid(rng, 14, 3, int(rng.integers(24, 47)), 0.4)
            grid = np.roll(grid, corner, axis=1)
            grid[:, :corner + 1] = False
            alone = model.judge_lane(np.where(grid, 200000, 0), recipe)
            if alone.overflow or alone.most_contacts != model.MERGE_ENTRIES:
                continue
            mask = grid.copy()
            spare = model.MERGE_ENTRIES - alone.most_regions
            for n in range(spare):
                mask[17 + 2 * (n // 28), corner + 1 + 2 * (n % 28)] = True
            result = model.judge_lane(np.where(mask, 200000, 0), recipe)
            if result.overflow or result.most_regions != model.MERGE_ENTRIES:
                continue
            tray = Tray(rng, rows, top=1, left=corner, height=rows - 2, width=COLUMNS - 1 - corner)
            tray.solid(mask)
            plan = PackPlan(lane, 3 + lane, 8 * rows, tray.image())
            plan.image_rows = case.add_rows(plan.image)
            plan.phases = [int(q) for q in rng.integers(0, 8, size=plan.length)]
            result = case.judge(plan, recipe)
            if (not result.overflow and result.most_regions == model.MERGE_ENTRIES
                    and result.most_contacts == model.MERGE_ENTRIES):
                break
            case.images = case.images[:plan.image_rows[0][0]]
            case.cache = None
        else:
            raise AssertionError(("tables", "no full tables", lane))
        plan.note = "full tables"
        case.packs.append(plan)
        packs.append(plan)

    case.recipe(2, tune(recipe, case.judge(packs[0], recipe), slack=0.05))

    # Second half: the drawn fields and the carried head, under a recipe whose
    # compartment 1 lies below compartment 0, so that the sweep meets a flat
    # top across their edge in compartment 1 first, and whose lower right
    # quarter is in no compartment. The commit comes while every lane is busy.
    fields = recipe_for((0, 0), [(0, 0, 8, 40), (8, 0, 255, 40), (0, 40, 8, 255), (0, 0, 0, 0)], margin=4)
    case.recipe(100, fields)
    line = max(p.start + p.length for p in packs) + TAIL_LINES + 3
    following = [
        (1, field_mask(FIELD_CONTACT_ORDER), "contact order"),
        (2, field_mask(FIELD_HIGH_ENTRIES), "entries 13 and 18"),
        (2, field_mask(FIELD_ROW_ROUND), "row round of entry 6"),
        (3, field_mask(FIELD_DOUBLE_CUT), "double cut on contact entry 0"),
        (3, carried_head(), "carried head at entry 46"),
        (3, field_mask(FIELD_LAST_CONTACT), LAST_CONTACT),
    ]
    starts = {}
    for lane, mask, note in following:
        rows = len(mask)
        start = starts.get(lane, line + lane)
        tray = Tray(rng, rows)
        tray.solid(mask)
        case.pack(lane, start, 8 * rows, tray.image(), note=note)
        starts[lane] = start + 8 * rows + 2
    case.total = max(p.start + p.length for p in case.packs) + TAIL_LINES + 3

    # The carried head fills the region table to its last entry
    result = case.judge(case.packs[-2], fields)
    assert not result.overflow and result.most_regions == model.MERGE_ENTRIES, result.most_regions

    # The last field overflows the contact table by exactly one entry
    result = case.judge(case.packs[-1], fields)
    assert result.overflow and result.most_regions < model.MERGE_ENTRIES, result.most_regions
    assert not model.judge_lane(case.bins(case.packs[-1]), fields, model.MERGE_ENTRIES + 1).overflow
    return case


# Fields of the tables run's second half. They were drawn at random and kept
# because each reaches a table state that no other run reaches (model/README.rst,
# Mutant draw). Rows run from the pack's first bin row, columns from 0 to 63.
FIELD_HIGH_ENTRIES = (
    "................................................................",
    "........######.....##......#############.........###....####....",
    ".....##########.#####.......############......######....####....",
    ".....#####.#############....#############.....########..####....",
    ".....#####.#############..#.############..###.########..####....",
    ".....#####.#############.####################.########..####....",
    ".....#####.#############.########.#########..###############....",
    ".....#####.#############.########.##.######..################...",
    ".....#####..#######......########.##.######..#################..",
    ".....######.#######......########.##.######..#################..",
    ".....######.##########....#.#####.##.######...################..",
    ".....######.##########......#####.##.#########################..",
    ".....######.##########......#####.##.####..###################..",
    ".....#####.###########......#####.......#..###################..",
    ".....#####.###########......#####.......#..##################...",
    "................................................................",
)

FIELD_ROW_ROUND = (
    "................................................................",
    "...######...##############.......############...............##..",
    "...#######################...################.............#.##..",
    "...#######################.##################......#####.#####..",
    "..########################.###...############......###########..",
    "..########################.###...############.....############..",
    "..#############.##...#####.###...###########......############..",
    "...############......#####.###...#########........############..",
    "...############......#####.###...############......###########..",
    "...############......#####.###...#############.....###########..",
    "...################.##########...#############.......#..#####...",
    "...###########################...####.######............#####...",
    "...###########################...####.###.........############..",
    "...################.#####################.........############..",
    "...################..#####.###...########.........############..",
    "...####.##.####......#####.###...########.........############..",
    "...####.##.####......#####.###...########.........############..",
    "........#########.....####.###...########...............#####...",
    "........#########.....####.###...########.......................",
    "........#########.....####.###...########.......................",
    "........#########.....####.###.##########......#####............",
    "........#########..######################.....########..........",
    "........#######....##################.###.....########..........",
    "................................................................",
)

FIELD_DOUBLE_CUT = (
    "................................................................",
    "................................................................",
    "................................................................",
    "......##########................................................",
    "...##.######.......##.#.........................................",
    "...#########.......#####........................................",
    "....#.######........#.##........................................",
    "...###.#####.......###...............############...............",
    "....##.#####........##...............############...............",
    ".......#####.........#########.......############...............",
    ".......#####.........#########.......############...............",
    "................................................................",
)

# A double cut while the contact table has one free entry, so that its second
# contact is dropped and the pack overflows, which it does at no other bin
LAST_CONTACT = "double cut on the last free contact entry"

FIELD_LAST_CONTACT = (
    "................................................................",
    "................................................................",
    "......................##.#...###.###.##..###.##..###.###.###.##.",
    "......................#####..##################################.",
    ".......................#.##..###.####.#..####.#..###.###.###.##.",
    "......................###.....#...#...#...#...#...#...#...#...#.",
    ".......................##....###.###.###.##..##..###.###.###.##.",
    ".............................##################################.",
    ".............................###.###.####.#...#..###.###.######.",
    "..............................#...#...#...#...#...#...#...#...#.",
    ".............................###.###.###.###.###.##..###.##..##.",
    ".............................##################################.",
    ".............................###.###.############.#..###..#..##.",
    "................................................................",
)

FIELD_CONTACT_ORDER = (
    "................................................................",
    "................................................................",
    ".............................###.........................#####..",
    "...........................#######.........###################..",
    "...........................####............###################..",
    "...........................................###################..",
    "............#####.......................######################..",
    "............######......................#################.......",
    ".............#####......................#################.......",
    "............####........................#################.......",
    ".............###......................................##........",
    "......................................................##........",
    "......................................................##........",
    "......................................................##........",
    "......................................................##........",
    "................................................................",
)


def field_mask(rows_text):
    return np.array([[mark == "#" for mark in text] for text in rows_text], bool)


def carried_head(rows=32, first_dots=42, second_dots=19):
    """A bar down column 3 from row 3 to row 23 with a round head at its top,
    single bins every second row and column from the right on rows 15 down to
    7 and on rows 30 down to 17. The bins of the first pass push the head's
    regions to the top of the region table, where they stay across the pass
    edge with the bar's group, and the bins of the final pass then fill the
    table to the last entry only when the start round folds every one."""
    mask = np.zeros((rows, COLUMNS), bool)
    mask[3:24, 3] = True
    mask |= mask_disk(rows, 3.5, 6, 4.0)
    mask[0] = False

    def single_bins(row_range, count):
        placed = 0
        for r in row_range:
            for c in range(61, 9, -2):
                if placed < count and not mask[r - 1:r + 2, c - 1:c + 2].any():
                    mask[r, c] = True
                    placed += 1
        assert placed == count, (placed, count)

    single_bins(range(15, 6, -2), first_dots)
    single_bins(range(30, 16, -2), second_dots)
    return mask


# Run: half_saddle, as the ECO revision writes it

def block_pair(rows, top, left, first, second, neck_height, neck_shift=0):
    """Two blocks of (height, width) side by side, one column apart, joined
    through that column by a neck of neck_height bins."""
    mask = np.zeros((rows, COLUMNS), bool)
    (first_height, first_width), (second_height, second_width) = first, second
    mask[top:top + first_height, left:left + first_width] = True
    second_top = top + (first_height - second_height) // 2
    second_left = left + first_width + 1
    mask[second_top:second_top + second_height, second_left:second_left + second_width] = True
    neck_top = top + (first_height - neck_height) // 2 + neck_shift
    mask[neck_top:neck_top + neck_height, left + first_width] = True
    return mask


def dumplings(rows, centre_row, left, radius, other_radius, spacing):
    """Two round items of about the same size, pressed together."""
    mask = mask_disk(rows, centre_row, left + radius, radius)
    other_column = left + radius + spacing * (radius + other_radius) / 2
    mask |= mask_disk(rows, centre_row + 0.2, other_column, other_radius)
    return mask


def pair_figures(result, compartment, index=-1):
    """The two highest peaks of the regions whose peak lies in a compartment,
    and the saddle of the contact between those two regions, in one pass's
    table before its resolve."""
    table = result.passes[index]["table"]
    members = sorted((region[0], i) for i, region in enumerate(table["regions"])
                     if region is not None and region[1] == compartment)
    (low, first), (high, second) = members[-2:]
    saddles = [c[2] for c in table["contacts"] if c is not None and {c[0], c[1]} == {first, second}]
    return low, high, saddles[0] if saddles else None


def half_saddle():
    """The ECO's run. Its peak and saddle figures are those of the shapes, so
    they are taken from release 1.0's labeling with the rule applied, which
    folds nothing away before the resolve. The counts are the derivative's."""
    case = Case("half_saddle", 1012)
    rng = case.rng
    case.total = 430

    def directed(rows, masks):
        return directed_tray(rng, rows, masks).image()

    quadrants = [(1, 1, 12, 31), (1, 33, 12, 30), (13, 1, 250, 31), (13, 33, 250, 30)]

    rows = 26
    edges = directed(rows, [
        block_pair(rows, 3, 4, (7, 7), (7, 7), 3),
        block_pair(rows, 3, 36, (11, 8), (11, 8), 3, -2),
        block_pair(rows, 16, 4, (9, 8), (9, 8), 3),
        block_pair(rows, 17, 36, (7, 6), (9, 8), 3),
    ])
    edge_pack = case.pack(0, 3, 8 * rows, edges, note="rule edges, rule bit 1")

    rows = 32
    dr2 = np.zeros((rows, COLUMNS), bool)
    dr2[3:8, 10:15] = True
    dr2[3:8, 16:21] = True
    dr2[5, 15] = True
    dr2_edge = np.roll(dr2, 11, axis=0)
    dr2_edge[15, 15] = True
    dr2_edge[16, 15] = False
    late_peaks = block_pair(rows, 12, 40, (9, 9), (9, 9), 3, -3)
    dr2_pack = case.pack(1, 3, 8 * rows, directed(rows, [dr2, dr2_edge, late_peaks]), note="DR-2, rule bit 1")

    rows = 16
    dumpling_tray = directed(rows, [dumplings(rows, 6.5, 3, 4.6, 4.4, 1.9),
                                    dumplings(rows, 6.5, 34, 4.8, 4.6, 1.85)])
    before = case.pack(2, 3, 8 * rows, dumpling_tray, note="dumplings, rule bit 1")
    case.pack(2, 131, 8 * rows, dumpling_tray, note="dumplings, rule bit 0")
    rows = 32
    crowded = directed(rows, [dumplings(rows, 6.5, 3, 4.6, 4.4, 1.9), dumplings(rows, 6.5, 34, 4.8, 4.6, 1.85),
                              dumplings(rows, 19.5, 3, 6.0, 5.8, 1.75), dumplings(rows, 19.5, 34, 6.2, 6.0, 1.8)])
    lane3 = case.pack(3, 5, 8 * rows, crowded, note="dumplings, rule bit 1")

    case.pack(0, 212, 8 * 26, edges, note="rule edges, rule bit 0")
    case.pack(2, 270, 8 * 16, dumpling_tray, note="dumplings, rule bit 1 again")

    marked = recipe_for((1, 1), quadrants, margin=4, rule_enable=1)
    marked = tune(marked, case.judge(edge_pack, marked), slack=0.2)
    plain = Recipe.from_registers(marked.registers())
    plain.rule_enable = 0

    case.recipe(2, marked)
    case.recipe(136, plain)
    case.read(150, model.COMMIT)
    case.read(150, model.ACTIVE_RULE)
    case.read(230, model.ACTIVE_RULE)
    case.poll(240)
    case.read(240, model.ACTIVE_RULE)
    case.recipe(268, marked)
    case.read(280, model.ACTIVE_RULE)
    case.read(400, model.ACTIVE_RULE)

    def figures_of(plan, recipe):
        return RELEASE_JUDGE(case.bins(plan), recipe, half_saddle_rule=True, scheme="flag")

    result = figures_of(edge_pack, marked)
    figures = [pair_figures(result, i) for i in range(4)]
    assert figures == [(12, 12, 6), (13, 13, 6), (14, 14, 6), (11, 14, 6)], figures
    assert case.judge(edge_pack, marked).counts == [1, 2, 2, 1]
    assert case.judge(edge_pack, plain).counts == [2, 2, 2, 2]

    result = figures_of(dr2_pack, marked)
    figures = [pair_figures(result, i, 0) for i in (0, 2, 3)]
    assert figures == [(9, 9, 3), (6, 6, 3), (12, 12, 6)], figures
    assert case.judge(dr2_pack, marked).counts == [2, 0, 2, 2]

    pairs = [(before, 0, (12, 12)), (before, 1, (12, 14)), (lane3, 2, (16, 16)), (lane3, 3, (18, 18))]
    for plan, compartment, peaks in pairs:
        assert pair_figures(figures_of(plan, marked), compartment)[:2] == peaks, (compartment, peaks)
    for plan, counts in ((before, [1, 1, 0, 0]), (lane3, [1, 1, 1, 1])):
        assert case.judge(plan, marked).counts == counts, case.judge(plan, marked).counts
        assert case.judge(plan, plain).counts == [2 * n for n in counts], case.judge(plan, plain).counts
    return case


# Run: random

def random_runs():
    """random1, then random2 after a core reset, on one stream, so that the
    derivative's bench stays within twelve runs."""
    first = base.random_run("random1", 2008)
    second = base.random_run("random2", 2002)
    case = Case("random", 0)
    case.images = first.images + second.images
    case.packs = list(first.packs)
    shift_rows = len(first.images)
    shift_lines = first.total
    for plan in second.packs:
        plan.start += shift_lines
        plan.image_rows = [(a + shift_rows, b + shift_rows) for a, b in plan.image_rows]
        case.packs.append(plan)
    for name in ("user", "beats", "idle"):
        joined = dict(getattr(first, name))
        joined.update({line + shift_lines: value for line, value in getattr(second, name).items()})
        setattr(case, name, joined)
    case.resets = set(first.resets) | {shift_lines} | {line + shift_lines for line in second.resets}
    case.held = set(first.held) | {line + shift_lines for line in second.held}
    case.ops = list(first.ops)
    for op in second.ops:
        op.line += shift_lines
        case.ops.append(op)
    case.total = first.total + second.total
    return case


# Run: pass_edges

def band_edge_misses():
    """Offsets at which release 1.0 counts each shape of the band-edge check
    wrong, in the check's own 80-row pack."""
    import check_band_edges as check
    misses = {}
    for name, mask, margin, expected in SHAPES:
        wrong = [k for k in OFFSETS if check.judge(check.shifted(mask, k), margin).counts[0] != expected]
        if wrong:
            misses[name] = (mask, margin, expected, wrong)
    edge_misses = {}
    for name, mask, margin, edge, expected in EDGE_SHAPES:
        wrong = [k for k in OFFSETS if check.compartment_counts(mask, margin, edge, k) != expected]
        edge_misses[name] = (mask, margin, edge, expected, wrong)
    return misses, edge_misses


def fold_field(rows, width, height, gap, count=None):
    """A row of flat rectangular items. One rising child cuts each of their
    lower rows into regions, which the fold engine frees a row later."""
    mask = np.zeros((rows, COLUMNS), bool)
    placed = 0
    for top in range(1, rows - height, height + gap):
        for left in range(1, COLUMNS - width, width + gap):
            if count is None or placed < count:
                mask[top:top + height, left:left + width] = True
                placed += 1
    return mask, placed


def pass_edges():
    """DR-28 shapes at the offsets where release 1.0 miscounts them, the DR-30
    shapes across a compartment edge at offsets where release 1.0 counts them
    in compartment 2, and fields of flat items that keep the merge table
    nearly full from row to row."""
    case = Case("pass_edges", 1013)
    rng = case.rng
    misses, edge_misses = band_edge_misses()
    meal = misses.pop("ready-meal pair")
    strip = misses.pop("two round items on a strip")
    squares = misses.pop("stacked squares joined on an edge")
    assert not misses, misses

    # Offsets above 12 are taken one period early, so that every shape fits
    # in 40 rows with the pass edge of rows 15 and 16
    def placements(shape):
        return [(shape[0], k - 16 if k > 12 else k) for k in shape[3]]

    strips = placements(strip)
    lefts = [(squares[0], k, -25, 4, "squares") for _, k in placements(squares)]
    meals = [(meal[0], k, -6, 6, "meal pair") for _, k in placements(meal)]
    assert len(strips) >= len(lefts) + len(meals), (len(strips), len(lefts), len(meals))

    # Three waves of four packs of 40 rows. A pack holds a strip pair in
    # compartment 1, right of column 21, and a ready-meal pair or stacked
    # squares in compartment 0 left of it. The squares run at margin 4 and
    # the meal pairs at margin 6, which counts the strip pair the same. Strip
    # pairs beyond the meal pairs and squares get squares again, so that every
    # pack counts 2 and 2.
    packs = []
    for index, (mask, k) in enumerate(strips):
        if index >= len(strips) - len(meals):
            left = meals[index - (len(strips) - len(meals))]
        else:
            left = lefts[index % len(lefts)]
        packs.append(((mask, k), left))
    margins = [6 if left[4] == "meal pair" else 4 for _, left in packs]
    assert all(margins[n] == margins[n - n % LANES] for n in range(len(packs))), margins

    rows = 40
    line = 3
    compartments = [(1, 1, 255, 21), (1, 22, 255, 255), (0, 0, 0, 0), (0, 0, 0, 0)]
    plans = []
    for wave in range(0, len(packs), LANES):
        for lane, ((mask, k), left) in enumerate(packs[wave:wave + LANES]):
            shapes = [moved(mask, rows, k, 12), moved(left[0], rows, left[1], left[2])]
            note = f"strip pair at offset {k}, {left[4]} at offset {left[1]}"
            plan = single_pack(case, lane, line + lane, 8 * rows, directed_tray(rng, rows, shapes).image(), note=note)
            plans.append((plan, margins[wave]))
        line += 8 * rows + LANES + 1

    # DR-30: a bar and a round item across the edge between compartments 0
    # and 2 (1 and 3 for the item), edge row 26 below the tray corner. The
    # tray corner on rows 0 to 3 puts the shapes at offsets 6 to 9 of the
    # check, where release 1.0 counts both in the lower compartment.
    edge_row = 26
    bar = edge_misses["bar across a compartment edge"]
    item = edge_misses["round item on a compartment edge"]
    edge_plans = []
    rows = 46
    for lane in range(LANES):
        k = lane + edge_row - bar[2]
        assert k in bar[4] and k in item[4], k
        tray = directed_tray(rng, rows, [moved(bar[0], rows, k), moved(item[0], rows, k, 14)], top=lane)
        plan = single_pack(case, lane, line + lane, 8 * rows, tray.image(), note=f"compartment edge at offset {k}")
        edge_plans.append(plan)
    line += 8 * rows + LANES + 1

    # Fields of flat items, one size a lane, from a list of sizes taken in
    # order until each keeps MERGE_ENTRIES - 4 entries or more in use
    # without overflow, where the same field without folds overflows. Every
    # field has as many items as the first, which the recipe expects.
    rows = 24
    sizes = [(6, 20, 1), (6, 12, 1), (9, 10, 1), (6, 14, 1), (8, 8, 2), (6, 16, 1), (6, 8, 2), (8, 10, 2),
             (9, 8, 1), (6, 18, 1), (7, 12, 1), (7, 10, 2), (5, 12, 1), (5, 10, 2)]
    fold_plans = []
    fold_recipe = recipe_for((1, 1), [(1, 1, 255, 255)], margin=6)
    for lane in range(LANES):
        while True:
            assert sizes, ("pass_edges", "no field fills the table", lane)
            width, height, gap = sizes.pop(0)
            mask, items = fold_field(rows, width, height, gap)
            bins = np.where(mask, 200000, 0)
            result = model.judge_lane(bins, fold_recipe)
            unfolded = model.judge_lane(bins, fold_recipe, fold=False)
            if (not result.overflow and max(result.most_regions, result.most_contacts) >= model.MERGE_ENTRIES - 4
                    and unfolded.overflow and result.counts[0] == items
                    and (not fold_plans or items == fold_plans[0][1])):
                break
        tray = Tray(rng, rows)
        tray.solid(mask)
        plan = single_pack(case, lane, line + lane, 8 * rows, tray.image(), note=f"{items} flat items {width} x {height}")
        fold_plans.append((plan, items))
    case.total = max(p.start + p.length for p in case.packs) + TAIL_LINES + 3

    # Recipes: margin 4, margin 6 for the meal pairs, the compartment edge
    # and the fields. Each commit comes while every lane is busy, so each lane
    # takes it at its next pack.
    first_wave = plans[0][0]
    recipe = recipe_for((1, 1), compartments, margin=4)
    recipe = tune(recipe, case.judge(first_wave, recipe), slack=0.2)
    case.recipe(2, recipe)
    recipes = {4: recipe}
    wide = Recipe.from_registers(recipe.registers())
    wide.margin = 6
    wide = tune(wide, case.judge(plans[-1][0], wide), slack=0.2)
    recipes[6] = wide
    current = 4
    for n in range(LANES, len(plans), LANES):
        if plans[n][1] != current:
            case.recipe(plans[n - LANES][0].start + 40, recipes[plans[n][1]])
            current = plans[n][1]
    quadrants = [(0, 0, edge_row, 31), (0, 31, edge_row, 255), (edge_row, 0, 255, 31), (edge_row, 31, 255, 255)]
    edge_recipe = recipe_for((0, 0), quadrants, margin=6)
    for i in range(4):
        edge_recipe.expected_count[i] = [1, 1, 0, 0][i]
        edge_recipe.mass_max[i] = 65535
    case.recipe(plans[-1][0].start + 40, edge_recipe)
    fields = Recipe.from_registers(fold_recipe.registers())
    fields = tune(fields, case.judge(fold_plans[0][0], fields), slack=0.5)
    for i in range(4):
        fields.mass_min[i], fields.mass_max[i] = 0, 65535
    case.recipe(edge_plans[0].start + 40, fields)

    # Release 1.0 miscounts every pack, and the derivative gives the true
    # counts, the whole-pack rule's
    for plan, margin in plans:
        expected = [2, 2, 0, 0]
        judging = Recipe.from_registers(recipes[margin].registers())
        result = case.judge(plan, judging)
        foreground = case.bins(plan) >= judging.item_threshold
        wholes = [whole_pack_count(result.distances, foreground & band, margin)
                  for band in column_bands(len(plan.image))]
        assert result.counts == expected and result.counts[:2] == wholes, (plan.note, result.counts, wholes)
        assert release_counts(case.bins(plan), judging) != expected, plan.note
        assert not result.overflow, plan.note
    for plan in edge_plans:
        corner = model.find_corner(case.bins(plan).tolist(), edge_recipe.tray_threshold)
        assert corner == (plan.lane, 1), corner
        assert case.judge(plan, edge_recipe).counts == [1, 1, 0, 0], plan.note
        counts = release_counts(case.bins(plan), edge_recipe)
        assert counts[2] == 1 and counts[0] == 0, (plan.note, counts)
    for plan, items in fold_plans:
        result = case.judge(plan, fields)
        unfolded = model.judge_lane(case.bins(plan), fields, fold=False)
        assert not result.overflow and unfolded.overflow, plan.note
        assert max(result.most_regions, result.most_contacts) >= model.MERGE_ENTRIES - 4, plan.note
        assert sum(result.counts) == items, (plan.note, result.counts)
    return case


def column_bands(rows):
    left = np.zeros((rows, COLUMNS), bool)
    left[:, :22] = True
    return [left, ~left]


# Runs of the derivative, in the order of its bench

BUILDERS = {
    "workload": base.workload, "framing": base.framing_prefix, "long": base.long_packs, "touching": touching,
    "overflow": overflow, "ring": base.ring, "resets": base.resets, "random": random_runs,
    "lanes": lanes, "tables": tables, "half_saddle": half_saddle, "pass_edges": pass_edges,
}

# Runs whose bench case is a superset of the locked case, written to
# tests/cases/xip2_framing, since tests/cases/xip2 is locked
SUPERSETS = {"framing": base.framing}
SUPERSET_FOLDER = "xip2_framing"

# Runs whose packs may overflow the merge table, and packs of other runs that
# are drawn to overflow it
OVERFLOWING = {"overflow", "touching"}
OVERFLOWING_PACKS = {LAST_CONTACT}


def lane_records(expected):
    records = [[] for _ in range(LANES)]
    for n in range(expected[0]):
        record = expected[1 + 4 * n:5 + 4 * n]
        records[record[0] >> 30].append(record)
    return records


def assert_prefix(locked, superset):
    """The locked case's stream lines, image rows and ring operations must
    open the superset's, and so must each lane's records, because the bench
    queues the records per lane. Only the counts in word 0 may differ."""
    faults = []
    for name in ("stream.hex", "ring.hex"):
        old = model.read_hex(locked / name)
        new = model.read_hex(superset / name)
        if old[0] > new[0] or new[1:1 + old[0]] != old[1:1 + old[0]]:
            faults.append(f"{name}: the {old[0]} words after the count are not the superset's first")
    old = model.read_hex(locked / "images.hex")
    if model.read_hex(superset / "images.hex")[:len(old)] != old:
        faults.append("images.hex: the rows are not the superset's first")
    old = lane_records(model.read_hex(locked / "expected.hex"))
    new = lane_records(model.read_hex(superset / "expected.hex"))
    for k in range(LANES):
        if new[k][:len(old[k])] != old[k]:
            faults.append(f"expected.hex: the {len(old[k])} records of lane {k} are not the superset's first")
    assert not faults, (str(superset), "is no superset of", str(locked), faults)


def write_case(name, builder):
    case = builder()
    assert len(case.images) <= 1024, (name, "more image rows than a line word addresses")
    packs, lost = case.write_files()
    if name not in OVERFLOWING:
        allowed = {(p.lane, p.start) for p in case.packs if p.note in OVERFLOWING_PACKS}
        overflowed = [(p.lane, p.start) for lane in packs for p in lane
                      if p.result is not None and p.result.overflow and (p.lane, p.start) not in allowed]
        assert not overflowed, (name, "overflow", overflowed)
    print(base.summary(case, packs, lost))
    return case.total


def write_runs(names):
    """Writes the derivative's runs. A run in SUPERSETS is written twice, and
    the bench reads the superset, whose lines the total counts."""
    model.judge_lane = derivative_judge
    cases = base.CASES
    total = 0
    for name in names or BUILDERS:
        # The superset is checked against the locked files as they stand,
        # before the locked case is written again
        superset_lines = 0
        if name in SUPERSETS:
            base.CASES = cases / SUPERSET_FOLDER
            superset_lines = write_case(name, SUPERSETS[name])
            assert_prefix(cases / "xip2" / name, cases / SUPERSET_FOLDER / name)
            print(f"{name:9s} in {SUPERSET_FOLDER} opens with every line, row, ring operation and "
                  f"lane record of the locked case")
        base.CASES = cases / "xip2"
        lines = write_case(name, BUILDERS[name])
        total += superset_lines or lines
    base.CASES = cases
    print(f"total lines {total}, scheme {model.XIP2_SCHEME}")
