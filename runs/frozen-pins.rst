Frozen outline and pin order
============================

The floorplan used to size the spine from the synthesized cell area, so every
netlist change moved the east column, the binning SRAM and the die (2,758.62 um
wide in route-1, 2,758.16 um in signoff-2). The pins were placed by the pin
placer inside the three edge windows, at the floorplan and again after the
first global placement, so bus bits came out in whatever order it chose
(``pix_tdata[6]`` lowest on the west edge, ``pix_tdata[18]`` between bits 6
and 5, ``res_tdata[0]`` at the top of the east group).

The floorplan now takes the die and core of signoff-2 as fixed figures and
places every pin from ``flow/robinia_xip.pins``. The macros, blockages, rows
and tracks of the new floorplan DEF are line for line the same as those of
the 8c604a5 layout. The floorplan check holds the placed die and core to the
frozen figures and every pin to the file. Its negative test swaps
``pix_tdata[3]`` and ``pix_tdata[4]`` and lowers the die by one row in a copy
of the placed DEF::

    FAIL die (0.00 -2.72) (2758.16 1969.28), frozen (0.00 0.00) (2758.16 1969.28)
    FAIL pin pix_tdata[3] is at west met3 452.540 um, not west met3 450.50 um
    FAIL pin pix_tdata[4] is at west met3 450.500 um, not west met3 452.54 um
    FAIL pins on the west edge are out of the written order
    FAIL pins at their places in flow/robinia_xip.pins (114 pins)
    check_floorplan: 5 failed

A copy of the placed DEF with every row moved one site east failed on
``FAIL core (10.58 10.88) (2748.50 1958.40)``. The floorplan was also run on
pin files with a port left out, a name that is no port, a position off the
met2 tracks and two pins on one track, and it stopped on each.

To tell the order apart from the freezing itself, one placement was run with
every pin fixed where the placer had put it in the 8c604a5 layout. The first
written order had the result controls (``res_tvalid``, ``res_tlast``,
``res_tready``) at the north end of the east group, and they came out 0.8 ns
lower on average than in that run. We moved them to the south end, nearer the
verdict and the data-edge strip, which holds the only rows of the channel,
and they came back in line. The pixel group did not change between the two
orders, yet its worst port moved by 0.4 ns, which shows how far these
non-critical port paths move from one placement to the next.

.. list-table::
   :header-rows: 1

   * - Figure (placed, ss for setup, ff for hold)
     - 8c604a5, placer's pins
     - placer's pins fixed
     - first order
     - committed order
   * - Worst setup slack
     - +1.224 ns
     - +1.240 ns
     - +1.023 ns
     - +1.198 ns
   * - Worst hold slack
     - +0.150 ns
     - +0.154 ns
     - +0.150 ns
     - +0.151 ns
   * - Merge-table update
     - +1.480 ns
     - +1.645 ns
     - +1.286 ns
     - +1.464 ns
   * - ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``, worst and mean
     - +1.647, +2.242 ns
     - +1.457, +2.228 ns
     - +1.389, +2.073 ns
     - +1.790, +2.351 ns
   * - ``res_tdata``, worst and mean
     - +3.270, +4.036 ns
     - +2.906, +3.668 ns
     - +3.250, +4.161 ns
     - +3.115, +4.137 ns
   * - ``res_tvalid``, ``res_tlast``, ``res_tready``, worst and mean
     - +1.885, +3.030 ns
     - +2.234, +3.287 ns
     - +1.682, +2.461 ns
     - +1.769, +3.376 ns
   * - ``ring_*``, worst
     - +49.008 ns
     - +49.136 ns
     - +49.322 ns
     - +49.184 ns
   * - ``rst_core_n``
     - +1.888 ns
     - +1.435 ns
     - +1.023 ns
     - +1.198 ns
   * - Utilization in the frozen outline
     - 47.9%
     - 
     - 47.8%
     - 48.1%
   * - Global route overflow before the clock tree
     - 109 edges, 112 tracks
     - 
     - 131 edges, 136 tracks
     - 75 edges, 78 tracks, 0 at the mouths

The worst path is now the test-mode reset bypass from ``rst_core_n`` to the
core reset tree (recovery at +1.198 ns). With the pins fixed, placement pulls
the reset synchronizers up to the north edge beside their pins, so hold repair
puts a 0.88 ns delay cell on the ``rst_core_n`` stem, which the bypass path
shares. The ring node settled about 200 um east of its pins (mean x of
1,561 um against 1,340 um in the 8c604a5 layout), which costs nothing at
+49 ns.

The clock tree, route and sign-off were not run with the frozen pins, so the
routed port timing and the port-register skew are unchecked. The met2 pins are
0.49 um deep where the placer made them 0.485 um, because the pin command
centres each shape on the 5 nm grid.
