Cases: the half_saddle run, and the touching run with the rule in effect

--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -889,19 +889,19 @@
     first = tune(first, case.judge(band_edges, first), slack=0.2)
     case.recipe(2, first)
     second = recipe_for((1, 1), halves, margin=10, rule_enable=1)
-    second = tune(second, case.judge(inside, second), slack=0.2)
-    case.recipe(12, second)
-
-    # The reserved rule bit of the second recipe must change nothing but
-    # record bit 16. The half-saddle rule would merge the pairs of lanes 2
-    # and 3, so a block that obeys the bit fails here.
     plain = Recipe.from_registers(second.registers())
     plain.rule_enable = 0
+    second = tune(second, case.judge(inside, plain), slack=0.2)
+    case.recipe(12, second)
+
+    # The second recipe sets the rule bit, so the half-saddle rule merges the
+    # pairs of lanes 2 and 3 (peaks 31, saddle 16). The recipe is tuned on
+    # the counts with the bit clear, which keeps its registers those of the
+    # base revision, and only the records of those two packs change.
     for plan in (case.packs[3], inside):
-        marked = case.judge(plan, second)
-        assert marked.counts == case.judge(plan, plain).counts == [1, 1, 0, 0], marked.counts
-        merged = model.judge_lane(case.bins(plan), second, half_saddle_rule=True)
-        assert merged.counts != marked.counts, merged.counts
+        assert case.judge(plan, plain).counts == [1, 1, 0, 0]
+        merged = case.judge(plan, second)
+        assert sum(merged.counts) == 1, merged.counts
     filled = model.judge_lane(case.bins(grid), second)
     largest = max(sum(r is not None for r in p["table"]["regions"]) for p in filled.passes)
     assert filled.overflow and largest <= model.MERGE_ENTRIES, largest
@@ -1363,6 +1363,149 @@
     return case
 
 
+# Run: half_saddle
+
+def block_pair(rows, top, left, first, second, neck_height, neck_shift=0):
+    """Two blocks of (height, width) side by side, one column apart, joined
+    through that column by a neck of neck_height bins."""
+    mask = np.zeros((rows, COLUMNS), bool)
+    (first_height, first_width), (second_height, second_width) = first, second
+    mask[top:top + first_height, left:left + first_width] = True
+    second_top = top + (first_height - second_height) // 2
+    second_left = left + first_width + 1
+    mask[second_top:second_top + second_height, second_left:second_left + second_width] = True
+    neck_top = top + (first_height - neck_height) // 2 + neck_shift
+    mask[neck_top:neck_top + neck_height, left + first_width] = True
+    return mask
+
+
+def dumplings(rows, centre_row, left, radius, other_radius, spacing):
+    """Two round items of about the same size, pressed together."""
+    mask = mask_disk(rows, centre_row, left + radius, radius)
+    other_column = left + radius + spacing * (radius + other_radius) / 2
+    mask |= mask_disk(rows, centre_row + 0.2, other_column, other_radius)
+    return mask
+
+
+def pair_figures(result, compartment, index=-1):
+    """The two highest peaks of the regions whose peak lies in a compartment,
+    and the saddle of the contact between those two regions, in one pass's
+    table before its resolve."""
+    table = result.passes[index]["table"]
+    members = sorted((region[0], i) for i, region in enumerate(table["regions"])
+                     if region is not None and region[1] == compartment)
+    (low, first), (high, second) = members[-2:]
+    saddles = [c[2] for c in table["contacts"] if c is not None and {c[0], c[1]} == {first, second}]
+    return low, high, saddles[0] if saddles else None
+
+
+def half_saddle():
+    case = Case("half_saddle", 1012)
+    rng = case.rng
+    case.total = 430
+
+    def directed(rows, masks):
+        tray = Tray(rng, rows)
+        tray.wall(1, 32, rows - 2, 1)
+        for mask in masks:
+            tray.solid(mask)
+        return tray.image()
+
+    # Compartments are quadrants split at row 13 and column 32, from the
+    # tray corner at (1, 1)
+    quadrants = [(1, 1, 12, 31), (1, 33, 12, 30), (13, 1, 250, 31), (13, 33, 250, 30)]
+
+    # Lane 0: the rule at its edges, one pair per compartment, all in the
+    # final pass, every saddle 6. Peaks 12 and 12 merge on equality (12 >=
+    # 12), 13 and 13 stay apart (12 < 13, where a halved peak rounded down
+    # would merge them), 14 and 14 stay apart with the saddle one below half,
+    # and 11 and 14 merge on the smaller peak.
+    rows = 26
+    edges = directed(rows, [
+        block_pair(rows, 3, 4, (7, 7), (7, 7), 3),
+        block_pair(rows, 3, 36, (11, 8), (11, 8), 3, -2),
+        block_pair(rows, 16, 4, (9, 8), (9, 8), 3),
+        block_pair(rows, 17, 36, (7, 6), (9, 8), 3),
+    ])
+    edge_pack = case.pack(0, 3, 8 * rows, edges, note="rule edges, rule bit 1")
+
+    # Lane 1: DR-2 inside one pass and across the edge of rows 15 and 16,
+    # where the periodic pass sees peaks of 6 and a neck of 3, and a pair of
+    # peaks 15 across that edge whose first pass sees peaks of 12 at a saddle
+    # of 6. Resolving on those peaks would merge both.
+    rows = 32
+    dr2 = np.zeros((rows, COLUMNS), bool)
+    dr2[3:8, 10:15] = True
+    dr2[3:8, 16:21] = True
+    dr2[5, 15] = True
+    dr2_edge = np.roll(dr2, 11, axis=0)
+    dr2_edge[15, 15] = True
+    dr2_edge[16, 15] = False
+    late_peaks = block_pair(rows, 12, 40, (9, 9), (9, 9), 3, -3)
+    dr2_pack = case.pack(1, 3, 8 * rows, directed(rows, [dr2, dr2_edge, late_peaks]),
+                         note="DR-2, rule bit 1")
+
+    # Lanes 2 and 3: touching dumplings. Lane 2 judges the same tray twice,
+    # back to back, with the rule bit cleared between the packs. Lane 3 is
+    # judged with the bit set meanwhile, and holds two larger pairs across
+    # the edge of rows 15 and 16 as well.
+    rows = 16
+    dumpling_tray = directed(rows, [dumplings(rows, 6.5, 3, 4.6, 4.4, 1.9),
+                                    dumplings(rows, 6.5, 34, 4.8, 4.6, 1.85)])
+    before = case.pack(2, 3, 8 * rows, dumpling_tray, note="dumplings, rule bit 1")
+    case.pack(2, 131, 8 * rows, dumpling_tray, note="dumplings, rule bit 0")
+    rows = 32
+    crowded = directed(rows, [dumplings(rows, 6.5, 3, 4.6, 4.4, 1.9), dumplings(rows, 6.5, 34, 4.8, 4.6, 1.85),
+                              dumplings(rows, 19.5, 3, 6.0, 5.8, 1.75), dumplings(rows, 19.5, 34, 6.2, 6.0, 1.8)])
+    lane3 = case.pack(3, 5, 8 * rows, crowded, note="dumplings, rule bit 1")
+
+    # Lane 0 judges its tray again with the bit clear, and lane 2 a third
+    # dumplings pack with the bit set again
+    case.pack(0, 212, 8 * 26, edges, note="rule edges, rule bit 0")
+    case.pack(2, 270, 8 * 16, dumpling_tray, note="dumplings, rule bit 1 again")
+
+    marked = recipe_for((1, 1), quadrants, margin=4, rule_enable=1)
+    marked = tune(marked, case.judge(edge_pack, marked), slack=0.2)
+    plain = Recipe.from_registers(marked.registers())
+    plain.rule_enable = 0
+
+    # The rule bit is set for every lane, then cleared while lanes 0, 1 and 3
+    # are busy, so lane 2 takes it between its two packs and the other lanes
+    # at the end of theirs. Set again while lane 0 is busy, it reaches lanes
+    # 1 to 3 at once.
+    case.recipe(2, marked)
+    case.recipe(136, plain)
+    case.read(150, model.COMMIT)
+    case.read(150, model.ACTIVE_RULE)
+    case.read(230, model.ACTIVE_RULE)
+    case.poll(240)
+    case.read(240, model.ACTIVE_RULE)
+    case.recipe(268, marked)
+    case.read(280, model.ACTIVE_RULE)
+    case.read(400, model.ACTIVE_RULE)
+
+    # The figures that the comments above promise
+    result = case.judge(edge_pack, marked)
+    figures = [pair_figures(result, i) for i in range(4)]
+    assert figures == [(12, 12, 6), (13, 13, 6), (14, 14, 6), (11, 14, 6)], figures
+    assert result.counts == [1, 2, 2, 1], result.counts
+    assert case.judge(edge_pack, plain).counts == [2, 2, 2, 2]
+
+    result = case.judge(dr2_pack, marked)
+    figures = [pair_figures(result, i, 0) for i in (0, 2, 3)]
+    assert figures == [(9, 9, 3), (6, 6, 3), (12, 12, 6)], figures
+    assert result.counts == [2, 0, 2, 2], result.counts
+
+    # The dumplings' fragments join first, so only the peaks are asserted
+    pairs = [(before, 0, (12, 12)), (before, 1, (12, 14)), (lane3, 2, (16, 16)), (lane3, 3, (18, 18))]
+    for plan, compartment, peaks in pairs:
+        assert pair_figures(case.judge(plan, marked), compartment)[:2] == peaks, (compartment, peaks)
+    for plan, counts in ((before, [1, 1, 0, 0]), (lane3, [1, 1, 1, 1])):
+        assert case.judge(plan, marked).counts == counts, case.judge(plan, marked).counts
+        assert case.judge(plan, plain).counts == [2 * n for n in counts], case.judge(plan, plain).counts
+    return case
+
+
 # Runs: random
 
 def random_product(rng):
@@ -1448,7 +1591,7 @@
     arguments = parser.parse_args()
     builders = {"workload": workload, "framing": framing, "long": long_packs,
                 "touching": touching, "overflow": overflow, "ring": ring, "resets": resets,
-                "lanes": lanes, "tables": tables,
+                "lanes": lanes, "tables": tables, "half_saddle": half_saddle,
                 "random1": lambda: random_run("random1", 2008),
                 "random2": lambda: random_run("random2", 2002)}
     total = 0
--- a/design.json
+++ b/design.json
@@ -46,7 +46,8 @@
       "+test=random1",
       "+test=random2",
       "+test=lanes",
-      "+test=tables"
+      "+test=tables",
+      "+test=half_saddle"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -171,6 +171,9 @@
    * - tables
      - random result stalls
      - none in particular
+   * - half_saddle
+     - random result stalls
+     - DR-2, DR-3
 
 The case content, which the reference model chooses, carries the rest of each
 finding (band edges, touching items, pack lengths, recipe changes).
@@ -258,4 +261,4 @@
 procedures as the signoff command's does. ``+cases=DIR`` reads the case
 folders from another directory than ``tests/cases``, and
 ``+verilator+rand+reset+2 +verilator+seed+N`` starts the run from a random
-state. The eleven runs take about 35 seconds together on an idle machine.
+state. The twelve runs take about 38 seconds together on an idle machine.
