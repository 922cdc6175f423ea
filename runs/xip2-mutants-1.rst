Robinia-XIP 2: better tests for the mutant draw
===============================================

Run xip2-pass-1 caught 20 of the 30 general mutants of the sign-off's draw on
robinia_xip2 (85% needed) and 17 of 20 control mutants. Six general survivors
were in the merge table's new logic: a stuck bottom-row flag of entry 46, a
stuck bit of entry 6 in the row round's candidates, a stuck compartment bit
of entry 18, an inverted compartment bit in the equal-peak compare, a stuck
bit of the second free contact entry, and a stuck operand bit in the contact
lookup. The twelve runs never reached the state that each of them needs.

The tables run gained a second half (model/xip2_cases.py, lines 100 to 537
of the run): a recipe with compartment 1 below compartment 0 and a quarter
in no compartment, four fields found by judging random fields with the model
and with copies of the model that carry each change, and a carried bar with
a round head that fills the region table to exactly 48 entries without
overflow, which the generator asserts. The base's cases are unchanged.

``signoff run signoff/robinia_xip2.toml --only lock,design,bench,mutants -j 4``
on these cases (32 minutes for the mutants)::

    PASS  bench        16 of 16 items passed, 53 s
            note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1932 s
      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
      85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Mutant
     - Pack of the tables run (lane)
     - Record got against expected
   * - 0, fold_bottom[46] stuck at 1
     - carried head (3)
     - overflow 1 against 0
   * - 19, entry 6 left out of the row round
     - row round of entry 6 (2)
     - overflow 1 against 0
   * - 22, region_compartment of entry 18, bit 2 stuck at 0
     - entries 13 and 18 (2)
     - counts 00000004 against 00000003
   * - 25, compartment bit inverted in the equal-peak compare
     - the same pack (2)
     - counts 00000102 against 00000003
   * - 26, second free contact entry with bit 0 stuck
     - double cut on contact entry 0 (3)
     - counts 00000004 against 00000003
   * - 29, operand bit stuck in the contact lookup
     - contact order (1)
     - counts 00020002 against 00010002

Survivors 8, 12 and 17 are the base's own (model/README.rst gives the
reasons, which the tool did not prove), and 21 is argued there to need a
region with no contact that is not its group's root, which the table cannot
hold. That is reasoning only. The control survivors 95, 104 and 110 were not
examined. The new packs catch their changes in the lane that the draw chose
and, for mutant 29, at contact entry 4 as read from the mutated netlist. A
change to the fold engine, the scheme or ``MERGE_ENTRIES`` could make them
stop catching, and only the carried head asserts what it reaches.
