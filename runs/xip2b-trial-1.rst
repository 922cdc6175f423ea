xip2b-trial-1: synthesis and outline trials for revision B
==========================================================

After the accounting of run xip2b-area-1 we tried each candidate measure on
its own and judged it at placement, where the floorplan check holds the
placed cells to 48 +- 2% of the area left after macros, halos and
keep-outs. The trials ran from commits 343a957 to 8d4d5f4 with scratch
builds, so their outlines are not in the tree. Each placement and global
route took about a minute.

Synthesis
---------

The released RTL of Robinia-XIP 2 synthesized with other settings (area with
the SRAMs, whose 2,467,020 um2 do not change):

.. list-table::
   :header-rows: 1
   :widths: 44 20 16 20

   * - Setting
     - Area (um2)
     - Cells
     - Against released
   * - Released (medium effort, registers kept)
     - 3,659,983
     - 131,096
     -
   * - Goal area
     - 3,659,983
     - 131,096
     - 0
   * - Effort high
     - 3,641,352
     - 127,310
     - -18,631
   * - Effort high, 4 tries
     - 3,639,032
     - 126,692
     - -20,951
   * - Effort max
     - 3,636,039
     - 126,532
     - -23,944
   * - Free register policy
     - 3,657,842
     - 130,939
     - -2,141
   * - Free register policy, effort high
     - 3,633,305
     -
     - -26,678
   * - Aim at 85% of the period
     - 3,675,320
     -
     - +15,337
   * - Aim at 92% of the period
     - 3,666,770
     -
     - +6,787
   * - Wire load 1.5 times
     - 3,696,389
     -
     - +36,406

The free policy drops 12 registers, which the sign-off's register pairing
would then have to be told about, so it was not pursued.

Placement in one trial outline
------------------------------

Each netlist was placed in the same trial outline (channels of 52.9 and 93.1
um after the aspect growth, margins 5.06 and 5.44 um, 3,095.34 x 1,936.64 um),
which was derived for the released netlist. Design area includes the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 44 20 18 18

   * - Netlist
     - Placed design area (um2)
     - Against released
     - Placed setup (ns)
   * - Released
     - 4,051,680
     -
     - +1.830
   * - Aim 85%
     - 4,047,287
     - -4,393
     - +1.762
   * - Aim 92%
     - 4,050,368
     - -1,312
     - +2.029
   * - Wire load 1.5 times
     - 4,062,220
     - +10,540
     - +2.079
   * - Effort max
     - 4,037,225
     - -14,455
     - +2.203
   * - Revision B's merge table (an intermediate version), medium
     - 3,957,182
     - -94,498
     - +1.792
   * - The same at effort max
     - 3,947,349
     - -104,331
     - +1.540
   * - Revision B's merge table as kept, medium
     - 3,962,139
     - -89,541
     - +1.523
   * - The same at effort max
     - 3,938,475
     - -113,205
     - +1.528

Of the highest effort's 24,500 um2, 14,500 survive placement, and the
other mapping settings move the placed area by less than 0.3% either way.
The merge table of revision B is the only measure that changes the placed
area by much. The intermediate version here (commit 91a3635) compared both
candidate peaks ahead of the take; the kept version (0188e26) compares the
winner's once, and its rows are the last two.

Attempts at the goal
--------------------

Each attempt derived its own outline with ``scripts/derive_outline.py`` and
was placed in it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 10 14 16

   * - Attempt
     - Die (um2)
     - Aspect
     - Placed
     - Result
   * - Channels from the measured demand and margins of about 5 um,
       released RTL
     - 5,994,559
     - 1.598
     - 50.1%
     - over 50%
   * - The same with synthesis at effort max
     - 5,955,916
     - 1.566
     - 50.5%
     - over 50%
   * - Both, with revision B's merge table
     - 5,743,425
     - 1.589
     - 49.6%
     - passes

In the first two the aspect limit sent every channel back up by one and two
6.9 um steps, and the highest effort's smaller netlist shrank the outline
more than the placed area, so its placed utilization rose. The third is
run xip2b-pass-1.

Not run here: routing of the trial outlines.
