release-2b90: the release run of robinia_xip2b_90
=================================================

``make xip2b90-signoff-run SIGNOFF_FLAGS=--release`` at 58ac349 (views
committed and compared under ``[[rebuilt]]``), on the layout of
xip2b90-signoff-1, with the figures that xip2b90-signoff-1 recorded in
runs/signoff.csv. It ran alone and took 39 min 51 s, 15.5 GB resident at
most.

.. image:: pictures/xip2b90-route-2.png
   :width: 480

Verdict::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  slack        48 of 48 items passed, 474 s
    PASS  gatesim      24 of 24 items passed, 1051 s
    PASS  lvs          11 of 11 items passed, 1446 s
    PASS  mutants      2 of 2 items passed, 1582 s
    PASS  drc          3 of 3 items passed, 2361 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS robinia_xip2b_90: 31 passed; not applicable: frozen, levels, faults

The release bars add the record check, which compared this run's 18
figures with those of xip2b90-signoff-1 (each the same: setup +0.33605 ns,
hold +0.092633 ns, power 73.841 mW, 116,040 cells), and the rebuilt check,
which finds the seven committed views equal to those built from this
layout. The mutant draw caught 26 of 30 and 18 of 20 again, with the same
survivors as revision B. The fresh-clone run of release 2.2 over the five
configurations is still to be made.
