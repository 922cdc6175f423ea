xip2-signoff-1: Robinia-XIP 2 signed off in its frozen outline
==============================================================

``make xip2-signoff-run SIGNOFF_FLAGS=--record`` at 9e34477 (frozen
floorplan, derivative views committed), on the layout of xip2-pass-2, whose
DEFs are byte-identical to those of xip2-pass-1. The bench ran the cases of
that commit, before the tables pack of run xip2-mutants-2. It took 1 h 12 min
with a fresh clone's build and CI beside it for its last half hour, and 16.7
GB resident at most.

.. image:: pictures/xip2-pass-1.png
   :width: 480

The layout picture is that of xip2-pass-1, since the routed DEF is the same
file.

Verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  bench        16 of 16 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 199 s
    PASS  equiv        6 of 6 items passed, 798 s
    PASS  slack        48 of 48 items passed, 1555 s
    PASS  gatesim      24 of 24 items passed, 2223 s
    PASS  ir           2 of 2 items passed, 2709 s
    PASS  lvs          11 of 11 items passed, 2924 s
    PASS  mutants      2 of 2 items passed, 3045 s
      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
      85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4295 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS robinia_xip2: 30 passed; not applicable: frozen, levels, faults, record

The goals include the die area of the limits (6,077,474 um2 against at most
6,085,000) and the aspect ratio (1.567 against 1.6). The rebuilt check
compares the committed views under ``views/robinia_xip2`` with the ones that
``make xip2-views`` built from this layout.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - recovery, func, ss
     - +1.074 ns
     - ``rst_core_n`` to ``u_ring_node.u_core_reset_sync.second_stage``
   * - setup, func, ss
     - +1.646 ns
     - ``u_lane1.u_tray_map.corner_column[0]`` to ``u_lane1.stage3_compartment[2]``
   * - output setup, func, ss
     - +2.660 ns
     - ``u_verdict.output_beats[26]`` to ``res_tdata[26]``
   * - hold, shift, ff (worst of all)
     - +0.044 ns
     - ``u_regs.access_acknowledge`` to ``u_ring_node.u_acknowledge_sync.first_stage``

Worst hold in each mode at every corner (the hold item of the slack check;
removal and output hold are listed apart):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Hold
     - Removal
     - Output hold
   * - func, ss_100C_1v60
     - +0.527 ns (lane 0 label word into the label SRAM)
     - +0.402 ns
     - +1.131 ns
   * - func, tt_025C_1v80
     - +0.259 ns (lane 0 band pass into a chamfer scan input)
     - +0.315 ns
     - +0.545 ns
   * - func, ff_n40C_1v95
     - +0.128 ns (``u_regs.g_lane[2].active[357]`` into a merge-table scan input)
     - +0.219 ns
     - +0.324 ns
   * - shift, ss_100C_1v60
     - +0.325 ns (ring request into its synchronizer)
     - +0.185 ns
     - +1.131 ns
   * - shift, tt_025C_1v80
     - +0.105 ns (the same)
     - +0.095 ns
     - +0.545 ns
   * - shift, ff_n40C_1v95
     - +0.044 ns (acknowledge into its synchronizer)
     - +0.060 ns
     - +0.324 ns

Layout: 0 router violations, 0 opens and shorts in 174,974 signal nets,
8,880,784 um of wire, 0 antenna violations, 0 DRC markers from 236 rules,
LVS clean over 423,586 instances, IR drop 1.753% on vccd1 and 1.777% on
vssd1 (32.0 mV, at lane 1's band SRAM), coverage 99.5% of lines and 99.0% of
branches. The global route after the clock tree ended with 0 overflowed gcell
edges before detailed routing (2,832 at the first global route after
placement), as in xip2-pass-1. ``--record`` wrote the same figures to runs/signoff.csv as
xip2-pass-1, so the file did not change.

The project's own checks on this layout (``make xip2-checks
xip2-equivalence xip2-band-edges xip2-band-edges-negative
xip2-band-edges-random xip2-unit-bench``) are listed below.
Each passed, and each negative test failed on its broken input as it
must::

    scan shift: all 9 chains passed after 3014 shifts      (placed and routed netlists)
    scan flops: 22296, on chains: 22296
    four-state check: every control output known, 32 record beats and the ring response known
    random start 1: outputs equal to the four-state run     (and starts 2 and 3)
    PASS utilization 49.8% of 3165468 um2 in the frozen outline (target 48 +- 2)
    PASS die (0.00 0.00) (3086.14 1969.28), frozen (0.00 0.00) (3086.14 1969.28)
    PASS pins at their places in flow/robinia_xip2.pins (114 pins)
    merge update: worst setup slack +1.655 ns (lane 1), limit +0.000 ns
    lane 0 fold engine  +1.886 ns   lane 1 +1.987 ns   lane 2 +2.016 ns   lane 3 +2.088 ns
    SRAM inputs: worst slew 0.117 ns at u_lane2.u_label_sram.u_macro/din0[8] over 388 driven pins, limit 0.30 ns
    directed shapes: 0 of 208 offsets wrong              (SPLIT bit 8 at 0, and again at 1)
    random shapes, seeds 1 to 1000, scheme scan-4: 0 of 1000 shapes wrong at 0 of 16000 offsets  (both settings)
    87 passed, 0 failed                                   (the merge table's unit bench)

Both equivalence proofs, RTL to synthesized netlist and synthesized to
placed netlist, gave EQUIVALENT. The merge update per lane: +1.684,
+1.655, +1.974 and +1.816 ns for lanes 0 to 3. The band-edge negative test
(descending candidates passing their labels up a rise) got 78 of 208
offsets wrong, as it must.

So robinia_xip2 passes the sign-off command and its own checks in its
frozen outline. What was not run here: the draw on the cases of
xip2-mutants-2, which the whole runs of the fresh clone and of the release
took up.
