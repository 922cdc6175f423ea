xip2b90-route-2: Robinia-XIP 2B-90 routed in the frozen outline
================================================================

With the layout wrapper bounding the test pins and the reset bypass as shift
would (run xip2b90-route-1), the repair aim was judged again at placement,
each trial from the same netlist and floorplan (commit 06b9bfa):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Repair aim at placement
     - Utilization
     - Worst placed
     - Merge table
     - Pixel inputs
   * - 0.4 ns
     - 49.8%
     - +0.629
     - +0.690
     - +0.629
   * - 0.4 ns and the area recovery step
     - 49.8%
     - +0.629
     - +0.690
     - +0.629
   * - **0.6 ns**
     - **49.8%**
     - **+0.719**
     - **+0.824**
     - **+0.719**
   * - 0.8 ns
     - 49.9%
     - +0.458
     - +0.749
     - +0.608
   * - 1.1 ns
     - 50.1%, fails
     - +0.784
     - +1.127
     - +0.784

The recovery step resized no cell, so it was dropped. Repair now aims at
0.6 ns at placement, behind the tree and at global route, and the ring
node's core-reset synchronizer is clocked from the ring root's delay chain
(``RING_RESET_CLOCK_LEAD`` of 1.0 ns) with no delay cell on its reset. The
tree put the two flops on ``clk_ring_delayed39724`` at 2.643 ns, against the
ring mean of 3.811 ns.

The layout
----------

Commit cd8dd60 ran from placement to GDS in 5 min 44 s (four threads, eight
for detailed routing). Global route had no overflow, detailed routing left no
router markers, and the finish found no antenna violation. The flow's own
estimate after the finish: setup +0.156 ns, hold +0.149 ns.

By path class (ss, ``func``, test pins held; ``make xip2b90-path-classes``,
``-cts`` and ``-groute``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Placed
     - Behind the tree
     - Global route
   * - Bin update
     - +0.855
     - +0.726
     - +0.569
   * - Fold engine
     - +0.824
     - +0.723
     - +0.606
   * - Band pass
     - +0.798
     - +0.811
     - +0.674
   * - SRAM half-cycle captures
     - +2.644
     - +2.559
     - +2.380
   * - Pixel inputs
     - +0.719
     - +0.415
     - +0.156
   * - ``res_tready`` input
     - +0.836
     - +0.644
     - +0.547
   * - Result outputs
     - +1.244
     - +0.972
     - +0.753
   * - ``rst_core_n`` into the ring node
     - +5.298
     - +1.291
     - +1.061
   * - Clock-gate enables
     - +2.973
     - +1.666
     - +1.265

The sign-off's own extraction and timing of the routed layout (``signoff
run --only slack,clocks,electrical``, 8 min 13 s) passed all 48 slack items,
16 clock items and 19 electrical items::

    setup/func/ss_100C_1v60      0.33605 ns  pix_tuser[3] to u_intake.error_sequence[24]/D
    recovery/func/ss_100C_1v60   1.0869 ns   rst_core_n to u_ring_node.u_core_reset_sync.second_stage/RESET_B
    removal/shift/ff_n40C_1v95   0.19147 ns  rst_core_n to u_ring_node.u_core_reset_sync.first_stage/RESET_B
    hold/shift/ff_n40C_1v95      0.092633 ns u_regs.access_acknowledge/Q to u_ring_node.u_acknowledge_sync.first_stage/D
    port_skew/shift/ss_100C_1v60/clk_ring  1.1022 ns (at most 1.5), u_ring_node.u_core_reset_sync.first_stage/CLK

The reset synchronizer's early clock shows in the ``clk_ring`` port skew of
shift, 1.10 ns of the 1.5 ns that the sign-off allows there (3 ns in
``func``). The pixel inputs gained 0.18 ns from the global-route estimate
to the extraction, against 0.25 ns on revision B.

Layout picture: the routed layout (SRAMs in pink, met4 straps, signal
routes).

.. image:: pictures/xip2b90-route-2.png
