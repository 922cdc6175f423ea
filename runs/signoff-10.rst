signoff-10: release 2.2, one make -j2 signoff for the five configurations
=========================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 64b988a
with an empty build folder. It rebuilt robinia_xip, robinia_xip_eco,
robinia_xip2, robinia_xip2b and robinia_xip2b_90 to GDS with their views,
ran the five whole sign-offs and every own check, and last the base model's
band-edge checks. This is the release run of record for release 2.2.

It took 5 h 8 min 48 s (``/usr/bin/time -v``: 130,151 s of user time, 714% of a CPU on
average). The largest process reached 16,848,036 kB resident, and the
machine's used memory, sampled every 30 s with ``free -m``, peaked at
37,079 MiB of 47 GiB, 49 minutes in, while the derivative and revision B were built and
signed off side by side. Whole runs and routed extractions took the one
lock, so the five sign-offs ran one after the other, in the order
robinia_xip2, robinia_xip2b, robinia_xip2b_90, robinia_xip,
robinia_xip_eco. The machine was not otherwise idle: the formal proofs of
run mutant-proofs-1 and the work after it ran beside this run at nice 19,
one or two processes at a time and about 1 GB, from its start to its end.

.. image:: pictures/xip2b90-route-2.png
   :width: 480

The layouts are those of earlier runs, byte for byte (below): the picture
is the 90 MHz grade's, from xip2b90-route-2; the base's is final-3.png,
the ECO's eco-3.png, the derivative's xip2-pass-1.png and revision B's
xip2b-pass-2.png.

Verdicts
--------

::

    SIGNOFF PASS robinia_xip2: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS robinia_xip2b: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS robinia_xip2b_90: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS robinia_xip: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS robinia_xip_eco: 30 passed; not applicable: lock, levels, faults, record

The lock check has nothing to compare in a clone outside the working tree
with the locked files, so it is not applicable here; it passed in
xip2b90-signoff-1 and release-2b90. The 90 MHz grade's check list, as
printed (seconds from the start of its run)::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  bench        16 of 16 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 383 s
    PASS  slack        48 of 48 items passed, 621 s
    PASS  clocks       16 of 16 items passed, 1024 s
    PASS  power        4 of 4 items passed, 1556 s
    PASS  gatesim      24 of 24 items passed, 1585 s
    PASS  ir           2 of 2 items passed, 1742 s
    PASS  lvs          11 of 11 items passed, 1976 s
    PASS  mutants      2 of 2 items passed, 2048 s
    PASS  drc          3 of 3 items passed, 3145 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS robinia_xip2b_90: 29 passed; not applicable: lock, frozen, levels, faults, record

(17 more checks passed and are left out of this excerpt). Figures from
each run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - robinia_xip
     - robinia_xip_eco
     - robinia_xip2
     - robinia_xip2b
     - robinia_xip2b_90
   * - Setup or recovery slack, worst (func ss)
     - +1.236 ns
     - +0.822 ns
     - +1.074 ns (recovery)
     - +0.869 ns (recovery)
     - +0.336 ns at 11.111 ns, recovery +1.087 ns
   * - Hold slack, worst (shift ff)
     - +0.056 ns
     - +0.055 ns
     - +0.044 ns
     - +0.054 ns
     - +0.093 ns
   * - Hold slack, func ff
     - +0.109 ns
     - +0.109 ns
     - +0.128 ns
     - +0.100 ns
     - +0.104 ns
   * - Mutants, general and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - IR drop, DRC
     - 1.78%, 0
     - 1.78%, 0
     - 1.78%, 0
     - 1.88%, 0
     - 2.25%, 0
   * - Power (workload run)
     - 62.2 mW
     - 62.2 mW
     - 62.4 mW
     - 62.2 mW
     - 73.84 mW
   * - Synthesized cells, die
     - 99,405; 5,431,589 um2
     - 99,759; 5,431,589 um2
     - 131,087; 6,077,474 um2
     - 115,142; 5,743,941 um2
     - 116,040; 5,743,941 um2

Every figure that ``--record`` wrote equals that of signoff-9 (the four
released configurations) or xip2b90-signoff-1 (the grade), so
runs/signoff.csv did not change.

No mutant proof ran out of its time in a way that moved a figure. The
derivative's control draw caught 18 of 20, with control mutant 98
(``u_ring_node.packet_addressed`` never reset) proved equivalent and replaced
by a caught one, as in signoff-8 and release-2; in signoff-9 that proof had
ended under the command's CPU limit and the draw read 17 of 20. The
mutant figures are not among those that ``--record`` keeps. The grade's six
survivors are those of xip2b90-signoff-1 (mutants.csv compared), and three
of them are now proved equivalent at the ports by ``make mutant-proofs``
(run mutant-proofs-1), which this run did not include.

Routed DEFs and netlists
------------------------

MD5 sums of the clone's build against the reference runs, checked with
``md5sum -c`` against the sums of signoff-9 (base, ECO, derivative and
revision B) and of xip2b90-signoff-1::

    synth/robinia_xip.v: OK              xip2/synth/robinia_xip2.v: OK
    pnr/final.v: OK                      xip2/pnr/final.v: OK
    pnr/final.def: OK                    xip2/pnr/final.def: OK
    eco/synth/robinia_xip.v: OK          xip2b/synth/robinia_xip2b.v: OK
    eco/pnr/final.v: OK                  xip2b/pnr/final.v: OK
    eco/pnr/final.def: OK                xip2b/pnr/final.def: OK
    xip2b_90/synth/robinia_xip2b_90.v: OK
    xip2b_90/pnr/final.v: OK
    xip2b_90/pnr/final.def: OK

So the four configurations of release 2.1 are byte-identical to signoff-9,
and the grade to xip2b90-signoff-1. Each ``[[rebuilt]]`` check passed (7 of 7
items per configuration), so the committed views equal the rebuilt ones.

Own checks
----------

Every own check of ``make signoff-checks`` passed, each negative test
failing on its broken input as it must:

* scan shift through all nine chains on the placed and routed netlists
  (3,014 shifts in the derivative, revision B and the grade, 2,786 in the
  base revisions), the tied-chain negative test failing one chain of nine,
  and the four-state reset check;
* the floorplan checks of the base, the derivative, revision B and the
  grade, with their negative tests (pin south, swapped bits, larger die,
  moved SRAM, SRAM off the met3 grid), revision B's outline and pins derived
  again, and the grade's utilization at 49.8% of 2,973,673 um2;
* the routed merge update: +1.487 ns (base, lane 1), +1.655 ns and fold
  engine +1.886 ns (derivative), +1.675 ns (revision B, lane 3's fold
  engine) and +0.819 ns (the grade, lane 0's fold engine); the grade's
  placed merge tables at +0.824 ns at worst against the 0.6 ns reserve,
  and its worst SRAM half-cycle capture at +2.430 ns; the SRAM input slews
  at most 0.116, 0.117, 0.114 and 0.099 ns against 0.30 ns;
* the grade's RTL and SDC held to revision B's, each with its negative test;
* the read-back of the views of all five configurations;
* the ECO check (0 of 154,521 base cells moved, 114 new cells) and the
  ECO's equivalence proofs, and the equivalence proofs of the derivative,
  revision B and the grade;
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

No "Text file busy" came up in any of the five whole runs (the ``tool:``
row of the pending list, tried again here). The row stays, since a race
that did not come up is not shown to be gone.

Not run
-------

``.ci/run`` did not run beside this run. The release runs of the
derivative (release-2), revision B (release-2b) and the grade
(release-2b90) were not repeated here; ``--record`` runs do not compare the
record.
