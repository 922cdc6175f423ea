Second whole sign-off
=====================

The layout was rebuilt from the frozen RTL (ba5cad8, merge-table reads
padded with zeros) with the flow of 5d175ca: and2_0 cells padded like tie
cells, every scan chain ending on a flop with an asynchronous reset, and the
clk_ring delay cells moved beside the ring tree's root. Synthesis to a routed
GDS took about 1 minute on 8 threads. The whole sign-off took 33 minutes on
10 cores and was run with ``--record``, which wrote runs/signoff.csv::

    PASS  lock, design, size, bench, grid, structure, antenna, macros,
          coverage, crossings, placement, equiv, parasitics, electrical,
          slack, corners, rtl, exceptions, constrained, clocks, sdc, power,
          routing, lvs, gatesim, ir, drc, goals
    OPEN  mutants      1 of 2 items passed, 1867 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF OPEN robinia_xip (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

Two fixes on the way came from runs of this layout that were stopped early.
The first rebuild's electrical check failed on the clk_ring delay chain: its
last delay cell drove the long wire from the pin to the tree root at
1.075 ns against 0.75 ns. Moving the cells beside the root after sizing the
chain left clk_ring 0.53 ns early against clk_core, so the chain is now sized
on the moved cells (3.891 against 3.868 ns at the slow corner). The four-state
check of the routed netlist had found scan_out unknown in functional mode,
which the chain-end rule cured.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Setup slack, worst (func, ss_100C_1v60)
     - +0.817 ns
     - +0.264 ns
   * - Hold slack, worst mode and corner
     - +0.045 ns
     - +0.078 ns
   * - DRC markers
     - 4 (npc.2)
     - 0
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - Static IR drop, worst rail
     - 1.78%
     - 1.78% (32.0 mV)
   * - Power on the workload run
     - 61.2 mW
     - 61.4 mW
   * - clk_core insertion at ss, skew, port-register skew
     - 3.52, 0.214, 0.110 ns
     - 4.06, 0.273, 0.168 ns
   * - Clock-pin slew at typical (limit 150 ps)
     - 138.8 ps
     - 133.5 ps
   * - Cells synthesized, placed
     - 94,384, 112,868
     - 94,351, 111,892
   * - Die (aspect)
     - 2,758.62 x 1,969.28 um (1.40)
     - 2,758.16 x 1,969.28 um (1.40)
   * - Utilization over the area left (project's check)
     - 48.2%
     - 47.9% of 2,526,721 um2
   * - Coverage, lines and branches
     - 99.5%, 98.6%
     - 99.5%, 98.7%
   * - Mutants, general and control
     - 15 of 30, 14 of 20
     - 25 of 30, 17 of 20
   * - Bench runs on the RTL together
     - 38.6 s
     - 44.2 s (machine loaded; the limit of 40 s is a note, not a check)

The core is 2,737.92 x 1,947.52 um. The nine macros take 2,467,020 um2, and
their halos and the channel keep-outs another 338,413 um2, which leaves
2,526,721 um2 for cells. The project's own checks passed on this routed
netlist: scan shift through all nine chains (2,496 and 2,497 flops in
clk_core, 236 in clk_ring), the four-state reset check, the rule-flop check
and the SRAM clock-pin check (worst -0.202 ns from the register mean, limit
0.5 ns). The model's band-edge check fails as listed in the pending list.

Still open: the mutant draw (pending list), the band-edge shapes, the bench's
run time under load, the ECO revision and the hand-off views. All SRAM
timing, power and IR figures are estimates on the kit's typical-only view.

.. image:: pictures/final-48.png
