Fourth whole sign-off: release 1.0.1 from a clean checkout
==========================================================

A fresh clone of release 1.0 built with ``make -k -j2 signoff`` gave
SIGNOFF PASS on both configurations, but make also failed six of the
project's own checks besides the two listed band-edge checks. The scan
shift and four-state checks of the routed netlist took that netlist from
target-specific variables, which change a recipe but not the prerequisite
list that make has already read, so with ``-j2`` they could start before the
finish stage had written ``build/pnr/final.v``. The routed merge-update and
SRAM-slew checks read the whole sign-off's extraction without depending on
the run that writes it, and their negative tests then failed on the missing
file instead of on their limits. Without ``-j`` the order of the
prerequisites hid both faults.

Fixes (1481cc3, da543e0):

* The routed-netlist checks run as ``check-routed-netlist``, a make of their
  own that depends on ``build/pnr/final.v`` and takes the netlist on its
  command line, as the ECO's netlist checks already did.
* The routed layout has an extraction of its own, made by the sign-off
  command's parasitics step in ``build/parasitics/base`` and redone when the
  routed DEF's content changes. The merge-update and SRAM-slew checks and
  the ECO's base figure depend on it.
* Every negative test first confirms that its own inputs exist and are not
  empty, and stops with ``FAIL input missing`` otherwise.
* The band-edge checks run after the rest in a make of their own with
  ``-k``, so that each of the three reports whether or not the outer make
  runs with ``-k`` or ``-j``.

None of these touches the design, the layout scripts or the committed views.

The run
-------

A fresh clone of da543e0, with its build folder an empty directory, ran
``make -k -j2 signoff SIGNOFF_FLAGS=--record`` on the 15-core, 47 GB machine
with nothing else heavy beside it (two review scripts of one process each).
It took 74 minutes (1:14:07 wall clock). The machine's used memory, sampled
every 15 seconds, peaked at 46.1 GiB of 47.2 GiB while both sign-off runs
were in their layout checks, and stayed above 40 GiB for about seven
minutes. The largest single process reached 15.1 GB. Both configurations
pass, and make failed only the two band-edge checks of the pending list::

    SIGNOFF PASS robinia_xip: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS robinia_xip_eco: 31 passed; not applicable: levels, faults, record
    make[1]: *** [Makefile:134: check-band-edges] Error 1
    make[1]: *** [Makefile:141: check-band-edges-random] Error 1

The routed DEF is byte for byte that of signoff-3, the rebuilt check passed
on both configurations (the committed views equal the rebuilt ones), and
``--record`` rewrote ``runs/signoff.csv`` with the figures already
committed. The figures equal the README's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``robinia_xip``
     - ``robinia_xip_eco``
   * - Setup, func ss
     - +1.236 ns, ``pix_tuser[3]`` to the intake
     - +0.822 ns, lane 2 merge decision
   * - Hold, shift ff
     - +0.056 ns, ring request into its synchronizer
     - +0.055 ns
   * - IR drop, worst rail
     - 1.78% (32 mV)
     - 1.78%
   * - Power, workload run
     - 62.2 mW
     - 62.2 mW
   * - Mutants, general and control
     - 26 of 30, 18 of 20
     - 26 of 30, 17 of 20

The project's own checks, from the make log::

    lane 2: sky130_fd_sc_hd__sdfrtp_1 \u_regs.g_lane[2].active[352]$_DFF_PP0_ drives 3 pins
    scan shift: all 9 chains passed after 2786 shifts
    four-state check: every control output known, 32 record beats and the ring response known
    random start 1: outputs equal to the four-state run
    merge update: worst setup slack +1.487 ns (lane 1), limit +0.000 ns
    SRAM inputs: worst slew 0.116 ns at u_lane2.u_label_sram.u_macro/din0[13] (sky130_fd_sc_hd__buf_4, 33.1 um away) over 388 driven pins, limit 0.30 ns
    eco: 0 of 154521 base cells moved
    directed shapes: 22 of 208 offsets wrong (check-band-edges)
    1000 random shapes from seed 1 at 16 offsets each, 15 of them wrong (check-band-edges-random)

Every negative test of ``make signoff`` failed for its own reason: the
merge update against a whole period of slack (``FAIL merge update below its
limit``), the SRAM slew against the kit's 0.04 ns, the clock-tree check with
an SRAM clock pin 0.9 ns late, the ECO cone list without lane 2's rule flop,
the ECO check with cells moved (``FAIL 2.00% of the base cells moved``) and
with 151 gates, the ECO equivalence of the routed base netlist (exit 1, a
merge decision named), and the views with a missing register, swapped
corners and met5 shapes. The negative tests of the scan shift, four-state
and rule-flop checks belong to ``make ci`` and were not part of this run;
they failed for their own reasons in a CI run of 7e568b5 (664 s). The input
guard itself was seen to fail once: ``make merge-slack-negative
ROUTED_SPEF=`` an empty file stops with ``FAIL input missing``.

.. image:: pictures/final-4.png

.. image:: pictures/eco-4.png

The mutant figures
------------------

The ECO configuration caught 17 of 20 control mutants here, against 18 of
20 in signoff-3 and in release-eco. The mutants drawn were the same in all
three runs, since the sign-off command draws them from each expression's
own text (``signoff help function``, section mutants). The command replaces
a mutant that a proof shows to change no output, and keeps one whose proof
is still undecided after about a minute as a survivor. Control mutant 97,
``u_ring_node.packet_addressed`` never reset, was proved equivalent and
replaced by a caught one in signoff-3 and release-eco, and its proof did not
finish in time here, with both sign-off runs and their layout checks
sharing the machine. The figure therefore depends on the load of the run
that gives it. The base configuration's draws and verdicts were the same in
all three runs (26 of 30 and 18 of 20).

Not run
-------

``make signoff`` without ``-j`` and ``make -j2 signoff`` without ``-k`` were
not run in full. With the fixes, both build the same prerequisites in the
same order of dependence, the first with one sign-off after the other.
Alone, one sign-off peaked near 28 GB in the release runs, which is the
figure to plan a smaller machine by.
