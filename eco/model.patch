Model: the half-saddle rule follows the recipe's rule bit

--- a/model/xip_model.py
+++ b/model/xip_model.py
@@ -454,11 +454,12 @@
     most_contacts: int = 0
 
 
-def judge_lane(bins, recipe, entries=None, half_saddle_rule=False, cut=True, scheme="flag", fold=True):
-    """Judge one pack of R x 64 bin sums under a recipe. Without `cut` a
-    descending candidate passes its label up a rise, which only the band-edge
-    check uses, to show what the cut is for. `scheme` names the labeling
-    (SCHEMES). Without `fold` scan-4 runs with its fold engine off, which the
+def judge_lane(bins, recipe, entries=None, half_saddle_rule=True, cut=True, scheme="flag", fold=True):
+    """Judge one pack of R x 64 bin sums under a recipe. The half-saddle rule
+    applies where the recipe's rule bit is set. Without `cut` a descending
+    candidate passes its label up a rise, which only the band-edge check uses,
+    to show what the cut is for. `scheme` names the labeling (SCHEMES), and
+    without `fold` scan-4 runs with its fold engine off, which the
     derivative's cases use to show what the engine frees."""
     entries = MERGE_ENTRIES if entries is None else entries
     if scheme not in SCHEMES:
--- a/model/README.rst
+++ b/model/README.rst
@@ -128,8 +128,8 @@
      - 727
      - 10
      - 10
-     - Directed packs, a full contact table, double cuts and the reserved
-       rule bit, listed below.
+     - Directed packs, a full contact table, double cuts and the rule bit,
+       listed below.
    * - ``overflow``
      - 196
      - 13
@@ -159,6 +159,13 @@
      - 4
      - One two-pass pack per lane that fills the region table in both
        passes and the contact table in the final one, described below.
+   * - ``half_saddle``
+     - 406
+     - 7
+     - 7
+     - The half-saddle rule at its edges, DR-2 with the rule bit set,
+       touching dumplings and lanes on different rules at once, described
+       below.
    * - ``random1``, ``random2``
      - 140 each
      - 9, 10
@@ -167,8 +174,8 @@
        reach of registration, idle cycles and two random recipes, from fixed
        seeds.
 
-All runs together are 4,896 detector lines, of which the lanes run has 289 and
-the tables run 325. The long
+All runs together are 5,326 detector lines, of which the lanes run has 289,
+the tables run 325 and the half_saddle run 430. The long
 run alone is 1,031 lines, since its packs of 1,024 and 1,025 lines both start
 on line 2. The framing run needs 770 lines for its longest pack plus a phase
 of broken lines, which can only start after the long packs have closed. That
@@ -257,11 +264,12 @@
 The recipes are the same for the packs of one time span, so the directed
 cases share margins: the DR-1 and DR-2 packs run under margin 4, and the
 other packs under margin 10, which the second commit (line 12) brings. The
-second recipe also sets the reserved rule bit, so those packs carry bit 16 in
-their records and must count as if it were clear. The generator checks that
-the model gives the same counts with the bit clear, and that the half-saddle
-rule would merge the side-by-side pairs, so a block that obeys the bit fails
-this run. Compartments separate the cases inside one pack.
+second recipe also sets the rule bit, so the half-saddle rule merges each
+side-by-side pair of lanes 2 and 3 into one item (2 x 16 >= 31). The
+generator tunes that recipe on the counts with the bit clear, so its
+registers and every other record are those of the base revision, and a block
+that ignores the bit fails this run on those two records. Compartments
+separate the cases inside one pack.
 
 .. list-table::
    :header-rows: 1
@@ -291,13 +299,13 @@
        4 and 4. The saddle is 3, so peaks of 14 and 14 give two items. A
        saddle from F or from the lower row would be 4 and merge them.
    * - Side-by-side pair across rows 31 and 32, lane 2, 48 rows, margin 10
-     - 1, 1
+     - 0, 1
      - Two square-ish items on bin-lines 17 to 37, columns 5 to 24 and 26 to
        45, touching through column 25 on bin-lines 23 to 33: peaks 32 and
-       32, saddle 18, so the two items stay apart (one per compartment). The
-       half-saddle rule would merge them (2 x 18 >= 32).
+       32, saddle 18, so the two items stay apart (one per compartment) with
+       the bit clear. The rule bit merges them (2 x 18 >= 32).
    * - The same pair inside one pass, lane 3, 30 rows, margin 10
-     - 1, 1
+     - 0, 1
      - The pair on bin-lines 4 to 24 with the neck on bin-lines 10 to 20,
        all in the final pass: peaks 32 and 32, saddle 18 through column 25.
    * - Contact pair six rows lower, lane 3, lines 260 to 563, margin 10
@@ -442,7 +450,7 @@
 operations:
 
 1. write every pending register with new values, with stray bits set in the
-   unnamed bits and the reserved rule bit set, and write ``COMMIT``;
+   unnamed bits and the rule bit set, and write ``COMMIT``;
 2. read ``COMMIT`` (expects 0x1, lane 0 outstanding) and ``ACTIVE_RULE``
    (expects 0xE, the idle lanes took the commit at once);
 3. read back every pending register (the stray bits read as 0);
@@ -572,6 +580,60 @@
 bin starts a region next to its candidates) and the entry that each lookup
 finds.
 
+Half saddle
+~~~~~~~~~~~
+
+This run tests the half-saddle rule, 2 s >= min(pA, pB), at margin 4 in
+every pack, so that only the rule can merge what it merges here. The recipe
+with the rule bit is committed at line 2. A blocking commit at line 136
+clears the bit, and another at line 268 sets it again. Compartments are the
+quadrants of the tray, split at row 13 and column 32.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 14 56
+
+   * - Pack
+     - Counts
+     - What the model computes
+   * - Lane 0, lines 3 to 194, rule bit 1
+     - 1, 1, 2, 1
+     - One pair of blocks per compartment, joined by a neck three bins high,
+       all in the final pass. Peaks 13 and 13 at a saddle of 7 merge
+       (14 >= 13), 14 and 14 merge on equality, 15 and 15 stay apart
+       (14 < 15, where a rounded half of 15 would merge them), and 12 and 15
+       merge on the smaller peak.
+   * - Lane 0, lines 200 to 391, rule bit 0
+     - 2, 2, 2, 2
+     - The same tray with the bit clear, while lanes 1 and 3 still judge
+       with it set.
+   * - Lane 1, lines 3 to 258, rule bit 1
+     - 2, 0, 2, 2
+     - The DR-2 pair (peaks 9, saddle 3) inside the first pass, the same pair
+       across the edge of rows 15 and 16 with its neck on row 15, and a pair
+       of 9 x 9 blocks across that edge. The periodic pass sees peaks of 6
+       at a saddle of 3 in the second and 12 at 6 in the third. Both groups
+       are carried, and on their final peaks (9 and 15) neither merges.
+   * - Lane 2, lines 3 to 130 and 270 to 397, rule bit 1
+     - 1, 1, 0, 0
+     - Two pairs of touching dumplings (peaks 12 and 12, and 12 and 14, at
+       a saddle of 7), each outside the margin and above half the peak.
+   * - Lane 2, lines 131 to 258, rule bit 0
+     - 2, 2, 0, 0
+     - The same tray right after the first, judged after the commit that
+       clears the bit. The lane takes it between the two packs, while lanes
+       0, 1 and 3 keep the bit until their packs end.
+   * - Lane 3, lines 5 to 260, rule bit 1
+     - 1, 1, 1, 1
+     - The two pairs of lane 2 and two larger pairs across the edge of rows
+       15 and 16 (peaks 16 and 16, and 18 and 18, at a saddle of 11),
+       judged with the bit set while lane 2 judges its second pack with it
+       clear.
+
+``ACTIVE_RULE`` reads 0xB at line 150, 0xA at line 230, 0 after the poll at
+line 240, 0xE at line 280 (lane 0 still busy with the bit clear) and 0xF at
+line 400. The generator asserts the peaks, saddles and counts above.
+
 Timing rules used by the cases
 ------------------------------
 
@@ -876,8 +938,8 @@
 full table only up to its last entry. The DR-1 pack of the touching run also
 fills its contact table, by one pair. Two directed shapes still count
 differently depending on the pass edge, so the band-edge check fails (section
-Band edges). The ECO's half-saddle rule is present in ``resolve`` as
-``half_saddle_rule`` but off everywhere in the base cases. The eleven runs
+Band edges). In this revision ``judge_lane`` applies the half-saddle rule
+wherever the recipe sets the rule bit. The eleven runs
 took 47 s together on RTL while a full sign-off run loaded the machine (the
 tables run 4.2 s of it). The ten runs before the tables run took 32 s on a
 quieter machine, and by its line count the tables run adds about 2.5 s there.
