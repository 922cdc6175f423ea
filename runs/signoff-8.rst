signoff-8: release 2.0, one make -j2 signoff for the three configurations
=========================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of fb2588b with
an empty build folder. It rebuilt robinia_xip, robinia_xip_eco and
robinia_xip2 to GDS with their views, ran the three whole sign-offs and every
own check, and last the base model's band-edge checks. This is the release
run of record for release 2.0.

It took 3 h 28 min 42 s. The whole runs and the routed extractions took one
lock, and the release run of robinia_xip2 (release-2), started in the main
checkout, was made to wait for the same lock, so its 47 minutes fall inside
this time too. CI ran beside the first 20 minutes. The largest process
reached 15.9 GB resident, and the machine's used memory, sampled every 30 s,
peaked at 37.0 GB of 47 (with the release run's build and CI beside it).

.. image:: pictures/final-3.png
   :width: 480

The base layout is the one of final-3; the derivative's is xip2-pass-1.png.

Verdicts
--------

::

    SIGNOFF PASS robinia_xip2: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS robinia_xip: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS robinia_xip_eco: 30 passed; not applicable: lock, levels, faults, record

The lock check had nothing to compare in a clone outside the project's
working tree (no locked copy beside it), so it is not applicable here; it
passed in xip2-signoff-1 and release-2.

.. list-table::
   :header-rows: 1

   * - Figure
     - robinia_xip
     - robinia_xip_eco
     - robinia_xip2
   * - Setup slack, worst (ss)
     - +1.236 ns
     - +0.822 ns
     - +1.074 ns (recovery)
   * - Hold slack, worst (shift ff)
     - +0.056 ns
     - +0.055 ns
     - +0.044 ns
   * - Mutants, general and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - IR drop, DRC
     - 1.78%, 0
     - 1.78%, 0
     - 1.78%, 0

Routed DEFs, netlists and records
---------------------------------

The routed DEFs of robinia_xip (MD5 81639614...) and robinia_xip_eco
(f8f195bf...), the base's synthesized netlist, the ECO's synthesized
netlist and both routed netlists are byte-identical to those of signoff-7,
whose DEFs were identical to signoff-6's (release 1.0.1). The derivative's
routed DEF is that of xip2-pass-1 (27397e16...). ``--record`` wrote the
same figures to runs/signoff.csv, so the file did not change.

Own checks
----------

Every own check of ``make signoff-checks`` passed, each negative test
failing on its broken input as it must:

* scan shift through all nine chains on the placed and routed netlists
  (2,786 shifts in the base revisions, 3,014 in the derivative) and the
  four-state reset check on RTL, synthesized and routed netlists;
* the floorplan checks (utilization, keep-outs, pin sides and places, SRAM
  places, layers, chains) of the base and of the derivative, with its new
  negative test on a moved SRAM;
* the rule-flop check, the SRAM clock-pin check (nine SRAM clock pins within
  0.5 ns of the register mean at every corner);
* the routed merge update (+1.487 ns in the base, lane 1, merge decision
  included; +1.655 ns in the derivative, fold engine +1.886 ns) and the SRAM
  input slews (0.116 ns and 0.117 ns against 0.30 ns);
* the read-back of the views of all three configurations;
* the ECO check (0 of 154,521 base cells moved, 114 new cells) and the ECO's
  equivalence proofs, and both equivalence proofs of the derivative;
* the merge table's unit bench (87 passed, 0 failed) and the derivative's
  band-edge checks under both settings of ``SPLIT`` bit 8 (0 of 208 directed
  offsets and 0 of 1,000 random shapes wrong).

The base model's band-edge checks then failed as listed in signoff/pending
and nothing else: 22 of 208 directed offsets, 21 of 32 compartment-edge
offsets, and 15 offsets of five random shapes (82, 461, 699, 738, 885).
``make`` therefore ends with an error, as it must while those rows stand.

No "Text file busy" came up in any of the four whole runs.
