Robinia-XIP 2B-90: mutant 22 at the merge table
================================================

Mutant 22 sets lane 2's ``best_found`` in the merge table's fold engine in
every reading step in which ``port_taken && group_higher`` is 0, so from the
first reading step of a candidate on. Its written reason (run
xip2-mutants-2, there numbered 21) rests on an invariant of the table: every
region that is valid and not its group's root holds a recorded contact, and
while the fold engine reads the table for a candidate no contact of it is
freed or moved. This run states that invariant, proves it on the original
``xip2_merge_table`` and uses it in the two-copy harness.

The result is a proof for a table of 4 entries under assumptions about the
table's inputs, which no harness proves on the lane yet. It does not cover
the 48 entries of the design. At 48 entries only the saddle lemma is
proved, and the two-copy harness with both lemmas assumed ended without an
answer. Mutants 105 and 17 were not taken up. The results come from d3cbc9c
with the files of ``formal/``. ``make mutant-proofs``, ``make
mutant-proofs-negative`` (with the two new runs below) and ``make
mutant-proofs-sanity`` were run again after the changes and pass, with
``make mutant-proofs-assumed`` for the new proofs.

The claim
---------

The fold engine's decision on a candidate x can differ between the copies
only in ``best_found``. The mutant has it set from the first reading step,
the original only once a group of the contact reads holds a contact of x.
Two facts about the original table close the gap, and ``merge_contact.v``
states both:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Lemma
     - Statement
     - Why the mutant needs it
   * - found
     - at a decision (``fold_finish``) on a region that is not a root
       (``!x_is_root``), ``best_found`` is 1
     - ``fold`` is then the same in both copies, because a root never folds
   * - saddle
     - a group taken from the reads (``port_taken && group_found``) has a
       saddle of at least 1
     - with the mutant's ``best_found`` set early and ``best_saddle`` at 0,
       the first group still passes ``group_higher``, so ``best_saddle`` and
       ``best_other`` load as in the original

``merge_fold.v`` holds both copies with every input free and assumes the two
lemmas on the original copy. Its own lemmas say that the mutant has
``best_found`` set at every step count but 0, and that the original's
``best_saddle`` is 0 while its ``best_found`` is not set. The run asserts
every other pair of flops equal (``--lemmas best_found``).

The found lemma does not follow from the table's own logic with free inputs.
PDR on the reason's first form (valid candidates, saddles of at least 1)
found a counterexample in 17 steps. A bin of the row being labeled made a
contact between a new region and x after the engine had read x's row and
before its decision, so the fold neither freed nor renamed that contact. The
fold then freed the contact between x and y, which was y's only one, and y,
not a root, was later taken with no contact at all. The reason's step 7 says
that new contacts go to free entries, which is true, but misses that such a
contact can hold x. In the lane, no bin names a region of the engine's
round. Those regions were labeled neither in the row just labeled nor in the
kept bottom row, and the rows that follow take their labels only from there
or from new regions. We added that as assumption 5 below.

Assumptions
-----------

Both runs of ``merge_contact.v`` drive the table through
``formal/harness/merge_protocol.vh``, which restricts the free inputs to the
lane's order of operations, and add two assumptions on the table's own
signals. None of these is proved on the lane (band pass, label SRAM and
forward pass), so every result for mutant 22 stands under them.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - No.
     - Assumption
     - Source in the lane
   * - 1
     - ``pass_start`` only between passes and never with ``clear``, bins
       (``op_valid``) only in a pass, ``resolve_start`` only in a pass with
       no bin in that cycle or the one before, and nothing but ``clear``
       until ``resolve_done``
     - ``pass_running`` in ``xip2_lane``, ``sweep_done`` after the band
       pass's pipeline is empty
   * - 2
     - ``op_other_label`` is an entry number or ``NO_LABEL``
     - the label SRAM holds only labels that the table gave out
   * - 3
     - the first bin of a pass has ``op_right_ok`` and ``op_above`` at 0
     - the sweep starts at column 63 with phase 0
   * - 4
     - a candidate label names a valid region
     - the fold and the resolve free only regions that no later bin reads
   * - 5
     - a candidate label names neither the engine's region nor one waiting
       in its round
     - the engine's choice of regions (above)
   * - 6
     - every contact is written with a saddle of at least 1
     - both bins of a contact are foreground, and a labeled bin has a
       distance of at least 1

Assumptions 1 to 3 are restrictions of the free inputs. Assumptions 4 to 6
are ``assume`` statements on the table's nets (``pass_update``,
``candidate_a``, ``operand_a``, ``contact_new`` and the written saddle), so a
trace that breaks one of them ends there. The negative run below shows that
the harness still reaches decisions and folds under all six.

Lemmas of the induction
-----------------------

PDR alone did not close the found lemma at 4 entries. It had no answer at
frame 12 after 15 min, and a second run with the peaks and the rising and
descending rows cut free was stopped at frame 11 after 6 min. k-induction of
depth 2 closes it with these lemmas beside it. Most of them were added after
a counterexample to induction showed a state that the table cannot reach:

* Roots. A valid region's root is valid, is its own root, and is not above
  the region. Open and closed are the same across a group.
* Connection. Two valid regions with the same root are joined by a path of
  valid contacts between valid regions. During the resolve this holds for
  open groups only, since the resolve resets and rejoins the closed ones.
  The path is formed by a closure over every pair of entries, which is why
  the lemmas are for a small table.
* Contacts. Both regions of a valid contact are valid, different, and
  equally open, with the same root outside the resolve. Every saddle is at
  most ``max_saddle``.
* Resolve. Every valid contact of a closed region is pending, chosen or
  held, a pending contact's saddle is at most ``level``, ``level_match`` is
  current at a search step, and none is left once the count begins. The
  held contact's operands are its regions in ``RESOLVE_GROUP`` and their
  roots in ``RESOLVE_ITEM`` and ``RESOLVE_MERGE``.
* Fold engine. In a pass the engine's region is valid, not a root, and not
  in its own round, and every region of the round is valid and not a root.
  ``port_step``, ``port_holds``, ``port_first_is_x``, ``x_hit``,
  ``x_first``, ``best_found`` and ``best_other`` match the contacts that
  hold x in the rows read so far. ``fold_load`` is set with a busy engine
  only at step 0.
* Labels. After a pass's first bin, ``carried_root`` is the root of
  ``operand_a`` when that names a valid region.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 18 10 16

   * - Job
     - Scope
     - Assumptions
     - Engine
     - Time
     - Result
   * - g22-saddle
     - ``xip2_merge_table``, 48 entries
     - 1 to 6
     - ABC ``pdr``
     - 115 s
     - proved
   * - g22-saddle-4
     - the same, 4 entries
     - 1 to 6
     - ABC ``pdr``
     - 3 s
     - proved
   * - g22-found-4
     - the same, 4 entries
     - 1 to 6, lemmas above
     - SymbiYosys, yices, k-induction of depth 2
     - 56 s
     - proved
   * - m22-4
     - two tables of 4 entries with their clock gates, every input free
     - found and saddle (g22-found-4, g22-saddle-4)
     - SymbiYosys, yices, k-induction of depth 2
     - 12 s
     - proved
   * - m22
     - the same, 48 entries, by hand
     - found and saddle
     - k-induction of depth 2, then of depth 1; ABC ``&scorr`` and
       ``dprove``
     - 27 min, 27 min; 5 min
     - no answer
   * - g22-found-8
     - ``xip2_merge_table``, 8 entries, by hand
     - 1 to 6, lemmas above
     - k-induction of depth 2; ABC ``pdr`` with the lemmas as outputs
     - 22 min; 12 min
     - no answer (PDR at frame 10)

So mutant 22 is proved equivalent at the ports of a 4-entry merge table,
under assumptions 1 to 6. The chain is g22-saddle-4 and g22-found-4 on the
original table, then m22-4 on both copies with the two lemmas assumed. No
result covers the 48-entry table of the design. The saddle lemma holds there
under the same assumptions, but the found lemma was proved for 4 entries
only, and the two-copy run at 48 entries gave no answer::

    g22-found-4: k-induction on RTL, proved, 56 s, model 30959 cells
    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    m22-4: k-induction on 22, proved, 12 s, model 47891 cells
    summary: successful proof by k-induction.
    g22-saddle: pdr on RTL, proved, 115 s, model 183474 cells
    Invariant F[50] : 101 clauses with 0 flops (out of 2750) (cex = 0, ave = 100.25)

At 48 entries the two-copy model has 5,459 flops. Signal correspondence
merged none of them, for a reason that we have not found, and yices did not
finish the induction step in 27 min, at depth 2 or at depth 1. ABC's run
was stopped by hand after 5 min.

With 4 entries the entry index has 2 bits and a scan has one row of four
contact ports, so the engine reads, compares and decides in four bin cycles.
With 48 it reads 12 rows. The lemmas are written for any size, but the
closure grows with the cube of the entries, and at 8 entries neither
k-induction in 20 min nor PDR in 12 min gave an answer.

The targets are in ``formal/mutants.mk``. ``make mutant-proofs-assumed``
runs the four proved jobs. They are kept out of ``make mutant-proofs``,
which holds only results whose assumptions are all proved.

Negative runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Harness
     - Change (not in the draw)
     - Reported
   * - g22-negative (found lemma, 4 entries, no induction lemmas), 241 s
     - a fold frees every contact of its region, also those with regions
       other than y (``fold-free-all``)
     - PDR: the found lemma fails in frame 19. The trace has a fold at step
       11 and the failing decision at step 16, so under the six assumptions
       the harness does reach folds
   * - m22-negative (two copies, 4 entries, ports only), 85 s
     - a fold leaves the entry of its region valid (``fold-keeps-region``)
     - ABC ``bmc3``: ``label`` differs at frame 11 (no waves, see below).
       A kept entry makes a later new region take another entry number

Not checked
-----------

* No proof of the six assumptions on the lane. Assumptions 4 and 5 are the
  hard ones. They need an invariant between the band pass's sweep, the label
  SRAM's rows and the table's regions.
* The found lemma at 8 or 48 entries, and the two-copy harness at 48 entries
  with scorr or PDR given more time. At 48 entries the two-copy harness's
  base case of 2 steps passed, and ABC's short bmc found nothing in 4
  frames, which is no evidence beyond the reset.
* No run of ``merge_fold.v`` on two equal copies, since its lemmas describe
  the mutant. The runs at 8 and 48 entries were made by hand and have no
  make target.
* The waves of m22-negative were not written, because the SymbiYosys run that
  makes them ran past its 10 min limit. The verdict is the model checker's.
* Mutant 105 and mutant 17 were not started. Their needs are as
  mutant-proofs-1 describes, and nothing here changes them.
* The draw was not run again.
