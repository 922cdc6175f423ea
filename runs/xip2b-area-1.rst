xip2b-area-1: where the area of Robinia-XIP 2 goes
==================================================

Before revision B changes anything, we broke down the release 2.0 build of
``robinia_xip2`` (synthesized netlist, placed and routed DEFs byte-identical to
signoff-8) with ``make xip2-area-accounting`` at commit 71d6861. The scripts
are ``scripts/area_accounting.py`` (standard cells by unit and class),
``scripts/channel_demand.py`` (outline and SRAM channels) and
``scripts/unit_picture.py`` (the picture below).

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 46 18 12

   * - Part of the die
     - um2
     - Share
   * - Die, 3,086.14 x 1,969.28 um
     - 6,077,474
     - 100%
   * - Core margin (10.12 and 10.88 um)
     - 106,572
     - 1.8%
   * - SRAMs (eight 2 kbyte, one 1 kbyte)
     - 2,467,020
     - 40.6%
   * - Halos (5 um)
     - 52,622
     - 0.9%
   * - Channel keep-outs
     - 285,791
     - 4.7%
   * - Left after macros, halos and keep-outs
     - 3,165,468
     - 52.1%

Standard cells by class
-----------------------

Flops are plain at synthesis and scan flops after the floorplan. "Repair
remap" are gates that placement repair put in place of synthesized ones,
which leave the logic row, and "upsizing" is the growth of synthesized gates
that repair resized. A hold buffer counts as shift where every register pin
that it reaches through buffers is a scan-data pin.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - Class (um2)
     - Synthesis
     - Placement
     - Routed
   * - Flops (scan flops from placement on)
     - 469,020
     - 613,954
     - 617,814
   * - Clock gates
     - 450
     - 450
     - 478
   * - Logic
     - 639,068
     - 592,728
     - 578,276
   * - Buffers and inverters of synthesis
     - 84,425
     - 65,534
     - 62,241
   * - Repair remap
     - 0
     - 62,903
     - 90,572
   * - Repair buffers and inverters
     - 0
     - 155,472
     - 196,450
   * - Upsizing
     - 0
     - 26,478
     - 26,601
   * - Hold buffers, func
     - 0
     - 153
     - 3,959
   * - Hold buffers, shift
     - 0
     - 0
     - 8,593 (1,552 cells)
   * - Clock tree
     - 0
     - 0
     - 32,082
   * - SRAM pin, port and antenna buffers, spares
     - 0
     - 4,099
     - 5,243
   * - Taps
     - 0
     - 54,053
     - 54,053
   * - Standard cells in all
     - 1,192,963
     - 1,575,824
     - 1,676,362

Placement repair adds 179,800 um2 (13.4% of the scan netlist with spares),
and 230,600 um2 by the end of routing. The outline was sized with an
allowance of 10%, which is why the placed utilization is 49.8% and not 48%.

Standard cells by unit
----------------------

A register belongs to the unit in its name. Every other cell takes the unit
of the nearest register, SRAM or output port that it feeds, found by a search
backward from all of them at once, so the split of shared logic is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 16

   * - Unit, four lanes together (um2)
     - Synthesis
     - Placement
     - Routed
   * - Merge tables, entries and update
     - 739,000
     - 935,375
     - 995,300
   * - Fold engines
     - 41,659
     - 56,385
     - 62,402
   * - Band passes
     - 140,063
     - 175,725
     - 186,077
   * - Forward transforms
     - 69,507
     - 86,234
     - 90,643
   * - Registration and sums
     - 31,770
     - 40,329
     - 42,084
   * - SRAM wrappers
     - 10,989
     - 20,900
     - 22,231
   * - Lane control and count
     - 35,176
     - 43,043
     - 46,376
   * - Intake and binning
     - 15,316
     - 20,137
     - 22,002
   * - Verdict
     - 42,474
     - 53,391
     - 55,789
   * - Ring and registers
     - 66,874
     - 87,680
     - 96,081
   * - Taps, spares and the rest
     - 134
     - 56,626
     - 57,376

One lane's merge table alone, routed, holds 70,800 um2 of scan flops, 102,000
of logic, 35,500 of repair buffers, 19,500 of remaps and 12,300 of synthesis
buffers, and its fold engine 15,600. The merge tables take 65% of the
standard-cell area at synthesis and 63% after routing, and 79% of the repair
growth (182,400 um2): their 48 entries each read the bin's label, roots and peak, so the
nets that carry them fan out over a block some 500 um across.

.. image:: pictures/xip2b-area-1.png

The picture shows the routed cells coloured by unit: merge tables red,
fold engines orange, band passes blue, forward transforms cyan, registration
green, ring and registers white, verdict yellow, intake and binning violet,
SRAMs grey and keep-outs hatched. The four merge tables fill most of the
spine, and the placer does not keep each lane level with its own SRAMs.

Routing demand in the SRAM channels
-----------------------------------

Signal wires on the horizontal layers that cross a cut line, at the most used
cut of each channel (cuts every 10 um), against the tracks that lie inside
the channel. The most used cut is at the channel's mouth on the spine.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18

   * - Channel
     - Height (um)
     - met1 used of offered
     - met3 used of offered
   * - West, above lane 3 (pixel pins)
     - 100.96
     - 81 of 297
     - 69 of 149
   * - West, above lane 2
     - 59.56
     - 49 of 175
     - 44 of 88
   * - West, above lane 1
     - 59.56
     - 45 of 175
     - 39 of 88
   * - West, above lane 0
     - 60.10
     - 39 of 177
     - 35 of 88
   * - East, above lane 3
     - 59.56
     - 36 of 175
     - 30 of 88
   * - East, above lane 2 (result pins)
     - 100.96
     - 71 of 297
     - 64 of 149
   * - East, above lane 1
     - 59.56
     - 35 of 175
     - 27 of 88
   * - East, above lane 0
     - 60.10
     - 33 of 177
     - 32 of 88

met3 carries at most half of its tracks in any channel and met1 at most 28%.
The two wide channels also hold the 35 pins of their edge, 69.36 um at the
2.04 um pitch.

The three largest recoverable sources
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Source
     - um2
     - What could be recovered
   * - Placement and routing repair
     - 230,600
     - The merge tables carry 79% of it. It does not count in the outline's
       derivation, which allows 10%, but it sets the placed utilization.
   * - Channel keep-outs
     - 285,791
     - With met3 at 70% in the most used cut the channels could lose about a
       third of their height, some 90,000 um2 of keep-out. A lower die is
       wider for the same spine area, so the aspect limit caps this.
   * - Core margin
     - 106,572
     - About half, if the margins go to 5 um.

The merge tables' logic (467,000 um2 at synthesis) is the largest block of
area that the RTL could change. Synthesis mapping was tried on the released
RTL: the highest effort gave 24,500 um2 less at synthesis (3,635,471 against
3,659,983 um2 with SRAMs), and the free register policy 2,100 um2.

What was not measured: the split of shared logic between units beyond the
search above, and the vertical demand in the channels.
