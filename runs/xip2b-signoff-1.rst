xip2b-signoff-1: Robinia-XIP 2B signed off in its frozen outline
================================================================

``make xip2b-signoff SIGNOFF_FLAGS=--record`` at 908c2dc, on the layout of
xip2b-pass-1's second pass (outline frozen at 91dd133): the whole sign-off
run, then the project's own checks and both equivalence proofs. It took
1 h 09 min, with CI on a fresh clone beside it for its first 18 minutes, and
the machine's used memory reached 34.1 GB at most. The views were built and
read back in the same run but not yet committed, so the rebuilt check had
nothing to judge; the release run release-2b judges them.

.. image:: pictures/xip2b-pass-2.png
   :width: 480

Verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  slack        48 of 48 items passed, 697 s
    PASS  gatesim      24 of 24 items passed, 1202 s
    PASS  power        4 of 4 items passed, 1280 s
    PASS  ir           2 of 2 items passed, 1444 s
    PASS  mutants      2 of 2 items passed, 1690 s
      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
      90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    PASS  lvs          11 of 11 items passed, 1717 s
    PASS  drc          3 of 3 items passed, 2689 s
    PASS  goals        5 of 5 items passed, 0 s
      die_area_um2 | 5.7439e+06 (at most 5.755e+06)
      die_aspect_ratio | 1.5935 (at most 1.6)
    SIGNOFF PASS robinia_xip2b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The die is 3,025.42 x 1,898.56 um, 5,743,941 um2, 11,059 um2 under the goal
and 333,533 um2 (5.5%) under Robinia-XIP 2. Coverage is 99.5% of lines and
99.0% of branches; the lines not reached include two of revision B's merge
table (1107 and 1108) and one of its branches (522).

Worst setup, recovery and hold
------------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Recovery
     - Hold
     - Removal
   * - func, ss_100C_1v60
     - +1.364 ns (``pix_tuser[0]`` to ``u_intake.error_sequence[6]``)
     - +0.869 ns (``rst_core_n`` to the ring node's core reset
       synchronizer)
     - +0.441 ns (lane 1 label word into the label SRAM)
     - +0.455 ns
   * - func, tt_025C_1v80
     - +3.775 ns
     - +3.722 ns
     - +0.221 ns
     - +0.287 ns
   * - func, ff_n40C_1v95
     - +4.491 ns
     - +4.903 ns
     - +0.100 ns (lane 1 band pass into the merge table)
     - +0.186 ns
   * - shift, ss_100C_1v60
     - +20.823 ns
     - +24.329 ns
     - +0.382 ns
     - +0.455 ns
   * - shift, tt_025C_1v80
     - +23.131 ns
     - +26.627 ns
     - +0.134 ns
     - +0.287 ns
   * - shift, ff_n40C_1v95
     - +23.524 ns
     - +27.598 ns
     - +0.054 ns (``u_ring_node.access_request`` into its synchronizer,
       the worst of all)
     - +0.191 ns

Output setup is +2.762 ns at func ss (``res_tdata[20]``). Recovery at func
ss is the worst setup-type check, as in Robinia-XIP 2 (+1.074 ns there).

Power on the workload run is 62.2 mW, 45.2 mW of it the nine SRAMs at the
3 mW estimate each; the static IR drop is 1.86% on vccd1 and 1.88% (33.9 mV)
on vssd1 at the nine rows of feed points. The synthesized netlist has
115,142 cells by the sign-off's count.

Own checks
----------

Every one passed, with its negative test where it has one:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Scan shift through the 9 chains, placed and routed
     - all 9 chains passed after 3,014 shifts, on each netlist; the tied
       chain fails
   * - Four-state reset check, RTL, synthesized and routed netlists
     - every control output known, 32 record beats and the ring response
       known; three random starts give the same outputs; the negative test
       shows ``pix_tready`` unknown
   * - Floorplan, pins and utilization
     - 49.8% of 2,973,673 um2, die and core as frozen, 114 pins at their
       places in ``flow/robinia_xip2b.pins``, every lane SRAM's data edge
       0.60 um above a met3 track; pin south, swapped bits, larger die,
       moved binning SRAM and an SRAM 0.30 um off the track all fail
   * - Outline derived again (``make xip2b-outline-check``)
     - ``flow/xip2b/outline.tcl`` and ``flow/robinia_xip2b.pins`` equal
   * - SRAM input slews
     - worst 0.114 ns at ``u_lane2.u_label_sram.u_macro/din0[0]`` over 388
       driven pins (limit 0.30 ns)
   * - Routed merge update and fold engine, per lane
     - lanes 0 to 3: +1.775, +1.823, +1.966 and +1.675 ns; fold engines
       +1.792, +1.823, +1.997 and +1.675 ns (lane 1's and lane 3's worst
       table paths are their fold engines')
   * - Views read back
     - LEF, Liberty at three corners, SDC per mode and pin order pass; the
       negative views fail
   * - Equivalence of the synthesized netlist with the RTL, and of the
       routed netlist with the synthesized one
     - exit 0 both (replace mode, and register by register)

Outside this run, the merge table's unit bench on revision B's table
(``make xip2b-unit-bench``: 87 passed, 0 failed) and the table's proof
against the released one (run xip2b-merge-table) passed at the same RTL,
and the band-edge checks of the model are those of Robinia-XIP 2, whose
function revision B keeps.

Not run here: the fresh-clone ``make -j2 signoff`` of the four
configurations.
