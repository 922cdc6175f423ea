First routed runs
=================

These runs take the placement of the RTL of 976a04e (MERGE_ENTRIES 48,
94,393 synthesized cells, placed WNS +1.146 ns and hold +0.152 ns, 48.2%
utilization, die 2758.62 x 1969.28 um) through the clock tree, routing, fill
and GDS, and then run the sign-off groups slack, electrical and clocks on the
routed DEF. Paths through the SRAMs rest on the kit's typical-only view and
are estimates.

The layout stages are ``make cts route finish gds``. On this machine they take
39 s, 29 s, 11 s and 17 s (four threads, eight for the route), with about
10 s more for the picture. The detailed route itself takes 20 s.

route-1: first pass to GDS
--------------------------

The clock tree was built with the nine SRAM clock pins taken off clk_core and
hung afterwards on the nearest register leaf, or on a copy of that leaf's
driver where it stood more than 60 um away. All nine then arrived within
0.07 ns of the register mean at both corners (placement estimates).

The first global route after the tree overflowed on 166 gcell edges with the
placement's layer adjustments (0.45, 0.35, 0.1 and 0.1 on met1 to met4), all
of them at the north-west corner of the binning SRAM, where lane 3's wires to
band 3 turn west. Global routing takes under 2 s, so we tried the adjustments
on the same database. Padding the cells in the overflowed gcells by one or two
sites made it worse, because the area around is full.

.. list-table:: Overflow after the tree, by layer adjustment
   :header-rows: 1

   * - met1, met2, met3, met4
     - Edges over
     - Tracks over
   * - 0.45, 0.35, 0.1, 0.1
     - 175
     - 200
   * - 0.35, 0.35, 0.1, 0.1
     - 72
     - 86
   * - 0.3, 0.3, 0.05, 0.05
     - 19
     - 21
   * - 0.3, 0.3, 0, 0
     - 11
     - 12
   * - 0.2, 0.2, 0.1, 0.1
     - 3
     - 3
   * - 0.15, 0.15, 0, 0
     - 0, and 1 on the next tree
     - 0, and 1
   * - 0.1, 0.1, 0, 0
     - 0
     - 0

Every edge over was over the reduced capacity only, with tracks still free.
The route stage now uses 0.1, 0.1, 0 and 0, which leaves the placement's own
congestion check at its old values. The detailed route converged in six
iterations and ended clean, so the thin reserve for pin access cost nothing
here. The sign-off run then gave::

    FAIL  electrical   18 of 19 items passed, 294 s
            fail port_buffers: 26 ports meet logic with no buffer or pad between: pix_tdata[0], pix_tdata[10], pix_tdata[11], pix_tdata[12], pix_tdata[13] and 21 more
    FAIL  slack        45 of 48 items passed, 295 s
            fail hold/shift/ss_100C_1v60: -1.6206 ns (at least 0), u_ring_node.access_request$_DFFE_PP0P_/Q to u_regs.u_request_sync.first_stage$_DFF_PP0_/D; 410 of 40820 endpoints miss, by 331.3 ns in all
    PASS  clocks       16 of 16 items passed, 425 s

The 26 ports are the 24 bits of pix_tdata, pix_tvalid and rst_core_n, which
reach logic straight from the pin. The hold misses are all on the crossings
from clk_ring into clk_core in shift mode, where the SDC times the crossings
as synchronous paths. The clk_core tree is ten levels deep (3.4 ns at the
slow corner) and the clk_ring tree two (1.0 ns), so every ring-to-core path
missed by the difference less its own delay.

route-2: input buffers, clk_ring balanced
-----------------------------------------

The clock stage now buffers every input port, and gives the clk_ring root a
chain of delay cells (two clkdlybuf4s50 and three clkbuf_2) up to the
clk_core mean arrival, 3.24 ns against 3.35 ns by the placement estimate.
The shift-mode hold misses and the port buffers passed. Two new faults came
up::

    FAIL  electrical   11 of 19 items passed, 241 s
            fail slew/func/ss_100C_1v60: 8 pins over; worst u_lane0.u_label_sram.u_macro/din0[27] 1.122 ns (at most 0.75), load_slew1383/X 0.8413 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_lane2.u_band_sram.u_macro/dout0[29] 37.96 fF (at most 27.56)
    FAIL  slack        45 of 48 items passed, 241 s
            fail removal/shift/ss_100C_1v60: -0.43609 ns (at least 0), rst_core_n to u_ring_node.u_core_reset_sync.first_stage$_DFF_PN0_/RESET_B; 2 of 4372 endpoints miss, by 0.8721 ns in all

The slew and load faults come from nets that the router led round the SRAM
corners, which repair at placement could not foresee. The removal miss is
the other side of the ring delay: the ring node's copy of rst_core_n counts
from the core's mean arrival and now meets a ring tree that is just as late.

route-3 and route-4: reset delay and repair at global route
-----------------------------------------------------------

The clock stage now repairs design rules behind the tree, and the route stage
repairs them again on the global routes with a 15% margin. A dlygate4sd3
cell goes ahead of the two RESET_B pins of the ring node's core reset
synchronizer. In route-3 the electrical group passed, but the removal miss
stood at -0.419 ns, because setup repair had sized the delay cell back into a
buf_2 (the functional mode has no hold check on that path). route-4 keeps the
delay cells out of repair. It also copies the leaf driver for any SRAM clock
pin more than 25 um from its leaf, because direct wires of 45 to 55 um gave
those pins 0.30 ns of slew at the slow corner by the placement estimate,
against 0.20 ns at the registers. Sign-off's worst clock-pin slew is at a
register (u_lane0.u_merge_table.region_compartment[74]) and stayed at 139 ps
against the limit of 150, so the tree's own slew aim is what would have to
tighten for more margin.

route-4 passed all three groups::

    PASS  electrical   19 of 19 items passed, 415 s
    PASS  slack        48 of 48 items passed, 416 s
    PASS  clocks       16 of 16 items passed, 627 s
    figures: period_ns=13.333 setup_slack_ns=0.81729 hold_slack_ns=0.045366
    SIGNOFF PARTIAL robinia_xip (not signed off): 3 passed; not run: lock, design, bench, ...

.. list-table:: Sign-off figures by run
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
     - route-3
     - route-4
   * - Setup, func, ss (ns)
     - +0.921
     - +0.940
     - +1.016
     - +0.817
   * - Hold, func, ff (ns)
     - +0.093
     - +0.077
     - +0.076
     - +0.082
   * - Hold or removal, shift, worst corner (ns)
     - -1.621
     - -0.436
     - -0.419
     - +0.045 (ff)
   * - Clock latency, clk_core, ss (ns)
     - 3.43
     - 3.52
     - 3.53
     - 3.52
   * - Mean arrival, clk_ring, ss (ns)
     - 1.07
     - 
     - 
     - 3.34
   * - Clock skew (ns)
     - 0.342
     - 0.219
     - 0.266
     - 0.214
   * - Port register skew (ns)
     - 0.174
     - 0.130
     - 0.140
     - 0.110
   * - Clock-pin slew, tt (ps)
     - 133.5
     - 137.9
     - 138.2
     - 138.8
   * - electrical
     - port buffers
     - slew, load
     - pass
     - pass

.. list-table:: Worst paths of route-4
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - func, ss_100C_1v60
     - +0.817
     - u_lane0.u_merge_table.operand_b[0] to region_root[127]
     - +0.391
     - u_lane1.u_band_pass.label_word[21] to u_lane1.u_label_sram (estimate)
   * - func, tt_025C_1v80
     - +3.437
     - res_tready to u_verdict.output_beats[22]
     - +0.177
     - u_lane0.pass_running to u_lane0.u_merge_table.region_root[50]
   * - func, ff_n40C_1v95
     - +4.252
     - res_tready to u_verdict.output_beats[22]
     - +0.082
     - u_lane0.pass_running to u_lane0.u_merge_table.region_root[50]
   * - shift, ss_100C_1v60
     - +19.618
     - ring_in_sof to u_ring_node.answer_data[27]
     - +0.391
     - u_lane1.u_band_pass.label_word[21] to u_lane1.u_label_sram (estimate)
   * - shift, tt_025C_1v80
     - +23.489
     - u_lane3.u_band_sram to read_data[31] (estimate)
     - +0.129
     - u_ring_node.access_request to u_regs.u_request_sync.first_stage
   * - shift, ff_n40C_1v95
     - +23.729
     - u_lane3.u_band_sram to read_data[31] (estimate)
     - +0.045
     - u_ring_node.access_request to u_regs.u_request_sync.first_stage

The merge-table update still sets the functional setup figure, as the plan
expects. The thinnest margin is the ring-to-core request in shift at the fast
corner, where the clk_ring tree now arrives 61 ps before the clk_core mean.
The clocks column of route-3 was measured while the route-4 layout was being
written into the same folder, so it is less sure than the others.

Final layout
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Note
   * - Placed
     - +1.146
     - 0
     - +0.152
     - placement estimate
   * - Clock tree and repair
     - +0.980
     - 0
     - +0.150
     - placement estimate
   * - Global route
     - +0.391
     - 0
     - +0.068
     - global-route estimate, no overflow
   * - Routed and filled
     - +0.391
     - 0
     - +0.068
     - same estimate; sign-off's figures are in the table above

The clk_core tree has 1,504 buffers, 1,218 of them leaf buffers, and about
320 mm of wire for 19,972 sinks, most of them behind the 24 clock gates. The
tree builder put its own skew at 57 ps. Eight SRAMs hang on copies of their
leaf's driver and one on the leaf itself, and by the placement estimate they
arrive between 0.08 ns early and 0.02 ns late against the register mean.
scan_en reaches its 20,232 loads through 1,862 buffers and inverters in 18
levels, at most 27 loads a net, and test_mode reaches its four reset
bypass muxes through five buffers.

The detailed route went from 4,764 violations to 1,799, 704, 285, 100, 2 and
then 0 in the sixth iteration. Antenna repair on the global routes placed 80
diodes, 22 repeaters and 8 load gates, the router bridged 634 more nets on
its own, and no antenna violation is left after routing or after fill. Fill
and decap cells take the 162,851 remaining gaps, so the final DEF holds
310,135 instances. Wire length is 5.40 m, 31% on met1, 34% on met2, 22% on met3
and 12% on met4, and nothing is routed on met5.

The GDS merges the kit's cell and SRAM layouts into the DEF, with the pin
shapes copied from datatype 16 to 20.

.. image:: pictures/route-48.png

Not checked yet
---------------

Sign-off's routing, antenna, grid, power, IR-drop, DRC and LVS checks were
not run, nor any of its other groups. The router's own checks after fill found
no routing violation and no antenna fault, and both supplies in one piece. The feed points for IR drop stand in
the sign-off configuration, at the crossings of our met4 straps with met5
straps assumed at y = 100 um + k x 200 um, an offset that the integration
notes do not state yet. The router's own extraction gave about two thirds of
sign-off's clock latency, so the stage reports use global-route estimates.
