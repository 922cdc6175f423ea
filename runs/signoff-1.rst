First whole sign-off
====================

The routed layout of run route-4 (RTL of 976a04e, flow of ba2bef8,
MERGE_ENTRIES 48) went through the whole sign-off command in both modes at
every corner. It took 62 minutes on 6 cores. The verdict::

    PASS  size, structure, bench, crossings, coverage, equiv, placement,
          antenna, parasitics, electrical, slack, corners, grid, exceptions,
          constrained, clocks, sdc, power, lvs, routing, macros, rtl, ir,
          gatesim, goals
    FAIL  drc          3 of 4 items passed, 2782 s
            fail rule/npc.2: 4 of 'npc.2 : min. npc spacing ...' at
            (1037.38, 678.40), (1741.64, 243.18), (1104.08, 1391.15) and 1 more
    FAIL  mutants      1 of 2 items passed, 3714 s
            fail all: 50 % (at least 85), 15 of 30 caught (2 others proved equivalent)
    ERROR record       runs/signoff.csv has no row for robinia_xip
    SIGNOFF FAIL robinia_xip (not signed off): 27 passed; failed: mutants, drc, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss_100C_1v60 (worst of all modes)
     - +0.817 ns (lane 0 merge table, operand_b to region_root)
   * - Hold slack, worst (shift, ff_n40C_1v95)
     - +0.045 ns (ring request into the bank's synchronizer)
   * - Hold slack, func, ff_n40C_1v95
     - +0.082 ns
   * - clk_core insertion at ss / tt / ff
     - 3.52 / 1.97 / 1.31 ns
   * - Clock skew, port-register skew
     - 0.214 ns, 0.110 ns
   * - Clock-pin slew at typical
     - 138.8 ps (limit 150)
   * - Power on the workload run (SRAMs at 3 mW each by the limits)
     - 61.2 mW, of which 45.2 mW macros
   * - Static IR drop, worst rail
     - 1.78% (32.0 mV), limit 3%
   * - Router violations, antenna violations
     - 0, 0
   * - Cells synthesized, placed
     - 94,384, 112,868
   * - Die, core
     - 2,758.62 x 1,969.28 um (aspect 1.40), 2,738.38 x 1,947.52 um
   * - Coverage, lines and branches
     - 99.5%, 98.6%
   * - Bench run time on the RTL
     - 38.6 s for the nine runs of that commit

All figures through an SRAM are estimates, since the kit's SRAM views are
typical only; the power and IR figures take the SRAMs at the 3 mW of the
limits.

The four npc.2 markers all sat at and2_0 cells that abutted an o21ai_0 or
o21ai_1 cell. The flow already kept a site free beside tie cells for the
same rule; placement now pads and2_0 cells as well (commit 385b894). The
mutant draw of this run predates the lanes and tables runs, which raised
the general figure to 25 of 30 (run record in the model's README and the
pending list). The record check fails on the first recorded run by
construction; the next run with ``--record`` writes runs/signoff.csv.

Not run here: the ECO, the hand-off views, and the project's own scan and
four-state checks on this routed netlist (they ran on the placed one).
