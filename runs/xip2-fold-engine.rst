Fold engine of Robinia-XIP 2: structure and size
================================================

The release 1.1 trial's fold engine decided one candidate a cycle and cost
about 11,200 cells a lane. These runs looked for the structure with the
fewest cells that still counts every shape right within 48 entries. The
model ran each candidate structure on the band-edge sets, and the chosen one
was written in RTL, checked against the model in the merge table's unit
bench and synthesized.

Model
-----

``python3 model/check_band_edges.py --scheme S --set tall --random 3000
--seed 1 --jobs 8 --skip-directed`` gave, on tall dense trays with the margin
rule (entries are the tables' high-water marks)::

    flag       14 of 3000 shapes wrong at 47 of 48000 offsets; entries at most 62 regions and 50 contacts; 64 shapes over 48 entries
    row-fold    0 of 3000 shapes wrong; entries at most 47 regions and 38 contacts; 0 shapes over 48 entries
    scan-4      0 of 3000 shapes wrong; entries at most 47 regions and 39 contacts; 0 shapes over 48 entries
    scan-8      0 of 3000 shapes wrong; entries at most 47 regions and 38 contacts; 0 shapes over 48 entries
    scan-2      0 of 3000 shapes wrong; entries at most 56 regions and 41 contacts; 5 shapes over 48 entries
    leaf-8      0 of 3000 shapes wrong; entries at most 65 regions and 54 contacts; 82 shapes over 48 entries
    no-take-8   0 of 3000 shapes wrong; entries at most 61 regions and 45 contacts; 41 shapes over 48 entries

The model has since kept only flag and scan-4. The other schemes run again
with the same command at commit d676389.

Earlier drafts of the engine, tried on 300 tall trays before these sets,
showed what drives the entry count. Without leaving group roots out of a
round, an eight-wide engine reached 56 regions and overflowed 3 trays of
3,000, because every item's root took a candidate's cycles in every round.
Folding only leaf regions (no renames), with roots in the rounds, had passed
48 entries on 215 trays when that run was stopped part way through the 3,000. Those drafts are not kept as schemes.

scan-4 was then run on every set under either setting of ``SPLIT`` bit 8
(plan, Figures of Robinia-XIP 2): no shape wrong anywhere, no pack over 48
entries, pass cycles at most 1,992.

RTL and unit bench
------------------

``rtl/xip2_merge_table.sv`` builds scan-4. The unit bench
(``tb/xip2_merge/run.sh OUT rtl 48 COUNT SEED``) compares labels, tables,
roots and items with the model::

    84 shapes (0 overflow), 375429 words                       (COUNT 20, SEED 1)
    714 shapes (0 overflow), 2603958 words                     (COUNT 300, SEED 1001)
    merge_tb: 2577152 labels checked, 0 wrong, 11251 folds
    merge_tb: 2371 peak takes, 5287 with renames, 82 by the half-saddle rule alone, 5635 with a next candidate
    merge_tb: same cycle: 10 y raised by the bin (0 tied with x)
    714 passed, 0 failed

Two more runs at COUNT 450 from seeds 5001 and 7001 gave 1,051 shapes each,
all equal (16,318 and 16,871 folds, 7 and 5 with y raised by the bin in the
same cycle). A bin raising y to exactly x's peak in the fold's own cycle did
not occur in any of these shapes, so that case of the take is not exercised
(DR-40).

Timing drafts
-------------

The merge table alone (``make xip2-fold-engine-synth``, run with the final
RTL) gave::

    base:     15226   130503.911 cells Endpoint contact_saddle[48]$_DFFE_PP_/D, slack 0.0368
    scan-4:   22496   185469.126 cells Endpoint max_saddle[5]$_DFFE_PN0P_/D, slack 0.0420
    scan-8:   22338   184655.846 cells Endpoint group_saddle[2]$_DFFE_PP_/D, slack -0.2774

The scan-8 line comes again only at commit d676389, since the target now
synthesizes the base's table and scan-4.

The slack of a table synthesized alone has no input or output budgets, so
only its internal paths mean anything. Three drafts before the final RTL
missed the cycle in this synthesis, and each fix went into the model too:

.. list-table::
   :header-rows: 1

   * - Draft
     - Worst internal path
     - Fix
   * - Candidate pick by ``lowest_one`` and ``index_of``
     - fold_load to fold_x, -0.316 ns, a ripple through 48 entries
     - a tree of halves for the lowest candidate
   * - Four saddle compares in a chain after the select
     - best_saddle to best_other, -0.371 ns
     - a register stage after the select, with a tree of the group's
       compares before it (one more cycle a candidate)
   * - y's peak looked up in the fold's own cycle
     - best_other to region_peak, -0.205 ns
     - the compare registered a cycle ahead, with the bin of that cycle
       (one more cycle a candidate)

A candidate thus takes 12 cycles of reads, one to take the last group, one to
compare peaks and one to write, 15 in all, and the model's scan-K schemes
(scan-4 alone after commit d676389) count ceil(48/K) + 3. Synthesized in
the block with the units kept apart
(the synthesis script ``tools/synth.tcl`` with ``DESIGN_TOP=robinia_xip2`` and
the units kept apart, as tools/README.rst gives it),
the merge table is 24,194 cells a lane against the base's 16,779, and the
block 129,422 cells (131,096 flat, run xip2-pass-1).

The eight-wide engine saves 158 cells alone and misses the cycle in its
group tree, so the four-wide one was built.
