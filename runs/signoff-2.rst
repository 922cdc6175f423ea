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

Worst paths
-----------

The worst setup and hold path of each mode and corner, from the sign-off's
own reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``). Paths
through an SRAM are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 7 9 25 29 16

   * - Mode, corner
     - Check
     - Slack (ns)
     - Startpoint
     - Endpoint
     - What it is
   * - func, ss_100C_1v60
     - setup
     - +0.264
     - ``rst_core_n``
     - ``u_ring_node.u_core_reset_sync.first_stage/RESET_B``
     - core reset into the ring node's synchronizer, bounded at 13.333 ns
   * - func, ss_100C_1v60
     - hold
     - +0.442
     - ``u_lane3.u_band_pass.label_word[10]``
     - ``u_lane3.u_label_sram.u_macro/din0[10]``
     - label write data into label SRAM 3
   * - func, tt_025C_1v80
     - setup
     - +3.387
     - ``rst_core_n``
     - ``u_ring_node.u_core_reset_sync.first_stage/RESET_B``
     - as at ss
   * - func, tt_025C_1v80
     - hold
     - +0.223
     - ``u_lane3.u_band_pass.label_word[10]``
     - ``u_lane3.u_label_sram.u_macro/din0[10]``
     - as at ss
   * - func, ff_n40C_1v95
     - setup
     - +4.267
     - ``res_tready``
     - ``u_verdict.output_beats[91]/D``
     - result handshake into the verdict's output register
   * - func, ff_n40C_1v95
     - hold
     - +0.112
     - ``u_binning.pair_address[4]``
     - ``u_lane2.u_merge_table.contact_second[150]/SCD``
     - scan data from the flop before it on chain, also timed in func
   * - shift, ss_100C_1v60
     - setup
     - +18.591
     - ``ring_in_sof``
     - ``u_ring_node.access_write_data[3]/D``
     - ring input into the ring node (clk_ring)
   * - shift, ss_100C_1v60
     - hold
     - +0.422
     - ``u_regs.access_acknowledge``
     - ``u_ring_node.u_acknowledge_sync.first_stage/D``
     - bank acknowledge into clk_ring, timed as a synchronous path in shift
   * - shift, tt_025C_1v80
     - setup
     - +23.326
     - ``u_lane3.u_band_sram.u_macro``
     - ``u_lane3.u_band_sram.read_data[29]/D``
     - band SRAM 3 read data into its capture register, half a cycle
   * - shift, tt_025C_1v80
     - hold
     - +0.180
     - ``u_regs.access_acknowledge``
     - ``u_ring_node.u_acknowledge_sync.first_stage/D``
     - as at ss
   * - shift, ff_n40C_1v95
     - setup
     - +23.650
     - ``u_lane3.u_band_sram.u_macro``
     - ``u_lane3.u_band_sram.read_data[29]/D``
     - as at tt
   * - shift, ff_n40C_1v95
     - hold
     - +0.078
     - ``u_regs.access_acknowledge``
     - ``u_ring_node.u_acknowledge_sync.first_stage/D``
     - as at ss, the worst hold of the run

The 0.55 ns that setup lost against signoff-1 is a change of worst path, not
a loss on one. The merge update, worst in signoff-1 at +0.817 ns (lane 0,
``operand_b[0]`` to ``region_root[127]``), now keeps +1.527 ns, and the whole
clk_core group +1.177 ns. The core reset into the ring node, which the SDC
bounds like the other crossings, fell from +2.473 to +0.264 ns. Its launch in
both reports (``setup.rpt``, func, ss)::

    signoff-1
                              6.0000    9.6959 ^ input external delay
     4   11.8583    0.2348    0.2745   10.0040 ^ input21986/X (sky130_fd_sc_hd__buf_1)
     2    8.7348    0.1717    1.2415   11.2456 ^ ring_core_reset_delay21994/X (sky130_fd_sc_hd__dlygate4sd3_1)
    signoff-2
                              6.0000   10.2604 ^ input external delay
     1   45.9975    0.1029    0.2369   10.5772 ^ load_slew165/X (sky130_fd_sc_hd__buf_12)
     1   17.7996    0.0585    0.1976   10.7747 ^ load_slew166/X (sky130_fd_sc_hd__buf_12)
     1   22.3580    0.3338    1.0426   11.8174 ^ load_slew22709/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
     2   13.4552    0.0610    0.2879   12.1053 ^ load_slew167/X (sky130_fd_sc_hd__buf_8)
     4   18.5816    0.0786    0.1917   12.2969 ^ rebuffer18393/X (sky130_fd_sc_hd__buf_6)
     2    8.4674    0.1680    1.1744   13.4713 ^ ring_core_reset_delay21040/X (sky130_fd_sc_hd__dlygate4sd3_1)

.. list-table::
   :header-rows: 1

   * - Stage (ns)
     - signoff-1
     - signoff-2
   * - clk_core at the register that the input delay counts from
     - 3.696
     - 4.260
   * - Input delay
     - 6.000
     - 6.000
   * - Port to the ring delay cell
     - 0.308 (one buffer)
     - 2.037 (five cells)
   * - Ring delay cell
     - 1.242
     - 1.174
   * - Arrival
     - 11.246
     - 13.472
   * - Required (13.333 plus recovery)
     - 13.719
     - 13.735
   * - Slack
     - +2.473
     - +0.264

The input delay counts from the mean clk_core arrival, which the deeper tree
moved 0.56 ns later, and the stretch from the port to the ring delay cell grew
by 1.73 ns. Most of that is the clkdlybuf4s50_1 of 1.043 ns, which repair put
in behind the clock tree (it is in ``4_cts.def`` but not in ``3_place.def``)
on the trunk that the ring node shares with ``u_rst_core``. There it also
raised the removal slack of ``u_rst_core`` at ff from +0.162 to +0.318 ns.
Slews along the path stay under 0.34 ns, so the loss lies in the cells and
the clock, not in the wires.

The merge update on this routed layout, measured by ``make merge-slack`` on
the sign-off's ss extraction, keeps +1.527 ns (lane 2, ``operand_b[3]`` to
``item_merge``), against +1.480 ns after placement in the same build and
+1.183 ns at place-2. The other lanes keep +1.776, +1.686 and +1.686 ns.

Still open: the mutant draw (pending list), the band-edge shapes, the bench's
run time under load, the ECO revision and the hand-off views. All SRAM
timing, power and IR figures are estimates on the kit's typical-only view.

.. image:: pictures/final-48.png
