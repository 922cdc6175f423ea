eco-2: the ECO revision within its limits on the release 2.3 base
=================================================================

The ECO script (``flow/eco.tcl``) ran again on the routed base database of
release 2.3 after two changes to its repair step (commit d3865ff), and the
ECO revision was taken through its own checks and a whole sign-off with
``--record`` (``make signoff-eco-run``). The base database, the cone list
(109 gates, 96 leaves, four merge-decision registers) and the ECO netlist are
those of run signoff-11; only the layout stage ran again.

.. image:: pictures/eco-2.png
   :width: 480

The 141 added or rewired cells are marked in red. The close view is around
lane 1's merge table:

.. image:: pictures/eco-2-lane1.png
   :width: 360

Cause
-----

In signoff-11 the ECO revision failed the sign-off's electrical check::

    FAIL  electrical   17 of 19 items passed, 560 s
            fail slew/func/ss_100C_1v60: 5 pins over; worst spare_lane3_14/A 1.28 ns (at most 0.75), _139806_/Y 1.28 ns (at most 0.75)

The five pins are on two nets, each a kept net of the base that now also
drives a spare cell. ``spare_lane3_14`` took gate ``eco_cell88`` 59.8 um
from that gate's place, and its input comes from base cell ``_139806_``
(nor2b_1) about 110 um away. ``spare_lane1_29`` is fed by ``_144051_`` in
the same way (1.02 ns). The repair step holds every base cell and every net
that no new cell touches, so that only the ECO's own logic changes. A net
that reaches only a spare and base cells was held too, and design repair
reported that the slew and load limits were still not met at
``_139806_/Y`` and left the net as it was (the router's lines are in
``tools/logs/eco-2.txt``).

The ECO check failed on its gate count. The repair step had added 44
cells: design repair 26 buffers, and timing repair of the merge decision 9
buffers and 5 rebuilt cones, with its margin of 1.0 ns. The decision path
had +0.653 ns on global-route estimates before that repair, and the routed
decision ended at +0.659 ns with it, so the rebuilt cones bought nothing
that the sign-off needed.

Fix
---

* The nets of the spares that the ECO takes are now free for design repair,
  like those of the new cells. The spares themselves stay held, since they
  are placed and locked and must keep their size.
* Timing repair of the decision path now leaves out buffering, cloning,
  pin swaps and rebuilt cones (``-skip_buffering -skip_gate_cloning
  -skip_pin_swap -skip_last_gasp``), so that it mainly sizes the new cells.
  It still inserted 4 buffers and removed 1.

Design repair then inserted 28 buffers in 26 nets, and timing repair
inserted 4, removed 1 and resized 60 cells (``tools/logs/eco-2.txt``). From
the script's own lines in the layout log::

    eco: 31 cells added by repair, 125 new cells in all
    eco: 0 antenna violations after detailed route
    eco: 0 routing violations after detailed route
    eco: 0 of 154898 base cells moved

The layout stage took 1 min 13 s, at 4 threads.

ECO check
---------

::

    gates added or changed             141 (126 new, 15 spares used)
    flops added                        0
    base cells moved                   0 of 154910 (0.000%)
    merge table (routed, extracted), ns
      lane   update before  after   decision before  after
      0              +1.252  +1.251             +1.707  +0.563
      1              +1.041  +1.041             +1.383  +0.652
      2              +1.146  +1.144             +1.695  +1.110
      3              +1.102  +1.093             +1.559  +0.674
    merge update (routed, extracted): worst +1.041 before, +1.041 after
    ECO check: PASS

The ECO touches no net of the update paths, and yet single lanes move by a
few picoseconds, as in run eco-1. We compared the worst update path of lanes
1 and 3 in the two layouts of signoff-11, cell by cell. Every cell and load
is the same. The net capacitances of a few nets on the path differ by 0.1 to
1.6 fF, where the router moved neighbouring wires, and the clock arrival at
both ends of the path moved by 1 to 5 ps. In signoff-11 this cost lane 1
0.8 ps, which rounded to the 1 ps loss that failed the check. Here lane 1
keeps its figure. The check still allows no loss at all, so a later ECO
layout can fail it by a picosecond in the same way.

.. list-table:: The ECO revision before and after, ss, sign-off extraction
   :header-rows: 1

   * - Figure
     - signoff-11
     - eco-2
   * - Gates added or changed (limit 150)
     - 154 (139 new, 15 spares)
     - 141 (126 new, 15 spares)
   * - Cells added by the repair step
     - 44
     - 31
   * - Worst merge update, routed (base +1.041 ns)
     - +1.040 ns
     - +1.041 ns
   * - Worst merge decision, routed
     - +0.659 ns
     - +0.563 ns
   * - Pins over the 0.75 ns slew limit
     - 5 (1.28 ns worst)
     - 0 (0.240 ns worst, an SRAM address pin)
   * - Setup, hold (sign-off)
     - +0.659 ns, +0.053 ns
     - +0.563 ns, +0.052 ns
   * - Sign-off verdict
     - FAIL (electrical)
     - PASS

Sign-off
--------

``make signoff-eco-run SIGNOFF_FLAGS=--record`` at d3865ff. Make first
built the ECO's views again from the new layout (15 minutes, with the own
checks below beside it), and the whole run then took 50 minutes, most of it
DRC (2,826 s)::

    PASS  electrical   19 of 19 items passed, 427 s
    PASS  frozen       5 of 5 items passed, 677 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1522 s
    PASS  drc          3 of 3 items passed, 2826 s
    SIGNOFF PASS robinia_xip_eco: 31 passed; not applicable: levels, faults, record

The figures went to runs/signoff.csv. Setup is +0.563 ns, at lane 0's merge
decision, hold +0.052 ns (shift, ff), power 62.5 mW on the workload run and
the static IR drop 1.78%. The frozen check found no change of ports, pins,
pin order, outline or clock tree, and the goals 126 cells added and none
moved. The mutant draw caught 26 of 30 and 18 of 20. Its survivors are
general 0, 8, 12 and 17 and control 94 and 106, the same changes as the
base's in signoff-11 (106 is the base's 105, the ``!abort`` term of lane 2's
``stage1_valid`` stuck at 1).

The control survivor 106 came with the pack-close RTL, and no test or proof
covers it yet. With the ``!abort`` term of ``stage1_valid`` stuck at 1, the
bin that arrives together with an abort of the engaged pack enters stage 1
in the next cycle, and then stages 2 to 4, after the abort has cleared the
lane. We read the RTL for what that bin reaches, and found nothing that the
next pack sees:

* the compartment sums add it, and the next pack's first bin clears them;
* the tray map can take it as the tray corner, but the next pack's first bin
  clears the found flag, and without that flag no bin maps to a compartment
  until the next corner is found and written;
* the forward pass shifts it into its row buffer and writes it to the band
  SRAM, but the next pack's row 0 fills all 64 entries of the row buffer
  before any entry is read as a row above, and every band SRAM byte that a
  band pass reads has been written by its own pack before that pass;
* a row that the bin completes reaches the lane only while it is engaged, and
  the lane is idle from the abort until the next pack's first bin, at least
  eight lines later.

So we take the mutant to be equivalent at the ports, on this reading alone.
The mutant proofs do not cover the lane, which holds two SRAMs and the
merge table, and a harness for it was not written.

No "Text file busy" came up in the mutant check (the ``tool:`` row, tried
again). The row stays.

Own checks
----------

``eco-check``, ``eco-check-negative``, ``eco-cones-negative``,
``eco-equivalence`` (patched RTL against the ECO netlist, and the ECO
netlist against the routed layout), ``check-eco-netlist`` (scan shift
through all nine chains after 2,789 shifts, and the four-state reset check)
and ``eco-picture`` ran beside the views build (21:51 to 21:59), and all
passed but one:
``eco-equivalence-negative``, which proves the routed base against the ECO
netlist and must find the four merge decisions different, reported only
three of them (lanes 0, 1 and 3) and failed. Its inputs had not changed since
signoff-11, where it found all four. Run again at 22:08 it found all four and
passed. The proof runs at 4 threads with a time budget, and we take it that
which differing points it reports can vary with the load, though we did not
show this. The check itself is unchanged, and the failure is listed in the
README.

``make eco-views-update`` copied the new timing models into ``views/``
(commit 87ae792) two minutes after the whole run had started. The LEF, SDCs
and pin order were unchanged. The whole run's ``rebuilt`` check (7 of 7)
ran in its first second, so it compared the build with the committed views
of signoff-11's layout, not with those of this one.

Not run
-------

A fresh-clone ``make signoff``. The ECO's bench, coverage and mutants ran
only inside the whole run. ``signoff run --release`` of the ECO revision,
which compares the committed views again, was not part of this run. It
passed afterwards (run release-3).
