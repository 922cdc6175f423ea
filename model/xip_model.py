#!/usr/bin/env python3
"""Robinia-XIP reference model."""

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parent.parent


def read_merge_entries():
    text = (REPOSITORY / "rtl" / "xip_pkg.sv").read_text()
    match = re.search(r"parameter\s+int\s+MERGE_ENTRIES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise SystemExit("MERGE_ENTRIES not found in rtl/xip_pkg.sv")
    return int(match.group(1))


MERGE_ENTRIES = read_merge_entries()

LANES = 4
COLUMNS = 64
LINE_BEATS = 1024
LANE_BEATS = 256
NO_LABEL = 255
SATURATE = 255

ERROR_NONE = 0
ERROR_SHORT = 1
ERROR_LONG = 2
ERROR_FRAMING = 3

# Register addresses
ITEM_THRESHOLD = 0x00
TRAY_THRESHOLD = 0x01
SPLIT = 0x02
COMMIT = 0x14
ACTIVE_RULE = 0x15
LOST = 0x16
PASS_CYCLES_01 = 0x17
PASS_CYCLES_23 = 0x18
PENDING_ADDRESSES = [0, 1, 2] + [0x04 + 4 * i + k for i in range(4) for k in range(4)]

# Ring operations
OP_WRITE = 1
OP_READ = 2
OP_POLL = 3
OP_REFUSED = 4

def register_mask(address):
    if address in (ITEM_THRESHOLD, TRAY_THRESHOLD):
        return 0x3FFFF
    if address == SPLIT:
        return 0x1FF
    if 0x04 <= address <= 0x13:
        return [0xFFFFFFFF, 0xFFFF, 0xFFFFFFFF, 0xFF][(address - 0x04) % 4]
    return 0


# Recipes

@dataclass
class Recipe:
    item_threshold: int = 0
    tray_threshold: int = 0
    margin: int = 0
    rule_enable: int = 0
    top: list = field(default_factory=lambda: [0] * 4)
    left: list = field(default_factory=lambda: [0] * 4)
    height: list = field(default_factory=lambda: [0] * 4)
    width: list = field(default_factory=lambda: [0] * 4)
    coefficient: list = field(default_factory=lambda: [0] * 4)
    mass_min: list = field(default_factory=lambda: [0] * 4)
    mass_max: list = field(default_factory=lambda: [0] * 4)
    expected_count: list = field(default_factory=lambda: [0] * 4)

    @classmethod
    def from_registers(cls, registers):
        recipe = cls()
        recipe.item_threshold = registers.get(ITEM_THRESHOLD, 0) & 0x3FFFF
        recipe.tray_threshold = registers.get(TRAY_THRESHOLD, 0) & 0x3FFFF
        split = registers.get(SPLIT, 0)
        recipe.margin = split & 0xFF
        recipe.rule_enable = (split >> 8) & 1
        for i in range(4):
            rect = registers.get(0x04 + 4 * i, 0)
            recipe.top[i] = rect & 0xFF
            recipe.left[i] = (rect >> 8) & 0xFF
            recipe.height[i] = (rect >> 16) & 0xFF
            recipe.width[i] = (rect >> 24) & 0xFF
            recipe.coefficient[i] = registers.get(0x05 + 4 * i, 0) & 0xFFFF
            mass = registers.get(0x06 + 4 * i, 0)
            recipe.mass_min[i] = mass & 0xFFFF
            recipe.mass_max[i] = (mass >> 16) & 0xFFFF
            recipe.expected_count[i] = registers.get(0x07 + 4 * i, 0) & 0xFF
        return recipe

    def registers(self):
        values = {
            ITEM_THRESHOLD: self.item_threshold,
            TRAY_THRESHOLD: self.tray_threshold,
            SPLIT: (self.margin & 0xFF) | (self.rule_enable & 1) << 8,
        }
        for i in range(4):
            values[0x04 + 4 * i] = ((self.top[i] & 0xFF) | (self.left[i] & 0xFF) << 8
                                    | (self.height[i] & 0xFF) << 16 | (self.width[i] & 0xFF) << 24)
            values[0x05 + 4 * i] = self.coefficient[i] & 0xFFFF
            values[0x06 + 4 * i] = (self.mass_min[i] & 0xFFFF) | (self.mass_max[i] & 0xFFFF) << 16
            values[0x07 + 4 * i] = self.expected_count[i] & 0xFF
        return {address: value & register_mask(address) for address, value in values.items()}


def add(value, step):
    return min(SATURATE, value + step)


# Registration and sums

def find_corner(bins, tray_threshold):
    for r in range(min(4, len(bins))):
        for c in range(COLUMNS):
            if bins[r][c] >= tray_threshold:
                return r, c
    return None


def compartment_map(rows, corner, recipe):
    compartments = [[None] * COLUMNS for _ in range(rows)]
    if corner is None:
        return compartments
    corner_row, corner_column = corner
    for r in range(rows):
        for c in range(COLUMNS):
            dr = r - corner_row
            dc = c - corner_column
            if dr < 0 or dc < 0:
                continue
            for i in range(4):
                if (recipe.top[i] <= dr < recipe.top[i] + recipe.height[i]
                        and recipe.left[i] <= dc < recipe.left[i] + recipe.width[i]):
                    compartments[r][c] = i
                    break
    return compartments


# Distances

def forward_distances(foreground):
    rows = len(foreground)
    distances = [[0] * COLUMNS for _ in range(rows)]
    above = [0] * COLUMNS
    for r in range(rows):
        row = distances[r]
        for c in range(COLUMNS):
            if not foreground[r][c]:
                continue
            left = row[c - 1] if c > 0 else 0
            upper_left = above[c - 1] if c > 0 else 0
            upper_right = above[c + 1] if c < COLUMNS - 1 else 0
            row[c] = min(add(left, 3), add(upper_left, 4), add(above[c], 3), add(upper_right, 4))
        above = row
    return distances


def pass_distances(forward, foreground, top, bottom, below_value):
    """Backward distances D of rows top..bottom, keyed by row."""
    distances = {}
    below = [below_value] * COLUMNS
    for r in range(bottom, top - 1, -1):
        row = [0] * COLUMNS
        for c in range(COLUMNS - 1, -1, -1):
            if not foreground[r][c]:
                continue
            right = row[c + 1] if c < COLUMNS - 1 else 0
            lower_right = below[c + 1] if c < COLUMNS - 1 else 0
            lower_left = below[c - 1] if c > 0 else 0
            row[c] = min(forward[r][c], add(right, 3), add(lower_right, 4),
                         add(below[c], 3), add(lower_left, 4))
        distances[r] = row
        below = row
    return distances


def pass_schedule(rows):
    """Passes as (first row, last row, first labeled row, last labeled row, periodic).
    A periodic pass labels 16 rows and reads 14 rows below them."""
    passes = []
    g = 1
    while 16 * g + 13 < rows - 1:
        passes.append((16 * g - 16, 16 * g + 13, 16 * g - 16, 16 * g - 1, True))
        g += 1
    first = 16 * (g - 1)
    passes.append((first, rows - 1, first, rows - 1, False))
    return passes


def pass_cycles(top, bottom):
    """Band pass time of a pass: one cycle a bin, two for the top labeled row
    when a row above it was labeled, and eight of fill."""
    rows = bottom - top + 1
    return 64 * rows + (64 if top > 0 else 0) + 8


# Labeling schemes. "flag" is the base's: a descending candidate passes no
# label up a rise. "scan-4" is the derivative robinia_xip2's, which also
# applies the half-saddle rule wherever the recipe sets SPLIT bit 8. It lets
# a bin pass its label to one rising child, breaks equal peaks by
# compartment, and has a fold engine that frees the entries of closed regions
# whose merge is decided (plan, sections Counts at every pass edge and The
# fold engine's size).
#
# The engine reads four contact entries a cycle into a register stage, so a
# candidate takes ceil(entries / 4) cycles of reads, one more to take the
# last group, one to compare peaks and one to write. A round is loaded at a
# row end only when the last one is done, and leaves out the roots of
# groups, which never fold. Each pass starts with a round of the regions that
# the last resolve kept and that no bin of the new pass can join, and no
# round follows the resolve.
SCHEMES = ("flag", "scan-4")
XIP2_SCHEME = "scan-4"
FOLD_READS = 4
FOLD_CYCLES = -(-MERGE_ENTRIES // FOLD_READS) + 3


# Merge table

@dataclass
class Region:
    peak: int
    compartment: object
    open: bool = False


@dataclass
class Contact:
    first: int
    second: int
    saddle: int


class MergeTable:
    def __init__(self, entries, compartment_ties=False):
        self.entries = entries
        self.compartment_ties = compartment_ties
        self.regions = [None] * entries
        self.contacts = [None] * entries
        self.overflow = False
        self.most_regions = 0
        self.most_contacts = 0

    def note_use(self):
        self.most_regions = max(self.most_regions, sum(r is not None for r in self.regions))
        self.most_contacts = max(self.most_contacts, sum(c is not None for c in self.contacts))

    def new_region(self, peak, compartment):
        for index, entry in enumerate(self.regions):
            if entry is None:
                self.regions[index] = Region(peak, compartment)
                self.note_use()
                return index
        self.overflow = True
        return None

    def higher(self, peak, compartment, other_peak, other_compartment):
        """A peak above another. With compartment ties, an equal peak in a
        lower compartment number (none counting last) is also above, so that
        a flat top across a compartment edge counts in one compartment
        wherever the sweep meets it first."""
        if peak != other_peak or not self.compartment_ties:
            return peak > other_peak
        rank = 4 if compartment is None else compartment
        other_rank = 4 if other_compartment is None else other_compartment
        return rank < other_rank

    def join(self, label, distance, compartment):
        region = self.regions[label]
        if self.higher(distance, compartment, region.peak, region.compartment):
            region.peak = distance
            region.compartment = compartment

    def contact(self, first, second, saddle):
        if first == second:
            return
        pair = {first, second}
        found = False
        for entry in self.contacts:
            if entry is not None and {entry.first, entry.second} == pair:
                entry.saddle = max(entry.saddle, saddle)
                found = True
        if found:
            return
        for index, entry in enumerate(self.contacts):
            if entry is None:
                self.contacts[index] = Contact(min(pair), max(pair), saddle)
                self.note_use()
                return
        self.overflow = True

    def groups(self):
        parent = {i: i for i, entry in enumerate(self.regions) if entry is not None}

        def find(i):
            while parent[i] != i:
                i = parent[i]
            return i

        for entry in self.contacts:
            if entry is not None:
                a, b = find(entry.first), find(entry.second)
                if a != b:
                    parent[max(a, b)] = min(a, b)
        members = {}
        for i in parent:
            members.setdefault(find(i), []).append(i)
        return list(members.values())

    def snapshot(self):
        regions = [None if r is None else (r.peak, r.compartment, r.open) for r in self.regions]
        contacts = [None if c is None else (c.first, c.second, c.saddle) for c in self.contacts]
        return {"regions": regions, "contacts": contacts, "overflow": self.overflow}


def group_root(table, x):
    """The lowest entry of the group that region x belongs to."""
    group = {x}
    grown = True
    while grown:
        grown = False
        for entry in table.contacts:
            if entry is not None and (entry.first in group) != (entry.second in group):
                group |= {entry.first, entry.second}
                grown = True
    return min(group)


def fold_decision(table, x, margin, half_saddle=False):
    """The fold engine's test of region x, which no later bin of the pass can
    join: x folds into the neighbor y of its highest contact (the lowest entry
    among equal saddles) when that merge is decided, that is when x's peak is
    within the margin of that saddle, or under the half-saddle rule when the
    saddle reaches half of x's peak. The split rule must then merge the two,
    whatever y's peak becomes. The root (lowest entry) of a group never folds.
    Returns y, or None."""
    region = table.regions[x]
    if region is None:
        return None
    best = None
    for n, entry in enumerate(table.contacts):
        if entry is not None and x in (entry.first, entry.second):
            if best is None or entry.saddle > table.contacts[best].saddle:
                best = n
    if best is None:
        return None
    saddle = table.contacts[best].saddle
    if region.peak - saddle > margin and not (half_saddle and 2 * saddle >= region.peak):
        return None
    if group_root(table, x) == x:
        return None
    entry = table.contacts[best]
    return entry.second if entry.first == x else entry.first


def fold_apply(table, x, y):
    """The fold of x into y: y takes x's peak if it is higher, x's contacts
    move to y (a pair may then be held twice), those with y are freed, and
    x's entry is freed."""
    region = table.regions[x]
    neighbor = table.regions[y]
    if table.higher(region.peak, region.compartment, neighbor.peak, neighbor.compartment):
        neighbor.peak = region.peak
        neighbor.compartment = region.compartment
    for m, other in enumerate(table.contacts):
        if other is None or x not in (other.first, other.second):
            continue
        z = other.second if other.first == x else other.first
        table.contacts[m] = None if z == y else Contact(min(y, z), max(y, z), other.saddle)
    table.regions[x] = None


def resolve(table, margin, counts, half_saddle_rule=False):
    """Resolve the closed groups into items and count them. Returns the items."""
    closed = set()
    for members in table.groups():
        if not any(table.regions[i].open for i in members):
            closed.update(members)

    parent = {i: i for i in closed}
    peak = {i: table.regions[i].peak for i in closed}
    compartment = {i: table.regions[i].compartment for i in closed}

    def find(i):
        while parent[i] != i:
            i = parent[i]
        return i

    order = [(index, entry) for index, entry in enumerate(table.contacts)
             if entry is not None and entry.first in closed]
    order.sort(key=lambda item: (-item[1].saddle, item[0]))
    for index, entry in order:
        a, b = find(entry.first), find(entry.second)
        if a == b:
            continue
        smaller = min(peak[a], peak[b])
        merge = smaller - entry.saddle <= margin
        if half_saddle_rule and 2 * entry.saddle >= smaller:
            merge = True
        if not merge:
            continue
        if table.compartment_ties and peak[a] == peak[b] and compartment[a] != compartment[b]:
            winner = a if table.higher(peak[a], compartment[a], peak[b], compartment[b]) else b
        else:
            winner = a if peak[a] > peak[b] or (peak[a] == peak[b] and a < b) else b
        root, other = min(a, b), max(a, b)
        parent[other] = root
        peak[root] = peak[winner]
        compartment[root] = compartment[winner]

    items = []
    for i in sorted(closed):
        if find(i) == i:
            items.append((i, peak[i], compartment[i]))
            if compartment[i] is not None:
                counts[compartment[i]] = min(255, counts[compartment[i]] + 1)

    for i in closed:
        table.regions[i] = None
    for index, entry in enumerate(table.contacts):
        if entry is not None and entry.first in closed:
            table.contacts[index] = None
    return items


# Lane engine

@dataclass
class LaneResult:
    rows: int
    corner: object
    compartments: list
    sums: list
    forward: list
    distances: list
    labels: list
    passes: list
    counts: list
    overflow: bool
    rule_enable: int
    # Region and contact entries in use at most at any time of the pack
    most_regions: int = 0
    most_contacts: int = 0


def judge_lane(bins, recipe, entries=None, half_saddle_rule=False, cut=True, scheme="flag", fold=True):
    """Judge one pack of R x 64 bin sums under a recipe. Without `cut` a
    descending candidate passes its label up a rise, which only the band-edge
    check uses, to show what the cut is for. `scheme` names the labeling
    (SCHEMES). Without `fold` scan-4 runs with its fold engine off, which the
    derivative's cases use to show what the engine frees."""
    entries = MERGE_ENTRIES if entries is None else entries
    if scheme not in SCHEMES:
        raise ValueError(f"unknown labeling scheme {scheme}")
    one_child = scheme == XIP2_SCHEME
    folding = one_child and fold
    bins = [[int(v) for v in row] for row in bins]
    rows = len(bins)

    corner = find_corner(bins, recipe.tray_threshold)
    compartments = compartment_map(rows, corner, recipe)
    sums = [0] * 4
    for r in range(rows):
        for c in range(COLUMNS):
            if compartments[r][c] is not None:
                i = compartments[r][c]
                sums[i] = (sums[i] + bins[r][c]) & 0xFFFFFFFF

    foreground = [[v >= recipe.item_threshold for v in row] for row in bins]
    forward = forward_distances(foreground)
    final_distances = [[0] * COLUMNS for _ in range(rows)]
    labels = [[NO_LABEL] * COLUMNS for _ in range(rows)]
    table = MergeTable(entries, compartment_ties=one_child)
    counts = [0] * 4
    passes = []

    for top, bottom, label_top, label_bottom, periodic in pass_schedule(rows):
        distances = pass_distances(forward, foreground, top, bottom, SATURATE if periodic else 0)
        carried_bottom = {i for i, entry in enumerate(table.regions) if entry is not None and entry.open}
        for entry in table.regions:
            if entry is not None:
                entry.open = False

        descending = [[False] * COLUMNS for _ in range(rows)]
        # A bin that has passed its label to a child that does not fall
        rising_child = [[False] * COLUMNS for _ in range(rows)]
        bottom_regions = set()
        half_saddle = bool(half_saddle_rule and recipe.rule_enable)
        pending = []
        if folding:
            # The regions that the last resolve kept and that have no bin in
            # its bottom labeled row: no bin of this pass can join them, so
            # the pass starts with a round of them. The bottom row's regions
            # stay until the top labeled row has met them.
            pending = [i for i, entry in enumerate(table.regions)
                       if entry is not None and i not in carried_bottom and group_root(table, i) != i]
        engine = {"x": None, "y": None, "cycle": 0, "load": False}

        def fold_step():
            # The fold engine works in every cycle of the sweep, after that
            # cycle's bin has updated the table, and loads a round in a cycle
            # of its own. It decides on the table after the bin of a
            # candidate's cycle FOLD_CYCLES - 1 and writes after the bin of
            # its last cycle.
            if engine["load"]:
                engine["load"] = False
                return
            if engine["x"] is None:
                if not pending:
                    return
                engine["x"], engine["cycle"] = pending.pop(0), 0
            engine["cycle"] += 1
            if engine["cycle"] == FOLD_CYCLES - 1:
                engine["y"] = fold_decision(table, engine["x"], recipe.margin, half_saddle)
            if engine["cycle"] == FOLD_CYCLES:
                if engine["y"] is not None:
                    fold_apply(table, engine["x"], engine["y"])
                engine["x"] = None

        for r in range(label_bottom, label_top - 1, -1):
            for c in range(COLUMNS - 1, -1, -1):
                if not foreground[r][c]:
                    fold_step()
                    if r == label_top and label_top > 0:
                        fold_step()
                    continue
                distance = distances[r][c]
                compartment = compartments[r][c]

                # Candidates as (label, D, descending), right first
                candidates = []
                if c < COLUMNS - 1 and labels[r][c + 1] != NO_LABEL:
                    candidates.append((labels[r][c + 1], distances[r][c + 1], descending[r][c + 1], (r, c + 1)))
                if r < label_bottom and labels[r + 1][c] != NO_LABEL:
                    candidates.append((labels[r + 1][c], distances[r + 1][c], descending[r + 1][c], (r + 1, c)))

                # A descending candidate does not pass its label up a rise,
                # and under one rising child a candidate passes its label to
                # one child that does not fall
                admitting = [k for k in candidates if not (cut and distance > k[1] and k[2])]
                if one_child:
                    admitting = [k for k in admitting
                                 if distance < k[1] or (distance == k[1] and k[2])
                                 or not rising_child[k[3][0]][k[3][1]]]
                if admitting:
                    source = admitting[0]
                    for k in admitting[1:]:
                        if k[1] >= source[1]:
                            source = k
                    label = source[0]
                    falls = distance < source[1] or (distance == source[1] and source[2])
                    if not falls:
                        rising_child[source[3][0]][source[3][1]] = True
                else:
                    label = table.new_region(distance, compartment)
                    falls = False

                if label is None:
                    fold_step()
                    if r == label_top and label_top > 0:
                        fold_step()
                    continue
                labels[r][c] = label
                descending[r][c] = falls
                table.join(label, distance, compartment)
                for k in candidates:
                    table.contact(label, k[0], min(distance, k[1]))
                fold_step()
                if r == label_top and label_top > 0:
                    if labels[r - 1][c] != NO_LABEL:
                        table.contact(label, labels[r - 1][c], min(distance, final_distances[r - 1][c]))
                    fold_step()
            if folding and r > label_top:
                # The round of this row: every region that no later bin of the
                # pass can join. Regions of earlier passes stay until the top
                # labeled row has met them, and those of a periodic pass's
                # bottom labeled row until the next pass.
                live = {labels[r][c] for c in range(COLUMNS) if labels[r][c] != NO_LABEL}
                if r == label_bottom and periodic:
                    bottom_regions = set(live)
                live |= carried_bottom | bottom_regions
                if not pending and engine["x"] is None:
                    pending = [i for i, entry in enumerate(table.regions)
                               if entry is not None and i not in live and group_root(table, i) != i]
                    engine["load"] = bool(pending)

        for r in range(label_top, label_bottom + 1):
            final_distances[r] = distances[r]
        if periodic:
            for c in range(COLUMNS):
                if labels[label_bottom][c] != NO_LABEL:
                    table.regions[labels[label_bottom][c]].open = True

        before = table.snapshot()
        items = resolve(table, recipe.margin, counts,
                        half_saddle_rule and recipe.rule_enable)
        passes.append({
            "cycles": pass_cycles(top, bottom),
            "rows": (top, bottom),
            "labeled": (label_top, label_bottom),
            "periodic": periodic,
            "distances": distances,
            "descending": descending,
            "table": before,
            "items": items,
            "counts": list(counts),
        })

    return LaneResult(rows, corner, compartments, sums, forward, final_distances,
                      labels, passes, counts, table.overflow, recipe.rule_enable,
                      table.most_regions, table.most_contacts)


# Verdict and records

def masses(sums, recipe):
    return [min(65535, (sums[i] * recipe.coefficient[i]) >> 16) for i in range(4)]


def pack_record(lane, sequence, result, recipe):
    mass = masses(result.sums, recipe)
    mass_ok = 0
    count_ok = 0
    for i in range(4):
        if recipe.mass_min[i] <= mass[i] <= recipe.mass_max[i]:
            mass_ok |= 1 << i
        if result.counts[i] == recipe.expected_count[i]:
            count_ok |= 1 << i
    passed = (not result.overflow and result.corner is not None
              and mass_ok == 0xF and count_ok == 0xF)
    beat0 = (lane << 30 | sequence << 22 | int(passed) << 21 | int(result.overflow) << 18
             | int(result.corner is None) << 17 | recipe.rule_enable << 16
             | mass_ok << 12 | count_ok << 8)
    beat1 = sum(result.counts[i] << (8 * i) for i in range(4))
    beat2 = mass[0] | mass[1] << 16
    beat3 = mass[2] | mass[3] << 16
    return [beat0, beat1, beat2, beat3]


def error_record(lane, sequence, code):
    return [lane << 30 | sequence << 22 | code << 19, 0, 0, 0]


# Case files

def read_hex(path):
    words = []
    for line in Path(path).read_text().split():
        words.append(int(line, 16))
    return words


def write_hex(path, words, digits):
    Path(path).write_text("".join(f"{w:0{digits}x}\n" for w in words))


@dataclass
class StreamLine:
    beats: int
    user: int = 0
    idle: int = 0
    reset: bool = False
    image_rows: list = field(default_factory=lambda: [0] * 4)
    phases: list = field(default_factory=lambda: [0] * 4)
    hold_ready: bool = False

    def word(self):
        value = self.beats | self.user << 11 | self.idle << 19 | int(self.reset) << 27
        for k in range(LANES):
            value |= (self.image_rows[k] | self.phases[k] << 10) << (28 + 24 * k)
        return value | int(self.hold_ready) << 124

    @classmethod
    def from_word(cls, value):
        line = cls(value & 0x7FF, (value >> 11) & 0xFF, (value >> 19) & 0xFF, bool((value >> 27) & 1))
        line.hold_ready = bool((value >> 124) & 1)
        for k in range(LANES):
            lane = value >> (28 + 24 * k)
            line.image_rows[k] = lane & 0x3FF
            line.phases[k] = (lane >> 10) & 0x7
        return line


@dataclass
class RingOp:
    line: int
    kind: int
    address: int
    data: int = 0
    mask: int = 0
    block: bool = False

    def word(self):
        return ((self.line & 0xFFFFF) | (self.kind & 0xF) << 20 | int(self.block) << 24
                | (self.address & 0x7F) << 25 | (self.data & 0xFFFFFFFF) << 32
                | (self.mask & 0xFFFFFFFF) << 64)

    @classmethod
    def from_word(cls, value):
        return cls(value & 0xFFFFF, (value >> 20) & 0xF, (value >> 25) & 0x7F,
                   (value >> 32) & 0xFFFFFFFF, (value >> 64) & 0xFFFFFFFF, bool((value >> 24) & 1))


def read_case(folder):
    folder = Path(folder)
    stream = read_hex(folder / "stream.hex")
    lines = [StreamLine.from_word(w) for w in stream[1:1 + stream[0]]]
    pixels = read_hex(folder / "images.hex")
    images = np.array(pixels, dtype=np.int64).reshape(-1, COLUMNS) & 0xFFF
    ring = read_hex(folder / "ring.hex")
    ops = [RingOp.from_word(w) for w in ring[1:1 + ring[0]]]
    return lines, images, ops


# Pixels and bins

PHASE_OFFSETS = np.array([[(5 * j + q) % 8 for j in range(8)] for q in range(8)])


class BinCache:
    def __init__(self, images):
        self.images = images
        self.cache = {}

    def line_sums(self, row, phase):
        key = (row, phase)
        if key not in self.cache:
            values = self.images[row][:, None] + PHASE_OFFSETS[phase][None, :]
            self.cache[key] = np.minimum(4095, values).sum(axis=1)
        return self.cache[key]


# Stream model

@dataclass
class Pack:
    lane: int
    sequence: int
    start: int
    end: int = None
    error: int = ERROR_NONE
    lines: list = field(default_factory=list)
    bins: object = None
    recipe: object = None
    result: object = None
    record: list = None
    first_bin_line: int = None


def recipe_timeline(ops, reset_lines):
    """Commits as (line, block, pending registers). A core reset clears the pending recipe."""
    pending = {}
    commits = []
    resets = sorted(reset_lines)
    for op in ops:
        while resets and (resets[0] < op.line or (resets[0] == op.line and not op.block)):
            pending = {}
            resets.pop(0)
        if op.kind != OP_WRITE:
            continue
        if op.address == COMMIT:
            commits.append((op.line, op.block, dict(pending)))
        elif op.address in PENDING_ADDRESSES:
            pending[op.address] = op.data & register_mask(op.address)
    return commits


def commit_before(commit, line, reset_line):
    """True if a commit completed before stream line `line` began, and after the reset."""
    commit_line, block, _ = commit
    complete = commit_line - 0.5 if block else commit_line + 0.5
    reset = -1 if reset_line is None else reset_line - 0.25
    return reset < complete < line


def split_lines(lines):
    """Lines as the block sees them: (file line, beats, user, broken, first beat in file line)."""
    seen = []
    for index, line in enumerate(lines):
        if line.beats <= LINE_BEATS:
            seen.append((index, line.beats, line.user, line.beats != LINE_BEATS, 0))
        else:
            seen.append((index, LINE_BEATS, line.user, True, 0))
            seen.append((index, line.beats - LINE_BEATS, 0, True, LINE_BEATS))
    return seen


def stall_windows(lines):
    """Runs of lines with res_tready held at 0, as (first line, last line)."""
    windows = []
    for index, line in enumerate(lines):
        if not line.hold_ready:
            continue
        if windows and windows[-1][1] == index - 1:
            windows[-1] = (windows[-1][0], index)
        else:
            windows.append((index, index))
    return windows


def run_stream(lines, images, ops, entries=None):
    """All packs of a stream, in pack order per lane, and the lost records per lane."""
    entries = MERGE_ENTRIES if entries is None else entries
    cache = BinCache(images)
    reset_lines = [i for i, line in enumerate(lines) if line.reset]
    commits = recipe_timeline(ops, reset_lines)

    packs = [[] for _ in range(LANES)]
    open_packs = [None] * LANES
    sequence = [0] * LANES

    def close(pack, error, line_index):
        pack.error = error
        pack.end = line_index
        open_packs[pack.lane] = None

    for index, _, user, broken, first_beat in split_lines(lines):
        line = lines[index]
        if line.reset and first_beat == 0:
            for k in range(LANES):
                if open_packs[k] is not None:
                    packs[k].remove(open_packs[k])
                open_packs[k] = None
                sequence[k] = 0

        # First beat: flags and long packs
        ending = [False] * LANES
        for k in range(LANES):
            pack = open_packs[k]
            if user >> k & 1:
                if pack is not None:
                    close(pack, ERROR_FRAMING, index)
                pack = Pack(k, sequence[k], index)
                sequence[k] = (sequence[k] + 1) % 256
                packs[k].append(pack)
                open_packs[k] = pack
            elif pack is not None and len(pack.lines) == 1023 and not user >> (4 + k) & 1:
                close(pack, ERROR_LONG, index)
                pack = None
            if pack is not None:
                pack.lines.append(index)
                ending[k] = bool(user >> (4 + k) & 1)

        # Last beat: broken lines, short and finished packs
        for k in range(LANES):
            pack = open_packs[k]
            if pack is None:
                continue
            if broken:
                close(pack, ERROR_FRAMING, index)
            elif ending[k]:
                close(pack, ERROR_SHORT if len(pack.lines) <= 7 else ERROR_NONE, index)

    for k in range(LANES):
        if open_packs[k] is not None:
            packs[k].remove(open_packs[k])

    # Bins and verdicts
    for k in range(LANES):
        for pack in packs[k]:
            if pack.error != ERROR_NONE:
                pack.record = error_record(k, pack.sequence, pack.error)
                continue
            rows = (len(pack.lines) + 7) // 8
            bins = np.zeros((rows, COLUMNS), dtype=np.int64)
            for n, line_index in enumerate(pack.lines):
                line = lines[line_index]
                bins[n // 8] += cache.line_sums(line.image_rows[k], line.phases[k])
            pack.bins = bins
            pack.first_bin_line = pack.lines[7]
            reset = max([r for r in reset_lines if r <= pack.start], default=None)
            recipe = Recipe()
            for commit in commits:
                if commit_before(commit, pack.first_bin_line, reset):
                    recipe = Recipe.from_registers(commit[2])
            pack.recipe = recipe
            pack.result = judge_lane(bins, recipe, entries)
            pack.record = pack_record(k, pack.sequence, pack.result, recipe)

    lost = [0] * LANES
    for window in stall_windows(lines):
        for k, n in enumerate(apply_stall(packs, window)):
            lost[k] += n
    return packs, lost


def apply_stall(packs, stall):
    """Drop the records that a res_tready stall overwrites, and count them."""
    first, last = stall
    window = [[p for p in packs[k] if first <= p.end <= last] for k in range(LANES)]
    lost = [0] * LANES
    if not any(window):
        return lost
    earliest = min((p.end, p.lane) for k in range(LANES) for p in window[k])
    for k in range(LANES):
        keep = {id(window[k][-1])} if window[k] else set()
        if window[k] and (window[k][0].end, k) == earliest:
            keep.add(id(window[k][0]))
        for p in window[k]:
            if id(p) not in keep:
                p.record = None
                lost[k] += 1
    return lost


def expected_words(packs):
    words = []
    for lane in packs:
        for pack in lane:
            if pack.record is not None:
                words.extend(pack.record)
    return [len(words) // 4] + words


def check_case(folder, entries=None):
    folder = Path(folder)
    lines, images, ops = read_case(folder)
    packs, _ = run_stream(lines, images, ops, entries)
    computed = expected_words(packs)
    stored = read_hex(folder / "expected.hex")
    stored = stored[:1 + 4 * stored[0]]
    if computed == stored:
        print(f"{folder.name}: {computed[0]} records, equal")
        return True
    print(f"{folder.name}: differs, model {computed[0]} records, file {stored[0]} records")
    for n in range(min(len(computed), len(stored))):
        if computed[n] != stored[n]:
            print(f"  first difference at word {n}: model {computed[n]:08x}, file {stored[n]:08x}")
            break
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", required=True,
                        help="case folder, compared against its expected.hex")
    parser.add_argument("--entries", type=int, default=MERGE_ENTRIES,
                        help=f"merge table entries (default {MERGE_ENTRIES}, from rtl/xip_pkg.sv)")
    arguments = parser.parse_args()
    results = [check_case(folder, arguments.entries) for folder in arguments.case]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
