release-3: release runs on the layouts of release 2.3
=====================================================

``signoff run --release`` on the layouts of release 2.3, one configuration
after the other under the runs' lock. Nothing else ran on the machine but
the ECO layout of f323396 (2 minutes, during revision B's run). The
release bars add the ``record`` check, which compares each figure with the
one that the configuration's ``--record`` run wrote to runs/signoff.csv
(signoff-11, and eco-2 for the ECO revision), and the ``rebuilt`` check,
which compares the committed views with those built from the layout. The
pictures are those of the layouts' own runs (xip2b90-route-3 for the grade,
eco-2 for the ECO revision):

.. image:: pictures/xip2b90-route-3.png
   :width: 480

.. image:: pictures/eco-2.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Configuration
     - Make target, commit
     - Time
     - Verdict
   * - ``robinia_xip2b_90``
     - ``make xip2b90-signoff-run SIGNOFF_FLAGS=--release``, 87ae792
     - 71 min
     - SIGNOFF PASS, 31 checks
   * - ``robinia_xip_eco``
     - ``make signoff-eco-run SIGNOFF_FLAGS=--release``, bf1cd65
     - 63 min
     - SIGNOFF PASS, 32 checks
   * - ``robinia_xip2b``
     - ``make xip2b-signoff-run SIGNOFF_FLAGS=--release``, bf1cd65
     - 69 min
     - SIGNOFF PASS, 31 checks

Verdicts::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS robinia_xip2b_90: 31 passed; not applicable: frozen, levels, faults
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS robinia_xip_eco: 32 passed; not applicable: levels, faults
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS robinia_xip2b: 31 passed; not applicable: frozen, levels, faults

Every recorded figure came out the same as in the ``--record`` run: for the
grade setup +0.48554 ns at 11.111 ns, hold +0.078238 ns, power 74.01 mW and
116,124 synthesized cells, for the ECO revision setup +0.56276 ns, hold
+0.052245 ns, power 62.518 mW and 99,776 cells, and for revision B recovery
+0.23592 ns, hold +0.075413 ns, power 63.04 mW and 114,307 cells. The
``rebuilt`` check found every committed view of the three equal to the one
built from the layout (0 entries differ in each timing model). For the ECO revision this is the first
comparison with the views of the eco-2 layout, since its ``--record`` run
read the views before they were committed.

The mutant draws differ from those of the ``--record`` runs. The grade's
and revision B's each caught 26 of 30 and 18 of 20, with survivors 8, 12, 17
and 22 and control 96 and 99 (in signoff-11, 99 was set aside by the check's
rule and redrawn). The ECO revision's caught 26 of 30 and
17 of 20, with survivors 0, 8, 12 and 17 and control 94, 97 (the base's 96
of signoff-11, ``u_ring_node.packet_addressed`` never reset) and 106 (the
``!abort`` term of lane 2's ``stage1_valid`` stuck at 1, run eco-2).

No "Text file busy" came up in any of these runs (the ``tool:`` row, tried
again). The row stays.

Not run: the release runs of ``robinia_xip2`` and of the base. The
derivative's was left out for the time it takes (about 70 minutes). The
base's was left out because the project does not sign the base off while its
band-edge rows are open.
