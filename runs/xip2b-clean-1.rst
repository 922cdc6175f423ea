xip2b-clean-1: revision B rebuilt from a fresh clone
====================================================

``make -j2 xip2b-signoff xip2b-unit-bench xip2b-merge-equivalence
xip2b-merge-equivalence-negative`` in a fresh clone of ff1d5ad, with an
empty build folder, alone on the machine. It took 1 h 18 min, 14.7 GB
resident at most (33.8 GB used on the machine at most), and ended with exit
status 0.

The clone's synthesized netlist, routed netlist and routed DEF are byte
for byte those of xip2b-signoff-1, and its whole sign-off run gave::

    PASS  rebuilt      7 of 7 items passed, 0 s
    ...
    PASS  mutants      2 of 2 items passed, 1871 s
    SIGNOFF PASS robinia_xip2b: 30 passed; not applicable: lock, frozen, levels, faults

The lock check has nothing to compare outside the working tree with the
locked files. Every own check of the revision passed on the clone's layout:
scan shift through the 9 chains (3,014 shifts) and the four-state check on
the routed netlist, the floorplan check with its five negative tests, the
outline derived again, the SRAM input slews (0.114 ns), the routed merge
update and fold engines (+1.675 ns at worst, lane 3), the views read back,
both equivalence proofs of the block, the merge table's unit bench (87
passed, 0 failed) and its two proofs against the released table, and their
negative tests.

This is not the fresh-clone run of release 2.1, which runs ``make -j2
signoff`` over all four configurations and has not been made yet.
