Release runs of release 1.0
===========================

After run signoff-3 (runs/signoff-3.rst) both configurations were judged
with ``signoff run --release``, which passes only when no check is open and
compares every figure with ``runs/signoff.csv``. Both ran on the signoff-3
build of a clean checkout at 93a15d5, which differs from release 1.0
(b0acbcc) only in the README, the run records and the pictures, so the
build was not redone. Each configuration ran alone on the machine, one
after the other, without ``SDC_TEST_PINS`` in the environment (as
``make signoff`` runs them)::

    env -u SDC_TEST_PINS signoff run signoff/robinia_xip.toml --release --out build/signoff/release-base
    env -u SDC_TEST_PINS signoff run signoff/robinia_xip_eco.toml --release --out build/signoff/release-eco

The first attempt at these runs, beside CI and beside each other, ran out of
memory: the base run's routing check was killed (exit -9) and the ECO run
stopped with no verdict. Alone, the base run peaked at about 28 GB of the
machine's 47 GB. It took 31 minutes and the ECO run 47 minutes.

Base revision, release-base
---------------------------

::

    PASS  lock, rebuilt, design, size, bench, grid, structure, antenna,
          crossings, placement, coverage, equiv, macros, parasitics,
          electrical, slack, corners, rtl, exceptions, constrained, clocks,
          sdc, power, routing, gatesim, ir, mutants, lvs, drc, goals, record
    PASS  slack        48 of 48 items passed, 256 s
          setup/func/ss_100C_1v60: 1.2357 ns, pix_tuser[3] to u_intake.error_sequence[30]
          hold/shift/ff_n40C_1v95: 0.055724 ns, u_ring_node.access_request to u_regs.u_request_sync.first_stage
    PASS  routing      6 of 6 items passed, 699 s
          0 of 121012 signal nets open, 0 violations, 0 shorts, 0 nets above met4
    PASS  mutants      2 of 2 items passed, 1016 s
          all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
          control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
    PASS  lvs          11 of 11 items passed, 1050 s
          top/robinia_xip: compared 315612 instances, 121396 nets and 116 ports
    PASS  drc          3 of 3 items passed, 1841 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS robinia_xip: 31 passed; not applicable: frozen, levels, faults

ECO revision, release-eco
-------------------------

::

    PASS  lock, rebuilt, design, size, bench, grid, structure, antenna,
          crossings, placement, macros, coverage, equiv, parasitics,
          electrical, slack, corners, frozen, rtl, exceptions, constrained,
          clocks, sdc, gatesim, power, routing, ir, mutants, lvs, drc, goals,
          record
    PASS  slack        setup/func/ss_100C_1v60: 0.82223 ns,
          u_lane2.u_merge_table.operand_b[2] to u_lane2.u_merge_table.item_merge
          hold/shift/ff_n40C_1v95: 0.055339 ns, as in the base
    PASS  frozen       5 of 5 items passed: ports, pins, pin_order, outline,
          clock_tree, 0 changes each
    PASS  goals        7 of 7 items passed
          cells_added: 114 (at most 150); moved_pct: 0 (at most 1)
    PASS  mutants      all: 26 of 30 caught; control: 18 of 20 caught
    PASS  lvs          top/robinia_xip: compared 315668 instances, 121494 nets and 116 ports
    PASS  drc          3 of 3 items passed, 2823 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS robinia_xip_eco: 32 passed; not applicable: levels, faults

The layouts are those of signoff-3, so its pictures stand for these runs:
the base (``pictures/final-3.png``) and the ECO with its changed cells boxed
in red (``pictures/eco-3.png``, ``pictures/eco-3-lane1.png``).

.. image:: pictures/final-3.png
   :width: 480

.. image:: pictures/eco-3.png
   :width: 480

Not run or open
---------------

The release runs judge only what the sign-off command checks. The model's
band-edge checks, own checks of ``make signoff``, were not rerun here; they
fail as in signoff-3 and stay in the pending list (DR-28). ``make signoff``
itself was not rerun for these runs.
