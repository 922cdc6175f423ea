First placements
================

place-1: no repair, MERGE_ENTRIES 64
------------------------------------

The first flow through global placement on the 105,000-cell netlist gave a
worst setup slack of -819.9 ns at the slow corner. The worst paths started at
``scan_en``, unbuffered with 19,472 loads and a 765 ns slew, and at the
test-mode reset bypass, which drove 4,223 asynchronous resets at a 290 ns
slew. The flow did no repair at all, and the SRAM Liberty's 0.04 ns limit on
address and mask pins would have stopped design repair anyway.

The same run showed both supply nets in nine parts each, one per SRAM. The
kit's SRAM abstract wraps the outline in met3 and met4 obstructions, and the
supply rings start 1.36 um inside it, so our met3 straps over the macros
reached nothing.

Fixes: a run-time copy of the SRAM Liberty without the pin limit (the pins
are listed as macro pins in the sign-off configuration), slow and fast
corners in the flow, ``repair_design``, setup repair and hold repair with a
0.15 ns margin at placement (register copying off, so that no flop leaves its
scan chain), and a run-time copy of the SRAM LEF that opens the two ring
sides along the data edge, where met3 straps join each ring to two of the
spine's met4 straps. The grid check now stops the flow on an unconnected
supply. The spine is sized with a 1.10 allowance for the area that repair
adds.

place-2: repaired, MERGE_ENTRIES 48
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Worst setup slack, placed
     - -819.9 ns
     - +1.116 ns
   * - Total negative slack
     - 
     - 0
   * - Worst hold slack, fast corner
     - 
     - +0.155 ns
   * - Merge-table update, lane 0
     - 
     - +1.183 ns
   * - SRAM read capture (estimate)
     - 
     - +4.129 ns
   * - Pixel input / result output
     - 
     - +1.469 / +2.770 ns
   * - Supply nets
     - 9 parts each
     - one piece each
   * - Utilization over the area left after macros, halos and keep-outs
     - 48.1%
     - 48.0%
   * - Die
     - 2762.30 x 1969.28 um
     - 2680.42 x 1969.28 um

Repair added 6,401 and 8,910 buffers (design and setup), 26 hold buffers, and
resized 29,703 cells. A first global route, with layer adjustments of 0.45,
0.35, 0.1 and 0.1 on met1 to met4 set in the route step only, left 39 gcell
edges over by 41 tracks in all (met1 5, met2 31, met3 2, met4 3) and none at
the eight channel mouths (DR-11). The tightest area is just above the
binning SRAM's west corner, where lane 3's wires pass it (106%).

Early sign-off on the placed DEF::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed   (taps, 101391 of 101391 cells)
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL robinia_xip (not signed off): 5 passed

Not run: the clock tree, detailed routing, DRC and LVS (so the opened SRAM
obstructions are not yet proved clear), and the IR-drop analysis, which needs
the feed points in the sign-off configuration.

.. image:: pictures/place-48.png

.. image:: pictures/groute-48.png
