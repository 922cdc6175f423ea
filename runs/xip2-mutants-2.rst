Robinia-XIP 2: the last survivors of the mutant draw
====================================================

Run xip2-mutants-1 left seven survivors in the sign-off's draw on
robinia_xip2: general mutants 8, 12, 17 and 21 and control mutants 95, 104
and 110. We first ran the draw again on the same cases to read the mutated
netlist, then looked at each change. Only mutant 110 can change a port, and
the tables run now has a pack that shows it. For the other six we give the
reason why no port can see the change.

The draw is the one that the configuration sets. Both runs were
``signoff run signoff/robinia_xip2.toml --only lock,design,bench,mutants -j 4``
in their own folder, with other jobs loading the machine.

Changes in the netlist
----------------------

We found each mutant's gate in the check's mutated netlist and matched it
against the named cells of the netlist before mutation.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Mutant
     - Gate that changes
     - RTL signal
   * - 8
     - select pin of the multiplexer that loads ``u_lane3.stage1_last_row``
       (``xip2_lane.sv`` line 79), taken from ``u_binning.bin_valid[3]``
       through an XOR, so inverted
     - lane 3's ``stage1_last_row``, loaded in the cycles without a lane 3
       bin
   * - 12
     - asynchronous reset of the 8-bit register of
       ``u_lane1.u_lane_count.counts[3]`` (``xip_lane_count.sv`` line 11),
       held inactive. The other three bytes keep theirs
     - lane 1's count of compartment 3, without reset
   * - 17
     - pin CLK of ``u_lane0.u_sum_gate.u_cell``
       (``sky130_fd_sc_hd__sdlclkp_1``), taken from ``clk_core`` through an
       XOR, so inverted
     - the gated clock of lane 0's compartment sums
   * - 21
     - one input of the OR that sets ``u_lane2.u_merge_table.best_found``
       (``xip2_merge_table.sv`` line 960), the AND of ``port_taken`` and
       ``group_higher``, inverted
     - lane 2's ``best_found``, set in every reading step in which that AND
       is 0
   * - 95
     - the OR of ``result_done`` in ``u_verdict.verdict_enable``
       (``xip_verdict.sv`` line 97), held at 0
     - the verdict's clock enable
   * - 104
     - the ``!abort`` input of the AND that loads ``u_lane2.stage1_valid``
       (``xip2_lane.sv`` line 71), held at 1
     - lane 2's ``stage1_valid``
   * - 110
     - the output of the reduction that makes
       ``u_lane3.u_merge_table.contact_second_free_any``
       (``xip2_merge_table.sv`` line 181), held at 1. Both readers see it,
       ``cut_second`` (line 258) and the overflow term (line 1076)
     - lane 3's "second free contact entry exists"

Mutant 110
----------

With exactly one free contact entry, a bin that starts a region next to two
candidates of different labels (a double cut) records its first contact and
must set the overflow flag for the second. With the change it sets no flag
and joins the new region to the second candidate's group without a contact.
Lane 3's double-cut pack of the touching run reached this state in release
1.0 (base mutant 105). Under robinia_xip2 the rule of one rising child
splits the blobs of its grid, the grid makes double cuts of its own, and
the table goes from two free entries to none, so no double cut there meets
exactly one.

We drew fields of a chain grid (``chain_grid``, 3 blob rows cut to 30 to
49 columns) with a double cut on its left at a random place, and judged
each under the recipe of the tables run's second half with the model and
with a copy of the model that carries the change. A field was kept when the
overflow flag differed, and checked again on the bins of its pack. The kept
field is 14 rows high. The double cut on rows 2 to 6 meets the table with
47 contacts in use, and no other bin of the pack overflows a table. It stands as ``FIELD_LAST_CONTACT`` in
``model/xip2_cases.py`` and is the last pack of lane 3 in the tables run
(lines 532 to 643). The generator asserts that the pack overflows while
fewer than 48 regions are in use (31 at most) and that one more contact
entry takes the overflow away. The tables run grows from 537 to 651 lines,
and the twelve runs from 6,715 to 6,829. On the RTL bench the tables run
went from 4.3 s to 5.3 s (560,723 to 677,463 cycles).

On the mutated bench of the first run, the tables run with mutant 110
failed on this pack::

    BENCH FAIL at cycle 666056: record mismatch on lane 3
      got      lane 3 seq 3 pass 0 error 0 overflow 0 tray_missing 0 rule 0 mass_ok f count_ok e low 00 | 00000003 ffffffff 0000ffff
      expected lane 3 seq 3 pass 0 error 0 overflow 1 tray_missing 0 rule 0 mass_ok f count_ok e low 00 | 00000003 ffffffff 0000ffff

and passed without a mutant.

Verdict lines
-------------

On the cases of xip2-mutants-1::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 1 of 2 locked files are missing or changed: signoff/robinia_xip2.limits.toml
    PASS  bench        16 of 16 items passed, 63 s
            note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 2268 s
      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
      80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

With the new pack::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 1 of 2 locked files are missing or changed: signoff/robinia_xip2.limits.toml
    PASS  bench        16 of 16 items passed, 73 s
            note: the runs took 88 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 2215 s
      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
      90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

The bench took longer in the second run because other jobs loaded the
machine more (a load average of about 19 on 15 cores), not because of the
114 new lines.

The lock check fails in both because the locked limits of robinia_xip2
carry the outline goal of its RTL freeze and the branch's copy does not.
This work does not touch the limits.

Control mutant 98 (the ring node's ``packet_addressed`` without reset) was
proved equivalent in xip2-mutants-1, survived the first run here because its
proof did not finish within its time limit, and was proved equivalent again
in the second.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Survivor
     - New test
     - What it caught
   * - 110
     - tables run, lane 3's last pack: a double cut on the last free contact
       entry
     - overflow 0 against 1 in the pack's record
   * - 8, 12, 17, 21, 95, 104
     - none, reasons below
     - nothing. The changes reach no port

Reasons
-------

Each list follows the change from the gate to the last place where its
value could matter. None of these is proved. The check's proofs of 8, 12,
21, 95 and 104 ended at their time limit without a verdict, and the proof
of 17 sees a network without registers and reports a difference at once,
as it did on the base.

Mutant 8, lane 3's ``stage1_last_row``:

#. The binning unit loads the bin bus (``bin_sum``, ``bin_column``,
   ``bin_row``, ``bin_last_row``) only when it emits a bin and holds it in
   between. A lane's bins are at least four cycles apart, one per four
   beats.
#. With the change, ``stage1_last_row`` loads in the cycles before a lane 3
   bin and holds in the bin's own cycle, so at that bin it holds the flag of
   the bin before it on the bus.
#. A bin's flag is its lane's ``lane_last_row``, which the intake sets at a
   line's first beat and holds for the line, so all lane 3 bins of one line
   carry the same flag.
#. Lane 3's column 63 bin (beats 1,020 to 1,023) follows its column 62 bin
   of the same line with no other bin between them. A line that ends before
   beat 1,023 emits no column 63 bin.
#. The flag reaches the lane only as ``row_done_last``, through
   ``stage2_last_row`` and the forward pass's holding register. The lane
   reads ``row_done_last`` only in the cycle of ``row_done``, which only a
   column 63 bin raises.
#. So every flag that is read is the unchanged one. The wrong flag of a
   column 0 bin (from lane 2's column 63 or an older bin) is never read.

Mutant 12, lane 1's ``counts[3]`` without reset:

#. The register changes only at the lane's first bin (``start`` clears it)
   and with ``item_valid`` from the merge table.
#. After a core reset ``item_valid`` is 0 and the merge table is idle. It
   makes items only in the resolve after a pass, and passes run only while
   the lane is engaged, which begins at a first bin, which clears the
   counts.
#. The verdict reads ``result[1].counts`` only while it handles lane 1, and
   it takes lane 1 only with ``result_valid[1]``. The lane clears that at
   reset and sets it only after the final pass of a pack whose first bin
   came after the reset.
#. Error records take zeros in the verdict, not the lane's counts, and no
   register of the ring reads them.
#. So the value kept over a reset is cleared before anything reads it.

Mutant 17, lane 0's sum gate on the inverted clock:

#. With CLK inverted, the gate's latch is open in the first half of a cycle
   and closes at the falling edge with that cycle's enable (``start``,
   ``stage3_valid`` or ``stage4_valid``), and GCLK rises at the falling
   edge.
#. The sum unit's inputs (``start`` as clear, ``stage3_valid``,
   ``stage3_compartment``, ``stage3_sum``) come from rising-edge registers
   and the bin bus and hold through the cycle, and every register of the
   unit is on the gated clock.
#. The unit therefore takes the same values in the same order, each half a
   cycle early. A reader on the rising edge sees a change of the sums one
   cycle early, and nothing else differs.
#. The sums change only at the clear of a pack's first bin and at the add a
   few cycles after each of its bins. They hold from a few cycles after the
   pack's last bin.
#. Their only reader is the verdict, which loads ``result[0].sums`` into its
   multiplier in ``STATE_LOAD`` and in the last step of each product, and
   only while it handles lane 0 after ``result_valid[0]``.
#. ``result_valid`` follows the pack's final pass, and the record is placed
   within 4,042 cycles of the pack's last beat (plan, section Verdict
   latency).
#. The lane's next first bin comes on the eighth line of its next pack,
   which starts on a later line. Every line of a pack has 1,024 beats, at
   most one a cycle, so that bin comes at least 7,168 cycles after the last
   beat.
#. So no read of the verdict falls on a cycle in which the sums change.

Mutant 21, lane 2's ``best_found``:

#. With the change, ``best_found`` is set in every reading or comparing step
   in which ``port_taken && group_higher`` is 0, so from the first reading
   step on, where ``port_taken`` is 0. ``best_saddle`` and ``best_other``
   keep the unchanged condition.
#. Without the change, ``best_found`` is set at the first step whose group
   holds a contact of x. Every saddle is at least 3, the smaller D of two
   foreground bins, so with the change that group still passes
   ``group_higher`` against a ``best_saddle`` of 0. From there on both
   versions hold the same three registers.
#. The decision can therefore differ only for a candidate x that holds no
   contact at all, which would fold into entry 0 when its peak is within the
   margin.
#. A candidate was valid and not its group's root when its round was
   loaded. A join gives both groups the lower of their roots, so roots only
   fall, and x is still no root when the engine takes it.
#. A region stops being its own root only through a join, and every join is
   made on a recorded contact. A pair joins only when ``contact_recorded``
   is 1, and a cut joins only the candidates whose contact took a free
   entry.
#. A fold of x into y frees only the contacts between x and y and renames
   x's other contacts to y, and the resolve frees whole closed groups with
   their contacts. So the contacts of a group always connect all of its
   regions, and a region that is not a root holds a contact.
#. While the engine reads the table for x, no contact that holds x is freed
   or moved. Only the engine's own fold at its decision and the resolve
   after the sweep free entries, and new contacts go to free entries.
#. So every candidate holds a contact that the reads find, ``best_found`` is
   1 at every decision without the change as well, and the decisions are
   the same.

Mutant 95, the verdict's clock enable:

#. ``result_done`` is set only at the edge that ends ``STATE_PLACE``, and
   every edge of the verdict clock clears it first, so it is 1 for one cycle
   at a time.
#. The same edge sets ``slot_full`` of the lane just placed
   (``place_result``), whatever the output register does in that cycle.
#. So in every cycle in which ``|result_done`` is 1, ``|slot_full`` is 1 as
   well and the enable is 1 without the ``result_done`` term. The clock then
   runs at the end of that cycle and clears ``result_done``.
#. The enable has the same value in every cycle, so no register of the
   verdict changes.

Mutant 104, lane 2's ``stage1_valid``:

#. The versions differ only in a cycle in which lane 2 has a bin on the bus
   and ``abort`` is 1, where ``stage1_valid`` now loads 1.
#. ``abort`` needs ``engaged``, so that bin belongs to the pack being
   aborted. At the same edge the lane leaves ``engaged`` and clears its
   passes, its merge table and the forward pass's holding register.
#. From the next cycle ``abort`` is 0, since ``engaged`` is 0, and the stray
   bin goes through stages 2 to 4. The tray map may set ``tray_found`` and a
   corner, the forward pass writes one distance to the band SRAM, shifts its
   row buffer and raises ``row_done`` for a column 63 bin, and the sum unit
   adds the bin to a compartment sum.
#. The lane takes ``row_done`` only while engaged. The verdict reads the
   sums, the counts and ``tray_found`` only with ``result_valid``, and error
   records take zeros.
#. The next first bin clears the sums and ``tray_found``. Row 0 of the new
   pack reads neither the row buffer nor the left neighbor of column 0, and
   its 64 bins refill the 64-entry buffer. Every band SRAM word that a pass
   reads was written by the new pack before.
#. So nothing that the stray bin leaves reaches a port.

The state of mutant 104 needs a line that ends three beats after the fourth
beat of a lane 2 bin, on a row's last line of an engaged lane 2 pack (a
line of 519 + 4c beats for column c). We built a directed case of 250 lines
with four such cuts, at columns 20, 63, 0 and 41, each followed by a judged
pack, and added a probe of that state to a copy of the check's mutated
netlist under the simulator. The probe counted the state four times, and
the bench passed the case with mutant 104 and without it. The framing,
lanes and random runs never reach the state. The case is not part of
``tests/cases``, because it cannot fail on any of these mutants.

Not checked
-----------

No proof covers the six reasons, and the hand copies of the RTL that
xip2-mutants-1 used were not made here. Mutant 110 was checked on the
sign-off's mutated bench alone, by hand in the tables run and in the second
draw. The new pack tests the change in lane 3,
where the draw put it, and its state depends on the fold engine and on
``MERGE_ENTRIES``. A change to either can make it stop reaching one free
entry, which the generator's assertions then report.
