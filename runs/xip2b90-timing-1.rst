xip2b90-timing-1: revision B's RTL at 90 MHz in its frozen outline
==================================================================

Revision B's released RTL, with only the top renamed to ``robinia_xip2b_90``
(commit 6ed6399), was synthesized at the highest effort against
``flow/robinia_xip2b_90.sdc`` (``clk_core`` at 11.111 ns) and placed in
revision B's frozen outline and pin file, once with the plan's placement
repair margin of 1.1 ns and once with none. ``make xip2b90-path-classes``
timed each placed layout by path class at ss_100C_1v60 in ``func`` with the
test pins held, ideal clocks and placement parasitics
(``flow/xip2b_90/path_classes.tcl``). ``make xip2b90-path-classes-cts`` did
the same behind the clock tree of the 1.1 ns layout.

Synthesis gave 116,049 cells and 3,583,009 um2 with the SRAMs, against
115,151 cells and 3,578,305 um2 at 13.333 ns, so mapping for the faster
clock costs 4,700 um2 there.

By path class
-------------

Worst slack over the four lanes, and the cell and wire delay of the worst
path of the 1.1 ns layout. No class has a failing endpoint in either
placement.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 14 20

   * - Class
     - Margin 1.1
     - Cell / wire (ns)
     - Margin 0
     - Behind the tree (1.1)
   * - Bin update (lanes 0 to 3: +1.177, +1.272, +1.262, +1.226)
     - +1.177
     - 8.14 / 0.05
     - +0.624
     - +1.280
   * - Fold engine
     - +1.092
     - 8.36 / 0.06
     - +0.652
     - +1.261
   * - Band pass
     - +0.784
     - 8.53 / 0.06
     - +0.574
     - +0.956
   * - Forward transform
     - +1.587
     - 7.95 / 0.02
     - +1.291
     - +1.481
   * - Compartment product
     - +1.690
     - 7.55 / 0.01
     - +1.079
     - +1.521
   * - SRAM half-cycle captures
     - +2.641
     - 1.49 / 0.06
     - +2.654
     - +2.663
   * - Paths into the SRAM inputs
     - +2.573
     - 7.17 / 0.04
     - +2.344
     - +2.273
   * - Pixel inputs
     - +0.730
     - 2.99 / 0.21
     - +0.577
     - **+0.368**
   * - Result outputs
     - +1.388
     - 1.36 / 0.05
     - +1.060
     - +1.172
   * - ``res_tready`` input
     - +0.945
     - 1.62 / 0.09
     - +0.713
     - +0.768
   * - ``rst_core_n`` recovery (4,380 clear pins)
     - +6.617
     - 3.60 / 0.14
     - +6.762
     - +6.383
   * - Clock-gate enables (24 gates)
     - +3.932
     - 5.46 / 0.12
     - +3.012
     - +1.725
   * - Crossings, ``clk_ring`` to ``clk_core``
     - +3.172
     - 6.58 / 0.02
     - +3.073
     - +3.551
   * - Crossings, ``clk_core`` to ``clk_ring``
       (``rst_core_n`` into the ring node)
     - +5.054
     - 0.30 / 0.00
     - +5.065
     - **+0.399**

The SRAM capture's worst path launches at the falling edge (5.556 ns), reaches
``dout0`` at 6.053 ns and the capture register at 7.593 ns, against 10.234
ns after the 0.40 ns uncertainty and the register's setup. The logic classes
are set by cells: wire delay is under 1% of every worst path.

Utilization
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Placed standard cells
     - Revision B, 75 MHz
     - Margin 1.1
     - Margin 0
   * - Area (um2)
     - 1,480,760
     - 1,511,196
     - 1,487,295
   * - Utilization of 2,973,673 um2 (floorplan check, 48 +- 2%)
     - 49.8%, passes
     - **50.8%, fails**
     - **50.0%, fails** by 460 um2
   * - Repair remap / repair buffers / upsizing (um2)
     - 36,381 / 136,590 / 30,000
     - 68,581 / 158,367 / 26,683
     - 54,460 / 136,631 / 27,713

At 90 MHz the 1.1 ns margin costs 23,900 um2 of repair, where at 75 MHz it
cost almost none (run xip2-place-1), and without it the placed cells are 460
um2 over the band. The growth over revision B at margin 0 is in the fold
engines (+3,723 um2 over the four lanes) and in intake and binning (+3,222
um2, the pixel input paths).

Merge tables against their SRAMs
--------------------------------

Centroids of each unit's named cells in the 1.1 ns layout (um). The lane
SRAMs' centres sit at y = 1,639, 1,176, 714 (label 674) and 212.

.. list-table::
   :header-rows: 1

   * - Lane
     - Merge table
     - Band pass
     - Forward transform
   * - 0
     - (2,065, 1,403)
     - (1,793, 1,784)
     - (1,620, 1,602)
   * - 1
     - (1,094, 1,592)
     - (1,036, 1,272)
     - (945, 1,135)
   * - 2
     - (2,034, 452)
     - (1,143, 830)
     - (877, 981)
   * - 3
     - (1,173, 411)
     - (1,020, 545)
     - (984, 774)

Lane 1's table sits 416 um above its SRAMs, at lane 0's height, and lane 2's
240 um below, at lane 3's. Their bin updates are not the worst (lane 1
+1.272, lane 2 +1.262 against lane 0's +1.177), and every bin-update path
carries at most 0.07 ns of wire delay, so at placement the offset costs the
bin update no slack that can be told from the lanes' spread.

What placement alone cannot close
---------------------------------

Two classes lose most of their slack once the port budgets count from the
clock tree's mean arrival:

- ``rst_core_n`` into the ring node's core-reset synchronizer, a recovery
  check under the crossing's bound of one core period. The launch is the
  6.0 ns port budget after the reference register's clock (3.52 ns), which
  leaves 1.97 ns for the port buffer (0.19 ns), a repair buffer (0.20 ns) and
  the shift-mode delay cell (``dlygate4sd3_1``, 1.18 ns). On revision B's
  sign-off layout the same path also carried a 0.85 ns hold buffer at the
  port and met by 0.869 ns at 13.333 ns, which would be -1.35 ns at 11.111.
- The pixel inputs, whose capture registers sit 0.38 ns ahead of the mean
  clock arrival and have a 0.68 ns setup (``sdfrtp_1``). Revision B lost
  0.6 ns on this class from placement to sign-off (+1.969 to +1.364 ns).

Every other class keeps 0.77 ns or more behind the tree (the ``res_tready``
input at +0.768 ns).

Trials that followed
--------------------

Each was placed from the same floorplan and judged at placement with the
floorplan check (ideal clocks; the last column behind the tree with CTS
repair at the margin given).

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Trial
     - Utilization
     - Worst placed
     - Bin update and fold
     - Behind the tree
   * - Revision B's 75 MHz netlist, margin 0
     - 50.5%
     - +0.648
     - +0.708
     -
   * - Timing-driven global placement, margin 0
     - 50.5%
     - +0.572
     - +0.679
     -
   * - Area recovery after setup repair, margin 0
     - 49.6%
     - +0.207
     - +0.265
     - +0.013 (margin 0)
   * - Area recovery, margin 0.5
     - 50.1%
     - +0.731
     - +0.942
     -
   * - Area recovery, margin 0.2
     - 49.6%
     - +0.413
     - +0.441
     - -0.133 (margin 0.4), ring reset crossing

Synthesis for the faster clock is worth 0.5% of utilization over
repairing a 75 MHz netlist, and timing-driven placement costs 0.5%. The
area recovery step (``repair_timing -recover_power``) gives back spare
slack above the margin, so with a margin of 0.2 ns it holds 49.6% with every
placed class at +0.41 ns or more. Behind the tree that layout missed on the
ring reset crossing alone (2 endpoints), whose delay cell is sized for the
shift-mode removal check.

Layout picture: the placement without margin (SRAMs in red, cells grey).

.. image:: pictures/xip2b90-timing-1.png
