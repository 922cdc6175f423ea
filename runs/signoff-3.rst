Third whole sign-off: both revisions
====================================

This run rebuilt both revisions with ``make signoff`` to GDS, with their
views, and ran the whole sign-off of
``signoff/robinia_xip.toml`` and ``signoff/robinia_xip_eco.toml`` and the
project's own checks. It is the first whole run since signoff-2 and takes in
everything that changed after it: the labeling rule with the descending
flag (an RTL change after the freeze, because the model's band-edge check
failed), the kept nets of the merge decision, the frozen outline and the
written pin order, buffers at the SRAM inputs and at every port, the
directed packs against the surviving mutants, the hand-off views and the
ECO revision. Synthesis to a routed GDS took about four minutes. SRAM
timing, power and IR figures rest on the kit's typical-only view and are
estimates.

Runs on the way
---------------

Its first two attempts started from a clean checkout. The passing run did
not: it was made in the second attempt's checkout, which already held that
attempt's build, and it rebuilt only the stages from the finish step on (see
below). The first clean run, at b9e8fc8, failed crossings and slack. The
layout flow exports ``SDC_TEST_PINS=free``, and ``make signoff`` passed it on
to the sign-off, whose reading of the SDC then left ``scan_en`` and
``test_mode`` live::

    FAIL  slack        45 of 48 items passed
          fail removal/shift/ff_n40C_1v95: -0.03871 ns (at least 0), test_mode to u_ring_node.core_in_reset$_DFF_PP1_/SET_B
    FAIL  crossings    7 of 11 items passed
          fail unlisted/func: 36 crossings with no [[crossing]] entry: test_mode (clk_core) to u_ring_node.u_fifo.write_pointer[3] (clk_ring)

Every sign-off call now runs without that variable (53496bc). The second
clean run, at 53496bc, passed every check but one DRC marker::

    FAIL  drc          3 of 4 items passed
          fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (992.76, 722.00) in robinia_xip
    SIGNOFF FAIL robinia_xip (not signed off): 29 passed; failed: drc

The filler had put a decap_12 and a decap_6 against an and2_0, which keeps a
free site on each side against placed cells but not against fill. The finish
stage now replaces each decap that abuts a tie cell or an and2_0 with fill_1
cells (170 decaps, b0acbcc). Placement, routing and timing do not change, so
the views stayed as committed. The rerun that follows was made in the same
checkout with ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` after pulling
b0acbcc, and rebuilt everything from the finish stage on. It is therefore not
a clean-checkout run. Synthesis, placement, the clock tree and routing came
from the build of the second attempt at 53496bc, whose inputs to those
stages b0acbcc did not change. Run signoff-4 is the first passing run of the
whole ``make signoff`` from a clean checkout.

Base revision
-------------

::

    PASS  lock, rebuilt, design, size, bench, grid, structure, antenna,
          coverage, macros, placement, crossings, parasitics, electrical,
          slack, corners, equiv, exceptions, constrained, clocks, sdc, rtl,
          gatesim, routing, power, ir, mutants, lvs, drc, goals
    PASS  mutants      2 of 2 items passed
          all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
          control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2395 s
    SIGNOFF PASS robinia_xip: 30 passed; not applicable: frozen, levels, faults, record

The worst setup and hold path of each mode and corner, from the sign-off's
timing reports:

.. list-table::
   :header-rows: 1
   :widths: 26 12 31 31

   * - Mode, corner, check
     - Slack
     - Startpoint
     - Endpoint
   * - func, ss_100C_1v60, setup
     - +1.236 ns
     - ``pix_tuser[3]``
     - ``u_intake.error_sequence[30]``
   * - func, ss_100C_1v60, hold
     - +0.515 ns
     - ``u_lane1.u_band_pass.above_label_word[6]``
     - ``u_lane1.u_merge_table.contact_second[187]``
   * - func, tt_025C_1v80, setup
     - +3.612 ns
     - ``res_tready``
     - ``u_verdict.output_beats[92]``
   * - func, tt_025C_1v80, hold
     - +0.228 ns
     - ``u_lane1.u_band_pass.below_label_word[30]``
     - ``u_lane1.u_merge_table.contact_second[237]``
   * - func, ff_n40C_1v95, setup
     - +4.374 ns
     - ``res_tready``
     - ``u_verdict.output_beats[92]``
   * - func, ff_n40C_1v95, hold
     - +0.109 ns
     - ``u_lane1.u_band_pass.below_label_word[30]``
     - ``u_lane1.u_merge_table.contact_second[237]``
   * - shift, ss_100C_1v60, setup
     - +20.040 ns
     - ``ring_in_sof``
     - ``u_ring_node.answer_data[13]``
   * - shift, ss_100C_1v60, hold
     - +0.374 ns
     - ``u_ring_node.access_request``
     - ``u_regs.u_request_sync.first_stage``
   * - shift, tt_025C_1v80, setup
     - +23.202 ns
     - ``u_lane3.u_label_sram.u_macro``
     - ``u_lane3.u_label_sram.read_data[9]``
   * - shift, tt_025C_1v80, hold
     - +0.132 ns
     - ``u_ring_node.access_request``
     - ``u_regs.u_request_sync.first_stage``
   * - shift, ff_n40C_1v95, setup
     - +23.573 ns
     - ``u_lane3.u_label_sram.u_macro``
     - ``u_lane3.u_label_sram.read_data[9]``
   * - shift, ff_n40C_1v95, hold
     - +0.056 ns
     - ``u_ring_node.access_request``
     - ``u_regs.u_request_sync.first_stage``

The worst setup path at ss is now an input path of the pixel stream into the
intake's error record, at +1.236 ns. The merge update, the one-cycle loop of
the plan, keeps +1.515 ns on the routed layout at ss (update paths alone, as
the ECO check measures them), and +1.487 ns when the resolve step's merge
decision into ``item_merge`` is counted with it (``make merge-slack``). The
worst SRAM input slew at ss is 0.116 ns, at
``u_lane2.u_label_sram.u_macro/din0[13]``, over the 388 SRAM inputs that a
cell drives (``make sram-slew``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-2 (5d175ca)
     - signoff-3 (b0acbcc)
   * - Setup slack, worst (func, ss_100C_1v60)
     - +0.264 ns
     - +1.236 ns
   * - Hold slack, worst mode and corner
     - +0.078 ns
     - +0.056 ns (shift ff)
   * - Merge update, routed at ss
     - +1.527 ns
     - +1.515 ns (+1.487 ns with the merge decision)
   * - SRAM input slew, worst at ss
     - 0.585 ns
     - 0.116 ns
   * - DRC markers, router markers, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - Static IR drop, worst rail
     - 1.78%
     - 1.78% (32.0 mV)
   * - Power on the workload run
     - 61.4 mW
     - 62.2 mW (SRAMs 45.2 mW, estimate)
   * - Cells synthesized, placed
     - 94,351, 111,892
     - 99,405, 120,121
   * - Die
     - 2,758.16 x 1,969.28 um
     - the same, frozen
   * - Utilization over the area left (floorplan estimate)
     - 47.9%
     - 49.6%
   * - Coverage, lines and branches
     - 99.5%, 98.7%
     - 99.5%, 98.1%
   * - Mutants, general and control
     - 25 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - Band-edge check, directed offsets wrong
     - 30 of 160
     - 22 of 208 (three shapes added by the review), random 15 of 16,000

The project's own checks of ``make signoff`` passed, except the model's
band-edge checks, which stay listed in the pending list: scan shift through
all nine chains (2,786 shifts) and the four-state reset check on both routed
netlists, the rule-flop check, the SRAM clock-pin check (worst
``u_lane1.u_label_sram.u_macro/clk0`` at -0.137 ns from the register mean at
ss), the merge update and SRAM slew reports, the view read-backs, the ECO
check and the ECO equivalence proofs, each negative test failing as it
should. The band-edge checks gave 22 wrong of 208 directed offsets and 15 of
16,000 random ones, and their negative test failed as it should.

.. image:: pictures/final-3.png

ECO revision
------------

The ECO stage ran on the routed base of this run: synthesis of the patched
copy, the changed cones (the four ``item_merge`` registers, 111 gates down to
the kept nets), ``flow/eco.tcl`` on a copy of the routed database, the finish
step and GDS::

    ECO against the base layout
      gates in the cone list             111
      gates added or changed             128 (114 new, 14 spares used)
      flops added                        0
      base cells moved                   0 of 154537 (0.000%)
      merge update (routed, extracted): worst +1.515 before, +1.515 after
    ECO check: PASS

    PASS  lock, rebuilt, design, size, bench, structure, grid, routing, ...
    PASS  frozen       5 of 5 items passed
    PASS  mutants      2 of 2 items passed
          all: 26 of 30 caught; control: 18 of 20 caught
    PASS  drc          3 of 3 items passed, 2135 s
    SIGNOFF PASS robinia_xip_eco: 31 passed; not applicable: levels, faults, record

The frozen check holds ports, pins, pin order, outline and clock tree to the
base database and counts 114 cells added, 16 removed and none moved. The
ECO netlist proves equal to the patched RTL, and the base's routed netlist
fails against it on the merge decisions, as it must. The merge decision
(the resolve step's ``item_merge``, now the margin test, the half-saddle term
and two more gates) is the ECO's worst setup path at +0.822 ns, against
+1.487 ns in the base. The one-cycle update keeps +1.515 ns.

.. list-table::
   :header-rows: 1
   :widths: 26 12 31 31

   * - Mode, corner, check
     - Slack
     - Startpoint
     - Endpoint
   * - func, ss_100C_1v60, setup
     - +0.822 ns
     - ``u_lane2.u_merge_table.operand_b[2]``
     - ``u_lane2.u_merge_table.item_merge``
   * - func, ss_100C_1v60, hold
     - +0.515 ns
     - ``u_lane1.u_band_pass.above_label_word[6]``
     - ``u_lane1.u_merge_table.contact_second[187]``
   * - func, tt_025C_1v80, setup
     - +3.612 ns
     - ``res_tready``
     - ``u_verdict.output_beats[92]``
   * - func, tt_025C_1v80, hold
     - +0.228 ns
     - ``u_lane1.u_band_pass.below_label_word[30]``
     - ``u_lane1.u_merge_table.contact_second[237]``
   * - func, ff_n40C_1v95, setup
     - +4.374 ns
     - ``res_tready``
     - ``u_verdict.output_beats[92]``
   * - func, ff_n40C_1v95, hold
     - +0.109 ns
     - ``u_lane1.u_band_pass.below_label_word[30]``
     - ``u_lane1.u_merge_table.contact_second[237]``
   * - shift, ss_100C_1v60, setup
     - +20.040 ns
     - ``ring_in_sof``
     - ``u_ring_node.answer_data[13]``
   * - shift, ss_100C_1v60, hold
     - +0.373 ns
     - ``u_ring_node.access_request``
     - ``u_regs.u_request_sync.first_stage``
   * - shift, tt_025C_1v80, setup
     - +23.202 ns
     - ``u_lane3.u_label_sram.u_macro``
     - ``u_lane3.u_label_sram.read_data[9]``
   * - shift, tt_025C_1v80, hold
     - +0.131 ns
     - ``u_ring_node.access_request``
     - ``u_regs.u_request_sync.first_stage``
   * - shift, ff_n40C_1v95, setup
     - +23.573 ns
     - ``u_lane3.u_label_sram.u_macro``
     - ``u_lane3.u_label_sram.read_data[9]``
   * - shift, ff_n40C_1v95, hold
     - +0.055 ns
     - ``u_ring_node.access_request``
     - ``u_regs.u_request_sync.first_stage``

Power (62.2 mW), IR drop (1.78%) and every layout check come out as in the
base. The pictures show the ECO's layout without wires, with each of its 131
added or rewired cells boxed in red, and lane 1's merge table up close.

.. image:: pictures/eco-3.png

.. image:: pictures/eco-3-lane1.png

Not run or open
---------------

The model's band-edge checks fail as listed in the pending list (DR-28):
three directed shapes and five random ones still count one item instead of
two. ``signoff run --release`` was started on both configurations after this
run (section Release in the README). SRAM timing, power and IR figures are
estimates on the kit's typical-only view.


