First ECO layout: the half-saddle rule
======================================

This run takes the routed base of cd7761b (154,200 instances without fill,
setup +0.896 ns at ss and hold +0.047 ns with the sign-off's extraction)
through the ECO stage: synthesis of the patched RTL, the changed cones,
``flow/eco.tcl`` on a copy of the routed database, the base flow's finish
step and GDS, the ECO check and both equivalence proofs. The RTL came from a
local copy with the change alone, because the patch set did not yet apply to
cd7761b. Its ``rtl.patch``, rebased onto cd7761b, gives a synthesized netlist
identical to the local one byte for byte, and the whole stage was run once
more that way (the run times below). Paths through the SRAMs rest on the
kit's typical-only view and are estimates.

Cones
-----

Synthesis of the patched RTL differs from the base's all over the netlist
(18,370 registers had a different D cone by structure alone), so
``scripts/eco_cones.py`` compares the two netlists by simulation on random
4,096-bit words. Only the four ``item_merge`` registers changed. Their cones
down to register outputs and the kept nets come to 28 gates a lane, not the
25 of the plan, because each cone also carries the decode of
``RESOLVE_ITEM`` and the feedback that keeps the register's value in the
other states, which synthesis made afresh. The base layout's repair had
rebuilt the driver of lane 2's ``smaller_peak[7]``, which survives only as
its complement, so that lane uses the complement and saves an inverter: 111
gates in all.

Placement and timing
--------------------

The first pass put each gate at the mean of its connections. The gate that
reads the rule bit was pulled towards the register bank, up to 300 um away,
and the merge decision missed setup in every lane::

  after lane 3 decision -1.570 u_lane3.u_merge_table.item_merge$_DFFE_PP_/D

With the median of the connections in place of the mean, the far rule bit no
longer moves a gate, and the misses fell to -0.285 ns at worst. Timing repair
confined to the new cells (every base cell and net held dont_touch) then
closed them. It stopped early at first, because held base paths below its
margin counted as failing, so those 339 endpoints are set false for the
repair alone. Design repair added 17 buffers on leaf nets whose new loads
took them past the 0.75 ns slew or the load limit: the four rule bits, whose
flops sit in the register bank, and 13 kept nets. Each buffer drives only the
new gates, so no base cell was rewired beyond the four merge registers and
the spares. Timing repair then resized 63 new cells and rebuilt two small
cones of them.

.. list-table:: Merge-table slack at ss with the sign-off's extraction, ns
   :header-rows: 1

   * - Lane
     - Update, base
     - Update, ECO
     - Decision, base
     - Decision, ECO
   * - 0
     - +0.949
     - +0.948
     - +1.178
     - +0.976
   * - 1
     - +0.939
     - +0.940
     - +1.205
     - +0.590
   * - 2
     - +0.994
     - +0.988
     - +1.187
     - +0.627
   * - 3
     - +0.896
     - +0.902
     - +1.050
     - +0.794

On global-route estimates the update is unchanged in every lane (+0.659,
+0.603, +0.642 and +0.312 ns). With extraction single lanes move by a few
picoseconds either way, where the router moved neighbouring wires, and the
worst update over the four lanes rose from +0.896 to +0.902 ns. The decision
path now ends in the base's margin test and two new gates, and it has become
the block's worst setup path at ss (+0.590 ns against +0.896 ns in the base).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ECO
   * - Gates added or changed
     - 150
     - 130 (116 new, 14 spares)
   * - Flops added
     - 1
     - 0
   * - Base cells moved
     - 1% of 154,200
     - 0
   * - Base cells removed (swept)
     - 
     - 19
   * - Worst merge-update slack, routed
     - kept
     - +0.896 to +0.902 ns
   * - Router violations, antennas
     - 0
     - 0, 0 (final check with fill)
   * - Setup and hold, sign-off groups slack
     - at least 0
     - +0.590 ns, +0.047 ns (48 of 48 items)

The sign-off's frozen check passed (ports, pins, pin order, outline and clock
tree unchanged) with ``cells_added`` 116, ``cells_removed`` 19 and
``cells_moved`` 0. Both equivalence proofs passed, and the proof of the
routed base against the ECO's synthesized netlist fails on the merge
decisions, as it must.

The stage takes 28 s for synthesis, 19 s for the cones, 93 s for the layout
to GDS (about 50 s in ``eco.tcl``, 29 s of it timing repair and 2 s detailed
routing), 9 minutes for the check, nearly all of it the sign-off's extraction
of the two layouts, and under a minute for both proofs.

Not run or open
---------------

The electrical group fails on ``scan_out[8]``, which meets logic with no
buffer. The base layout of cd7761b fails the same item, so it is not the
ECO's. The whole sign-off of the ECO configuration, its bench and the scan
and four-state checks on the ECO netlist were not run. The patch set's
interface and model patches do not apply to cd7761b yet, so this run had the
RTL patch alone.
