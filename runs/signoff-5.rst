Fifth whole sign-off: make -j2 without -k, out of memory
========================================================

To see whether ``make -j2 signoff`` gives the result of ``make -k -j2
signoff`` (run signoff-4), a fresh clone of 7e568b5 (release 1.0.1 with the
model, study and document changes after it) ran ``make -j2 signoff`` with an
empty build folder. It took 51 minutes. The base configuration passed, and
the ECO configuration lost one check to the machine's memory::

    SIGNOFF PASS robinia_xip: 31 passed; not applicable: frozen, levels, faults
    ERROR routing      5 of 6 items passed, 762 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 372 STEP 5285 ;; see .../routing/tile37.log
    SIGNOFF FAIL robinia_xip_eco (not signed off): 31 passed; failed: routing; not applicable: levels, faults

The kernel log names the kill: ``Out of memory: Killed process (openroad.bin)
... anon-rss:14275756kB``. The machine's used memory, sampled every 15
seconds, reached 47.2 GB of 47, where signoff-4 had peaked at 46.1. The
check that died is the router's rule check of the routed ECO layout, which
passed in signoff-3, signoff-4 and release-eco on the same layout. Every
other check of both configurations passed, and so did every own check that
make had started, with the figures of signoff-4 (scan shift after 2,786
shifts, four-state equal, merge update +1.487 ns, SRAM slew 0.116 ns, no
base cell moved by the ECO). Without ``-k``, make started no new target
after the failure, and the band-edge checks ran last as they should and
failed as listed.

The difference between the two runs is memory, not the make rules: two
whole sign-off runs side by side need about all of this machine. Each whole
run now takes a lock (3ff2f8e), so that ``make -j`` runs them one after the
other while synthesis, layout, extraction and the own checks go on beside
them. One run alone peaked near 28 GB in the release runs.
