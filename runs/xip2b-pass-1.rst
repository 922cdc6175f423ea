xip2b-pass-1: the first frozen outline of revision B, and its fix
=================================================================

Revision B's RTL was frozen at commit 8d4d5f4 (the merge table of run
xip2b-merge-table, synthesis at its highest effort) and its outline derived
from that netlist (``make xip2b-outline-check`` repeats the derivation).

Pass 1
------

The first frozen outline (commit f1c9bac) kept Robinia-XIP 2's rule for the
SRAM rows, each top edge 0.8 um above a multiple of 6.9 um, with channels of
46 and 86.2 um and margins of 5.06 and 2.72 um:

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Pass 1
   * - Die
     - 3,020.82 x 1,901.28 um, 5,743,425 um2, aspect 1.589
   * - Placed utilization (limit 50%)
     - 49.6%
   * - Placed setup, whole block
     - +1.654 ns
   * - Placed merge update, worst lane
     - +2.368 ns (fold engine +2.354 ns)
   * - Setup at global route
     - +1.254 ns

Detailed routing then stopped after four rounds with 26 spacing faults, 22
on met3, 3 on met4 and 1 on met2 (the router's lines are in
``tools/logs/xip2b-pass-1.txt``).

All of them were at data pins 0.42 to 0.62 um inside the top edge of four
SRAMs: band and label of lane 3 (edge at 421.70 um), band of lane 2 (925.40)
and label of lane 2 (884.00). The SRAM abstract blocks met3 from 0.62 um
inside that edge, and a met3 track that runs just below the blockage leaves
a wire too close to it. The distance from each edge down to the nearest met3
track (tracks at 0.34 + 0.68 k um) explains the faults:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - Edge above the track below it (um)
     - Faults
   * - Robinia-XIP 2, every row
     - 0.54, 0.56, 0.64, 0.66, 0.08
     - none
   * - Pass 1, rows 0 and 1
     - 0.06, 0.16
     - none
   * - Pass 1, rows 2 and 3
     - 0.26, 0.34, 0.44
     - 26

A step of 6.9 um moves that distance by 0.10 um, so the old rule held it only
by chance: the thinner south margin moved the bottom row from 428.60 to
421.70 um, from 0.54 to 0.44 um above its track. The columns had also moved
half a met4 pitch against Robinia-XIP 2 (a west margin of 5.06 um is 5.5
pitches of 0.92 um).

Fix
---

The outline may now give the floorplan its own grid for the SRAM top edges
(``outline_top_grid``, which Robinia-XIP 2's outline does not set, so its
floorplan is unchanged). Revision B puts every top edge 0.60 um above a met3
track (period 0.68 um, offset 0.94 um). The west margin is 5.52 um, a whole
number of met4 pitches, and the core is as many sites wide as puts the east
SRAMs on the met4 grid and the binning SRAM half a pitch off it, as in
Robinia-XIP 2. The floorplan check now holds every lane SRAM's data edge to
0.5 to 0.68 um, or at most 0.17 um, above a met3 track. It fails pass 1's
placed design on exactly the four faulty SRAMs, and the negative test of
``make xip2b-check-floorplan-negative`` moves one SRAM 0.30 um down and
sees it fail.

Pass 2
------

The outline frozen again at commit 91dd133:

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Pass 2
   * - Die
     - 3,025.42 x 1,898.56 um, 5,743,941 um2, aspect 1.594
   * - Area left after macros, halos and keep-outs
     - 2,973,673 um2
   * - Placed utilization (limit 50%)
     - 49.8%
   * - Placed setup, whole block
     - +1.711 ns
   * - Placed merge update, worst lane
     - +1.912 ns (fold engine +2.021 ns)
   * - Setup at global route, and after the tree
     - +0.557 ns, +1.025 ns
   * - Overflow at the final global route
     - none
   * - Detailed routing
     - 0 faults
   * - Setup and hold after routing, the flow's estimate
     - +0.641 ns, +0.146 ns

Synthesis to a routed database took 2 min 35 s on 4 threads. The routed
standard cells cover 1,560,922 um2 (taps included), against 1,676,362 um2 in
Robinia-XIP 2 (``make xip2b-area-accounting``).

The routed channels carry at most 56% of their met3 tracks at the most used
cut, against 50% in Robinia-XIP 2:

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18

   * - Channel
     - Height (um)
     - met1 used of offered
     - met3 used of offered
   * - West, above lane 3 (pixel pins)
     - 85.98
     - 84 of 253
     - 57 of 127
   * - West, above lanes 2 and 1
     - 45.86
     - 49 and 47 of 135
     - 38 and 35 of 68
   * - West, above lane 0
     - 48.70
     - 42 of 143
     - 32 of 72
   * - East, above lane 3
     - 45.86
     - 36 of 135
     - 27 of 68
   * - East, above lane 2 (result pins)
     - 85.98
     - 72 of 253
     - 58 of 127
   * - East, above lanes 1 and 0
     - 45.86, 48.70
     - 36 of 135, 35 of 143
     - 28 of 68, 27 of 72

Robinia-XIP 2, rebuilt with the changed floorplan script and synthesis
rules, gave its synthesized and routed netlists and routed DEF byte for byte
as in signoff-8.

.. image:: pictures/xip2b-pass-2.png

.. image:: pictures/xip2b-pass-2-units.png

The second picture colours the routed cells by unit as in run xip2b-area-1.
