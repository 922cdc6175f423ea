xip2b90-route-3: Robinia-XIP 2B-90 routed again for the pack-close RTL
=======================================================================

The pack-close RTL (run pack-close-1) changes the intake and both lanes, so
every configuration was synthesized and laid out again in its frozen
outline, pins and SRAM places. The base, the ECO revision (its script on the
new base database: 109 gates, 15 spares and 94 new cells), the derivative and
revision B routed at the first try, with no overflow at global route and no
router markers. The 90 MHz grade did not, for two reasons, each mended in
the flow before the next try.

1. Ring node's core reset
-------------------------

At global route the functional recovery bound from ``rst_core_n`` into the
ring node's core-reset synchronizer missed by 0.367 ns::

    6.000   10.134 ^ input external delay
    0.212   10.346 ^ input47913/X (sky130_fd_sc_hd__buf_1)
    0.224   10.570 ^ load_slew98272/X (sky130_fd_sc_hd__buf_1)
    1.118   11.689 ^ hold47853/X (sky130_fd_sc_hd__dlygate4sd3_1)
    0.369   12.058 ^ load_slew551/X (sky130_fd_sc_hd__buf_4)
           -0.367   slack (VIOLATED), max_delay 11.111

Placement's hold repair had put a delay cell on the reset net that the two
ring flops share with the core's synchronizer ``u_rst_core``, whose removal
check at the fast corner it was for (+0.214 ns through that cell, placed).
The grade clocks the ring flops ahead of the ring tree so that they need no
delay on their reset, and the shared cell spent the recovery bound. The
clock tree step now connects their reset pins to the port buffer's own net
when a level sets ``RING_RESET_CLOCK_LEAD`` (commit 5056a66). The same
layout then had +1.142 ns on that path at global route.

2. Overflow at the binning SRAM's north-west corner
---------------------------------------------------

With the reset mended, global route still left one vertical gcell edge over
its capacity by one track, at (1269.6, 393.3) - (1276.5, 400.2) um: the
column where lane 3's wires pass the binning SRAM's north-west corner along
its west side, where the SRAM and its halo leave 9 tracks (14 in the column
beside it, also full). Their cells stood against the halo below the corner,
and the tightest area, (1228.2, 386.4) - (1255.8, 414.0) um, reached 119% of
what detailed routing can fill. Two ideas were judged at global route from
the same netlist:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Trial
     - Overflowed edges
     - Setup at global route
     - Tightest area
   * - met2 derate 0.05 in place of 0.1
     - 2
     - +0.378 ns
     - 118%, same place
   * - **cells at most 40% dense in x 1190 - 1267.8, y 280 - 400.2 um in global placement**
     - **0**
     - **+0.367 ns**
     - 116%, at (1214.4, 579.6)

The derate does not set that edge's capacity, so it was dropped. (A third
idea, routability-driven placement, turned out to be the placer's default:
its log was unchanged.) The partial blockage is the grade's
``XIP2B90_PARTIAL_BLOCKAGES`` (commits c717589 and 73bda9c). It serves global
placement alone and is removed before detailed placement, so the DEF carries
none; a first run that kept it as a soft partial blockage wrote a DEF that
the sign-off's reader refused (``DEFPARS-6543``).

3. The synchronizer's early clock
---------------------------------

The sign-off's own timing of that layout (``signoff run --only
slack,clocks,electrical``) failed on the same two flops::

    fail hold/shift/ss_100C_1v60: -0.70049 ns, rst_core_n to u_ring_node.core_in_reset$_DFF_PP1_/D
    fail port_skew/shift/ss_100C_1v60/clk_ring: 2.1749 ns (at most 1.5), u_ring_node.u_core_reset_sync.first_stage$_DFF_PN0_/CLK at 2.598, mean 4.773
    fail slew/func/ss_100C_1v60: u_ring_node.u_core_reset_sync.second_stage$_DFF_PN0_/CLK 0.799 ns (at most 0.75)

The clock tree step had tied their clock pins straight to a tap of the
``clk_ring`` delay chain, which sits by the ring root in the middle of the
die, 540 um from the flops by the north edge. The wire to them loaded that
tap: every later tap and the ring mean moved about 0.9 ns later (3.713 ns
when the tap was chosen, 4.617 ns after), so the flops stood 2.2 ns ahead
of the mean instead of about 1 ns, with a slow edge. In release 2.2 the
same step had landed at 1.17 ns by chance of placement. Two clock buffers of
their own now carry the clock, one by the chain that drives the wire and one
beside the flops, so that the tap carries one more input pin, and the tap
is the latest whose flops' arrival, measured through both buffers, is
``RING_RESET_CLOCK_LEAD`` (1.0 ns) or more ahead of the ring mean as it
stands after the chain's parasitics are estimated (commit 5ddd147). The
flops then sat 1.258 ns ahead of a ring mean of 3.881 ns at the clock-tree
stage.

4. Hold on the reset bypass
---------------------------

The sign-off's timing of that layout passed every clock and electrical item
and all but one slack item::

    fail hold/shift/ff_n40C_1v95: -0.00889 ns (at least 0), rst_core_n to u_ring_node.core_in_reset$_DFF_PP1_/D

In shift the reset bypass feeds ``rst_core_n`` straight into
``core_in_reset`` through one gate. Only the sign-off's shift mode times that
branch for hold, since the layout's functional constraints drop hold from
``rst_core_n`` into ``clk_ring``, so no repair saw it. In release 2.2 and in
the layouts above, the shared delay cell of part 1 happened to lie on that
branch too. The clock tree step now puts a delay cell
(``RING_BYPASS_DELAY_MASTER``, dlygate4sd3_1) on the branch, for a level
that clocks the synchronizer ahead of the tree (commit 61bd207); in func the
bypass holds that cell out of every path.

5. Placed utilization
---------------------

The whole sign-off of that layout passed (SIGNOFF PASS, 30 checks), but the
grade's own floorplan check then failed::

    FAIL utilization 50.1% of 2973673 um2 in the frozen outline (target 48 +- 2)

against 49.8% in release 2.2. Placements of the same netlist, judged by that
check on the placed DEF alone:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Partial blockage at the north-west corner
     - Placed utilization
   * - none
     - 50.1%, fails
   * - 40% density (the layout above)
     - 50.1%, fails
   * - 50% density
     - 50.0%, fails (over 50% before rounding)
   * - **60% density**
     - **50.0%, passes**

The grade's placed cells sit at the check's bound, whatever the blockage, and
the blockage moves them across it by chance of placement rather than by a
cause that this run found. At 60% the layout also routes with no overflow
at global route (commit 0fe2996).

The layout
----------

The layout of record is from commit 0fe2996. Global route had no overflow, detailed routing left 0 violations and the
finish 0 antenna violations. By path class (ss, ``func``, test pins held;
``make xip2b90-path-classes``, ``-cts`` and ``-groute``), in ns:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Placed
     - Behind the tree
     - Global route
   * - Bin update, worst lane
     - +1.030
     - +0.821
     - +0.680
   * - Fold engine (from), worst lane
     - +0.917
     - +0.720
     - +0.602
   * - Band pass, worst lane
     - +1.052
     - +0.608
     - +0.676
   * - SRAM half-cycle captures
     - +2.699
     - +2.818
     - +2.597
   * - Pixel inputs
     - +0.887
     - +0.521
     - +0.343
   * - Result outputs
     - +1.190
     - +0.778
     - +0.750
   * - ``rst_core_n`` into the ring node
     - +4.181
     - +1.205
     - +0.944
   * - Clock-gate enables
     - +3.909
     - +2.344
     - +2.293

The sign-off's own extraction and timing of this layout (``signoff run
--only slack,clocks,electrical``) passed all 48 slack items, 16 clock items
and 19 electrical items, with setup +0.48554 ns and hold +0.078238 ns (on
the 40% layout of part 5 they were +0.44461 ns and +0.056851 ns), and its
whole sign-off passed (run signoff-11).

Layout picture: the routed layout (SRAMs in pink, signal routes).

.. image:: pictures/xip2b90-route-3.png
   :width: 480

