mutant-proofs-3: the survivors' proofs on the pack-close RTL
===========================================================

``make mutant-proofs mutant-proofs-negative mutant-proofs-sanity`` at
commit 7873b13, whose RTL is that of the pack-close mend (a29642a, run
pack-close-1), at nice 15 beside the whole runs of signoff-11. Every target
passed (exit status 0):

::

    m96: scorr-dprove on 96, proved, 210 s, model 86275 cells
    g12: pdr on RTL, proved, 93 s, model 477 cells
    m12: scorr-dprove on 12, proved, 834 s, model 89536 cells
    g8: pdr on RTL, proved, 16 s, model 5496 cells
    m8: k-induction on 8, proved, 146 s, model 44946 cells
    m96-negative: scorr-dprove on 102, failed, 65 s, model 86282 cells
    g12-negative: pdr on result-valid-set, failed, 25 s, model 489 cells
    m12-negative: scorr-dprove on count-clear, failed, 60 s, model 89376 cells
    g8-negative: pdr on last-row-flip, failed, 80 s, model 5540 cells
    m8-negative: bmc on last-row-stage2, failed, 7 s, model 37764 cells
    g22-negative: pdr on fold-free-all, failed, 259 s, model 22079 cells
    m22-negative: bmc on fold-keeps-region, failed, 86 s, model 43382 cells
    m96-none: scorr-dprove on none, proved, 7 s, model 86291 cells
    m8-none: scorr-dprove on none, proved, 9 s, model 37763 cells

So the three survivors proved in mutant-proofs-1 (8, 12 and 96 in the 2B-90
draw's numbering of release 2.2) are proved equivalent at the ports of the
new RTL too, with their assumptions proved as guarantees (g8, g12), and
each harness still reports the change that it must. The harness of g8
takes the intake and the binning, and the intake is one of the units that
the mend changed. ``make mutant-proofs-assumed`` (mutant 22 at 4 entries) was not run
again.

The draw's numbers move with the RTL. In signoff-11 the derivative's draw
left survivors 8, 12, 17 and 21 and control survivors 95 and 111, the same
six changes as 8, 12, 17, 21, 95 and 104 of xip2-mutants-2: 111 is the
``!abort`` input of the AND that loads lane 2's ``stage1_valid``, which now
reads ``start || (engaged && !pack_done_seen)`` beside it. Its written
reason still holds with the new rule: a bin that comes with ``abort`` belongs
to the pack being aborted, since ``abort`` needs ``engaged`` and no
``pack_done`` yet, and every later step of that reason is unchanged. It was
not proved here.
