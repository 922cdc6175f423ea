xip2b90-route-1: first layouts of Robinia-XIP 2B-90 to global route
=====================================================================

Two passes from the netlist of run xip2b90-timing-1, with placement repair
aimed at 0.2 ns and followed by ``repair_timing -recover_power``, and the
clock-tree and routing repairs aimed at 0.4 ns. Both stopped at the flow's
gate to detailed routing (``flow/route.tcl``: worst setup at the global-route
estimate under -0.1 ns). Neither overflowed at global route.

Pass 1: the test pins
---------------------

Pass 1 read the grade's SDC alone and put ``dlygate4sd2_1`` ahead of the ring
node's core-reset synchronizer. Behind the tree every functional class met
(worst +0.207 ns, the pixel inputs; the ``rst_core_n`` crossing +0.557 ns).
At global route the flow's own view, which leaves ``scan_en`` and
``test_mode`` free for hold repair, failed on paths from those pins::

    scan_en   -> u_ring_node.u_acknowledge_sync.first_stage  -0.654 ns (clk_core to clk_ring bound)
    test_mode -> u_ring_node.core_in_reset (SET_B)           -0.120 ns
    scan_en   -> u_lane3.u_merge_gate.u_cell (SCE)           -0.093 ns

Both pins are held at 0 in ``func`` and at 1 in ``shift``, so these paths
exist in neither mode; the flow times them as functional inputs 6.0 ns after
the clock. ``flow/xip2b_90/layout.sdc`` now cuts their setup from the
layout's repair, and the layout reads it in place of the grade's SDC.

Pass 2: the layout wrapper
--------------------------

With the wrapper the placed cells came to 49.7% (worst placed +0.485 ns).
The flow's view then failed on ``rst_core_n -> u_ring_node.core_in_reset/D``
at -1.133 ns, a path through the reset synchronizer's test bypass, which
again exists only with ``test_mode`` free. The functional classes, timed by
``make xip2b90-path-classes`` on the global-route database with the test
pins held (``PATH_CLASS_PARASITICS=global_routing``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Placed
     - Behind the tree
     - Global route
     - Revision B, global route
   * - Bin update
     - +0.685
     - +0.567
     - +0.074
     - +1.618
   * - Fold engine
     - +0.726
     - +0.418
     - +0.296
     - +1.356
   * - Pixel inputs
     - +0.485
     - +0.078
     - **-0.243** (11 endpoints)
     - +1.110
   * - ``rst_core_n`` into the ring node
     - +5.277
     - -0.018
     - **-0.278** (2 endpoints)
     - +0.641
   * - ``res_tready`` input
     - +0.675
     - +0.340
     - +0.186
     - +1.837

On revision B the global-route estimate reads below the sign-off's
extraction by 0.25 ns on the pixel inputs (+1.110 against +1.364), 0.23 ns
on the reset crossing (+0.641 against +0.869) and 0.32 ns on the merge update
(+1.356 against +1.675).

The reset crossing launches at the 6.0 ns port budget after the reference
register's clock, which the global-route estimate puts at 5.035 ns, and the
bound of one core period ignores only the capture's latency. That leaves
1.47 ns for the port buffer (0.21 ns) and the delay cell (0.54 ns), less the
synchronizer's recovery time, so the path closes only if the tree's mean
arrival stays under 4.76 ns. The shift-mode removal check at the same flops
needs about 0.44 ns of delay on their reset (-0.436 ns without the cell, run
first-route), so a delay cell alone leaves a window of about 70 ps that moves
with the tree.

The pixel inputs lose to the capture registers' clocks, 0.53 ns ahead of the
mean arrival at this estimate, and to the ``sdfrtp_1`` setup of 0.64 ns:

.. code-block:: text

    4.977  clock network delay (reference register)
   10.977  input external delay, pix_tuser[0]
   14.755  data arrival at u_intake.error_sequence[5]/D (3.78 ns of cells)
   15.156  capture clock 11.111 + 4.445, less 0.40 uncertainty
   14.512  required, after 0.644 setup;  slack -0.243

The recovery step after setup repair resized no cell in pass 2 (its rows
were all taken back) and 6,018 cells for 0.2% of area in a trial beside it,
so the placed area of both passes comes mostly from the repair's aim and
from the wrapper.

Changes for the next layout
---------------------------

- The wrapper bounds the test pins and the ``rst_core_n`` bypass into data
  pins as shift would (50 ns less the 0.40 ns uncertainty and the 20 ns
  shift budget, from the 6.0 ns functional budget), in place of leaving
  their setup out.
- The ring node's core-reset synchronizer is clocked from the ring root's
  delay chain 1.0 ns ahead of the ring mean (``RING_RESET_CLOCK_LEAD``), with
  no delay cell on its reset, so the removal check in shift gets its margin
  from the clock and the functional check keeps the whole budget.
- Placement repair aims at the routed reserve again, since with the wrapper
  the placed area no longer needs the recovery step.

Layout picture: the congestion map of pass 2 at its first global route
(overflowed gcells in red, none at the route stage).

.. image:: pictures/xip2b90-route-1.png
