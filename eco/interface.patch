Interface: the half-saddle rule under SPLIT bit 8

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -8,6 +8,10 @@
 seen at the ports and in the registers, closely enough to verify the block
 from it. The Robinia-XIP plan explains how the block is built.
 
+This is the ECO revision. It adds the half-saddle rule to the split, under a
+recipe bit that is clear after reset. With that bit clear the block behaves
+exactly as the base revision.
+
 All sizes below are for ``MERGE_ENTRIES`` = N, the number of region entries
 and of contact entries that one lane's merge table holds.
 
@@ -241,8 +245,7 @@
    * - 0x02
      - ``SPLIT``
      - RW
-     - 7:0 split margin; 8 reserved rule enable, written, committed and read
-       back like every other field, with no effect in this revision
+     - 7:0 split margin; 8 half-saddle rule enable (see Resolve)
    * - 0x04 + 4i
      - ``COMP_RECT[i]``
      - RW
@@ -268,7 +271,8 @@
    * - 0x15
      - ``ACTIVE_RULE``
      - RO
-     - 3:0 the rule enable bit of each lane's active recipe
+     - 3:0 the half-saddle rule enable of each lane's active recipe, lane k
+       in bit k
    * - 0x16
      - ``LOST``
      - RO
@@ -392,7 +396,8 @@
 going down, so each such point becomes a contact, and the resolve step joins
 the fragments of one item at their high saddles. For example, two items
 stacked in one column that touch through a neck several bins wide count as
-two at a margin of 4, whichever rows the passes start on. A region can still
+two at a margin of 4 with the half-saddle rule off, whichever rows the passes
+start on. A region can still
 hold two peaks when two rising chains leave it from one low bin, so for some
 shapes the count still depends on where a pass edge falls. Some pairs count
 as one item wherever they lie, in Robinia-XIP and in its ECO revision, for
@@ -430,7 +435,18 @@
 
     min(pA, pB) - s <= margin
 
-and the merged item keeps the higher peak with its peak compartment. Its
+or, if the half-saddle rule is enabled in the lane's active recipe (``SPLIT``
+bit 8), when
+
+    2 s >= min(pA, pB)
+
+The comparison is made on 2 s in full, so it does not round. Take two
+touching dumplings with peaks of 16 and 16 and a saddle of 11. At margin 4
+they stay two items with the bit clear (16 - 11 = 5) and merge with the bit
+set (22 >= 16). At peaks of 15 and 15, a saddle of 7 does not merge
+(14 < 15), and at peaks of 14 and 14 it does (14 >= 14).
+
+The merged item keeps the higher peak with its peak compartment. Its
 representative is the lower of the two representative entry numbers, and on
 equal peaks the compartment of the item with the lower representative is
 kept. Every remaining item whose peak compartment
@@ -483,7 +499,7 @@
      - tray not found
    * - 0
      - 16
-     - the rule enable bit of the active recipe that judged the pack
+     - the half-saddle rule enable of the active recipe that judged the pack
    * - 0
      - 15:12
      - mass check passed, bit i for compartment i
