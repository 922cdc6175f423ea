Merge table of revision B: less area, same registers
====================================================

Most of a lane's standard-cell area in Robinia-XIP 2 is its merge table.
Revision B (``rtl/xip2b/xip2_merge_table.sv``) builds the same module with
the same ports, parameters and registers, and every register takes the same
next value as in the released ``rtl/xip2_merge_table.sv``, which stays as it
was. We only share logic that the released table builds several times, so
equivalence against the released RTL proves the change and no bench changes.

Changes kept
------------

.. list-table::
   :header-rows: 1

   * - Change
     - What it does
     - Why the registers stay equal
   * - E1, winner peak compare
     - one compare of the bin with the winner's peak (already read at
       ``index_a`` or ``index_b``) replaces the 48 compares of
       ``peak_raise``
     - only the winner entry can be written; an index past entry 47 reads
       the zero pad, but its select is zero as well
   * - T9, root flag of x
     - ``fold`` reads ``region_is_root`` at ``fold_x`` (one bit) in place of
       ``region_root`` (six bits) and its compare with ``fold_x``
     - the flag is that compare for every entry; a pad reads as no root,
       as the zero root of a pad never equals an index past entry 47
   * - T8, peak write data
     - the new-region branch writes ``peak_value``, so each entry selects
       only between x's peak and ``peak_value``
     - a new region needs a bin cycle, where ``peak_value`` is the bin's
       distance and compartment
   * - T2, contact write data
     - the first and second free entries of a cut share ``new_first``, and
       a raise shares ``new_saddle`` with a new contact
     - a second free entry implies a first one, so a second cut contact
       comes only with ``cut_first``; the first and second free entries are
       never the same entry, so no entry takes both writes; a raise needs
       ``pair_contact``, which excludes a cut

Synthesis of the table alone
----------------------------

Each version was built alone by the unit synthesis script
``tools/synth_unit.tcl`` (see Tools, Steps), at the default effort and at
maximum effort, the effort planned for the block (the script's new effort
word). Synthesis spends
slack on area until its layout estimate just meets 13.333 ns, so every build
below meets the clock by that estimate with 0.00 to 0.09 ns to spare, and
the area is the figure to compare. The result also moves with the order in
which the gates are met, by some 300 um2 and several tenths of a ns on one
endpoint, so we built the released table and revision B from eight seeds at
maximum effort and every step from at least four. Seed 0 is the script
itself; the other seeds came from a scratch copy in the build folder that
only adds the seed.

Area of one lane's table, each row adding its change to the row above:

.. list-table::
   :header-rows: 1

   * - Version
     - Default effort, seed 0
     - Default effort, mean of 4 seeds
     - Maximum effort, seed 0
     - Maximum effort, mean
   * - released table
     - 22,496 cells, 185,469 um2
     - 183,276 um2
     - 21,737 cells, 179,421 um2
     - 179,379 um2 (8 seeds)
   * - E1
     - 21,199 cells, 179,825 um2
     - 179,338 um2
     - 20,572 cells, 174,391 um2
     - 174,747 um2 (4)
   * - E1, T9
     - 20,850 cells, 175,691 um2
     - 176,275 um2
     - 20,999 cells, 174,161 um2
     - 173,540 um2 (4)
   * - E1, T9, T8
     - 20,133 cells, 172,161 um2
     - 172,536 um2
     - 20,106 cells, 170,736 um2
     - 170,631 um2 (4)
   * - revision B (E1, T9, T8, T2)
     - 20,105 cells, 169,281 um2
     - 169,112 um2
     - 19,712 cells, 167,852 um2
     - 167,594 um2 (8)

At maximum effort revision B saves 11,784 um2 a lane (6.6%) over the eight
seeds, some 47,000 um2 for the four lanes; at the default effort it saves
14,164 um2 (7.7%). The seed spread is about 340 um2 (one standard
deviation) for both tables. The registers are 2,748 in both.

Slack by endpoint group (timing report with wires estimated from the area,
which is stricter than the layout estimate) at maximum effort, mean over
the seeds:

.. list-table::
   :header-rows: 1

   * - Version
     - Worst, seed 0 (endpoint)
     - Worst, mean
     - ``region_root``
     - ``region_peak``
     - ``item_merge``
   * - released table (8 seeds)
     - -0.292 (``contact_saddle[138]`` from ``operand_a[3]``)
     - -0.483
     - -0.038
     - +0.216
     - +0.297
   * - E1 (4)
     - -0.442 (``contact_saddle[16]`` from ``operand_a[2]``)
     - -0.388
     - +0.060
     - -0.201
     - +0.106
   * - E1, T9 (4)
     - -0.718 (``contact_saddle[223]`` from ``contact_valid[15]``)
     - -0.392
     - -0.210
     - +0.263
     - +0.467
   * - E1, T9, T8 (4)
     - -0.671 (``contact_saddle[186]`` from ``contact_valid[1]``)
     - -0.604
     - -0.393
     - -0.033
     - +0.087
   * - revision B (8)
     - -0.279 (``max_saddle[0]`` from ``operand_a[3]``)
     - -0.396
     - -0.182
     - +0.042
     - +0.242

The standard deviation over seeds is 0.19 to 0.31 ns on each of these
columns, so single steps cannot be told apart. Over eight seeds revision B
loses 0.14 ns on ``region_root``, 0.17 ns on the peak write and 0.06 ns on
``item_merge``, and gains 0.09 ns on the worst endpoint. The root write's
logic is unchanged; the peak write's loss is E1's, whose compare now sits
behind the peak read in the write enable (E1 alone lost 0.42 ns there over
four seeds). At the default effort, revision B's means are
+0.29 (``region_root``), -0.04 (peak) and +0.25 ns (``item_merge``) against
+0.32, +0.28 and +0.34 for the released table. No kept change costs the bin
update more than 0.3 ns by these means, but the placed reserve of 1.0 ns on
the merge update can only be checked in the block.

Changes not kept
----------------

Each was measured at the default effort over four seeds against the set it
would have joined: T1 against E1, T9, T8 and T2, T13 and T14 on top of all
five, and T15 on top of revision B.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - T1: the bin's raise of y (``bin_above_y``) from E1's winner compare,
       as y is the winner whenever the bin raises it
     - 379 um2 (0.2%) less; at maximum effort 363 um2 less on seed 0 and
       16 um2 more on seed 1; dropped as under 0.5%
   * - T12: contact lookup as ``first ^ second == index_a ^ index_b`` and
       ``first`` equal to one of them
     - 264 um2 (0.15%) less on E1 alone and 252 um2 more with T1, T9, T8
       and T2 (seeds 1 to 3); dropped
   * - T13: root write as one select between the entry number and
       ``joined_root``
     - 600 um2 (0.4%) less; dropped as under 0.5%
   * - T14: peak select as a pick of ``select_a`` and ``select_b``
     - 265 um2 more; dropped
   * - T15: ``fold_free`` as two compares with ``fold_y``
     - 442 um2 more; dropped
   * - E1 with both peaks compared and ``take_a`` selecting after them
     - on four seeds at maximum effort the peak write gained 0.22 ns, but
       over eight seeds it was +0.00 ns against +0.04 ns with one compare,
       ``item_merge`` +0.11 against +0.24, at 70 um2 more; committed and
       then reverted

The remaining per-entry logic was sized by cutting each part out of a
non-equivalent copy at the default effort: the contact lookup is about
10,600 um2, the contact frees of the fold engine 8,100, the group compares
(``in_group_a``, ``in_group_b``) 4,700, ``level_match`` 4,400, the contact
raise compare 3,400 and ``chosen_first`` and ``chosen_second`` 2,100. We
found no cheaper form of these that holds in every state of the registers.
The contact raise compare and the chosen reads could shrink only by relying
on each contact pair being held once, which the register-by-register proof
below cannot use.

Equivalence
-----------

``make xip2b-merge-equivalence`` builds revision B alone at maximum effort
with its stages as hints and proves it against the released RTL, in two
jobs: mode replace with both clock inputs (``clk``, ``gated_clk``) and the
control rule off, as the block's RTL proof does, and register by register.
Both ended equivalent (exit 0) within seconds of the synthesis, on 2,748
registers a side and 15 compared outputs. The second is the claim that
matters here: every register of the released table, paired by name, takes
the same next value.

``make xip2b-merge-equivalence-negative`` runs both jobs on a copy whose
``new_first`` takes ``index_b`` instead of ``index_a``. Both ended not
equivalent (exit 1), with a difference on ``label[1]``, and the target
passed.

Unit bench
----------

The locked merge-table bench ran revision B from a build folder holding
``xip_pkg.sv`` and the new table, first with the arguments of ``make
xip2-unit-bench`` (48 entries, count 20, seed 1)::

    2 directed streams and 85 shapes (0 overflow), 378679 words
    merge_tb: 374720 labels checked, 0 wrong, 1249 folds
    merge_tb: same cycle: 4 y raised by the bin (3 tied with x, 2 of them across compartments)
    87 passed, 0 failed

and then at count 100 from seeds 2 and 3: 267 passed, 0 failed each, with
4,423 and 4,472 folds and 6 same-cycle raises of y each. The copy with the
wrong ``new_first`` failed the first run, 78 of 87.

Not run
-------

Revision B was not synthesized, placed or timed in the block, so its
figures are those of the table alone. No whole-design bench, coverage,
mutants or sign-off check ran on it, and ``robinia_xip2b`` does not
instantiate it yet.
