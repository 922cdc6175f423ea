release-2: the release run of robinia_xip2
==========================================

``make xip2-signoff-run SIGNOFF_FLAGS=--release``, started at fb2588b and
run at cf45dbb (the commits between them add run records only), on the layout
of xip2-pass-2 (the routed DEF of xip2-pass-1), with the cases of run
xip2-mutants-2 and the figures that xip2-signoff-1 recorded in
runs/signoff.csv. The run waited for the lock of the fresh clone's
``make -j2 signoff`` (its own whole runs went one after the other with it)
and then took 47 minutes, 16.1 GB resident at most.

.. image:: pictures/xip2-pass-1.png
   :width: 480

Verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  bench        16 of 16 items passed, 41 s
    PASS  coverage     3 of 3 items passed, 104 s
    PASS  slack        48 of 48 items passed, 587 s
    PASS  lvs          11 of 11 items passed, 1595 s
    PASS  mutants      2 of 2 items passed, 1643 s
      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
      90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2531 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS robinia_xip2: 31 passed; not applicable: frozen, levels, faults

The release bars add the record check, which compares this run's figures
with runs/signoff.csv (band pass 1,989 cycles, workload 516,198 cycles and
the rest, all within their bounds). Slack, hold and every layout figure are
those of xip2-signoff-1: setup +1.074 ns (recovery, func ss), hold +0.044 ns
(shift ff), 0 DRC markers, LVS clean, IR drop 1.78%. The draw on the new
cases catches control mutant 110, which survived in xip2-signoff-1.
