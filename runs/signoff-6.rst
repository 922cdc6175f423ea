Sixth whole sign-off: make -j2 with the sign-off lock
=====================================================

A fresh clone of 3ff2f8e, where each whole sign-off run takes a lock, ran
``make -j2 signoff`` (no ``-k``) with an empty build folder. The two runs
went one after the other, the ECO's waiting on the lock while the base ran,
and both passed. make failed only the two band-edge checks of the pending
list::

    SIGNOFF PASS robinia_xip: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS robinia_xip_eco: 32 passed; not applicable: levels, faults
    make[1]: *** [Makefile:141: check-band-edges] Error 1
    make[1]: *** [Makefile:148: check-band-edges-random] Error 1

It took 99 minutes (1:38:59), against 74 for signoff-4 with the runs side by
side, and the machine's used memory peaked at 37.4 GB of 47, against 46.1
and 47.2 GB in signoff-4 and signoff-5. The figures are those of signoff-4:
setup +1.236 and +0.822 ns, hold +0.056 and +0.055 ns, scan shift through
nine chains after 2,786 shifts, merge update +1.487 ns. Both configurations
caught 26 of 30 and 18 of 20 mutants; the ECO's control mutant 97 was again
proved equivalent, as in signoff-3, with only one run on the machine. The
record check passed on both (21 of 21), since this run did not rewrite
``runs/signoff.csv``.

With signoff-4 (``make -k -j2``), this run (``make -j2``) gives the same
result. ``make signoff`` without ``-j`` runs the same targets one at a time
and was not run.
