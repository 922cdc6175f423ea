Size trial: MERGE_ENTRIES at 48, 64 and 96
==========================================

The first synthesis of the full RTL at the slow corner (ss_100C_1v60,
registers kept, clock gates kept) replaced the plan's size estimate. We
synthesized at the three sizes and kept each unit as its own module in a
second run to see where the cells go.

.. list-table::
   :header-rows: 1

   * - MERGE_ENTRIES
     - Cells (flat)
     - Registers
     - Worst clk_core setup (ideal, no wires)
     - Worst merge-table endpoint
   * - 48
     - 87,311
     - 19,404
     - +1.31 ns (binning partial sum)
     - +2.25 ns
   * - 64
     - 104,752
     - 22,156
     - +1.10 ns (binning pair sum)
     - +2.02 ns
   * - 96
     - 147,948
     - 28,820
     - +1.48 ns
     - +1.79 ns

.. list-table:: Cells by unit (units kept apart, about 101,900 cells in all at 64)
   :header-rows: 1

   * - Unit
     - 48
     - 64
     - 96
   * - merge table, per lane
     - 13,257
     - 17,543
     - 28,734
   * - lane engine, per lane, all parts
     - 18,966
     - 23,257
     - 34,438
   * - verdict
     - 3,755
     - 3,718
     - 3,749
   * - register bank
     - 2,883
     - 2,889
     - 2,889

The band pass, forward pass, intake, ring node and binning take about 2,450,
1,300, 900, 740 and 620 cells at every size.

The plan's estimate of 42,100 cells at 64 entries assumed a merge table of
3,500 cells. Ours holds N region entries and N contact entries in flops, each
with its own compare and update logic, so the table alone is about 270 cells
per entry at 64 and dominates the lane. The four active recipes (4 x 397
flops) also sit in the register bank rather than in the lanes. Even at 48 the
design is 2.4 times the planned 36,000 cells, so we set MERGE_ENTRIES to 48,
the size nearest the plan, and correct the planned size to about 87,000 cells
while keeping the function. The sign-off size bar (1.5 times the locked
``cells`` figure of 72,000) passes at 48 and 64 and would fail at 96.

The merge-table update kept more than 1.0 ns at every size in this ideal
timing. The placed figure at 48, which decides, is in the first placement
record (+1.183 ns).

Not run here: placement at 64 and 96.
