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

The checks below were run on the patched copy of commit 8c604a5, and the
base column on the same commit unpatched. Both come from ``signoff run``
with ``--only`` and so are no sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ECO revision
     - Base revision
   * - Bench runs
     - 12 of 12 pass
     - 11 of 11 pass
   * - Bench on the base RTL with the ECO's cases, by hand
     - touching and half_saddle fail, as they must
     -
   * - Coverage, lines and branches
     - 1,150 of 1,156 and 551 of 558
     - 1,150 of 1,156 and 551 of 558
   * - Mutants caught, general and control
     - 25 of 30 (26 needed) and 18 of 20
     - 25 of 30 (open in ``signoff/pending``) and 17 of 20
   * - Synthesized cells, flat
     - 94,410, registers 20,208
     - 94,360, registers 20,208
   * - Merge table cells, units kept apart, per lane, by hand
     - 15,029
     - 14,964

The general mutant draw leaves the same five survivors as in the base
revision (see ``signoff/pending``), so ``make eco-bench-full`` fails on it
until the ECO's configuration has a pending row of its own. A mutant that
holds the new term at 0 in lane 3 was drawn for control logic, and the
``half_saddle`` run caught it.

The synthesis figures move by more than the ECO. Flat synthesis gives 50
cells more in all, with 487 um2 less area, and with the units kept apart the
merge table grows by 65 cells a lane, while units that the ECO does not touch
move by up to 17 cells. The term alone, synthesized by hand as a module of
its own, is 18 cells (110 um2) at the slow corner, eight of them inverters.
That is about 72 cells for four lanes against the limit of 150. Synthesis
keeps every register, and the register count does not change.

Not done yet
------------

The ECO layout stage, which makes ``build/eco/pnr/final.def`` from the routed
base database with the spare cells, is not written, so the layout, timing,
equivalence, gate-level and frozen checks of ``signoff/robinia_xip_eco.toml``
have not run. Its ``[frozen]`` table holds ports, pins, pin order, outline
and clock tree to the base database, and its goals hold the added cells to
150 and the moved cells to 1% of the placed ones.
