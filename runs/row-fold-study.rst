Row-fold study: one rising child and a fold engine in the RTL
=============================================================

The study's patch, make rules and ``make study`` were removed when the RTL of
Robinia-XIP 2 superseded them. They are at commit 71a0ab8, where this run
can be repeated, and the unit bench moved to ``tb/xip2_merge``. The model's
``row-fold`` and ``row-fold-trial`` schemes were removed later. They run at
commit d676389 (``python3 model/check_band_edges.py --scheme row-fold``).

The model's ``row-fold`` scheme counts every shape of the band-edge check
and of the tray sets right at every offset within 48 entries (plan, section
Counts at every pass edge). This run asked whether it fits the frozen design.
A trial RTL was written to the model's semantics, and ``make study`` applies
it as a patch (``study/row-fold/rtl.patch``) to a copy of the sources under
``build/study``, synthesizes the copy, places it in the frozen outline and
pins, reports the placed slack of each lane's merge table, and runs the
merge-table unit bench.

What the trial builds
---------------------

* One rising child in ``xip_merge_table``. The right neighbor's flag is
  always clear when its left neighbor reads it, since that bin's other
  child comes 64 bins later, so only the candidate below is tested. Each
  bin pushes its right neighbor's now final flag into a 63-bit shift
  register.
* The fold engine. Flags per region for the row being labeled, for the
  regions kept from the previous pass and for those of the bottom labeled
  row. The band pass marks each labeled row's last bin (``op_row_end``), and
  the table loads a round there. Each cycle the lowest candidate is decided
  (its index and contact match registered a cycle ahead), with a two-input
  saddle tree, the lower entry on equal saddles. The root test also compares
  with the roots of the bin's own join in that cycle. A round after the
  resolve holds back the resolve's done signal, about 50 cycles.
* Not built: the compartment tie break of the ``row-fold`` scheme (the trial
  follows ``row-fold-trial``), and the case of more than 63 entries, where a
  round can still run at the next row end (the trial drops its rest).

Results
-------

``make study`` at MERGE_ENTRIES 48::

       148408  3759188.319 cells
    FAIL utilization 64.4% of 2526721 um2 in the frozen outline (target 48 +- 2)
    lane 3: 2604 table cells, 199 fold-engine cells by name
      bin update         +1.006 ns  u_lane3.u_merge_table.contact_saddle[153]$_DFFE_PP_/Q -> u_lane3.u_merge_table.contact_second[234]$_DFFE_PP_/D
      fold engine        +0.988 ns  u_lane3.u_merge_table.fold_match[20]$_DFFE_PP_/Q -> u_lane3.u_merge_table.contact_second[234]$_DFFE_PP_/D
    264 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 RTL
     - Trial
   * - Cells, flat synthesis
     - 99,414 (same synthesis run beside the trial; 99,405 in signoff-3)
     - 148,408, 37% over the size bar of 108,000
   * - Cell area with the SRAMs (um2)
     - 3,439,782
     - 3,759,188
   * - Merge table, per lane (units kept apart)
     - 16,779 cells
     - 28,202 cells
   * - Band pass, per lane
     - 2,584 cells
     - 2,602 cells
   * - Placed utilization in the frozen outline
     - 49.8% (signoff-4)
     - 64.4% (77% of the core with the SRAMs)
   * - Setup slack after placement, slow corner
     - +1.693 ns on the merge update (signoff-3)
     - +1.006 ns on the bin update, +0.988 ns on the fold engine (lane 3)

Copies of the trial's merge table with one part taken out at a time,
synthesized alone with the settings of the block's synthesis, gave the
cost of each part: the rising-child flags about 100 cells a lane, the fold
engine about 11,200 (the saddle tree about 4,900, the peak take about
2,500, the renames and frees about 2,000, the compares of the next
candidate about 700). A four-input tree saved about 230. These copies and
their script were not kept, so ``make study`` does not repeat this split.

The unit bench (``study/row-fold/bench``) sends the model's bins of every
pass to the merge table alone, as the band pass does, checks the label of
every bin and compares the tables, group roots, items and overflow flag
with the model at each pass end. ``make study`` runs 264 shapes (directed,
random, tray and tall) at 48 entries. Beside this run, 489 shapes at 48
entries and 264 at 20 and at 12 entries, with overflow, also matched, and
two deliberate faults were caught (no same-cycle root test: one shape; the
higher entry on equal saddles: 67 shapes).

Conclusion
----------

The scheme needs no more than the 48 entries of release 1.0, but the fold
engine costs five times the cells that the size bar leaves, and the placed
block is at 64.4% against the specification's 48%. It does not fit the
frozen outline, so release 1.0 stays as it is, and the study stops at the
model, the plan and the review (DR-30 to DR-38).

Not run: the top-level bench with regenerated cases (two case builders stop
on their asserts under the new rule, since their full tables can no longer
be drawn), global and detailed routing, the four-state, scan and
equivalence checks, and the sign-off. The trial RTL is not part of the design.
