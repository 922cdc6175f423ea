ECO revision: the half-saddle rule
==================================

The ECO revision lets the split also merge two items when their saddle
reaches half the smaller peak (2 s >= min(pA, pB)), wherever the recipe that
judges the pack sets ``SPLIT`` bit 8. The base revision already carries that
bit through the pending recipe, every lane's active recipe, ``ACTIVE_RULE``
and record bit 16, so the change is one term in each lane's resolve step,
ANDed with the lane's active bit and ORed into the merge decision. It adds no
flop and does not touch the one-cycle merge update. With the bit clear every
result is the base revision's.

The base RTL and scripts stay as they are, so that make still rebuilds the
base database. The ECO lives in this folder as patches, which make applies to
a copy of the sources under ``build/eco/src``.

Patches
-------

They apply in this order, with ``patch -p1`` and no fuzz.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Patch
     - Files
     - Change
   * - ``rtl.patch``
     - ``rtl/xip_merge_table.sv``, ``rtl/xip_lane.sv``
     - the ``rule_enable`` input and the ``half_saddle`` term of
       ``item_merge``, and the lane's active rule bit on that input
   * - ``interface.patch``
     - ``doc/interface.rst``
     - the rule in section Resolve, and the ``SPLIT``, ``ACTIVE_RULE`` and
       record bit 16 fields
   * - ``model.patch``
     - ``model/xip_model.py``, ``model/README.rst``
     - ``judge_lane`` applies the rule wherever the recipe sets the bit, and
       the notes on the touching and ``half_saddle`` runs
   * - ``cases.patch``
     - ``model/make_cases.py``, ``design.json``, ``tb/README.rst``
     - the ``half_saddle`` run, and the touching run's check turned round

Building
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Does
   * - ``make eco-source``
     - copies ``rtl/``, ``tb/``, ``model/``, ``tests/``,
       ``doc/interface.rst`` and ``design.json`` to ``build/eco/src``,
       applies the patches, writes every case again with the patched model
       and writes ``build/eco/design.json``, the design file of the ECO's
       sign-off configuration
   * - ``make eco-cases-check``
     - compares the ECO's cases with ``tests/cases``
   * - ``make eco-cases-check-negative``
     - the same on a workload case with one record changed, which must fail
   * - ``make eco-bench``
     - lock, design and bench of ``signoff/robinia_xip_eco.toml``
   * - ``make eco-bench-full``
     - the same with coverage and mutants (about 30 minutes)
   * - ``make eco-synth``
     - the project's synthesis on the patched RTL, into ``build/eco/synth``
   * - ``make eco-layout``
     - the changed cones copied into a copy of the routed base database,
       routed and taken to GDS in ``build/eco/pnr`` (``flow/eco.tcl``)
   * - ``make eco-check``
     - gates added or changed, flops added, cells moved and the merge
       update's slack before and after, against the ECO limits
   * - ``make eco-equivalence``
     - the ECO netlist against the patched RTL
   * - ``make eco-views``, ``make eco-picture``
     - the ECO revision's hand-off views, and pictures with the changed
       cells marked

The copy is made again only when the content of its inputs changes. The stamp
``build/eco/source.sha256`` holds a hash of every input file and is rewritten
only when one of them differs, and ``build/eco/rtl.sha256`` does the same for
the synthesis inputs. In ``build/eco/design.json`` the sources point into the
copy, and every bench run gets ``+cases=build/eco/src/tests/cases``, because
the bench runs from the project root.

Cases
-----

Ten of the eleven base runs come out of the patched generator byte for byte
unchanged. Several of them set the rule bit (framing, ring, resets and both
random runs), but no pair in them has a saddle that reaches half its smaller
peak outside the margin. The touching run sets the bit in its second recipe
on purpose, and in the base revision a block that obeyed it failed there. In
this revision the two side-by-side pairs (peaks 32, saddle 18) merge, so the
records of lanes 2 and 3 change and the other five stay as they were.
``make eco-cases-check`` confirms this for every base run: stream, images and
ring operations are equal, and so is every record with the rule bit clear.

The new run, ``half_saddle``, has the rule at margin 4 throughout, so that
only the rule can merge what merges there.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - What it shows
   * - Rule edges (lane 0)
     - Pairs of blocks with peaks and saddle 12, 12 and 6 (merge on
       equality), 13, 13 and 6 (apart, where a halved peak rounded down
       would merge), 14, 14 and 6 (apart, the saddle one below half) and 11,
       14 and 6 (merge on the smaller peak), judged once with the bit and
       once without.
   * - DR-2 (lane 1)
     - The DR-2 pair inside a pass, the same pair across the edge of rows 15
       and 16, and a pair of 9 x 9 blocks there whose first pass sees peaks
       of 12 at a saddle of 6. With the bit set all three count two, because
       the resolve waits for the final peaks.
   * - Dumplings (lanes 2 and 3)
     - Round items of about the same size, pressed together, with saddles
       above half the peak and outside the margin. They count one with the
       bit and two without.
   * - Recipe switch (all lanes)
     - The bit is cleared between two back-to-back packs of lane 2 while
       lanes 0, 1 and 3 are busy, so that lanes judge under different rules
       at the same time, and set again later while lane 0 is busy.
       ``ACTIVE_RULE`` is read in each state.

Results
-------

On the base database of release 2.3 (the pack-close RTL) the ECO is within
its limits (run eco-2). The cone list has 109 gates, and the ECO check
counts 141 gates added or changed (126 new, 15 spares), no flop added and
no base cell moved. The repair step added 31 of the new cells, most of them
buffers on kept nets whose new loads broke the slew or load limit. The
routed merge update keeps the base's +1.041 ns at ss, and the merge decision
ends at +0.563 ns at worst. The whole sign-off gives SIGNOFF PASS for
``robinia_xip_eco``, and the ECO netlist proves equal to the patched RTL and
to its layout.

On the base of releases 1.0 to 2.2, run signoff-3 (b0acbcc, from a clean
checkout) took the ECO through its layout stage and a whole sign-off:
SIGNOFF PASS for ``robinia_xip_eco``, with the ECO check at 128 gates added
or changed (114 new, 14 spares), no flop and no base cell moved, and the
merge update kept at +1.515 ns at ss. ``runs/signoff-3.rst`` has those
figures and the pictures.

The synthesis figures move by more than the ECO. A flat synthesis of the
patched RTL differs from the base's all over the netlist, so the ECO's cones
are found by simulation and copied, 28 gates a lane, instead of taking the
new netlist as it stands.
