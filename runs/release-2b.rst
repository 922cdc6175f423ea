release-2b: the release run of robinia_xip2b
============================================

``make xip2b-signoff-run SIGNOFF_FLAGS=--release`` at 0fb323f (views
committed and compared under ``[[rebuilt]]``), on the layout of
xip2b-signoff-1, with the figures that xip2b-signoff-1 recorded in
runs/signoff.csv. It ran alone and took 46 minutes, 14.9 GB resident at
most.

.. image:: pictures/xip2b-pass-2.png
   :width: 480

Verdict::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 363 s
    PASS  slack        48 of 48 items passed, 716 s
    PASS  gatesim      24 of 24 items passed, 1152 s
    PASS  lvs          11 of 11 items passed, 1674 s
    PASS  mutants      2 of 2 items passed, 1692 s
    PASS  drc          3 of 3 items passed, 2731 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS robinia_xip2b: 31 passed; not applicable: frozen, levels, faults

The release bars add the record check, which compares this run's figures
with those of xip2b-signoff-1, and the rebuilt check, which finds the seven
committed views under ``views/robinia_xip2b`` equal to the ones built from
the layout. Slack, hold and every layout figure are those of
xip2b-signoff-1: recovery +0.869 ns and setup +1.364 ns at func ss, hold
+0.054 ns at shift ff, no DRC marker, LVS clean, IR drop 1.88%, and the die
5,743,941 um2 against at most 5,755,000.

Mutants
-------

The draw on revision B caught 26 of 30 general mutants (2 more proved
equivalent) and 18 of 20 control mutants (2 more proved equivalent), the
same counts as in xip2b-signoff-1. The survivors are the same changes as
Robinia-XIP 2's survivors of run xip2-mutants-2, drawn here under other
numbers:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Survivor here
     - Change
     - The same as in Robinia-XIP 2
   * - 8
     - lane 3's ``stage1_last_row`` loads on the inverted bin valid
     - 8
   * - 12
     - lane 1's ``counts`` without reset
     - 12
   * - 17
     - lane 0's sum gate on the inverted clock
     - 17
   * - 22
     - lane 2's ``best_found`` on the inverted condition
     - 21
   * - 96
     - the verdict's clock enable without ``result_done``
     - 95
   * - 105
     - lane 2's ``stage1_valid`` with ``abort`` held off
     - 104

Revision B leaves the fold engine's best-contact registers and every other
logic behind these six as they were, so the written reasons of
xip2-mutants-2 carry over. As there, they are argued and not proved, and
no bench was added for them here, since the changes reach no port.

The sign-off command's script race (the ``tool:`` row of the pending list)
did not come up in this run or in xip2b-signoff-1, whose mutant check ran
beside a CI run.
