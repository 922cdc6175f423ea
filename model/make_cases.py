#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import xip_model as model  # noqa: E402
from xip_model import (COLUMNS, LANES, OP_POLL, OP_READ, OP_REFUSED, OP_WRITE,  # noqa: E402
                       Recipe, RingOp, StreamLine)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Pixel levels (12-bit attenuation)
BELT = 28
TRAY = 360
WALL = 1150
ITEM = 2600

# Bin-sum thresholds: a bin of pixel value v sums to 64 v + 224
ITEM_THRESHOLD = 100000
TRAY_THRESHOLD = 12000

# Ring time per operation, in detector lines, as a pessimistic estimate
RING_OP_LINES = 0.4

# Lines after a pack's last line until its record has surely left
TAIL_LINES = 4


# Images

def belt(rng, rows):
    return BELT + rng.integers(-8, 9, size=(rows, COLUMNS)).astype(float)


def mask_disk(rows, centre_row, centre_column, radius_row, radius_column=None, power=2.0):
    radius_column = radius_row if radius_column is None else radius_column
    r, c = np.ogrid[:rows, :COLUMNS]
    distance = (np.abs(r - centre_row) / radius_row) ** power + (np.abs(c - centre_column) / radius_column) ** power
    return distance <= 1.0


def mask_rect(rows, top, left, height, width):
    mask = np.zeros((rows, COLUMNS), bool)
    mask[top:top + height, left:left + width] = True
    return mask


class Tray:
    """A tray image built up of a belt, a tray, walls, fills and items."""

    def __init__(self, rng, rows, top=1, left=1, height=None, width=None, level=TRAY):
        self.rng = rng
        self.rows = rows
        self.base = belt(rng, rows)
        self.items = np.zeros((rows, COLUMNS))
        height = rows - top - 1 if height is None else height
        width = COLUMNS - left - 1 if width is None else width
        self.corner = (top, left)
        area = self.base[top:top + height, left:left + width]
        area += level - BELT + rng.integers(-10, 11, size=area.shape)

    def rect(self, top, left, height, width, level):
        area = self.base[top:top + height, left:left + width]
        area += level + self.rng.integers(-12, 13, size=area.shape)

    def wall(self, top, left, height, width):
        # Walls that cross are drawn once, since their sum would reach the item threshold
        area = self.base[top:top + height, left:left + width]
        area[...] = np.maximum(area, WALL + self.rng.integers(-12, 13, size=area.shape))

    def dome(self, centre_row, centre_column, radius_row, radius_column, amplitude, power=2.0):
        r, c = np.ogrid[:self.rows, :COLUMNS]
        distance = ((np.abs(r - centre_row) / radius_row) ** power
                    + (np.abs(c - centre_column) / radius_column) ** power)
        profile = amplitude * np.sqrt(np.clip(1.0 - distance, 0.0, 1.0))
        self.items = np.maximum(self.items, profile)

    def solid(self, mask, level=ITEM):
        """An item with an exact foreground outline."""
        values = np.where(mask, level + self.rng.integers(-60, 61, size=mask.shape), 0)
        self.items = np.maximum(self.items, values)

    def image(self):
        return np.clip(np.rint(self.base + self.items), 0, 4095).astype(np.int64)


def grid_tray(rng, rows, columns_across, rows_down, fills, height=None, top=None, left=None):
    """A tray with a grid of compartments, cut off where the pack ends.
    Returns the tray and the compartment interiors."""
    top = int(rng.integers(1, 3)) if top is None else top
    left = int(rng.integers(1, 3)) if left is None else left
    height = rows - top - 1 if height is None else height
    width = COLUMNS - left - int(rng.integers(1, 3))
    tray = Tray(rng, rows, top, left, height, width)
    interiors = []
    cell_height = (height - 1) // rows_down
    cell_width = (width - 1) // columns_across
    for j in range(rows_down):
        for i in range(columns_across):
            interiors.append((top + 1 + j * cell_height, left + 1 + i * cell_width,
                              cell_height - 1, cell_width - 1))
    tray.wall(top, left, 1, width)
    tray.wall(top, left, height, 1)
    for j in range(rows_down):
        tray.wall(top + (j + 1) * cell_height, left, 1, width)
    for i in range(columns_across):
        tray.wall(top, left + (i + 1) * cell_width, height, 1)
    for (r, c, h, w), fill in zip(interiors, fills):
        tray.rect(r, c, h, w, fill)
    return tray, interiors


def place_items(tray, interior, items, rng, touching=0):
    """Drops round items into a compartment. The first `touching` items after
    the first one are placed against the item before them, the others apart."""
    top, left, height, width = interior
    placed = []
    for n, (radius, amplitude) in enumerate(items):
        against = bool(placed) and n <= touching
        others = placed[:-1] if against else placed
        for _ in range(200):
            if against:
                base_row, base_column, base_radius = placed[-1]
                angle = rng.uniform(0, 2 * np.pi)
                reach = (base_radius + radius) * rng.uniform(0.78, 0.9)
                row = base_row + reach * np.sin(angle)
                column = base_column + reach * np.cos(angle)
            else:
                row = rng.uniform(top + min(radius, height / 2), top + height - min(radius, height / 2))
                column = rng.uniform(left + min(radius, width / 2), left + width - min(radius, width / 2))
            inside = (top + radius * 0.8 <= row <= top + height - radius * 0.8
                      and left + radius * 0.8 <= column <= left + width - radius * 0.8)
            apart = all(np.hypot(row - r, column - c) > (rad + radius) * 1.15 for r, c, rad in others)
            if inside and apart:
                break
        tray.dome(row, column, radius, radius * rng.uniform(0.85, 1.15), amplitude)
        placed.append((row, column, radius))
    return placed


def recipe_for(tray_corner, interiors, margin, rule_enable=0):
    """A recipe with the compartments of a tray. Masses and counts come from tune."""
    recipe = Recipe(item_threshold=ITEM_THRESHOLD, tray_threshold=TRAY_THRESHOLD,
                    margin=margin, rule_enable=rule_enable)
    corner_row, corner_column = tray_corner
    for i, (top, left, height, width) in enumerate(interiors[:4]):
        if height == 0 or width == 0:
            continue
        recipe.top[i] = top - corner_row
        recipe.left[i] = left - corner_column
        recipe.height[i] = height
        recipe.width[i] = width
    for i in range(4):
        recipe.coefficient[i] = 1000
        recipe.mass_max[i] = 65535
    return recipe


def tune(recipe, result, slack=0.08, targets=(6000, 9000, 12000, 4000)):
    """Sets coefficients for masses near the targets, mass limits around the
    result's masses, and the expected counts to its counts."""
    for i in range(4):
        if result.sums[i]:
            recipe.coefficient[i] = max(1, min(65535, round(targets[i] * 65536 / result.sums[i])))
    masses = model.masses(result.sums, recipe)
    for i in range(4):
        recipe.mass_min[i] = int(masses[i] * (1 - slack))
        recipe.mass_max[i] = min(65535, int(masses[i] * (1 + slack)) + 1)
        recipe.expected_count[i] = result.counts[i]
    return recipe


# Cases

@dataclass
class PackPlan:
    lane: int
    start: int
    length: int
    image: object = None
    end_flag: bool = True
    note: str = ""
    phases: list = field(default_factory=list)
    image_rows: list = field(default_factory=list)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.images = [np.zeros(COLUMNS, dtype=np.int64)]
        self.packs = []
        self.user = {}
        self.beats = {}
        self.idle = {}
        self.resets = set()
        self.held = set()
        self.ops = []
        self.pending = {}
        self.total = 0
        self.cache = None

    def add_rows(self, image):
        """Stores a pack image as two variants per bin-line, for even and odd lines."""
        rows = []
        for row in image:
            first = len(self.images)
            self.images.append(row.copy())
            noise = self.rng.integers(-5, 6, size=COLUMNS)
            self.images.append(np.clip(row + noise, 0, 4095))
            rows.append((first, first + 1))
        return rows

    def pack(self, lane, start, length, image=None, end_flag=True, note=""):
        rows = (length + 7) // 8
        if image is None:
            image = Tray(self.rng, rows).image()
        assert len(image) >= rows, (self.name, lane, start, length)
        plan = PackPlan(lane, start, length, image[:rows], end_flag, note)
        plan.image_rows = self.add_rows(plan.image)
        plan.phases = [int(q) for q in self.rng.integers(0, 8, size=length)]
        self.packs.append(plan)
        return plan

    def bins(self, plan):
        """Bin sums of a planned pack, as the binning will see them."""
        if self.cache is None or len(self.cache.images) != len(self.images):
            self.cache = model.BinCache(np.array(self.images))
        bins = np.zeros((len(plan.image), COLUMNS), dtype=np.int64)
        for n in range(plan.length):
            row = plan.image_rows[n // 8][n % 2]
            bins[n // 8] += self.cache.line_sums(row, plan.phases[n])
        return bins

    def judge(self, plan, recipe):
        return model.judge_lane(self.bins(plan), recipe)

    def hold_ready(self, first, last):
        """res_tready held at 0 from line `first` to the first beat of line `last`."""
        self.held.update(range(first, last))

    def flag(self, line, bits):
        self.user[line] = self.user.get(line, 0) | bits

    # Ring operations

    def write(self, line, address, value, block=False):
        self.ops.append(RingOp(line, OP_WRITE, address, value, 0, block))
        if address in model.PENDING_ADDRESSES:
            self.pending[address] = value & model.register_mask(address)

    def recipe(self, line, recipe, block=True, everything=False, stray_bits=0):
        """Writes the registers that differ from the pending recipe, then commits.
        Stray bits land in the unnamed bits of each register."""
        for address, value in recipe.registers().items():
            if everything or self.pending.get(address, 0) != value:
                value |= stray_bits & ~model.register_mask(address) & 0xFFFFFFFF
                self.write(line, address, value, block)
        self.write(line, model.COMMIT, 1, block)

    def read(self, line, address, expected=None, mask=0xFFFFFFFF):
        """A read. Without an expected value the timing check fills it in."""
        op = RingOp(line, OP_READ, address, 0 if expected is None else expected, mask)
        op.automatic = expected is None
        self.ops.append(op)

    def poll(self, line):
        self.ops.append(RingOp(line, OP_POLL, model.COMMIT, 0, 0xF))

    def refused(self, line, address, value):
        self.ops.append(RingOp(line, OP_REFUSED, address, value))

    def core_reset(self, line):
        self.resets.add(line)
        self.pending = {}

    # Files

    def stream_lines(self):
        lines = []
        for index in range(self.total):
            line = StreamLine(self.beats.get(index, model.LINE_BEATS), self.user.get(index, 0),
                              self.idle.get(index, 0), index in self.resets)
            line.hold_ready = index in self.held
            lines.append(line)
        for plan in sorted(self.packs, key=lambda p: p.start):
            for n in range(plan.length):
                index = plan.start + n
                line = lines[index]
                line.image_rows[plan.lane] = plan.image_rows[n // 8][n % 2]
                line.phases[plan.lane] = plan.phases[n]
            lines[plan.start].user |= 1 << plan.lane
            if plan.end_flag:
                lines[plan.start + plan.length - 1].user |= 1 << (4 + plan.lane)
        return lines

    def write_files(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        lines = self.stream_lines()
        images = np.array(self.images)
        packs, lost = model.run_stream(lines, images, self.ops)
        check_timing(self, packs, lost)
        check_stalls(self, lines, packs)

        model.write_hex(folder / "stream.hex", [len(lines)] + [line.word() for line in lines], 32)
        model.write_hex(folder / "images.hex", [int(v) for v in images.flatten()], 4)
        model.write_hex(folder / "ring.hex", [len(self.ops)] + [op.word() for op in self.ops], 24)
        model.write_hex(folder / "expected.hex", model.expected_words(packs), 8)
        return packs, lost


# Timing checks on the stream and the ring operations

def engagements(packs):
    """Lines in which each lane is engaged, from its first bin to its record."""
    spans = [[] for _ in range(LANES)]
    for k in range(LANES):
        for pack in packs[k]:
            if len(pack.lines) < 8:
                continue
            first = pack.lines[7]
            if pack.error == model.ERROR_NONE:
                spans[k].append((first, pack.end + TAIL_LINES))
            elif pack.end >= first:
                spans[k].append((first, pack.end))
    return spans


def busy(spans, lane, time):
    for first, last in spans[lane]:
        if first <= time <= last + 1:
            return (first, last)
    return None


def check_timing(case, packs, lost):
    """Schedules the ring operations roughly in line time, checks that every
    outcome that depends on timing is clear by a margin, and fills in reads."""
    spans = engagements(packs)
    first_bins = sorted(p.lines[7] for lane in packs for p in lane if len(p.lines) >= 8)
    resets = sorted(case.resets)
    clock = 0.0
    taken = None
    commit_rule = 0
    before = [0] * LANES
    waiting = [False] * LANES
    pending = {}

    def rule_at(k, time):
        if taken is not None and taken[k] <= time:
            return commit_rule
        return before[k]

    for op in case.ops:
        start = max(float(op.line), clock)
        if op.block:
            assert clock <= op.line + 0.01, (case.name, "blocking op queued behind others", op.line)
            start = op.line - 0.5
        for reset in resets:
            assert not (start - 1 < reset < start + 2), (case.name, "ring op against a reset", op.line)
            if clock < reset <= start:
                taken, commit_rule, before, pending = None, 0, [0] * LANES, {}
        if op.kind == OP_POLL:
            end = max(start, max(taken) if taken else start) + RING_OP_LINES
            waiting = [False] * LANES
        else:
            end = start + (0 if op.block else RING_OP_LINES)
        outstanding = taken is not None and max(taken) > start - 1

        refusable = op.address in model.PENDING_ADDRESSES or op.address == model.COMMIT
        if op.kind == OP_WRITE and refusable:
            assert not outstanding, (case.name, "write while a commit is outstanding", op.line)
            if op.address == model.COMMIT:
                before = [rule_at(k, start) for k in range(LANES)]
                commit_rule = (pending.get(model.SPLIT, 0) >> 8) & 1
                taken = []
                for k in range(LANES):
                    span = busy(spans, k, start)
                    taken.append(start - 0.01 if span is None else span[1] + 1)
                    waiting[k] = span is not None
                    if span is not None:
                        assert busy(spans, k, end + 1) == span, (case.name, "commit at an edge", op.line)
                if not op.block:
                    for first in first_bins:
                        assert not (start - 1.5 <= first <= end + 1.5), (
                            case.name, "commit near a first bin", op.line, first)
            elif op.address in model.PENDING_ADDRESSES:
                pending[op.address] = op.data & model.register_mask(op.address)
        elif op.kind == OP_REFUSED:
            assert refusable, (case.name, "only the recipe and COMMIT refuse writes", op.line)
            assert taken is not None and max(taken) > end + 2, (
                case.name, "refused write without an outstanding commit", op.line)
        elif op.kind == OP_READ and getattr(op, "automatic", False):
            value = 0
            if op.address == model.COMMIT:
                for k in range(LANES):
                    if taken is not None and waiting[k] and taken[k] > start - 2:
                        assert taken[k] > end + 2, (case.name, "commit read at an edge", op.line)
                        value |= 1 << k
            elif op.address == model.ACTIVE_RULE:
                for k in range(LANES):
                    if taken is not None and waiting[k]:
                        assert not (start - 2 < taken[k] < end + 2), (case.name, "rule read at an edge", op.line, k, start, end, taken)
                    value |= rule_at(k, start) << k
            elif op.address == model.LOST:
                value = sum(min(255, n) << (8 * k) for k, n in enumerate(lost))
            elif op.address in model.PENDING_ADDRESSES:
                value = pending.get(op.address, 0)
            op.data = value
        clock = end
    assert clock < case.total - 1, (case.name, "ring operations outlast the stream", clock)

    # A reset must find every record sent
    for reset in resets:
        for k in range(LANES):
            for pack in packs[k]:
                assert not (reset - TAIL_LINES - 1 < pack.end < reset), (
                    case.name, "reset too close to a pack end", reset, k)

    # No lane may have two error records waiting behind one pack
    for k in range(LANES):
        errors = [p.end for p in packs[k] if p.error != model.ERROR_NONE and len(p.lines) < 8]
        for first, last in spans[k]:
            waiting = [e for e in errors if first <= e <= last]
            assert len(waiting) <= 1, (case.name, "two error records behind one pack", k, waiting)

    # Records must have left before the stream ends
    for k in range(LANES):
        for pack in packs[k]:
            assert pack.end + TAIL_LINES < case.total, (case.name, "pack ends too late", k, pack.end)


def check_stalls(case, lines, packs):
    """Every pack ends clear of the edges of a res_tready stall, and no error
    record is ready in one, so the records that survive are plain to see."""
    for first, last in model.stall_windows(lines):
        for lane in packs:
            for pack in lane:
                assert not first - TAIL_LINES - 2 < pack.end < first, (case.name, "pack before a stall", pack.end)
                assert not last - TAIL_LINES - 2 <= pack.end <= last + 1, (case.name, "pack at a stall end", pack.end)
                if first <= pack.end <= last:
                    assert pack.error == model.ERROR_NONE, (case.name, "error record in a stall", pack.end)


# Products

def sweets_tray(rng, rows):
    """A short strip of four compartments with a few sweets each."""
    tray = Tray(rng, rows, top=0, left=1, height=rows, width=62)
    interiors = []
    for i in range(4):
        tray.wall(0, 1 + 16 * i + 15, rows, 1)
        interiors.append((0, 1 + 16 * i, rows, 15))
        for n in range(int(rng.integers(0, 4))):
            row = int(rng.integers(0, rows - 1))
            column = 2 + 16 * i + 4 * n + int(rng.integers(0, 2))
            tray.solid(mask_rect(rows, row, column, 2, 2 + int(rng.integers(0, 2))))
    return tray, interiors


def meal_tray(rng, rows, product, defect=None):
    """A tray of one of three products, four compartments each, with an optional
    defect. Products 0 and 1 have a fixed size and are cut off in a shorter pack.
    Product 2 is a ready-meal tray that fills the pack."""
    if product == 0:
        tray, interiors = grid_tray(rng, rows, 2, 2, [300, 420, 250, 520], height=13)
        contents = [[(2.6, 2300), (2.4, 2200), (2.8, 2400)],
                    [(3.0, 2700), (3.0, 2600)],
                    [(3.2, 3000)],
                    []]
        touching = [0, 1, 0, 0]
    elif product == 1:
        tray, interiors = grid_tray(rng, rows, 2, 2, [350, 350, 480, 200], height=34, top=1)
        contents = [[(4.0, 2000), (4.0, 2100), (3.5, 2300)],
                    [(6.0, 3600), (4.2, 2500)],
                    [(3.0, 1900), (3.0, 1950), (3.2, 2000), (2.8, 2200)],
                    [(6.5, 2800)]]
        touching = [1, 0, 1, 0]
    else:
        tray, interiors = grid_tray(rng, rows, 2, 2, [420, 300, 380, 460])
        scale = max(1.0, (min(interiors[0][2], interiors[0][3]) - 1) / 14)
        contents = [[(4.0 * scale, 2600)] * 3,
                    [(3.0 * scale, 2200), (3.0 * scale, 2300), (3.5 * scale, 2500), (3.2 * scale, 2400)],
                    [(7.0 * scale, 3100)],
                    [(2.5 * scale, 3800)] * 2]
        touching = [1, 2, 0, 1]
    if defect == "missing":
        contents[0] = contents[0][:-1]
    elif defect == "extra":
        contents[2] = contents[2] + [(2.4, 2100)]
    elif defect == "heavy":
        tray.rect(*interiors[3], 900)
    for interior, items, pair in zip(interiors, contents, touching):
        top, left, height, width = interior
        if top + height > rows - 1 or not items:
            continue
        largest = max(r for r, _ in items)
        scale = min(1.0, (height - 1) / 2 / largest, (width - 1) / 2 / largest)
        items = [(max(1.6, r * scale), a) for r, a in items]
        place_items(tray, interior, items, rng, touching=pair)
    return tray, interiors


# Run: workload

def workload():
    case = Case("workload", 1001)
    rng = case.rng
    case.total = 496

    # Lanes 0 to 3 end together on line 490 with final passes of 20, 24, 28 and 30 rows
    plans = {
        0: [(2, 120, 0, None), (123, 79, 1, None), (203, 288, 1, "missing")],
        1: [(2, 120, 0, "heavy"), (123, 47, 1, None), (171, 320, 1, None)],
        2: [(2, 120, 0, None), (139, 352, 1, "extra")],
        3: [(2, 120, 0, "missing"), (123, 368, 1, None)],
    }
    trays = {}
    for lane, packs in plans.items():
        for start, length, product, defect in packs:
            tray, interiors = meal_tray(rng, (length + 7) // 8, product, defect)
            plan = case.pack(lane, start, length, tray.image(), note=f"product {product} {defect or ''}")
            trays[id(plan)] = (tray, interiors, product, defect)

    # Recipes from a clean full tray of each product
    recipes = []
    for product, targets in ((0, (5200, 7400, 3900, 8800)), (1, (14000, 21000, 9500, 12500))):
        reference = next(p for p in case.packs if trays[id(p)][2] == product
                         and trays[id(p)][3] is None and p.length >= 120)
        tray, interiors = trays[id(reference)][:2]
        recipe = recipe_for(tray.corner, interiors, margin=6)
        recipes.append(tune(recipe, case.judge(reference, recipe), slack=0.1, targets=targets))

    # The second recipe is written without stopping the stream, between the
    # first bins of the first packs (line 9) and of the second ones (line 130).
    case.recipe(2, recipes[0])
    case.recipe(60, recipes[1], block=False)
    return case


# Run: framing

def strip(rng, items):
    """One bin-line of tray with items, for the packs of 8 lines."""
    tray = Tray(rng, 1, top=0, left=1, height=1, width=62)
    for column, width in items:
        tray.solid(mask_rect(1, 0, column, 1, width))
    return tray.image()


def framing_prefix():
    """Long and short packs, flags and broken lines. The framing run opens
    with these lines, and the derivative's locked framing case is this one."""
    case = Case("framing", 1002)
    rng = case.rng
    case.total = 814

    def meal(rows, product=2, defect=None):
        return meal_tray(rng, rows, product, defect)

    # Packs of 770, 513, 257 and 258 lines, each with rows arriving during a pass
    tray, interiors = meal(97)
    long_pack = case.pack(0, 2, 770, tray.image(), note="770 lines")
    case.pack(1, 2, 513, meal(65)[0].image(), note="513 lines")
    case.pack(1, 516, 257, meal(33)[0].image(), note="257 lines")
    case.pack(2, 2, 258, meal(33)[0].image(), note="258 lines")

    # Back-to-back packs with a recipe change between them, then a one-line pack
    twin, twin_interiors = meal(15, 0)
    before = case.pack(2, 261, 120, twin.image(), note="before the recipe change")
    case.pack(2, 381, 120, twin.image(), note="after the recipe change")
    case.pack(2, 501, 120, meal(15, 0)[0].image(), note="good pack before a one-line pack")
    case.pack(2, 621, 1, note="one line after a good pack")
    case.pack(2, 640, 8, strip(rng, [(6, 4), (20, 3), (41, 5)]), note="8 lines")
    case.pack(2, 660, 7, note="7 lines")
    case.pack(2, 680, 40, end_flag=False, note="restarted")
    case.pack(2, 700, 72, meal(9, 0)[0].image(), note="start flag on an open pack")
    case.flag(775, 1 << 6)

    # Lane 3: short packs, an end flag with no open pack, and a restart
    case.pack(3, 5, 1, note="1 line")
    case.pack(3, 20, 7, note="7 lines")
    case.pack(3, 40, 8, strip(rng, [(10, 6), (33, 4)]), note="8 lines")
    case.flag(60, 1 << 7)
    case.pack(3, 70, 120, meal(15, 0)[0].image(), note="judged")
    case.pack(3, 200, 40, end_flag=False, note="restarted")
    case.pack(3, 220, 99, meal(13, 0)[0].image(), note="start flag on an open pack")
    # 47 rows with a last row of two lines, which arrives while the pass after row 45 runs
    case.pack(3, 330, 370, meal(47)[0].image(), note="370 lines")

    # Broken lines once the long packs are done: a short line and a long line
    case.pack(3, 776, 20, end_flag=False, note="broken by a short line")
    case.pack(0, 777, 20, end_flag=False, note="broken by a short line")
    case.beats[779] = 700
    case.pack(1, 781, 8, note="last line is a long line")
    case.pack(2, 782, 30, end_flag=False, note="broken by a long line")
    case.pack(0, 788, 1, end_flag=False, note="opened on a long line")
    case.beats[788] = 1500
    for lane in range(LANES):
        case.pack(lane, 790 + lane, 16, sweets_tray(rng, 2)[0].image(), note="after the broken lines")

    # Idle cycles on a few lines outside the long packs
    for line in range(776, 810, 5):
        case.idle[line] = int(rng.integers(1, 40))

    # Compartment 3 takes every bin of the tray outside the others, so the
    # one-row packs of 8 lines get a mass and a count too.
    recipe = recipe_for(tray.corner, interiors[:3] + [(tray.corner[0], tray.corner[1], 255, 255)], margin=6)
    recipe = tune(recipe, case.judge(long_pack, recipe), slack=0.3, targets=(20000, 16000, 24000, 18000))
    case.recipe(2, recipe)

    # The second recipe passes the twin pack that the first one fails
    changed = recipe_for(twin.corner, twin_interiors[:3] + [(twin.corner[0], twin.corner[1], 255, 255)],
                         margin=6, rule_enable=1)
    changed = tune(changed, case.judge(before, changed), slack=0.06)
    case.recipe(381, changed)
    return case


def close_on_broken_line(case):
    """Lane 3's 8-line packs, each followed at once by a short broken line
    that opens the next pack. The old pack closed at its own last beat, so it
    must be judged, and only the new pack gets a framing record."""
    first = case.total
    case.core_reset(first)

    # A seed of its own keeps this part's images and phases whatever comes before it
    case.rng = rng = np.random.default_rng(1014)
    items = [(4, 3), (15, 2), (27, 5), (44, 4), (55, 2)]

    # Gap, beats and flags of the broken line, with gap plus beats at most 7
    followers = [(0, 1, 0x08), (0, 6, 0x88), (6, 1, 0x0F), (2, 5, 0x08), (3, 4, 0x88), (1, 3, 0x0F)]
    starts = [first + 4 + 16 * n for n in range(len(followers))]
    case.total = starts[-1] + 30
    plans = []
    for start, (gap, beats, user) in zip(starts, followers):
        plans.append(case.pack(3, start, 8, strip(rng, items), note=f"broken line of {beats} beats after {gap}"))
        case.beats[start + 8] = beats
        case.idle[start + 8] = gap
        case.flag(start + 8, user)

    # Lane 2 after the same kind of line, and a pack that the recipe is tuned on
    contrast = starts[-1] + 16
    reference = case.pack(2, contrast, 8, strip(rng, items), note="one-beat line after a lane 2 pack")
    plans.append(reference)
    case.beats[contrast + 8] = 1
    case.flag(contrast + 8, 0x04)

    tray = Tray(rng, 1, top=0, left=1, height=1, width=62)
    recipe = recipe_for(tray.corner, [(0, 1, 1, 31), (0, 32, 1, 31)], margin=4)
    recipe = tune(recipe, case.judge(reference, recipe), slack=0.2)
    case.recipe(first + 2, recipe)
    for plan in plans:
        result = case.judge(plan, recipe)
        assert result.counts == [3, 2, 0, 0] and not result.overflow, (plan.note, result.counts)

    # Lane 3's first pass runs only for the first pack before this read, and
    # a one-row pass reads 64 bins, so its time is 64 to 127 cycles
    case.read(starts[1] - 2, model.PASS_CYCLES_23, 0x0040_0000, mask=0xFFC0_0000)
    case.read(case.total - 3, model.PASS_CYCLES_23, 0x0040_0040, mask=0xFFC0_FFC0)
    case.read(case.total - 3, model.LOST)


def abort_at_first_bin(case):
    """Per lane, a pack whose line 7 ends within the lane's first column, then
    a commit while every lane is idle, a short pack and a judged pack."""
    first = case.total
    case.core_reset(first)
    case.rng = rng = np.random.default_rng(1015)
    items = [(6, 4), (20, 3), (41, 5)]

    # Lane and the lane-local beat of pix_tlast on line 7
    breaks = [(0, 3), (1, 4), (2, 5), (3, 6), (0, 6), (1, 5), (2, 3), (3, 4)]
    starts = [first + 4 + 32 * n for n in range(len(breaks))]
    case.total = starts[-1] + 34
    tray = Tray(rng, 1, top=0, left=1, height=1, width=62)
    recipe = recipe_for(tray.corner, [(0, 1, 1, 62)], margin=4)
    judged = []
    for start, (lane, last_beat) in zip(starts, breaks):
        case.pack(lane, start, 12, end_flag=False, note=f"line 7 ends on lane beat {last_beat}")
        case.beats[start + 7] = model.LANE_BEATS * lane + last_beat + 1
        case.pack(lane, start + 16, 3, note="short")
        judged.append(case.pack(lane, start + 20, 8, strip(rng, items), note="under the new recipe"))

    recipe = tune(recipe, case.judge(judged[0], recipe), slack=0.2)
    case.recipe(first + 2, recipe)

    # The new recipe turns the rule bit over, which every record shows
    for start in starts:
        recipe = Recipe.from_registers(recipe.registers())
        recipe.rule_enable ^= 1
        case.recipe(start + 14, recipe, block=False)
        case.read(start + 14, model.COMMIT)
        case.read(start + 14, model.ACTIVE_RULE)
    case.read(case.total - 3, model.LOST)
    for plan in judged:
        result = case.judge(plan, recipe)
        assert result.counts == [3, 0, 0, 0] and not result.overflow, (plan.note, result.counts)


def framing():
    """The lines of framing_prefix, then packs framed against the bin stream
    in two parts, each of which begins with a core reset."""
    case = framing_prefix()
    close_on_broken_line(case)
    abort_at_first_bin(case)
    return case


# Run: long

def long_packs():
    case = Case("long", 1003)
    rng = case.rng
    case.total = 1031
    tray, interiors = meal_tray(rng, 128, 2)
    case.pack(0, 2, 1024, tray.image(), note="1,024 lines")
    case.pack(1, 2, 1025, meal_tray(rng, 129, 2)[0].image(), note="1,025 lines, long")
    case.pack(2, 10, 500, meal_tray(rng, 63, 2, "missing")[0].image(), note="500 lines")
    case.pack(2, 520, 400, meal_tray(rng, 50, 2)[0].image(), note="400 lines")
    case.pack(3, 20, 1000, meal_tray(rng, 125, 2, "extra")[0].image(), note="1,000 lines")
    recipe = recipe_for(tray.corner, interiors, margin=6)
    case.recipe(2, tune(recipe, case.judge(case.packs[0], recipe), slack=0.1,
                        targets=(40000, 30000, 50000, 20000)))
    return case


# Run: touching

def pair_columns(rows, top, left_first, right_first, neck_rows, power=2.2):
    """Two items side by side, one bin apart, joined through the column between."""
    height = 21
    centre = top + (height - 1) / 2
    mask = mask_disk(rows, centre, left_first + 9.5, 10.5, 10.2, power)
    mask |= mask_disk(rows, centre, right_first + 9.5, 10.5, 10.2, power)
    mask[:, left_first - 1] = False
    mask[:, right_first + 20] = False
    mask[neck_rows[0]:neck_rows[1] + 1, left_first + 20] = True
    return mask


def stacked_pair(rows, column, neck_half, lower_radius):
    """Region A on bin-lines 5 to 25 and region B from bin-line 26, joined by a neck."""
    mask = mask_disk(rows, 15, column, 10.4)
    mask |= mask_disk(rows, 26 + lower_radius, column, lower_radius)
    mask[23:29, column - neck_half:column + neck_half + 1] = True
    return mask


def edge_pair(rows, column, upper_radius, lower_radius, width, overlap, aspect=1.2):
    """Two items touching across the edge of rows 15 and 16. The upper item ends
    in a short stub on row 15 whose right end has a small final distance."""
    mask = mask_disk(rows, 15 - upper_radius, column, upper_radius, upper_radius * aspect)
    mask[15, :] = False
    mask[15, column - width:column + 1] = True
    lower = mask_disk(rows, 16 + lower_radius - overlap, column + 1, lower_radius, lower_radius * aspect)
    mask |= lower & (np.arange(rows)[:, None] >= 16)
    return mask


def blob_grid(rows, blob_rows, size=3, gap=1):
    """Square blobs in a grid, each joined to its right and lower neighbors by
    a one-bin neck. The labeling makes about 1.7 contacts per region."""
    mask = np.zeros((rows, COLUMNS), bool)
    pitch = size + gap
    for j in range(blob_rows):
        top = 1 + j * pitch
        for left in range(1, COLUMNS - size, pitch):
            mask[top:top + size, left:left + size] = True
            if left + pitch + size <= COLUMNS - 1:
                mask[top + size // 2, left + size:left + pitch] = True
            if j + 1 < blob_rows:
                mask[top + size:top + pitch, left + size // 2] = True
    return mask


DOUBLE_CUT = ("##.#.",
              "#####",
              ".#.##",
              "###..",
              ".##..")


def double_cut_mask(rows, top, left):
    """A 2 x 2 block whose lower right bin, at (top + 1, left + 1), has a neck
    from a small item on its right and another from a small item below. Both
    necks are on a descent with a distance of 3 and the bin has 4, so it starts
    a region and writes two contacts at once, the one to the right first."""
    mask = np.zeros((rows, COLUMNS), bool)
    for row, text in enumerate(DOUBLE_CUT):
        for column, mark in enumerate(text):
            mask[top + row, left + column] = mark == "#"
    return mask


def contact_grid(rows, top, left, contacts):
    """Three rows of joined blobs from (top, left), one contact per neck, with
    vertical necks left out at the right end of the lower neck row until the
    grid makes the given number of contacts."""
    across = -(-(contacts + 3) // 5)
    dropped = 5 * across - 3 - contacts
    assert left + 4 * across <= COLUMNS and dropped <= across, (contacts, across)
    mask = blob_grid(rows, 3)
    mask[:, 4 * across:] = False
    mask = np.roll(mask, (top - 1, left - 1), axis=(0, 1))
    for n in range(dropped):
        mask[top + 7, left + 4 * (across - 1 - n) + 1] = False
    return mask


def counts_without(result, recipe, entries):
    """The counts of a one-pass pack if the given contact entries were lost."""
    snapshot = result.passes[-1]["table"]
    table = model.MergeTable(len(snapshot["regions"]))
    table.regions = [None if r is None else model.Region(*r) for r in snapshot["regions"]]
    table.contacts = [None if c is None or n in entries else model.Contact(*c)
                      for n, c in enumerate(snapshot["contacts"])]
    counts = [0] * 4
    model.resolve(table, recipe.margin, counts)
    return counts


def touching():
    case = Case("touching", 1004)
    rng = case.rng
    case.total = 520

    def directed(rows, masks):
        tray = Tray(rng, rows)
        tray.wall(1, 32, rows - 2, 1)
        for mask in masks:
            tray.solid(mask)
        return tray

    quadrants = [(1, 1, 43, 31), (1, 33, 43, 29), (44, 1, 18, 31), (44, 33, 18, 29)]
    halves = [(1, 1, 60, 25), (1, 26, 60, 36), (0, 0, 0, 0), (0, 0, 0, 0)]

    # Lane 0: four passes, items straddling the edges at rows 15/16, 31/32 and 47/48
    rows = 64
    masks = [stacked_pair(rows, 14, 3, 7.5), stacked_pair(rows, 47, 5, 8.5),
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

    # Lanes 2 and 3: a pair across the edge of rows 31 and 32, and the same pair inside one pass
    # Square-ish items with a long neck give a saddle of 18 between peaks of
    # 32, apart at a margin of 10 but joined by the half-saddle rule
    rows = 48
    across = directed(rows, [pair_columns(rows, 17, 5, 26, (23, 33), 3.0)]).image()
    case.pack(2, 12, 384, across, note="pair across rows 31 and 32")
    rows = 30
    within = directed(rows, [pair_columns(rows, 4, 5, 26, (10, 20), 3.0)]).image()
    inside = case.pack(3, 12, 240, within, note="pair inside one pass")

    # Lane 3: the contact pair six rows lower, which a labeling that cuts only
    # along rows counts once
    rows = 38
    lower = np.zeros((rows, COLUMNS), bool)
    lower[6:] = edge_pair(32, 46, 4.6, 4.6, 1, 1)
    case.pack(3, 260, 8 * rows, directed(rows, [lower]).image(), note="contact pair six rows lower")
    case.total = max(case.total, 260 + 8 * rows + TAIL_LINES + 2)

    # A grid of 15 blobs per row fills the contact table while the regions
    # still fit. The rows of blobs follow the table size (3 rows, 45 regions
    # and 72 contacts at 48 entries).
    blob_rows = model.MERGE_ENTRIES // 15
    rows = 4 * blob_rows + 2
    grid = case.pack(1, 360, 8 * rows, directed(rows, [blob_grid(rows, blob_rows)]).image(),
                     note="contact overflow")
    case.total = max(case.total, 360 + 8 * rows + TAIL_LINES + 2)

    first = recipe_for((1, 1), quadrants, margin=4)
    first = tune(first, case.judge(band_edges, first), slack=0.2)
    case.recipe(2, first)
    second = recipe_for((1, 1), halves, margin=10, rule_enable=1)
    second = tune(second, case.judge(inside, second), slack=0.2)
    case.recipe(12, second)

    # The reserved rule bit of the second recipe must change nothing but
    # record bit 16. The half-saddle rule would merge the pairs of lanes 2
    # and 3, so a block that obeys the bit fails here.
    plain = Recipe.from_registers(second.registers())
    plain.rule_enable = 0
    for plan in (case.packs[3], inside):
        marked = case.judge(plan, second)
        assert marked.counts == case.judge(plan, plain).counts == [1, 1, 0, 0], marked.counts
        merged = model.judge_lane(case.bins(plan), second, half_saddle_rule=True)
        assert merged.counts != marked.counts, merged.counts
    filled = model.judge_lane(case.bins(grid), second)
    largest = max(sum(r is not None for r in p["table"]["regions"]) for p in filled.passes)
    assert filled.overflow and largest <= model.MERGE_ENTRIES, largest

    # Double cuts, where a bin that starts a region between neighbors of two
    # other regions writes two contacts in one cycle. In lane 0 the first of
    # them lands in entry 42 and decides a merge. Lane 3 has one at entry 0
    # and one that finds a single free entry. Lane 1 has one with a full
    # contact table in its periodic pass, beside a region that a bar keeps
    # open, and then fills the region table in its final pass.
    rows = 14
    mask = contact_grid(rows, 2, 8, 42) | double_cut_mask(rows, 2, 2)
    entry_42 = case.pack(0, 520, 8 * rows, directed(rows, [mask]).image(), note="double cut at entry 42")

    rows = 31
    mask = contact_grid(rows, 2, 8, model.MERGE_ENTRIES) | double_cut_mask(rows, 2, 2)

    # Bar from the right item down to the pass's bottom row
    mask[5:16, 6] = True

    # Single bins of the final pass
    for n in range(model.MERGE_ENTRIES - 1):
        mask[26 - 2 * (n // 24), 2 + 2 * (n % 24)] = True
    carried = case.pack(1, 473, 8 * rows, directed(rows, [mask]).image(), note="double cut, full contact table")

    rows = 15
    mask = contact_grid(rows, 2, 8, model.MERGE_ENTRIES - 3)
    mask |= double_cut_mask(rows, 10, 58) | double_cut_mask(rows, 2, 2)
    ends = case.pack(3, 569, 8 * rows, directed(rows, [mask]).image(), note="double cuts at both ends of the table")
    case.total = max(p.start + p.length for p in case.packs) + TAIL_LINES + 2

    # Entry 42 holds the first contact of its bin, and the counts need it
    result = case.judge(entry_42, second)
    contacts = result.passes[0]["table"]["contacts"]
    assert not result.overflow and None not in contacts[41:44], contacts[41:44]
    new = set(contacts[42][:2]) & set(contacts[43][:2])
    assert len(new) == 1 and not new & set(contacts[41][:2]), contacts[41:44]
    assert counts_without(result, second, {42}) != result.counts, result.counts

    # Entries 0 and 1 come from one bin and the counts need entry 1. The last
    # double cut drops exactly its second contact, which one more entry holds.
    result = case.judge(ends, second)
    contacts = result.passes[0]["table"]["contacts"]
    assert result.overflow and None not in contacts and set(contacts[0][:2]) & set(contacts[1][:2])
    assert counts_without(result, second, {1}) != result.counts, result.counts
    wider = model.judge_lane(case.bins(ends), second, entries=model.MERGE_ENTRIES + 1)
    contacts = wider.passes[0]["table"]["contacts"]
    last = model.MERGE_ENTRIES - 1
    assert not wider.overflow and set(contacts[last][:2]) & set(contacts[last + 1][:2])
    assert not set(contacts[last - 1][:2]) & set(contacts[last][:2])

    # The periodic pass fills the contact table and carries only the bar's
    # region, and the final pass labels every bin with the table full
    result = case.judge(carried, second)
    first, final = (p["table"] for p in result.passes)
    assert result.overflow and None not in first["contacts"]
    assert [r[2] for r in first["regions"] if r is not None].count(True) == 1
    foreground = case.bins(carried)[16:] >= second.item_threshold
    assert None not in final["regions"] and all(np.array(result.labels[16:])[foreground] != model.NO_LABEL)
    return case


# Run: overflow

def overflow():
    case = Case("overflow", 1005)
    rng = case.rng
    case.total = 196

    # Grains of 2 x 1 bins, 124 of them, more than a table of up to 96 entries holds
    rows = 12
    tray = Tray(rng, rows)
    for r in range(1, rows - 1, 3):
        for c in range(1, COLUMNS - 1, 2):
            tray.solid(mask_rect(rows, r, c, 2, 1), ITEM + int(rng.integers(-300, 300)))
    case.pack(3, 3, 96, tray.image(), note="more regions than entries")

    def sweets(rows):
        return sweets_tray(rng, rows)[0].image()

    case.pack(0, 3, 96, sweets(12), note="before the stall")
    case.pack(1, 5, 90, sweets(12), note="before the stall")
    case.pack(2, 8, 88, sweets(11), note="before the stall")

    # res_tready is held low from line 104 to the first beat of line 190
    case.hold_ready(104, 190)
    tray, interiors = sweets_tray(rng, 3)
    reference = case.pack(0, 105, 24, tray.image(), note="in the stall, first of all lanes")
    case.pack(0, 129, 24, sweets(3), note="in the stall")
    case.pack(0, 153, 24, sweets(3), note="in the stall")
    for start in (108, 132, 156):
        case.pack(1, start, 24, sweets(3), note="in the stall")
    for start in (114, 146):
        case.pack(2, start, 32, sweets(4), note="in the stall")
    case.pack(3, 150, 32, sweets(4), note="in the stall")

    recipe = recipe_for(tray.corner, interiors, margin=4)
    case.recipe(2, tune(recipe, case.judge(reference, recipe), slack=0.5))
    case.read(192, model.LOST)
    return case


# Run: ring

def ring():
    case = Case("ring", 1006)
    rng = case.rng
    case.total = 176

    tray, interiors = sweets_tray(rng, 8)
    case.pack(0, 3, 64, tray.image(), note="busy through the first commit")
    case.pack(1, 50, 64, sweets_tray(rng, 8)[0].image(), note="new recipe, rule bit 1")
    case.pack(0, 70, 96, sweets_tray(rng, 12)[0].image(), note="takes the commit at its first bin")
    case.pack(2, 90, 64, sweets_tray(rng, 8)[0].image(), note="second commit, rule bit 0")
    case.pack(3, 140, 30, sweets_tray(rng, 4)[0].image(), note="after both commits")

    base = recipe_for(tray.corner, interiors, margin=6)
    base = tune(base, case.judge(case.packs[0], base), slack=0.15)
    case.recipe(2, base)

    # Every pending field with distinct values, the reserved rule bit set
    changed = Recipe.from_registers(base.registers())
    changed.rule_enable = 1
    changed.margin = 5
    for i in range(4):
        changed.coefficient[i] += 17 * (i + 1)
        changed.mass_min[i] = max(0, changed.mass_min[i] - 40 * i)
    line = 14
    case.recipe(line, changed, block=False, everything=True, stray_bits=0xA5A5A5A5)
    case.read(line, model.COMMIT)
    case.read(line, model.ACTIVE_RULE)
    for address in model.PENDING_ADDRESSES:
        case.read(line, address, mask=0xFFFFFFFF)
    case.refused(line, model.ITEM_THRESHOLD, 77777)
    case.refused(line, model.COMMIT, 1)
    # Unnamed and read-only addresses take writes, answered done, meanwhile
    case.write(line, 0x03, 0xFFFFFFFF)
    case.write(line, 0x19, 0x5A5A5A5A)
    case.write(line, model.ACTIVE_RULE, 0xF)
    case.read(line, model.ACTIVE_RULE)
    case.read(line, model.ITEM_THRESHOLD)
    case.read(line, 0x03)
    case.read(line, 0x19)
    case.poll(line)
    case.read(line, model.ACTIVE_RULE)
    case.read(line, model.COMMIT)

    # A second commit clears the rule bit while lanes 0 and 1 are busy
    final = Recipe.from_registers(changed.registers())
    final.rule_enable = 0
    final.expected_count[0] += 1
    line = 84
    case.recipe(line, final, block=True)
    case.read(line, model.COMMIT)
    case.read(line, model.ACTIVE_RULE)
    case.poll(line)
    case.read(line, model.ACTIVE_RULE)

    case.read(172, model.LOST)
    case.read(172, model.PASS_CYCLES_01, mask=0)
    case.read(172, model.PASS_CYCLES_23, mask=0)
    return case


# Run: resets

def resets():
    case = Case("resets", 1007)
    rng = case.rng
    case.total = 186

    def sweets(rows):
        return sweets_tray(rng, rows)[0].image()

    tray, interiors = sweets_tray(rng, 8)
    case.pack(0, 3, 64, tray.image(), note="before the reset")
    case.pack(1, 3, 48, sweets(6), note="before the reset")
    case.pack(2, 10, 64, sweets(8), note="before the reset")
    case.pack(1, 60, 80, sweets(10), end_flag=False, note="open at the reset, dropped")
    case.pack(3, 20, 90, sweets(12), end_flag=False, note="open at the reset")
    case.pack(0, 80, 40, sweets(5), end_flag=False, note="engaged at the reset, dropped")

    # Core reset before line 90. Lane 3's end flag after it finds no open pack.
    case.core_reset(90)
    case.flag(109, 1 << 7)
    case.pack(2, 92, 64, sweets(8), note="judged with the cleared recipe")
    case.pack(0, 101, 64, sweets(8), note="after the reset")
    case.pack(1, 92, 64, Tray(rng, 8, top=5, height=2).image(), note="cleared recipe, no tray in rows 0 to 3")
    case.pack(3, 112, 64, sweets(8), note="after the reset")

    recipe = recipe_for(tray.corner, interiors, margin=6, rule_enable=1)
    recipe = tune(recipe, case.judge(case.packs[0], recipe), slack=0.15)
    case.recipe(2, recipe)
    case.read(40, model.ACTIVE_RULE)

    # The ring is idle from line 45 to line 95, where the testbench resets the ring node
    case.recipe(100, recipe, everything=True)
    case.read(101, model.ACTIVE_RULE)
    case.read(180, model.LOST)
    return case


# Run: lanes

def crowded_tray(rng, rows, corner_column):
    """A tray whose corner is off column 0, with small items left of it on the
    belt, many items inside and a few touching pairs."""
    tray = Tray(rng, rows, top=1, left=corner_column, height=rows - 2, width=COLUMNS - corner_column - 1)
    for row in range(4, rows - 2, 3):
        for column in range(1, corner_column - 2, 3):
            tray.solid(mask_rect(rows, row, column, 2, 2))
    spots = [(r, c) for r in range(5, rows - 2, 3) for c in range(corner_column + 1, COLUMNS - 4, 6)]
    order = rng.permutation(len(spots))
    for n in order[:int(len(spots) * 0.8)]:
        row, column = spots[n]
        row += float(rng.uniform(-0.6, 0.6))
        column += float(rng.uniform(-1.0, 1.0))
        radius = float(rng.uniform(1.3, 2.6))
        tray.dome(row, column, radius, radius * rng.uniform(0.8, 1.3), int(rng.integers(1900, 3600)))
        if rng.uniform() < 0.35:
            tray.dome(row + float(rng.uniform(-1.5, 1.5)), column + radius * 1.6, radius * 0.8, radius,
                      int(rng.integers(1900, 3600)))
    return tray


def chain_grid(rng, rows, blob_rows, width, wide=0.1):
    """The blob grid cut to a width, with a quarter of its blobs shrunk to a
    cross and a few necks two bins wide. Peaks and saddles then differ, so at
    a margin of 2 only some pairs merge."""
    mask = blob_grid(rows, blob_rows)
    mask[:, width:] = False
    for j in range(blob_rows):
        top = 1 + 4 * j
        for left in range(1, COLUMNS - 3, 4):
            if rng.uniform() < 0.25:
                mask[top + 2, left:left + 3] = False
                mask[top:top + 3, left + 2] = False
                mask[top + 2, left + 1] = True
                mask[top + 1, left + 2] = True
            elif left + 7 <= COLUMNS - 1 and rng.uniform() < wide:
                mask[top + 1:top + 3, left + 3] = True
    mask[:, width:] = False
    return mask


def lane_tables(result):
    regions = max(sum(r is not None for r in p["table"]["regions"]) for p in result.passes)
    contacts = max(sum(c is not None for c in p["table"]["contacts"]) for p in result.passes)
    return regions, contacts


def lanes():
    case = Case("lanes", 1010)
    rng = case.rng

    # Compartments off the corner with widths past the lane edge. Bins left of
    # a compartment must stay out of it, since the bounds do not wrap.
    rectangles = [(1, 1, 5, 20), (1, 24, 5, 240), (7, 10, 250, 250), (6, 0, 1, 255)]

    # Crowded trays in every lane at once, corners on columns 5 to 8
    crowded = []
    for lane in range(LANES):
        rows = 12
        tray = crowded_tray(rng, rows, 5 + lane)
        crowded.append(case.pack(lane, 3 + lane, 8 * rows - lane, tray.image(), note="crowded tray"))

    # Grids of joined blobs, drawn until the contact table holds 43 to 48 pairs
    # without overflow and at least eight of the regions merge
    base = recipe_for((0, 0), rectangles, margin=2)
    grids = []
    for lane in range(LANES):
        start = crowded[lane].start + crowded[lane].length + 1
        blob_rows = 3
        rows = 4 * blob_rows + 2
        for attempt in range(200):
            tray = Tray(rng, rows, top=1, left=5 + lane, height=rows - 2, width=COLUMNS - 6 - lane)
            tray.solid(chain_grid(rng, rows, blob_rows, int(rng.choice([40, 44, 48]))))
            image = tray.image()
            plan = PackPlan(lane, start, 8 * rows, image[:rows])
            plan.image_rows = case.add_rows(plan.image)
            plan.phases = [int(q) for q in rng.integers(0, 8, size=plan.length)]
            result = case.judge(plan, base)
            regions, contacts = lane_tables(result)
            if (not result.overflow and 43 <= contacts <= model.MERGE_ENTRIES and regions >= 20
                    and 2 < sum(result.counts) <= regions - 8):
                break
            case.images = case.images[:plan.image_rows[0][0]]
            case.cache = None
        else:
            raise AssertionError(("lanes", "no contact grid fits", lane))
        plan.note = "contact grid"
        case.packs.append(plan)
        grids.append(plan)

    # A short line in the middle of each lane's beats, on the last line of a
    # row, cuts every open pack while that lane's bins are going out.
    line = max(p.start + p.length for p in grids) + 6
    for lane, beats in enumerate((132, 388, 602, 858)):
        for k in range(LANES):
            case.pack(k, line + k % 2, 20, sweets_tray(rng, 3)[0].image(), end_flag=False, note="cut by a short line")
        case.beats[line + 8] = beats
        line += 10
    case.pack(2, line, 24, sweets_tray(rng, 3)[0].image(), note="after the short lines")
    case.total = line + 24 + TAIL_LINES + 3

    # Masses in the middle of their range, with limits close around them
    recipe = tune(base, case.judge(crowded[0], base), slack=0.02, targets=(21000, 16000, 14000, 20000))
    case.recipe(2, recipe)
    return case


# Run: tables

HOOK = ("..#####",
        ".####.#",
        "###...#",
        "#######")


def hook_mask(rows, top, left):
    """Two regions that meet twice, first with the later region on the right
    of the contact bin and then with the earlier one."""
    mask = np.zeros((rows, COLUMNS), bool)
    for row, text in enumerate(HOOK):
        for column, mark in enumerate(text):
            mask[top + row, left + column] = mark == "#"
    return mask


def contact_lookups(result):
    """The contact table's lookups in the last pass of a pack, in sweep order,
    as (kind, entry, right label, other label). A pair of two candidates is
    stored as (right, below) and found again from the same side or from the
    other side. A new region stores (new region, right) and (new region,
    below) for the candidates that it is cut from."""
    top, bottom = result.passes[-1]["labeled"]
    labels = result.labels
    stored = []
    lookups = []
    for r in range(bottom, top - 1, -1):
        for c in range(COLUMNS - 1, -1, -1):
            label = labels[r][c]
            right = labels[r][c + 1] if c < COLUMNS - 1 else model.NO_LABEL
            below = labels[r + 1][c] if r < bottom else model.NO_LABEL
            if label == model.NO_LABEL:
                continue
            if label not in (right, below):
                for other in dict.fromkeys((right, below)):
                    if other != model.NO_LABEL:
                        stored.append((label, other))
                        lookups.append(("new", len(stored) - 1, label, other))
                continue
            if right == model.NO_LABEL or below == model.NO_LABEL or right == below:
                continue
            if (right, below) in stored:
                lookups.append(("same", stored.index((right, below)), right, below))
            elif (below, right) in stored:
                lookups.append(("other", stored.index((below, right)), right, below))
            else:
                stored.append((right, below))
                lookups.append(("new", len(stored) - 1, right, below))
    return lookups


def first_pass_items(rows, corner_column):
    """The first pass of a table pack, in the order in which the sweep creates
    their regions: an open bar on column 0, 15 pairs of bins on rows 13 and
    14, an item on band 3 just right of the corner, a bin that touches the bar
    and joins its group, an item on band 2, four items that start on band 2
    and peak on band 1, items on bands 1 and 0, and 23 bins on row 3."""
    mask = np.zeros((rows, COLUMNS), bool)
    mask |= mask_rect(rows, 2, 0, 14, 1)
    for n in range(15):
        mask |= mask_rect(rows, 13, corner_column + 9 + 2 * n, 2, 1)
    mask |= mask_rect(rows, 11, corner_column + 4, 3, 3)
    mask |= mask_rect(rows, 13, 1, 1, 1)
    mask |= mask_rect(rows, 8, corner_column, 3, 3)
    for offset in (40, 30, 20, 12):
        mask |= mask_rect(rows, 6, corner_column + offset, 3, 3)
    mask |= mask_rect(rows, 5, corner_column + 4, 3, 3)
    mask |= mask_rect(rows, 2, corner_column, 3, 3)
    for n in range(23):
        mask |= mask_rect(rows, 3, corner_column + 10 + 2 * n, 1, 1)
    return mask


def tables():
    case = Case("tables", 1011)
    rng = case.rng

    # Compartment bands of three rows that start 8 columns right of the corner
    # and reach past the lane edge
    rectangles = [(1, 8, 3, 255), (4, 8, 3, 255), (7, 8, 3, 255), (10, 8, 250, 255)]
    base = recipe_for((0, 0), rectangles, margin=2)

    # One pack per lane of 39 rows, so a periodic pass labels rows 0 to 15 and
    # the final pass rows 16 to 38. The first pass fills the region table and
    # carries the bar's group, two regions and a contact. The final pass holds
    # seven hooks on rows 35 to 38, a grid of four blob rows above them, drawn
    # until the contact table is exactly full, and single bins on row 16 that
    # fill the region table too.
    rows = 39
    packs = []
    for lane in range(LANES):
        corner = 5 + lane
        for attempt in range(1000):
            mask = first_pass_items(rows, corner)
            grid = np.zeros((rows, COLUMNS), bool)
            grid[18:35] = chain_grid(rng, 17, 4, int(rng.integers(16, 33)), 0.4)
            grid = np.roll(grid, corner, axis=1)
            grid[:, :corner + 1] = False
            mask |= grid
            for k in range(7):
                mask |= hook_mask(rows, 35, 57 - 8 * k)
            labels = model.judge_lane(np.where(mask, 200000, 0), base).labels
            spare = model.MERGE_ENTRIES - 2 - len({l for row in labels[16:] for l in row} - {model.NO_LABEL})
            if not 0 <= spare <= 26:
                continue
            for n in range(spare):
                mask |= mask_rect(rows, 16, corner + 2 + 2 * n, 1, 1)
            tray = Tray(rng, rows, top=1, left=corner, height=rows - 2, width=COLUMNS - 1 - corner)
            tray.solid(mask)
            plan = PackPlan(lane, 3 + lane, 8 * rows, tray.image())
            plan.image_rows = case.add_rows(plan.image)
            plan.phases = [int(q) for q in rng.integers(0, 8, size=plan.length)]
            result = case.judge(plan, base)

            # Entry numbers of the final pass start at 1, after the carried contact
            lookups = [(kind, entry + 1, right, other) for kind, entry, right, other in contact_lookups(result)]
            stored = sum(kind == "new" for kind, _, _, _ in lookups)
            again = {entry for kind, entry, _, _ in lookups if kind != "new"}
            other = {entry for kind, entry, _, _ in lookups if kind == "other"}
            other_even = {entry for kind, entry, right, _ in lookups if kind == "other" and right % 2 == 0}
            regions = [sum(r is not None for r in p["table"]["regions"]) for p in result.passes]
            # Entries met again must set each of the upper index bits
            upper = 0
            for entry in again:
                upper |= entry & 0b111000
            if (not result.overflow and stored == model.MERGE_ENTRIES - 1 and upper == 0b111000
                    and 7 in other and 4 in other_even and regions == [model.MERGE_ENTRIES, model.MERGE_ENTRIES]):
                break
            case.images = case.images[:plan.image_rows[0][0]]
            case.cache = None
        else:
            raise AssertionError(("tables", "no full tables", lane))

        # Region 19 peaks on band 1, and only the bar's group is carried
        first = result.passes[0]["table"]["regions"]
        assert first[19] == (6, 1, False), ("tables", lane, first[19])
        assert [i for i, r in enumerate(first) if r[2]] == [0], ("tables", lane)
        assert sum(c is not None for c in result.passes[0]["table"]["contacts"]) == 1
        plan.note = "full tables"
        case.packs.append(plan)
        packs.append(plan)

    case.total = max(p.start + p.length for p in packs) + TAIL_LINES + 3
    recipe = tune(base, case.judge(packs[0], base), slack=0.05)
    case.recipe(2, recipe)
    return case


# Runs: random

def random_product(rng):
    across, down = [(1, 1), (2, 1), (1, 2), (2, 2), (4, 1), (3, 1)][int(rng.integers(0, 6))]
    height = int(rng.integers(3 * down + 1, 3 * down + 4))
    fills = [int(v) for v in rng.integers(150, 700, size=4)]
    return {"across": across, "down": down, "height": height, "fills": fills}


def product_tray(rng, rows, product, top=1):
    """A random product's tray. Items are random in number, size and place."""
    tray, interiors = grid_tray(rng, rows, product["across"], product["down"], product["fills"],
                                height=product["height"], top=top)
    for interior in interiors:
        r, c, h, w = interior
        if r + h > rows or h < 2 or w < 2:
            continue
        largest = max(1.2, min(h, w) / 2 - 0.5)
        items = [(float(rng.uniform(1.2, min(3.5, largest) + 0.01)), int(rng.integers(1700, 3900)))
                 for _ in range(int(rng.integers(0, 4)))]
        place_items(tray, interior, items, rng, touching=int(rng.integers(0, 2)))
    return tray, interiors


def random_run(name, seed):
    case = Case(name, seed)
    rng = case.rng
    case.total = 140
    products = [random_product(rng) for _ in range(2)]
    recipe_line = int(rng.integers(55, 70))
    judged = []
    for lane in range(LANES):
        line = int(rng.integers(2, 8))
        while True:
            kind = str(rng.choice(["judged"] * 4 + ["short", "notray"]))
            product = products[0] if line + 7 < recipe_line - 2 else products[1]
            if kind == "short":
                length = int(rng.integers(1, 8))
            else:
                length = 8 * (product["height"] + 2) + int(rng.integers(-12, 9))
            if line + length + TAIL_LINES + 2 >= case.total:
                break
            if kind != "short" and abs(line + 7 - recipe_line) <= 3:
                line += 5
                continue
            rows = (length + 7) // 8
            tray, interiors = product_tray(rng, rows, product, top=5 if kind == "notray" else 1)
            plan = case.pack(lane, line, length, tray.image(), note=kind)
            if kind != "short":
                judged.append((plan, tray, interiors, product))
            line += length + (int(rng.integers(6, 12)) if kind == "short" else int(rng.integers(0, 4)))
    for idle_line in rng.choice(case.total, size=16, replace=False):
        case.idle[int(idle_line)] = int(rng.integers(1, 60))

    # Recipes with random margins, rule bits and limits, tuned on one full pack each
    for step, line in ((0, 2), (1, recipe_line)):
        candidates = [j for j in judged if j[3] is products[step] and j[0].note == "judged"
                      and j[0].length >= 8 * (products[step]["height"] + 1)]
        plan, tray, interiors, product = candidates[0] if candidates else judged[0]
        recipe = recipe_for(tray.corner, interiors, margin=int(rng.integers(0, 13)),
                            rule_enable=int(rng.integers(0, 2)))
        targets = [int(v) for v in rng.integers(2000, 30000, size=4)]
        recipe = tune(recipe, case.judge(plan, recipe), slack=float(rng.uniform(0.05, 0.3)), targets=targets)
        case.recipe(line, recipe)
    return case


def summary(case, packs, lost):
    records = sum(1 for lane in packs for p in lane if p.record is not None)
    judged = [p for lane in packs for p in lane if p.error == model.ERROR_NONE]
    passed = sum(1 for p in judged if p.record is not None and p.record[0] >> 21 & 1)
    errors = sum(1 for lane in packs for p in lane if p.error != model.ERROR_NONE)
    return (f"{case.name:9s} lines {case.total:5d}  packs {sum(len(l) for l in packs):3d}  "
            f"judged {len(judged):3d}  passed {passed:3d}  errors {errors:2d}  "
            f"records {records:3d}  lost {lost}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="runs to write, all by default")
    parser.add_argument("--revision", choices=("base", "xip2"), default="base",
                        help="xip2 writes the runs of the derivative robinia_xip2 to tests/cases/xip2")
    arguments = parser.parse_args()
    builders = {"workload": workload, "framing": framing, "long": long_packs,
                "touching": touching, "overflow": overflow, "ring": ring, "resets": resets,
                "lanes": lanes, "tables": tables,
                "random1": lambda: random_run("random1", 2008),
                "random2": lambda: random_run("random2", 2002)}
    total = 0
    if arguments.revision == "xip2":
        from xip2_cases import write_runs
        write_runs(arguments.names)
        return
    for name in arguments.names or builders:
        case = builders[name]()
        packs, lost = case.write_files()
        total += case.total
        print(summary(case, packs, lost))
    print(f"total lines {total}")


if __name__ == "__main__":
    main()
