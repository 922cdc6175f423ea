Robinia-XIP 2B-90: proofs of the mutant survivors
=================================================

The sign-off's mutant draw on robinia_xip2b_90 leaves six survivors, general
mutants 8, 12, 17 and 22 and control mutants 96 and 105. They are the changes
that run xip2-mutants-2 describes as 8, 12, 17, 21, 95 and 104 under
robinia_xip2's numbering, each with a written reason why no port can see it.
The check's own proofs of five of them ran out of time, and it cannot judge
17. We have now proved 8, 12 and 96 equivalent at the ports, each with every
assumption proved on the logic that drives it. Mutants 17, 22 and 105 are
still open.

Everything is in ``formal/``. ``make mutant-proofs`` runs the five proofs,
``make mutant-proofs-negative`` runs each harness on a change that it must
report, and ``make mutant-proofs-sanity`` proves two equal copies. All of
these pass. The proofs took 1 to 2 minutes together, the longer time with a
whole sign-off running beside them. The results below come from 64b988a with
the files of ``formal/``.

How a proof is built
--------------------

``formal/mutate.py`` writes a copy of the RTL with one change and with every
module name suffixed ``_mutant``. A change that the draw put into one lane
only (lanes 1, 2 or 3) is made conditional on the lane's ``LANE`` parameter,
or on a parameter added to the copy. A harness in ``formal/harness`` holds
the original unit (``golden``) and the changed one (``mutant``) side by side,
drives both from the same free inputs and asserts that their ports are equal
at every cycle. ``formal/prove.py`` elaborates the harness with Yosys's
``read_slang``, turns it into an AIGER model and runs ABC or SymbiYosys on it.

The model is built by ``formal/prepare.py`` in three steps.

* Clock gates. The kit's gating cell is modelled as a latch and an AND gate
  (``formal/models/cells.sv``). Every flop behind a gate is put on the
  gate's input clock, with the gate's enable as a flop enable. This is exact
  for a design whose inputs change only at the rising edge, because the latch
  then holds the cycle's own enable at the edge. The script stops on a flop
  behind any other derived clock.
* Power-up. Every flop loads a free value at the harness's first step, which
  no assertion judges, and a flop of the golden copy and its namesake in the
  mutant copy load the same value. Reset is forced at the second step and is
  free after it. So the claim is that after a reset, from any power-up state
  (which the change does not alter), no input sequence gives a difference.
  Reset may come again at any later cycle.
* SRAMs. The macros are modelled as a one-port memory that reads and writes
  at the rising edge which takes the inputs (``formal/models/sram.sv``). The
  kit's simulation model writes or reads at the falling edge after it, and
  shows x on its output from the next rising edge until the next read. Every
  wrapper captures the output only at the second rising edge after a read
  request, where both models give the word read. None of the three proofs
  needs an SRAM, because each one is cut out or shared.

Two more devices keep the lane proofs small. A unit cut with ``--cut`` has
its outputs replaced by free inputs, which is sound for a property of a
single design. A unit shared with ``--share`` is taken out of both copies,
its outputs become free inputs common to both, and the equality of its
inputs in the two copies is asserted at every cycle. A unit is
deterministic, so while its input history is the same in both copies so are
its outputs, and the first cycle with different inputs fails the proof.

An assumption on a unit's inputs is written as a restriction of the free
input (for example ``result_valid[1] = result_valid_free[1] & started``),
which admits exactly the input sequences that satisfy it. Each one is proved
as an assertion by a harness of its own, named g8 and g12 below, on the
units that drive those inputs in the top.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 20 22 22 14 14

   * - Mutant
     - Scope
     - Assumptions, and where proved
     - Engine, depth
     - Time
     - Result
   * - 96
     - ``u_verdict``, every input free
     - none
     - ABC ``&scorr -F 4``, then ``dprove``
     - 6 s
     - proved
   * - 12
     - ``u_lane1.u_lane_count`` and ``u_verdict``, two copies of each,
       every other input free
     - lane 1's ``result_valid`` is 0 from a reset until the lane's first
       start (the counts' clear); proved by g12 on ``xip2_lane`` with
       ``LANE`` = 1
     - ABC ``&scorr -F 4``, then ``dprove`` (PDR)
     - 35 s, g12 3 s
     - proved
   * - 8
     - ``u_lane3`` (``xip2_lane``, ``LANE`` = 3) with the merge table, band
       pass, both SRAMs, tray map, sums and counts shared; every other lane
       input free
     - a column 63 bin never follows a lane 3 bin in the cycle before, and
       ``bin_last_row`` does not change with it; proved by g8 on
       ``u_intake`` and ``u_binning`` with every pixel input free
     - SymbiYosys, yices, k-induction of depth 3, with 97 flop pairs and 5
       lemmas asserted beside the ports
     - 14 s, g8 1 s
     - proved
   * - 105
     - the whole top, scan and test mode held off
     - none
     - the equivalence checker, reset mode, registers free
     - 20 min
     - open, no answer
   * - 22
     - ``xip2_merge_table`` with 48 entries, every input free
     - none
     - ABC ``bmc3``
     - 30 min
     - bounded only, 10 cycles at the unit
   * - 17
     - none run
     - see Open mutants
     - none
     - none
     - open

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before (xip2-mutants-2)
     - After
   * - 8
     - written reason
     - proved, with g8
   * - 12
     - written reason
     - proved, with g12
   * - 17
     - written reason
     - open
   * - 22
     - written reason
     - bounded only
   * - 96
     - written reason
     - proved, and proved again by the equivalence checker
   * - 105
     - written reason
     - open

Mutant 96, the verdict's clock enable
-------------------------------------

The verdict alone, with every input free and two copies of it, needs no
assumption. Signal correspondence over four cycles proves every flop of the
mutant equal to its namesake, which covers the reason's step that a cycle
with ``result_done`` set always has ``slot_full`` set too::

    prepare: 2 gates, 124 flops moved onto their gate's clock, clocks [(('\\clk', 0),)]
    prepare: 62 flops load a power-up value at the first step, 62 pairs of them share it
    model : i/o = 3218/    5  lat =    0  and =      0  lev =  0
    The network has no latches. Running CEC.
    UNSATISFIABLE  Time =     0.01 sec

The equivalence checker proves the same change against the verdict's RTL
from a reset, with the registers not paired by name (``make
mutant-equivalence``), in about 30 s. Its candidate is the mutated verdict
mapped to Yosys's gate cells with its x bits set to 0, because the checker
takes word-level cells only in the reference. Its log lines are in
``tools/logs/mutant-proofs-1.txt``.

Mutant 12, lane 1's count without reset
---------------------------------------

The counts reach only the verdict, through ``result.counts``, so the harness
holds the counter and the verdict in two copies each. The proof assumes that
lane 1's ``result_valid`` stays 0 until the first clear after a reset. The
guarantee g12 proves this on lane 1 with its merge table, band pass, SRAMs,
forward pass, tray map, sums and counts cut free, since only the lane's
control reaches ``result_valid``::

    g12: pdr on RTL, proved, 3 s, model 477 cells
    Invariant F[6] : 3 clauses with 0 flops (out of 12) (cex = 0, ave = 6.33)
    m12: scorr-dprove on 12, proved, 35 s, model 89536 cells
    Invariant F[44] : 104 clauses with 0 flops (out of 507) (cex = 0, ave = 33.74)
    Networks are equivalent.  Time =    25.77 sec

Mutant 8, lane 3's stage1_last_row
----------------------------------

The changed register reaches the ports only through ``stage2_last_row``, the
forward pass's ``held_last_row`` and ``row_done_last``. The harness shares
every lane unit that these do not feed, and the run asserts the two copies'
flops equal except for those four. Five lemmas in
``formal/harness/lane_last_row.v`` describe the four. The mutant's
``stage1_last_row`` holds the bus flag of the cycle before whenever that
cycle had no lane 3 bin, and at each stage a column 63 entry has the same
flag in both copies. The harness reads them through probes, which
``prepare.py`` connects to the flattened design by name. The assumption is
that of step 4 of the reason, and g8 proves it on the intake and binning
with the binning SRAM cut free::

    g8: pdr on RTL, proved, 1 s, model 5496 cells
    Invariant F[18] : 74 clauses with 0 flops (out of 123) (cex = 0, ave = 20.31)
    prepare: 70 shared unit inputs compared
    prepare: 97 flop pairs asserted equal, exempt: stage1_last_row stage2_last_row held_last_row row_done_last
    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.

Negative runs
-------------

Each harness was run on a change that it must report. The draw caught no
change in the lane counter, the lane's start logic, the binning flag or lane
3's flag path, so four of the five are changes of our own in the same logic.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Harness
     - Change
     - Reported
   * - m96 (verdict)
     - control mutant 102 (``slot_available[3]`` stuck at 0 in ``move``)
     - ``lost_records`` differs at cycle 4. Waves: an error of lane 3 at
       cycle 2 and another at 3. The original moves the first into slot 3,
       the mutant keeps it pending and counts the second as lost
   * - g12 (lane 1)
     - ``result_valid`` reset to 1
     - the assertion fails at cycle 1
   * - m12 (counts and verdict)
     - lane 1's counts never cleared by a start
     - ``res_tdata`` differs at cycle 73
   * - g8 (intake and binning)
     - the binning's column 63 bin of lane 3 carries the inverted flag
     - the assertion fails at cycle 8,200, on the first emitted row
   * - m8 (lane 3)
     - ``stage2_last_row`` loads the inverted flag, run without the lemmas
     - the merge table's ``clear`` input differs between the copies at
       cycle 9 (a shared unit's input, so the copies' paths part there)

The equivalence checker's negative run on 102 ends as not equivalent, and
its diagnosis names ``move[3]`` (``tools/logs/mutant-proofs-1.txt``).

Two equal copies prove in both the verdict harness and the lane 3 harness,
which shows that the shared power-up and the shared units do not make a
proof out of nothing. Two early versions of the flow failed that check:
ABC's signal correspondence merged no flops while the power-up values of
the copies differed, or while the reset was an assumption rather than
forced, and a gate enable taken from the latch's input read the clock.

Open mutants
------------

Mutant 105 (lane 2's ``stage1_valid``) and mutant 17 (lane 0's sum gate on
the inverted clock) both need a fact about timing across the whole top: a
lane's next first bin never comes while the verdict reads that lane's result.
With free lane inputs a start can arrive in the middle of the verdict's
multiply. For 105 an aborted pack then leaves a stray bin in the sums that
the verdict reads, and for 17 the sums change a cycle early under the
verdict's read. In the design the next first bin comes at least 7,168 cycles
after a pack's last beat and the record is placed within 4,042, but that
bound rests on the band pass and the merge table and was not proved. Mutant
105 also needs the band SRAM word that the stray bin writes to be rewritten
before a pass reads it, which takes an invariant between the forward pass's
progress and the band pass's read rows. Mutant 17 also needs a model with
both clock edges, and ``prepare.py`` stops on the falling-edge gate.

The equivalence checker was also given mutant 105 against the whole top
from a reset (``make mutant-equivalence-top MUTANT=105``). It found no
difference and no proof within its 20 minutes, so the run ended without an
answer (``tools/logs/mutant-proofs-1.txt``).

Mutant 22 (lane 2's ``best_found``) rests on an invariant of the merge table
that every region that is not a root holds a contact. No harness states it
yet. BMC of the two tables (5,461 flops) with every input free found no
difference in the 12 steps it reached in 30 minutes, which are the power-up,
the reset and 10 cycles after it (``make mutant-bounded``). That is far short
of a fold decision after a pass::

    m22-bmc: bmc on 22, bounded, 1822 s, model 358804 cells
    No output asserted in 12 frames. Resource limit reached (timeout 1800 sec). Time =  1800.23 sec

Not checked
-----------

* No proof covers the ring clock domain, and the model lets every input of
  the core change only at the rising edge of ``clk_core``. ``scan_en`` and
  ``rst_n`` are free at each cycle.
* The proofs are of the RTL copies, not of the netlist that the draw mutates.
  The copies make the same change as the draw's netlist, which we read in the
  check's ``mutated.v`` for each survivor (for 12, the reset of byte 3 only).
* The SRAM model was not needed by the three proofs and has not been
  checked against the kit's simulation model on the testbench.
* No directed test was written for the open mutants, and the negative runs
  of g12, m12, g8 and m8 use changes that are not in the draw.
* Not tried: a harness for 105 or 17 with the verdict-window fact as an
  assumption, a model with both clock edges for 17, PDR or induction on the
  merge table for 22, the equivalence checker on 8, 12, 17 and 22, and the
  checker's looser claim for unset registers.
* The draw itself was not run again, so the sign-off's mutant figures are
  those of the last run. Its proofs of these survivors stay as they were.
* An x constant of the elaborated RTL (the reference of the verdict has one)
  is read as 0 in both copies of a model, and in the checker's candidate.
