Robinia-XIP design review
=========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it step by step
(area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards),
recomputed its budgets and reported only faults that they could show with a
failing case. The plan was then fixed, giving DR-1 to DR-20. A later reading
of the fixed plan added six more cases, DR-21 to DR-26, which changed the pass
scheme, the resolve order, the handling of short packs, the ring node and the
register map. The model's band-edge sweep added DR-27, which changed the
labeling rule, and a second review of that change added DR-28 and DR-29,
which stay open. The release 1.1 study of one rising child with a fold
engine (plan, section Counts at every pass edge) was reviewed in the same
way, on the requirements and the changed plan alone, and a trial of its RTL
was synthesized and placed. That gave DR-30 to DR-38. The study does not fit
the frozen outline, so the design keeps the rule of release 1.0, and the
fixes of these rows are in the plan and the model only. The derivative Robinia-XIP 2
builds that scheme with a smaller fold engine in an outline of its own, and
its plan was reviewed in the same way, on the requirements and the changed
plan alone, which gave DR-40 to DR-48. Revision B's section was read the same
way against its budgets, limits and mode changes, with its trial layouts,
which gave DR-49 to DR-52. The section of the 90 MHz grade Robinia-XIP 2B-90
was read the same way, with its accounting and its first layouts, which gave
DR-53 to DR-59.

The fix column gives the design as it now stands. A name such as
``+test=touching`` is a run of the top-level testbench. Every bench run named
here passes against the RTL, and the layout checks named were run on the
first placement (runs/ has the records).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, as now designed
     - Covered by
   * - DR-1
     - Regions carried across a band edge lost their labels. A 30 mm item on
       lines 200 to 350 of a pack crossed the edge between bands 0 and 1.
       Band 1's pass, bottom row first, wrote its row 31 labels over band 0's
       row 31 before its own top row needed them, and nothing read them back,
       so the item counted as two.
     - serious
     - The opposite row order of consecutive bands, the first fix, was
       replaced by the circular 32-slot layout. The row above a pass keeps its
       slot, the one after the free slot, until the pass's top row has read
       its labels and distances.
     - ``+test=long`` (items on every pass edge counted once),
       ``+test=random1``
   * - DR-2
     - Merge decisions were made before the peaks were known. Two 5 x 5-bin
       items side by side with a one-bin neck (centres 9, neck 3) met at the
       neck while one peak still read 6. At margin 4 they merged (6 - 3 = 3),
       where the rule on true peaks splits them (9 - 3 = 6). The ECO rule
       failed the same way.
     - serious
     - The first fix resolved each band on final peaks. It is now replaced by
       a resolve after each pass, over closed groups only, taking contacts in
       order of falling saddle (see DR-22).
     - ``+test=touching`` (this case counts 2 at margin 4 on the base RTL,
       with the rule bit clear), and on the ECO revision's RTL
       ``+test=half_saddle`` with the rule bit set (DR-2 inside a pass and
       across the edge of rows 15 and 16, counting 2)
   * - DR-3
     - The ECO's one new flop could not keep recipes to pack boundaries. A
       pending bit and four active bits are five flops, and a single global
       flop switches every lane at once, so a pack of four bands could be
       judged half under each rule.
     - serious
     - The base carries a reserved rule enable (``SPLIT`` bit 8) through the
       pending recipe and every active recipe, read back, with no effect. The
       ECO adds only gates.
     - ``+test=ring`` (bit written, committed, read back and taken at the
       pack boundary), and on the ECO revision's RTL ``+test=half_saddle``
       (lanes on different rules at once, the bit switched between two
       packs of one lane, ``ACTIVE_RULE`` read in each state)
   * - DR-4
     - A lane's tail work overlapped its next pack. A one-line pack right
       after another wrote band row 0 before the running pass read it, its
       sums landed before the previous masses were read, and a recipe taken
       at its start flag judged the previous pack's last band.
     - serious
     - Packs are 8 to 1,024 lines and others get an error record. A lane
       takes a commit at the first bin of its next judged pack, at least
       7,168 cycles after the previous pack's end, or while idle. Its tail is
       at most 3,254 + 8N cycles.
     - ``+test=framing`` (packs of 1, 7, 8 and 1,025 lines back to back with
       a commit between them)
   * - DR-5
     - A pack ending with a short row overwrote data that the running pass
       still needed. A 257-line pack's last row (row 32, one line) wrote band
       row 0 about 1,000 cycles before band 0's pass read it. Packs of 258,
       513, 514, 769 and 770 lines failed the same way.
     - serious
     - The opposite row order of the first fix was replaced by the 32-slot
       layout. A pass covers 30 slots, the only row that can arrive during it
       goes into the free slot, and the row above stays in the slot after it.
     - ``+test=framing`` (packs of 257, 258, 370, 513 and 770 lines against
       the model; with passes at row 16g + 13, a 370-line pack is the one
       whose one-line last row lands while a pass runs)
   * - DR-6
     - A reset of one side mid-crossing changed the payload that the other
       side sampled. A ring reset 25 ns after a write request cleared address
       and data, and the core wrote 0 to register 0. A core reset between
       acknowledge and capture returned 0 as a valid read.
     - serious
     - Crossing payloads are flops without reset that load only while the
       handshake is idle. Only request and acknowledge are reset.
     - ``+test=resets`` (each reset alone in each cycle of a write and a read
       crossing, from a random start)
   * - DR-7
     - Ring accesses during a core reset were held and applied after it, or
       hung. Writes sent while ``rst_core_n`` was low found the holding
       register busy and were lost, and the one held write landed after the
       reset.
     - serious
     - ``rst_core_n`` is synchronized into clk_ring, and while it shows reset
       the node answers not-done and raises no request. ``rst_core_n`` lasts
       at least 16 clk_core and 4 clk_ring cycles.
     - ``+test=resets`` (ring writes and reads during, and in the first cycle
       after, a core reset)
   * - DR-8
     - The latency table charged one lane's masses only. Four lanes whose last
       bands end together share the verdict and need 4 x 64 cycles, which made
       2,426 cycles and not 2,234.
     - serious
     - Results of four lanes, 69 cycles each, are in the budget. The budget was derived again
       for the pass scheme and is 3,274 + 8N cycles (3,786 at N = 64),
       leaving 1,214 cycles for ``res_tready`` stalls.
     - ``+test=workload`` (four lanes ending together, figure
       ``verdict_latency_cycles``)
   * - DR-9
     - The one-cycle merge update missed its 1.0 ns reserve. A serial lookup,
       loser choice, broadcast and compare came to about 13.0 ns at 64
       entries at the slow corner against 12.93 ns, and about 14.2 ns at 96.
     - serious
     - Every entry compares its root with both looked-up roots in parallel
       with the peak compare, leaving a late select. ``MERGE_ENTRIES`` is
       chosen only among sizes that keep 1.0 ns at the slow corner after
       placement.
     - placed timing at the slow corner in the run record that sets
       ``MERGE_ENTRIES``
   * - DR-10
     - Utilization at 48% counted the channels. A 540 um spine gave
       0.84 mm2 beside the binning SRAM, so 530,000 um2 of cells sat at 63%
       there or spilled about 10,000 cells into the 60 um channels.
     - serious
     - Channels are keep-outs except the register strips, and the spine is
       sized for 48% of the placeable area, about 643 um for the estimated
       cell area. The die is about 2.03 x 1.97 mm.
     - utilization check script on the placed design
   * - DR-11
     - Channel 2 east carried label 2's 70 data-edge pins and the 35 result
       wires in 60 um, 105 wires against 88 met3 tracks. Channel 3 west's
       widening was also missing from the column height.
     - serious
     - Channel 3 west and channel 2 east are 100 um (147 tracks), and each
       column is 1,946.16 um tall.
     - global-route overflow map at the channel mouths
   * - DR-12
     - Peaks found one row behind left a 64-cycle tail after the sweep, which
       a 32-row pass could not afford against 2,048 cycles.
     - minor
     - The pass time counts from the first band SRAM read to the last table
       update, and labels and contacts keep pace inside the sweep. A 30-row
       pass is 1,984 cycles plus its fill.
     - ``+test=workload`` (figure ``band_pass_cycles``, ``PASS_CYCLES``
       registers)
   * - DR-13
     - A recipe loaded in several writes had no commit point, so a lane could
       copy a half-written recipe.
     - minor
     - ``COMMIT`` register. Lanes copy only committed recipes, and pending
       writes are refused until every lane has taken the last commit.
     - ``+test=ring``
   * - DR-14
     - Ring reads had no return path, and back-to-back packets could overrun
       the single held access.
     - minor
     - Responses leave only in idle ring cycles (see DR-25). A request that
       finds an access pending is answered not-done from the second response
       slot, and a third outstanding request is dropped.
     - ``+test=ring``
   * - DR-15
     - The port-1 tie pins face the outer core edges and, in the bottom row,
       the south edge, so more than the port-0 edges need routing room.
     - minor
     - The macros stand against the core edges, and the die extends 10 um
       beyond the core on every side for the tie routes.
     - floorplan check script (margin and keep-outs), routing DRC of the
       first routed run
   * - DR-16
     - The row buffers (about 1,000 flops a lane) and carried labels were
       missing from the size estimate.
     - minor
     - The estimate was raised to 42,100 cells at 64 entries. The first
       synthesis replaces it.
     - the run record that sets ``MERGE_ENTRIES``
   * - DR-17
     - More regions than ``MERGE_ENTRIES``, ``res_tready`` held low past the
       allowance, and lost records had no defined outcome.
     - minor
     - The overflow flag fails the pack. Records carry a per-lane sequence
       number, and lost records are counted in ``LOST``.
     - ``+test=overflow``
   * - DR-18
     - A registered ``pix_tready`` stays low for a few cycles after reset,
       which the stall figure would count.
     - minor
     - ``intake_stall_cycles`` counts from the first accepted beat after
       reset.
     - ``+test=workload``, ``+test=resets``
   * - DR-19
     - A 1,024-line pack is about 1.05 million cycles, which may not fit the
       testbench's time budget on netlists.
     - minor
     - Only one run carries the longest pack, and the others use short packs.
     - ``+test=long``
   * - DR-20
     - Lane 3's logic cannot sit level with its SRAMs, because the binning
       SRAM fills the spine's south end.
     - minor
     - Lane 3 sits above the binning SRAM, and its control wires run down the
       strips of about 80 um on either side of it. The spine never narrows
       below 570 um.
     - global-route overflow map beside the binning SRAM in the first
       placement run
   * - DR-21
     - Band-edge distances ignored the lines below. For a round item 12 bins
       across centred on the edge between rows 31 and 32, band 0's backward
       pass had nothing below row 31, so the upper half became a region of
       peak 9 (18 on the whole pack) meeting the lower half at a saddle of 3.
       At margin 4 (9 - 3 = 6) the item counted twice.
     - serious
     - Passes of 30 rows overlap, with 14 look-ahead rows. A periodic pass
       labels only its top 16 rows, which lie at least 15 rows above its
       boundary, so every distance below 45 is exact. The same case showed
       that labels also ran along a pass's bottom labeled row through any
       neck it crossed (two side-by-side items with peaks 33 and saddle 18
       counted as one at margin 10 when the edge cut the neck). A cut along
       rows alone still left a stacked pair with a wide neck and a pair
       joined by a two-bin stub at one item for some edge rows, so a
       descending candidate now passes no label up a rise, in rows and
       columns alike (DR-27).
     - ``+test=long`` (items centred on every pass edge), ``+test=touching``,
       ``+test=random1``, the model's band-edge check
   * - DR-22
     - A closed region touching an open one was resolved before the open
       one's peak was known. Item A (peak 9) closed inside a band and touched
       at saddle 4 an item B that crossed the band edge and had reached only
       6 (15 in the end). Resolving then gave min(9, 6) - 4 = 2 and merged
       them, where the final peaks give 9 - 4 = 5 and two items.
     - serious
     - A group with an open region is carried with all its regions and
       contacts until it closes. Resolve runs after each pass in order of
       falling saddle.
     - ``+test=touching``, ``+test=random2``
   * - DR-23
     - The distances needed for a saddle across a band edge were overwritten
       before use. An item 10 bins across centred on the edge between rows 31
       and 32 has two fragments that meet at a saddle of 15. Row 31's final
       distances lived only in the pass's row buffer, and its words were
       overwritten by row 32 long before the next pass reached its top row.
       With 0 in their place the saddle is 0, 15 - 0 exceeds the margin, and
       the item counted twice.
     - serious
     - Each periodic pass writes the final distances of its bottom labeled
       row back over its F in the band SRAM, and the next pass's top row uses
       them for the contact with the row above.
     - ``+test=touching`` (items across pass edges), ``+test=long``
   * - DR-24
     - A pack of one to three lines corrupted the verdict of the good pack
       before it. A 2-line pack starting on the line after a 200-line pack
       sent its row to the lane about 2,048 cycles later, while the good
       pack's tail still needed its sums and recipe, so the good pack's masses
       took in the short pack's bins. A pack of 4 lines or more comes too late
       to do this.
     - serious
     - Packs under 8 lines never reach the lane. Their error record waits in
       the lane's pending slot behind the earlier pack's record.
     - ``+test=framing``
   * - DR-25
     - A ring response collided with a through packet. The node began a
       7-byte response in an idle cycle, and one cycle later byte 0 of a
       request for a node further on arrived. With one pass register, one
       packet overwrote the other from its second byte on, and both were
       lost.
     - serious
     - Every passed byte goes through an eight-byte forwarding FIFO. A
       response starts only when the FIFO is empty and no byte arrives, and
       bytes that arrive during it wait in the FIFO.
     - ``+test=ring``
   * - DR-26
     - Synthesis could remove the reserved rule bits. In the base the four
       active copies of the bit drove nothing, so synthesis dropped them as
       unloaded flops, and the ECO would have needed four flops against its
       limit of one.
     - serious
     - ``ACTIVE_RULE`` and record bit 16 read the four flops. A check of the
       netlist after synthesis and after the flow confirms that they are
       present.
     - ``+test=ring`` (``ACTIVE_RULE`` and record bit 16), netlist check of
       the reserved flops
   * - DR-27
     - Counts still depended on where a pass edge fell. In the model's
       band-edge check, two items stacked in one column with peaks 31 and
       24, joined by a neck eleven bins wide with a saddle of 18, counted as
       one at margin 4 at 8 of 16 offsets. The lower item's label climbed a
       column of the neck beside a second candidate, where the cut along
       rows does not apply, so one region held both peaks.
     - serious
     - Every labeled bin carries a descending flag, and a descending
       candidate passes no label up a rise. A bin with no admitting
       candidate starts a region in contact with each candidate, up to two
       contacts in its cycle. Random shapes still miss at 15 of 16,000
       offsets, where two rising chains leave one low bin (plan, Labeling
       and pass edges), which stays open.
     - the model's band-edge check (directed shapes), ``+test=touching``
       (the stacked pairs of lane 0, the contact pair of lane 3),
       ``+test=tables``, ``+test=lanes``; the random shapes stay in the
       pending list
   * - DR-28
     - One region still takes in two peaks. Two touching items of the
       ready-meal product (peaks 15 and 14, saddle 7) at margin 6 counted as
       one at 4 of 16 offsets: a bin of a pass's bottom labeled row seeded a
       region at D = 3, not descending, which rose both into the lower
       item's peak and up the upper item's flank, and the contact between
       the items was recorded at 9. The rule of the freeze counted this pair
       right. Two round items on a one-row strip and two squares joined on
       one edge miss in the same way.
     - serious
     - None found within the table size. Three further rules were tried
       (one rising child per bin, flat steps as descending, flags from D
       over the whole pass); each either needs more than 48 entries on
       ordinary trays or leaves as many misses (plan, Labeling and pass
       edges). Open.
     - the model's band-edge check (fails on these three shapes, listed in
       the pending list)
   * - DR-29
     - More dense trays overflow the tables. A 42-row dumpling tray with 9
       items at margin 8 needed 47 regions and 51 contacts in its final
       pass and overflowed, where the rule of the freeze needed 37 and 34.
       Over 3,000 tall dense trays, 10 overflow against 3 before.
     - minor
     - None. The cuts add a region and one or two contacts each, and 48
       entries are fixed by the frozen outline. The limit is stated in the
       plan.
     - the review's tray sweep; the tables run fills both tables exactly.
       In Robinia-XIP 2 the tables run's last pack of lane 3 is a double
       cut that meets the contact table with 47 contacts in use, which must
       set the overflow flag (the generator asserts that one more entry
       would not), for control mutant 110 (run xip2-mutants-2)
   * - DR-30
     - An item whose flat top lies across a compartment edge counts in a
       compartment that depends on the pass edge. A bar nine bins wide over
       the edge between compartments 0 and 2 counted in compartment 2 at 6
       of 16 offsets and in 0 at the others; a round item on the edge, in 0
       at one offset. Equal peaks keep the bin that the sweep meets first.
     - serious
     - In the study, equal peaks are broken by the lowest compartment number
       in the sweep, the fold and the resolve (scheme ``row-fold``). The
       design keeps its rule, and the miss is listed.
     - the model's band-edge check, two shapes across a compartment edge
       (21 of 32 offsets wrong under the design's rule, none under
       ``row-fold`` at d676389); pending list
   * - DR-31
     - The fold engine's size. The merge table of the trial RTL grew from
       16,779 to 28,202 cells a lane (the saddle tree about 4,900, the peak
       take about 2,500, the renames about 2,000), and the block from 99,414
       to 148,408 cells, against the size bar of 108,000.
     - serious
     - None within the frozen outline. The study stops at the model, the
       plan and this review, and a derivative would take an outline of its
       own (plan, Counts at every pass edge).
     - ``make study`` at 71a0ab8 (synthesis and placement of the trial), run
       row-fold-study
   * - DR-32
     - The one-cycle fold decision (candidate compares, an N-input maximum,
       renames, table write) was estimated by the review at two clock
       periods, and its writes land in the flops of the one-cycle merge
       update.
     - serious
     - The trial closed it after placement at +0.988 ns, and the bin update
       kept +1.006 ns, against +1.693 ns in release 1.0 and the 1.0 ns
       target. Not adopted (DR-31).
     - ``make study`` at 71a0ab8, run row-fold-study
   * - DR-33
     - A round takes up to N cycles, so above 64 entries it can outlast a
       row, and the lowest candidates always go first.
     - minor
     - The plan states the round in terms of N. The trial reloads at the row
       end and drops the rest. At the built size of 48 a round always ends
       within the row.
     - the trial's merge-table unit bench at 48 entries; not run above 64
   * - DR-34
     - The verdict bound leaves out the resolve's level search, which steps
       down one saddle value every two cycles where no contact matches, and
       the study's extra round is N cycles, not 48.
     - minor
     - Distances in a 64-bin lane are at most 96, so each resolve takes at
       most 192 cycles more. The bound at 48 entries is 4,042 cycles against
       5,000, and the interface document's 4,100 is stated for 48 entries
       only. The plan gives the study's round as N.
     - the workload run's ``FIGURE verdict_latency_cycles`` (2,160 in
       signoff-4)
   * - DR-35
     - The row-end load races the row's last bin: a region whose only bin in
       the row is its last one would be loaded as closed and freed before
       the bin above takes its label. In the trial, a bin's join could also
       make a candidate lose its group root in the same cycle.
     - serious
     - The plan says that the load takes the last bin's label into account
       and that the root test sees the joined roots. The trial RTL does
       both.
     - the trial's merge-table unit bench (a mutant without the same-cycle
       root test fails one shape)
   * - DR-36
     - A fold can leave a pair in two contact entries, and a group that stays
       open down a long pack keeps its items' entries: a grid of touching
       items needed 59 regions and 145 contacts at 120 rows with folds
       (214 and 313 under the design's rule).
     - minor
     - None. The count is unchanged, and the figures of the plan count the
       second entries. Both rules overflow on such grids.
     - the model's tray and tall sets (at most 47 regions and 38 contacts
       under ``row-fold`` at d676389)
   * - DR-37
     - The changed plan did not state the parent choice, when a bin's rising
       flag is final, whether a flat child of a descending bin descends, or
       the saddle of a refused bin's contact. Other readings give wrong
       counts (a bridge carries the label into the second item; a column
       per region overflows the table).
     - minor
     - The plan now keeps the interface document's rules for all of them
       and says that the left neighbor's decision is written into the
       newest stage of the shift register.
     - the model's band-edge check under ``row-fold`` at d676389
   * - DR-38
     - The plan gave the cell-area growth of the descending flag as +1.0%,
       which counted the nine SRAMs (2,467,020 um2).
     - minor
     - The plan gives +3.7% in standard cells.
     - the synthesis figures of 01a5ea6 and the SRAM LEF sizes
   * - DR-39
     - Smaller points of the plan's arithmetic: the merge update's 11.93 ns
       budget subtracts no OCV (about 11.36 ns with 5% on the path), and the
       10 cycles from a line's last beat to lane 3's last bin name only 1 +
       6 + 1.
     - minor
     - None made. Sign-off times every path with 5% OCV and the update
       closes there (+1.487 ns routed in signoff-4), and the 10 cycles are
       an allowance within the measured latency.
     - run signoff-4 (slack and ``FIGURE verdict_latency_cycles``)
   * - DR-40
     - Robinia-XIP 2: the plan compared x's peak with y's a cycle before the
       fold and did not say that the bin of the fold's own cycle is taken
       into account. A bin that raises y to 12 (compartment 2) while x of
       peak 10 (compartment 0) folds would leave y at 10 in compartment 0 if
       the fold's write won, and a neighbor z of peak 14 at saddle 9 would
       then merge at margin 2 where the whole-pack rule keeps two items.
     - major
     - The RTL compares x with that bin's value in the fold's cycle too,
       and writes y only where x's peak is the higher. The plan now says so.
     - the unit bench against the model (10 folds with y raised by the bin
       in the same cycle on 714 shapes), and its tall tray 20,183, where the
       bin raises y to exactly x's peak in that cycle (same compartment),
       and its two directed streams "tie across compartments", which drive
       that tie at the table's ports with x and y in different
       compartments, once with each in the lower one, and check that y
       keeps the lower compartment number (table, item and count) against
       the model's merge table
   * - DR-41
     - Robinia-XIP 2 misses the base's outline goal (5,440,000 um2, die
       6,077,474 um2) and size bar (108,000 cells, 131,096 flat), which
       the plan used to reject the trial.
     - major
     - The derivative has limits of its own (signoff/robinia_xip2.limits.toml:
       150,000 cells, aspect at most 1.6, the outline joining at its RTL
       freeze), and the plan states them and the 12% larger die.
     - the lock check of run xip2-pass-1
   * - DR-42
     - A round loaded from the tables after the next row's first bin could
       take a region that bin started (not a root, through its contact
       with the row below) and fold it while its label is still read.
     - major
     - The RTL loads the round from the tables as they stand after the
       row's last bin, so such a region is never loaded. The interface
       document now says so.
     - the unit bench against the model, which loads at the row end
   * - DR-43
     - The interface left three points of the engine's timing open: when the
       pass-start round's first candidate starts, whether the engine
       advances in the rows that a pass only reads, and whether a fold
       ending on the pass's last step takes effect. With 47 entries in use
       the overflow bit depends on each.
     - minor
     - The interface document gives all three: the pass's first step, no
       advance outside steps, and the fold takes effect before the resolve.
       Running the pass-start round in the rows that are only read was
       suggested and not taken, since it changes the function.
     - the unit bench, and the bench's tables and overflow runs
   * - DR-44
     - The placed utilization was missing from the plan, and the repair
       allowance of 1.10 leaves the aspect ratio 0.03 from its limit:
       this netlist's own growth of about 14% would give 1.597, and 1.15
       would give 1.605.
     - minor
     - The plan gives 49.8% placed and the headroom (about 4% more cell
       area at this height). The floorplan grows the channels when the
       aspect would pass 1.6.
     - the floorplan check of run xip2-pass-1
   * - DR-45
     - The spine sum as written (cells over 48%) gives 1,643.7 um, not the
       1,699.70 um derived, for the derivative and the base alike.
     - minor
     - The plan names the missing term: the tap cells' 1.64 points of
       utilization, which the floorplan subtracts from 48%.
     - the floorplan log of run xip2-pass-1
   * - DR-46
     - A pair can be held by three or more contact entries after several
       folds, and the plan's reason why the resolve's later copies do
       nothing held only where the first copy merges.
     - minor
     - Both documents say two or more; the plan gives the reason for a
       first copy that does not merge. The sweep's raise and lookup take
       every matching entry.
     - the unit bench (5,287 folds with renames on 714 shapes)
   * - DR-47
     - The interface document said that a region's peak is final after its
       pass, but in Robinia-XIP 2 a fold in a later pass can raise it.
     - minor
     - The derivative's section says so.
     - none needed (documentation)
   * - DR-48
     - Smaller points: the plan said most of the trial engine's cost goes
       away (about a third does), its verdict table still had the bounds
       without the resolve's level steps and named 3,200 cycles, and the
       outline table compared with the base's 47.9% rather than its 49.8%
       placed.
     - minor
     - All three corrected.
     - none needed (documentation)
   * - DR-49
     - The first frozen outline of revision B left 26 spacing faults after
       detailed routing, at the data pins of the lane 2 and lane 3 SRAMs,
       whose top edges stood 0.26 to 0.44 um above the met3 track below.
       The plan had said that the margins cost nothing, before any DRC.
     - serious
     - Every SRAM top edge sits 0.60 um above a met3 track and the columns
       on Robinia-XIP 2's met4 grid; the floorplan check holds the lane
       SRAMs to the tracks, and the plan gives the rule.
     - ``make xip2b-check-floorplan`` and its negative test (an SRAM moved
       0.30 um), detailed routing with 0 faults and the sign-off's DRC
       (runs xip2b-pass-1, xip2b-signoff-1)
   * - DR-50
     - Revision B's sign-off configuration still held Robinia-XIP 2's feed
       points, 662 of them, some beyond the new die, so the feed-point check
       before the sign-off run would have failed. With the die 70.72 um
       lower, the chip's met5 line at 1,900 um no longer crosses the straps,
       which are then fed from one end over their top 196 um.
     - serious
     - The points come from the routed layout (558). The integration notes
       give the nine rows, and the sign-off's IR drop judges the one-ended
       strap ends.
     - the feed-point check and the sign-off's IR drop (run xip2b-signoff-1)
   * - DR-51
     - The plan's argument that the outline alone cannot meet the goal used
       the SRAMs and the placed cells alone (about 5,620,000 um2, under the
       goal), and the channels it named did not give the frozen outline
       again; the derivation's settings were nowhere recorded.
     - minor
     - The plan argues from the first attempt (5,994,559 um2). The settings
       stand in ``flow/xip2b.mk``, and ``make xip2b-outline-check`` derives
       the outline and pins again and compares.
     - ``make xip2b-outline-check``
   * - DR-52
     - Smaller points: the slack cost of the merge table was 0.06 to 0.17 ns
       and not 0.1 to 0.15, the halos' reason was wrong (the SRAM pin
       buffers sit outside them), every channel grows on an aspect miss and
       not only the narrow ones, the trial and pass records were missing,
       and the integration notes had no section for revision B.
     - minor
     - All corrected; runs xip2b-trial-1 and xip2b-pass-1 are written, and
       the integration notes have a Robinia-XIP 2B section.
     - none needed (documentation)
   * - DR-53
     - The grade's first plan put a shorter delay cell (``dlygate4sd2_1``)
       ahead of the ring node's core-reset synchronizer. Its functional
       recovery check launches at the 6.0 ns budget after the core tree's
       mean arrival, so it closes only with that arrival under 4.76 ns, and
       the layout's was 5.035 ns at global route (-0.277 ns); the shift
       removal check at the same flops needs about 0.44 ns of delay, which
       leaves a window of about 70 ps.
     - serious
     - The two flops are clocked from the ring root's delay chain 1.0 ns
       ahead of the ring tree, and their reset has no delay cell, so the
       removal check in shift gets its margin from the clock.
     - The sign-off's recovery and removal checks at every corner and its
       ``clk_ring`` port-skew check (runs xip2b90-route-2 and
       xip2b90-signoff-1)
   * - DR-54
     - The layout wrapper cut the setup of paths from ``scan_en`` and
       ``test_mode`` only, and ``rst_core_n`` through the reset
       synchronizer's test bypass into ``u_ring_node.core_in_reset`` (a path
       that exists with ``test_mode`` at 1 alone) stopped the flow at the
       gate to detailed routing at -1.133 ns. The record of the first
       routing attempt was missing.
     - serious
     - The wrapper bounds both pins, and ``rst_core_n`` into data pins, as
       shift would. Run xip2b90-route-1 records both passes.
     - The gate to detailed routing (run xip2b90-route-2)
   * - DR-55
     - The 0.4 ns merge-update reserve was the worst of four samples from
       revision B, on paths with about 2 ns in hand; at this clock the bin
       update lost 0.61 ns from placement to the global-route estimate.
       Placement aimed at 0.2 ns, under the reserve, and nothing checked
       the placed figure.
     - serious
     - The reserve is 0.6 ns, from this clock's layout, and every repair
       stage aims at it; ``make xip2b90-merge-placed`` fails a lane under
       it, and its negative test asks for a whole period.
     - ``make xip2b90-merge-placed`` and ``make xip2b90-merge-slack`` on the
       routed layout (run xip2b90-signoff-1)
   * - DR-56
     - The pixel inputs were set to miss: revision B lost 0.605 ns on them
       from placement to sign-off, and the plan's fallback waited for a
       routed layout that the gate to detailed routing would not let exist.
     - serious
     - The classes are judged at the global-route estimate by ``make
       xip2b90-path-classes-groute``, which runs on a layout that the gate
       stopped too; pipelining stays the fallback if they miss there.
     - Runs xip2b90-route-2 and xip2b90-signoff-1
   * - DR-57
     - The step that gives spare slack back for area after setup repair
       resized no cell in one layout, so the utilization it was credited
       with came from elsewhere.
     - minor
     - Dropped; the wrapper is what frees the area (49.8% at a 0.6 ns aim).
     - The floorplan check (run xip2b90-route-2)
   * - DR-58
     - The plan's power figure split revision B's 62.2 mW as 35.2 mW of
       logic, where the sign-off counted 45.2 mW for the SRAMs and 17.0 mW
       for the logic.
     - minor
     - Corrected; the total of 74.6 mW is unchanged.
     - none needed (documentation)
   * - DR-59
     - The plan said that the sign-off times the test pins in shift, but
       the SDC holds both at 1 there, so no path from them is timed in any
       mode, and the wrapper's false path left the settling of ``scan_en``
       unchecked in the layout too.
     - minor
     - The wrapper bounds them at 35.6 ns from the functional budget, the
       shift mode's 50 ns less 0.40 ns and its 20 ns budget; the text is
       corrected.
     - The layout's repair (run xip2b90-route-2)
