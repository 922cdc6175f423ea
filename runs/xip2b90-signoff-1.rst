xip2b90-signoff-1: Robinia-XIP 2B-90 signed off at 90 MHz
=========================================================

``make xip2b90-signoff SIGNOFF_FLAGS=--record`` at cd8dd60, on the layout of
run xip2b90-route-2, alone on the machine: the whole sign-off run, then the
grade's own checks and both equivalence proofs. It took 54 min 53 s and
15.3 GB resident at most, and ended with exit status 0. The RTL of the grade
is revision B's with the top renamed (commit 6ed6399, held by ``make
xip2b90-rtl-check``), and it was frozen there.

Verdict::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  bench        16 of 16 items passed, 33 s
    PASS  coverage     3 of 3 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 268 s
    PASS  crossings    9 of 9 items passed, 354 s
    PASS  slack        48 of 48 items passed, 485 s
    PASS  clocks       16 of 16 items passed, 803 s
    PASS  power        4 of 4 items passed, 885 s
    PASS  gatesim      24 of 24 items passed, 950 s
    PASS  ir           2 of 2 items passed, 1039 s
    PASS  mutants      2 of 2 items passed, 1453 s
    PASS  lvs          11 of 11 items passed, 1478 s
    PASS  drc          3 of 3 items passed, 2435 s
    PASS  goals        5 of 5 items passed, 0 s
    ...
    SIGNOFF PASS robinia_xip2b_90: 30 passed; not applicable: frozen, levels, faults, record

The record check has no earlier run of this level to compare with.

Worst slack by mode and corner (ns)
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode, corner
     - Setup
     - Recovery
     - Hold
   * - func ss
     - +0.336 (``pix_tuser[3]`` into ``u_intake.error_sequence[24]``)
     - +1.087 (``rst_core_n`` into the ring node's synchronizer)
     - +0.449
   * - func tt
     - +1.915 (``res_tready``)
     - +2.838
     - +0.221
   * - func ff
     - +2.429 (``res_tready``)
     - +3.582
     - +0.104
   * - shift ss
     - +18.748
     - +23.533
     - +0.449
   * - shift tt
     - +22.931
     - +26.270
     - +0.210
   * - shift ff
     - +23.404
     - +27.421
     - +0.093 (``u_regs.access_acknowledge`` into its synchronizer)

Removal is at +0.161 ns at func ff and +0.191 ns at shift ff, the latter at
the ring node's core-reset synchronizer that is clocked ahead of the ring
tree. Its port skew in shift is 1.10 ns of the 1.5 ns allowed; in ``func``
the ``clk_core`` port registers stay within 0.146 ns of the mean.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Worst SRAM half-cycle capture (``make xip2b90-sram-capture``, ss)
     - +2.430 ns, ``u_lane0.u_band_sram`` ``dout0[12]`` into its capture
       register (an estimate, the SRAM view being typical only)
   * - Routed merge update and fold engine (``make xip2b90-merge-slack``)
     - +0.819 ns at worst (lane 0), lanes +0.819, +0.920, +0.820, +0.949
   * - SRAM input slew (``make xip2b90-sram-slew``)
     - 0.099 ns at worst, limit 0.30 ns
   * - Power on the workload run at 11.111 ns (tt)
     - 73.84 mW, SRAMs at the 3.6 mW estimate (62.2 mW for revision B at 75
       MHz)
   * - Static IR drop
     - 2.23% on vccd1 (40.2 mV), 2.25% on vssd1 (40.5 mV), limit 3%
   * - Coverage, lines and branches
     - 99.5%, 99.0%
   * - Mutants caught, general and control
     - 26 of 30 and 18 of 20 (two of each proved equivalent), as revision B
   * - Synthesized cells (the sign-off's count)
     - 116,040 (114,760 without buffers and ties), planned 131,000
   * - Die, aspect
     - 5,743,939 um2 as revision B, 1.594
   * - Throughput and latency from the workload
     - no intake stall, band pass 1,989 cycles, verdict 2,157 cycles

The four surviving general mutants and the two control ones are those of
revision B (run release-2b) on the same RTL, with the reasons written there
and in run xip2-mutants-2.

Own checks
----------

Every own check of the grade passed on this layout: the SDC derived again
and the RTL held to revision B's (each with its negative test), the placed
merge tables at +0.824 ns against the 0.6 ns reserve, the floorplan check
with its five negative tests on revision B's frozen outline and pins, scan
shift through the 9 chains (3,014 shifts) on the placed and the routed
netlist, the four-state check on the RTL, synthesized and routed netlists,
the routed merge update and SRAM slews with their negative tests, the
read-back of the views and its negative tests, and the block's two
equivalence proofs (synthesized netlist against the RTL, placed netlist
against it). The merge table's unit bench and the band-edge checks are
revision B's and the derivative's, on the same RTL and model.

Released levels
---------------

The grade changed two shared layout files, ``flow/cts.tcl`` (the ring
reset synchronizer's clock, taken only when ``RING_RESET_CLOCK_LEAD`` is
set, and no delay cell when ``RESET_DELAY_MASTER`` is empty) and
``flow/flow.mk`` (the empty default of that setting). The clock-tree stage of
``robinia_xip``, ``robinia_xip2`` and ``robinia_xip2b`` was run again with
them from each level's placed database, in scratch folders: every
``4_cts.def`` came out byte for byte as in the builds of signoff-9 (and
revision B's ``4_cts.v`` too). The fresh-clone run of the five
configurations, which rebuilds every stage, has not been made yet.
