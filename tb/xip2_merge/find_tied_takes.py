#!/usr/bin/env python3
"""Searches drawn shapes for folds in whose cycle the bin raises y to exactly
x's peak, the case of DR-40, and prints each shape where the model meets it.
Usage: find_tied_takes.py SET FIRST_SEED COUNT"""

import sys
from pathlib import Path

import numpy as np

here = Path(__file__).resolve().parent
sys.path.insert(0, str(here.parents[1] / "model"))
sys.path.insert(0, str(here))
import xip_model as model  # noqa: E402
import check_band_edges as edges  # noqa: E402
import make_ops  # noqa: E402

decided = {}
hits = []
original_decision = model.fold_decision
original_apply = model.fold_apply


def decision(table, x, *arguments, **options):
    y = original_decision(table, x, *arguments, **options)
    if y is not None:
        decided[(id(table), x)] = (table.regions[y].peak, table.regions[y].compartment)
    return y


# y's peak at the decision and at the write differ only where the bin of the
# write's own cycle raised it
def apply(table, x, y):
    before = decided.pop((id(table), x), None)
    now = (table.regions[y].peak, table.regions[y].compartment)
    if before is not None and now != before and now[0] == table.regions[x].peak:
        hits.append((now, (table.regions[x].peak, table.regions[x].compartment)))
    return original_apply(table, x, y)


model.fold_decision, model.fold_apply = decision, apply

kind, first, count = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
for seed in range(first, first + count):
    mask, margin = edges.SETS[kind](seed)
    for rule in (0, 1):
        for offset in (0, 5, 11):
            hits.clear()
            recipe = make_ops.recipe_for(margin, rule)
            bins = np.where(np.roll(mask, offset, axis=0), 2, 0)
            model.judge_lane(bins, recipe, 48, scheme=model.XIP2_SCHEME, half_saddle_rule=True)
            if hits:
                print(kind, seed, "rule", rule, "offset", offset, "y, x:", hits, flush=True)
