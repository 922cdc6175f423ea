signoff-9: release 2.1, one make -j2 signoff for the four configurations
========================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of a4208b8
with an empty build folder, alone on the machine. It rebuilt robinia_xip,
robinia_xip_eco, robinia_xip2 and robinia_xip2b to GDS with their views,
ran the four whole sign-offs and every own check, and last the base model's
band-edge checks. This is the release run of record for release 2.1.

It took 3 h 17 min 55 s (``/usr/bin/time -v``: 85,466 s of user time, 732%
of a CPU on average). The largest process reached 16,289,108 kB resident,
and the machine's used memory, sampled every 30 s with ``free -m``, peaked
at 36,405 MiB of 47 GiB, 41 minutes in, while the derivative and
revision B were built side by side. Whole runs and routed extractions
took the one lock, so the four sign-offs ran one after the other, in the
order robinia_xip2, robinia_xip2b, robinia_xip, robinia_xip_eco.

.. image:: pictures/xip2b-pass-2.png
   :width: 480

The layouts are those of earlier runs, byte for byte (below): the picture
is revision B's, from xip2b-pass-1; the base's is final-3.png, the ECO's
eco-3.png and the derivative's xip2-pass-1.png.

Verdicts
--------

::

    SIGNOFF PASS robinia_xip2: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS robinia_xip2b: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS robinia_xip: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS robinia_xip_eco: 30 passed; not applicable: lock, levels, faults, record

The lock check has nothing to compare in a clone outside the working tree
with the locked files, so it is not applicable here; it passed in
release-2 and release-2b. Revision B's check list, as printed (seconds
from the start of its run)::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  bench        16 of 16 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 292 s
    PASS  slack        48 of 48 items passed, 537 s
    PASS  corners      12 of 12 items passed, 549 s
    PASS  gatesim      24 of 24 items passed, 1241 s
    PASS  ir           2 of 2 items passed, 1367 s
    PASS  routing      6 of 6 items passed, 1590 s
    PASS  lvs          11 of 11 items passed, 1687 s
    PASS  mutants      2 of 2 items passed, 1734 s
    PASS  drc          3 of 3 items passed, 2687 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS robinia_xip2b: 29 passed; not applicable: lock, frozen, levels, faults, record

(17 more checks passed and are left out of this excerpt). Figures from
each run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - robinia_xip
     - robinia_xip_eco
     - robinia_xip2
     - robinia_xip2b
   * - Setup or recovery slack, worst (func ss)
     - +1.236 ns
     - +0.822 ns
     - +1.074 ns (recovery)
     - +0.869 ns (recovery)
   * - Hold slack, worst (shift ff)
     - +0.056 ns
     - +0.055 ns
     - +0.044 ns
     - +0.054 ns
   * - Hold slack, func ff
     - +0.109 ns
     - +0.109 ns
     - +0.128 ns
     - +0.100 ns
   * - Mutants, general and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, **17 of 20**
     - 26 of 30, 18 of 20
   * - IR drop, DRC
     - 1.78%, 0
     - 1.78%, 0
     - 1.78%, 0
     - 1.88%, 0
   * - Power (workload run)
     - 62.2 mW
     - 62.2 mW
     - 62.4 mW
     - 62.2 mW
   * - Synthesized cells, die
     - 99,405; 5,431,589 um2
     - 99,759; 5,431,589 um2
     - 131,087; 6,077,474 um2
     - 115,142; 5,743,941 um2

The derivative's control draw caught 17 of 20 here, against 18 of 20 in
signoff-8, xip2-signoff-1 and release-2, with the same mutants drawn.
Control mutant 98, ``u_ring_node.packet_addressed`` never reset, was
proved equivalent and replaced by a caught one in those runs; here its
proof (``mutants/proofs/proof98.log``) ended with an empty log under the
command's CPU limit of 20 s, so it stays a survivor. The same happened to
the ECO's mutant 97 in signoff-4, for the same reason: the proof's time
depends on the machine's load. 17 of 20 is 85%, over the limit of 70%.

Routed DEFs and netlists
------------------------

MD5 sums of the clone's build against the reference runs:

.. list-table::
   :header-rows: 1

   * - File
     - This run
     - Reference
   * - base, synthesized netlist
     - d278a3be...
     - signoff-8, the same
   * - base, routed netlist and DEF
     - 330baeb1..., 81639614...
     - signoff-8, the same
   * - ECO, synthesized netlist
     - 9dcad2d5...
     - signoff-8, the same
   * - ECO, routed netlist and DEF
     - b0cddd35..., f8f195bf...
     - signoff-8, the same
   * - derivative, synthesized netlist
     - 80f4a36b...
     - signoff-8, the same
   * - derivative, routed netlist and DEF
     - d8385362..., 27397e16...
     - signoff-8, the same
   * - revision B, synthesized netlist
     - c0fb78cf...
     - xip2b-signoff-1, the same
   * - revision B, routed netlist and DEF
     - 0c56a2e7..., 8ee29f5a...
     - xip2b-signoff-1, the same

So the three configurations of release 2.0 are byte-identical to signoff-8,
and revision B to xip2b-signoff-1. Each ``[[rebuilt]]`` check passed (7 of
7 items per configuration), so the committed views equal the rebuilt ones.
``--record`` wrote the same figures to runs/signoff.csv, so the file did
not change.

Own checks
----------

Every own check of ``make signoff-checks`` passed, each negative test
failing on its broken input as it must:

* scan shift through all nine chains on the placed and routed netlists
  (3,014 shifts in the derivative and revision B, 2,786 in the base
  revisions), the tied-chain negative test failing one chain of nine, and
  the four-state reset check;
* the floorplan checks of the base, the derivative and revision B, with
  their negative tests (pin south, swapped bits, larger die, moved SRAM,
  SRAM off the met3 grid) and revision B's outline and pins derived again;
* the routed merge update: +1.487 ns (base, lane 1), +1.655 ns and fold
  engine +1.886 ns (derivative), +1.675 ns and fold engine +1.675 ns
  (revision B, lane 3); the SRAM input slews at most 0.116, 0.117 and
  0.114 ns against 0.30 ns;
* the read-back of the views of all four configurations;
* the ECO check (0 of 154,521 base cells moved, 114 new cells) and the
  ECO's equivalence proofs, and the equivalence proofs of the derivative
  and of revision B;
* the merge table's unit bench (87 passed, 0 failed) on the derivative and
  on revision B, revision B's merge table proved against the released one
  with its negative test, and the derivative's band-edge checks under both
  settings of ``SPLIT`` bit 8 (0 of 208 directed offsets and 0 of 1,000
  random shapes wrong; the negative test 78 of 208 wrong).

The base model's band-edge checks then failed as listed in signoff/pending
and nothing else: 22 of 208 directed offsets, 21 of 32 compartment-edge
offsets, and 15 offsets of five random shapes (82, 461, 699, 738, 885).
``make`` therefore ends with exit status 2, as it must while those rows
stand.

No "Text file busy" came up in any of the four whole runs (the ``tool:``
row of the pending list, tried again here).

Not run
-------

``.ci/run`` did not run beside this run. The release runs of the
derivative (release-2) and revision B (release-2b) were not repeated here;
``--record`` runs do not compare the record.
