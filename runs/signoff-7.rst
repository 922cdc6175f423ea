signoff-7: the base and the ECO revision after the derivative landed
====================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the main
line with an empty build folder, to show that robinia_xip and
robinia_xip_eco are as released now that the shared scripts take the
derivative's top and outline from variables.

Attempts
--------

1. At a22f5f7 (14 minutes): the flow rebuilt both revisions, and the ECO's
   negative equivalence test failed. The checker did find the expected
   difference (exit 1, the four lanes' ``item_merge`` registers), but that
   run printed no ``diagnosis: suspect:`` lines, which the test grepped for,
   while signoff-6 with the same checker version printed five. The test now
   requires the four lanes' merge decisions among the differing points and
   no other point (3d6e920). It passes on the logs of signoff-6 and of this
   attempt and fails on a copy with one point changed.
2. At 3d6e920 (1 h 32 min, 15.5 GB resident at most): **SIGNOFF PASS** for
   ``robinia_xip_eco``, 30 checks. ``robinia_xip`` gave SIGNOFF FAIL with 28
   checks passing, because its mutant check could not start its bench::

       ERROR mutants      0 of 1 items passed, 150 s
               error run: the bench did not start: prlimit: failed to execute
               .../signoff/robinia_xip/mutants/bench0/test=resets.sh: Text file busy

   The error is the operating system's refusal to run a script that some
   process still holds open for writing. The sign-off had just written it,
   while the routed extraction's own ``signoff run --only parasitics`` ran
   beside it under ``make -j2``. A mutant-only run of the same build
   (``--only lock,design,bench,mutants``) then passed: 26 of 30 general
   mutants caught (86.7%) and 18 of 20 control, as in signoff-6.
3. The base's whole sign-off again, alone (``make signoff-run
   SIGNOFF_FLAGS=--record``), then the project's own checks and the
   band-edge checks: **SIGNOFF PASS** for ``robinia_xip``, 29 checks
   (47 minutes), every own check passing (routed merge slack, SRAM slews,
   routed-netlist scan shift and four-state, views read back, the ECO's
   cones, check and equivalence with their negative tests, rule flops,
   clock tree, the ECO's netlist checks), and only the two band-edge checks
   failing, as listed.

Results
-------

* The routed DEFs of both revisions and the base's synthesized netlist are
  byte-identical to those of signoff-6 (release 1.0.1).
* The model's band-edge checks fail as listed in signoff/pending: 22 of 208
  directed offsets and 21 of 32 compartment-edge offsets (43 counts), and
  15 offsets of five random shapes.
* runs/signoff.csv was rewritten by ``--record`` with the same figures for
  both revisions (no change in git).

So both revisions pass the sign-off command from a clean build as released,
but not in one ``make signoff`` run: attempt 2's base run lost its mutant
check to the error above and attempt 3 ran the base alone. What was not run:
``make signoff`` without ``-j``, and a second whole ``make -j2 signoff``.
