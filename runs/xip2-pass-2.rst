xip2-pass-2: Robinia-XIP 2 rebuilt in its frozen outline
========================================================

The derivative's floorplan used to size the spine from the synthesized
netlist and write the outline and the pin order beside its database. It now
reads the figures of RTL freeze from ``flow/xip2/outline.tcl`` (die, core,
channels and SRAM places) and ``flow/robinia_xip2.pins``, and sizes nothing
(1daff8f). The layout was rebuilt from the floorplan on, with the RTL and
netlist of xip2-pass-1 and the same thread counts.

The floorplan log::

    floorplan: cells 1467032 um2, blocked 2805433 um2, available 3165468 um2, spine 1699.70 um, core 3065.90 x 1947.52 um
    floorplan: utilization 48.0% in the frozen outline, target 48%

The floorplan, placed and routed DEFs are byte-identical to those of
xip2-pass-1 (MD5 of ``final.def`` 27397e16...), so the figures of that run
hold for the frozen outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - xip2-pass-1 (derived outline)
     - xip2-pass-2 (frozen outline)
   * - Die
     - 3,086.14 x 1,969.28 um, 6,077,474 um2
     - the same (goal at most 6,085,000 um2)
   * - Aspect ratio
     - 1.567
     - 1.567
   * - Placed utilization of 3,165,468 um2
     - 49.8%
     - 49.8%
   * - Worst placed merge-table path
     - +1.506 ns (lane 0, fold engine)
     - +1.506 ns

``make xip2-check-floorplan`` passes 67 items, among them the nine SRAMs at
their frozen places and orientations, the die and core against the outline
file and every pin at its place in ``flow/robinia_xip2.pins``.
``make xip2-check-floorplan-negative`` shows the check failing on a pin
moved to the south edge, on two swapped bus bits with a die one row taller,
on a pin order file with two bus bits swapped, and on the binning SRAM moved
to x = 0.46 um::

    FAIL macro u_binning.u_sram.u_macro at (0.46 10.88) MX, frozen (1303.18 10.88) MX

No sign-off was run on this rebuild. The whole run in the frozen outline is
recorded separately.
