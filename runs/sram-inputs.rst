SRAM input buffers
==================

The nine SRAMs take their port-0 address, mask, data and control from the
request registers in the data-edge strips and from logic in the spine. The
kit's Liberty tables for these pins stop at 0.04 ns of input transition, and
the SDC held them only to the design's 0.75 ns, so every SRAM setup and hold
figure past 0.04 ns was extrapolated. On the signoff-2 layout, with the
sign-off's own extraction at ss_100C_1v60, 263 of the 388 pins that a cell
drives were above 0.30 ns. Port 1 (``csb1``, ``addr1``) and the unused
port-0 bits sit on tie cells (123 pins) and carry no transition.

We measured the slews with ``make sram-slew`` (``scripts/sram_input_slew.tcl``
in OpenROAD, the routed database with the sign-off's SPEF), which also lists
every pin with its driver and the driver's distance from the pin.

.. list-table::
   :header-rows: 1

   * - Pin kind
     - signoff-2, worst pin
     - Slew (ns)
     - Driver, distance
     - Run B, worst pin
     - Slew (ns)
   * - ``addr0``
     - ``u_lane1.u_label_sram.u_macro/addr0[1]``
     - 0.523
     - clkinv_4, 434 um
     - ``u_lane2.u_label_sram.u_macro/addr0[1]``
     - 0.094
   * - ``din0``
     - ``u_lane3.u_label_sram.u_macro/din0[17]``
     - 0.585
     - sdfxtp_1, 84 um
     - ``u_lane3.u_label_sram.u_macro/din0[20]``
     - 0.102
   * - ``wmask0``
     - ``u_lane3.u_band_sram.u_macro/wmask0[1]``
     - 0.470
     - o2bb2a_2, 109 um
     - ``u_lane3.u_band_sram.u_macro/wmask0[0]``
     - 0.089
   * - ``csb0``
     - ``u_lane1.u_label_sram.u_macro/csb0``
     - 0.466
     - inv_8, 551 um
     - ``u_lane1.u_label_sram.u_macro/csb0``
     - 0.088
   * - ``web0``
     - ``u_lane0.u_label_sram.u_macro/web0``
     - 0.490
     - clkinv_4, 411 um
     - ``u_lane3.u_band_sram.u_macro/web0``
     - 0.092

Fix
---

OpenSTA takes ``set_max_transition`` only on the design, clocks and ports
(on an SRAM pin it stops with STA-0100, unsupported object type Pin), so the
SDC cannot give these pins a limit of their own, and a 0.30 ns limit on the
whole design would buffer every net. We did not try a limit in the
flow's Liberty copy, because repair meets such a limit with repeaters
anywhere along the net and the pin can keep a long wire behind the last one.
Instead, placement now gives every SRAM input that a cell drives a
sky130_fd_sc_hd__buf_4 of its own (``flow/sram_buffers.tcl``). It goes in
after the incremental global placement, just beyond the 5 um halo on the
macro edge that holds the pin, and is legalized there before repair. Repair
keeps off the buffer and its net to the pin. Clock pins stay with the tree.
The 388 buffers sit 10 um from their pins on average and 27 um at most, and
the slowest pin sees about 0.10 ns at placement, at global route and after
routing.

The first route with the buffers (run A below) met setup at the global-route
estimate, so the route stage's timing repair, which then ran only on a
failing check, was skipped. Hold stayed at +0.060 ns there, against the
0.15 ns that placement and the clock tree keep, and the merge update fell to
+0.25 ns at that estimate. In signoff-2 the same repair had run because the
core reset path into the ring node missed by 0.093 ns, and on that layout it
took the merge update from +0.42 to +1.40 ns. Rerun by hand on run A's
clock-tree database, it took it from +0.25 to +0.56 ns. The route
stage now repairs whenever setup or hold falls below the flow's own margins
(run B), which restored the 0.15 ns of hold at global route.

Figures
-------

Flow figures are the router's own estimates (placement parasitics, then
global routes). Routed figures come from ``signoff run --only
slack,electrical`` on the routed DEF, and the merge update and SRAM slews
from ``make merge-slack`` and ``make sram-slew`` on that run's ss SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - Run A
     - Run B
   * - Placed WNS, hold (flow)
     - +1.224, +0.150 ns
     - +1.080, +0.151 ns
     - as run A
   * - Merge update, placed (flow)
     - +1.480 ns
     - +1.294 ns
     - as run A
   * - WNS, hold after the clock tree (flow)
     - +0.071, +0.150 ns
     - +0.749, +0.150 ns
     - as run A
   * - WNS, hold at global route (flow)
     - +0.035, +0.150 ns
     - +0.252, +0.060 ns
     - +0.497, +0.150 ns
   * - Routed setup, func ss
     - +0.264 ns (core reset into the ring node)
     - +0.599 ns (merge update)
     - +0.808 ns (merge update)
   * - Routed hold, worst (shift ff), and func ff
     - +0.078, +0.112 ns
     - +0.073, +0.089 ns
     - +0.071, +0.103 ns
   * - Merge update, routed, worst lane
     - +1.527 ns
     - +0.599 ns
     - +0.808 ns
   * - SRAM input slew, routed, worst
     - 0.585 ns
     - 0.103 ns
     - 0.102 ns
   * - SRAM input setup (ss), hold (ff)
     - +4.150, +0.140 ns
     - +3.713, +0.151 ns
     - +3.683, +0.150 ns
   * - SRAM read capture setup, worst ``dout0`` load (limit 27.56 fF)
     - +4.188 ns, 25.07 fF
     - +4.334 ns, 17.79 fF
     - +4.340 ns, 18.95 fF
   * - Cells placed, cell area
     - 111,892, 1,210,412 um2
     - 
     - 112,831, 1,197,112 um2
   * - Overflow, router markers, antenna violations
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

The buffers cost the SRAM input paths 0.47 ns of their 4 ns of setup slack
and add 10 ps of hold. The read side did not suffer: read capture keeps
+4.34 ns and the worst ``dout0`` load fell from 25 to 19 fF. The core reset
path, worst in signoff-2, keeps +1.033 ns in run B. The clock tree came out
shallower (clk_core mean arrival 3.66 against 3.87 ns at ss), and the delay
cell that repair put on the trunk from ``rst_core_n`` is a dlygate4sd1_1 of
0.57 ns this time, against the clkdlybuf4s50_1 of 1.04 ns in signoff-2.

Still weak or unchecked
-----------------------

The merge update closes at +0.808 ns routed, 0.72 ns less than in
signoff-2, whose margin came from the repair that the failing reset path set
off. The flow repairs setup to zero slack only, and nothing holds this group
to a margin after placement, so its routed figure moves by tenths of a
nanosecond from one layout to the next. The worst hold, the bank acknowledge
into clk_ring in shift at ff, is 7 ps below signoff-2's, with seven ring delay
cells against four. Every SRAM figure still rests on the typical-only view,
and the pins now see about 0.1 ns, which is still past the tables' 0.04 ns,
so the ``[[timing.macro_pin]]`` entry stays.

On this layout the floorplan check and its negative test, both equivalence
proofs of ``3_place.v`` and the early sign-off on the placed DEF passed, and
of the whole sign-off only the slack and electrical checks ran. DRC, LVS,
antennas on the GDS, IR drop, the scan shift and four-state checks on the
routed netlist and the ECO were not run. Placement to the routed database
took about 4 minutes on 4 threads.
