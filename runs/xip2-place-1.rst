Placement of Robinia-XIP 2 and its repair margin
================================================

The first placements of the derivative (``make xip2-place``, commit 21a4c73
with the flow of 6e559e5 but for the repair margin) derived the outline from
131,096 synthesized cells: a spine of 1,699.70 um, a die of 3,086.14 x
1,969.28 um (aspect 1.567) and 3,165,468 um2 left after macros, halos and
keep-outs, at 48.0% estimated. Placement repair ran with the base's setup
margin of 0, and the placed report of each lane's merge table
(``build/xip2/pnr/3_place_fold.rpt``) gave::

    lane 0  bin update  +0.718 ns  operand_a[5] -> region_root[19]     fold engine +1.147 ns
    lane 1  bin update  +0.918 ns  operand_a[4] -> region_root[83]     fold engine +1.164 ns
    lane 2  bin update  +0.866 ns  operand_b[2] -> item_merge          fold engine +0.941 ns
    lane 3  bin update  +1.295 ns  operand_b[2] -> region_root[129]    fold engine +1.063 ns

51 endpoints of the block were under +1.0 ns, 44 of them the group join's
rewrite of region roots from the bin's label (operand_a). The same path in
the base's placed database is at +1.729 ns with 78 cells against 50 here,
and the derivative's arrives 1.0 ns later. The logic of that path is the
base's but for the rising-child term in the below candidate's admit, so we
put most of the difference down to the spine, which is 24% wider, and the
denser merge table, but this was not separated further.

Placement repair was then run with a setup margin of 1.1 ns for the
derivative alone (``XIP2_SETUP_MARGIN`` in ``flow/xip2.mk``), which asks
repair to bring every path to +1.1 ns where it can::

    lane 0  bin update  +1.527 ns  operand_b[1] -> item_merge          fold engine +1.506 ns
    lane 1  bin update  +1.558 ns  operand_a[3] -> region_root[260]    fold engine +1.604 ns
    lane 2  bin update  +1.551 ns  operand_b[2] -> item_merge          fold engine +1.549 ns
    lane 3  bin update  +1.398 ns  operand_b[3] -> item_merge          fold engine +1.608 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 0
     - Margin 1.1
   * - Worst placed setup, whole block
     - +0.718 ns
     - +1.398 ns
   * - Worst placed hold
     - +0.153 ns
     - +0.157 ns
   * - Placed design area
     - 4,042,848 um2
     - 4,042,844 um2

The margin costs no area, because the same resizing that repair does anyway
lifts these paths. The merge update and the fold engine keep more than the
plan's 1.0 ns after placement in every lane, so the RTL was not changed for
them. The placed report classes every path that starts or ends at a
``fold_*`` register as the fold engine's, so the group stage's paths from
``fold_count`` count as the engine's and its other registers' paths as the
bin update's.
