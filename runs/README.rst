Runs
====

One row per run that decided something. Slack is at ss_100C_1v60 with 5%
derates and 0.40 ns setup uncertainty; hold is at ff_n40C_1v95. SRAM timing
rests on the kit's typical-only view, so every figure that passes through an
SRAM is an estimate. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `size-trial <size-trial.rst>`_, N = 48
     - 8c4f4c4
     - synthesis
     - +1.31 (ideal, no wires)
     - 0
     - 
     - 
     - 
     - 87,311 cells
   * - size-trial, N = 64
     - 8c4f4c4
     - synthesis
     - +1.10 (ideal, no wires)
     - 0
     - 
     - 
     - 
     - 104,752 cells
   * - size-trial, N = 96
     - 8c4f4c4
     - synthesis
     - +1.48 (ideal, no wires)
     - 0
     - 
     - 
     - 
     - 147,948 cells
   * - `place-1 <first-placement.rst>`_, N = 64
     - 27df662
     - global placement
     - -819.9
     - 
     - 
     - 
     - 
     - 1,174,745 um2 of cells, die 2762 x 1969 um
   * - `place-2 <first-placement.rst>`_, N = 48
     - 4375ef0
     - global route
     - +1.116 (placed), +0.707 (global route)
     - 0
     - +0.155 (placed), +0.146 (global route)
     - 39 edges, 41 tracks; 0 at the channel mouths
     - 
     - 48.0% of 2,375,321 um2, die 2680.42 x 1969.28 um
   * - `route-1 <first-route.rst>`_, N = 48
     - 6d8eb27
     - sign-off groups slack, electrical, clocks
     - +0.921
     - 0
     - +0.093 (func), -1.621 (shift)
     - 0 edges at 0.1, 0.1, 0, 0
     - 0 router violations
     - 48.2% placed, die 2758.62 x 1969.28 um
   * - `route-2 <first-route.rst>`_, N = 48
     - 6d8eb27
     - sign-off groups slack, electrical, clocks
     - +0.940
     - 0
     - +0.077 (func), -0.436 (shift removal)
     - 0 edges
     - 0 router violations
     - as route-1
   * - `route-3 <first-route.rst>`_, N = 48
     - 6d8eb27
     - sign-off groups slack, electrical, clocks
     - +1.016
     - 0
     - +0.076 (func), -0.419 (shift removal)
     - 0 edges
     - 0 router violations
     - as route-1
   * - `route-4 <first-route.rst>`_, N = 48
     - 6d8eb27
     - GDS; sign-off groups slack, electrical, clocks pass
     - +0.817
     - 0
     - +0.082 (func), +0.045 (shift)
     - 0 edges
     - 0 router violations
     - 48.2% placed, 310,135 instances with fill
   * - `signoff-1 <signoff-1.rst>`_, N = 48
     - ba2bef8 (RTL 976a04e)
     - whole sign-off, both modes, every corner
     - +0.817 (func ss)
     - 0
     - +0.045 (shift ff), +0.082 (func ff)
     - 
     - 4 (npc.2), 0 router markers
     - 1,203,742 um2 of cells, die 2758.62 x 1969.28 um, IR 1.78%
   * - `signoff-2 <signoff-2.rst>`_, N = 48
     - 5d175ca (RTL ba5cad8)
     - whole sign-off, both modes, every corner; SIGNOFF OPEN (mutants)
     - +0.264 (func ss)
     - 0
     - +0.078 (worst), +0.112 (func ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - 1,210,412 um2 of cells, die 2758.16 x 1969.28 um, 47.9%, IR 1.78%
   * - `frozen-pins <frozen-pins.rst>`_, N = 48
     - 8c604a5 (RTL of the freeze) with the floorplan of this record
     - global route, before the clock tree
     - +1.198 (placed)
     - 0
     - +0.151 (placed)
     - 75 edges, 78 tracks; 0 at the channel mouths
     - 
     - 48.1% of 2,526,721 um2, die 2758.16 x 1969.28 um (frozen)
   * - `sram-inputs A <sram-inputs.rst>`_, N = 48
     - 8c604a5 with SRAM input buffers
     - routed; sign-off slack and electrical
     - +0.599 (func ss)
     - 0
     - +0.073 (shift ff), +0.089 (func ff)
     - 0 edges
     - 0 router violations
     - 
   * - `sram-inputs B <sram-inputs.rst>`_, N = 48
     - as A, with repair at global route on the hold margin
     - routed; sign-off slack and electrical
     - +0.808 (func ss)
     - 0
     - +0.071 (shift ff), +0.103 (func ff)
     - 0 edges
     - 0 router violations
     - 1,197,112 um2 of cells, 112,831 placed, die as signoff-2
   * - `eco-1 <eco-1.rst>`_, N = 48
     - base cd7761b
     - ECO to GDS; sign-off groups frozen, slack, electrical
     - +0.590 (func ss)
     - 0
     - +0.047 (shift ff)
     - 
     - 0 router violations
     - 130 gates added or changed, none moved
   * - `signoff-3 <signoff-3.rst>`_, first clean run
     - b9e8fc8
     - whole sign-off of the base; SIGNOFF FAIL (crossings, slack: the flow's SDC_TEST_PINS reached the sign-off)
     - +1.236 (func ss)
     - 0
     - -0.039 (removal, shift ff, test_mode live)
     - 0 edges
     - not reached
     - 99,405 cells synthesized, 49.6%
   * - `signoff-3 <signoff-3.rst>`_, second clean run
     - 53496bc
     - whole sign-off of the base; SIGNOFF FAIL (drc)
     - +1.236 (func ss)
     - 0
     - +0.056 (shift ff)
     - 0 edges
     - 1 (npc.2 beside an and2_0)
     - 120,121 placed, IR 1.78%
   * - `signoff-3 <signoff-3.rst>`_, base
     - b0acbcc
     - whole sign-off, both modes, every corner, rebuilt from the finish stage in the second run's checkout; SIGNOFF PASS
     - +1.236 (func ss)
     - 0
     - +0.056 (shift ff), +0.109 (func ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - 1,261,616 um2 of cells, 120,121 placed, 49.6%, IR 1.78%, 62.2 mW
   * - `signoff-3 <signoff-3.rst>`_, ECO
     - b0acbcc
     - ECO to GDS and whole sign-off; SIGNOFF PASS
     - +0.822 (func ss)
     - 0
     - +0.055 (shift ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - 128 gates added or changed, no flop, none moved
   * - `release-base <release-1.rst>`_
     - 93a15d5 (release 1.0 is b0acbcc)
     - ``signoff run --release`` on the signoff-3 build; SIGNOFF PASS
     - +1.236 (func ss)
     - 0
     - +0.056 (shift ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - as signoff-3
   * - `release-eco <release-1.rst>`_
     - 93a15d5 (release 1.0 is b0acbcc)
     - ``signoff run --release`` on the signoff-3 ECO build; SIGNOFF PASS
     - +0.822 (func ss)
     - 0
     - +0.055 (shift ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - as signoff-3
   * - `signoff-4 <signoff-4.rst>`_, base
     - da543e0 (release 1.0.1)
     - ``make -k -j2 signoff`` in a fresh clone with an empty build folder, both revisions, 74 minutes; SIGNOFF PASS, own checks pass but the band-edge checks
     - +1.236 (func ss)
     - 0
     - +0.056 (shift ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - routed DEF identical to signoff-3's
   * - `signoff-4 <signoff-4.rst>`_, ECO
     - da543e0 (release 1.0.1)
     - ECO to GDS and whole sign-off; SIGNOFF PASS
     - +0.822 (func ss)
     - 0
     - +0.055 (shift ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - 128 gates added or changed, none moved; control mutants 17 of 20
   * - `row-fold-study <row-fold-study.rst>`_, N = 48
     - study patch on 68d434b
     - ``make study``: trial RTL of the row-fold scheme, synthesis and placement in the frozen outline; does not fit
     - +0.988 (placed, fold engine; bin update +1.006)
     - 0
     - +0.166 (placed)
     - not routed
     - 
     - 148,408 cells (bar 108,000), 64.4% placed utilization
   * - `signoff-5 <signoff-5.rst>`_
     - 7e568b5
     - ``make -j2 signoff`` in a fresh clone; base SIGNOFF PASS, ECO SIGNOFF FAIL (routing rule check killed out of memory, both runs side by side)
     - +1.236 (base), +0.822 (ECO)
     - 0
     - +0.056 (shift ff)
     - 0 edges
     - base 0; ECO rule check not finished
     - as signoff-4
   * - `signoff-6 <signoff-6.rst>`_
     - 3ff2f8e
     - ``make -j2 signoff`` in a fresh clone, whole runs one after the other under the lock, 99 minutes; SIGNOFF PASS on both, own checks pass but the band-edge checks
     - +1.236 (base), +0.822 (ECO)
     - 0
     - +0.056 (shift ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - as signoff-4; memory peak 37.4 GB
   * - `xip2-fold-engine <xip2-fold-engine.rst>`_
     - 21a4c73
     - Robinia-XIP 2's fold engine: model sets, unit bench and the merge table synthesized alone; scheme scan-4 chosen
     - +0.042 (table alone, no budgets)
     - 
     - 
     - 
     - 
     - 22,496 cells a table alone, 24,194 in the block
   * - `xip2-place-1 <xip2-place-1.rst>`_
     - 21a4c73, flow 6e559e5
     - Robinia-XIP 2 placed in its derived outline, repair margin 0 and then 1.1 ns
     - +0.718, then +1.398 (placed)
     - 0
     - +0.153, then +0.157 (placed)
     - 
     - 
     - 4,042,844 um2 placed, 49.8%
   * - `xip2-pass-1 <xip2-pass-1.rst>`_
     - 21a4c73, flow 6e559e5
     - Robinia-XIP 2 first full pass to GDS and whole sign-off; SIGNOFF FAIL on the mutant draw alone (20 of 30), 28 checks pass; RTL freeze
     - +1.074 (recovery), setup +1.646
     - 0
     - +0.044 (shift ff)
     - 0 edges (2,832 at the first global route)
     - 0 (DRC), 0 router markers
     - 131,096 cells, die 6,077,474 um2, aspect 1.567
   * - `xip2-mutants-1 <xip2-mutants-1.rst>`_
     - after a22f5f7 (cases)
     - Robinia-XIP 2's bench, tables run extended for the mutant survivors; mutants 26 of 30 and 17 of 20, PASS
     - 
     - 
     - 
     - 
     - 
     - 
   * - `xip2-pass-2 <xip2-pass-2.rst>`_
     - 1daff8f
     - Robinia-XIP 2 rebuilt to GDS in its frozen outline; floorplan, placed and routed DEFs byte-identical to xip2-pass-1
     - as xip2-pass-1
     - 
     - 
     - 
     - 
     - die 6,077,474 um2, 49.8% placed
   * - `signoff-7 <signoff-7.rst>`_
     - 3d6e920
     - ``make -j2 signoff`` in a fresh clone after the derivative landed; ECO SIGNOFF PASS, base 28 checks and a mutant check that could not start its bench, then base SIGNOFF PASS alone; DEFs identical to signoff-6
     - +1.236 (base), +0.822 (ECO)
     - 0
     - +0.056 (shift ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - as signoff-4
   * - `script-busy <script-busy.rst>`_
     - d676389
     - mutant-only sign-off (``-j 4``) under a system-call trace beside five routed extractions: mutants PASS (26 of 30, 18 of 20), no "Text file busy"; only the sign-off command's own children can hold the script, and the extractions now take the whole runs' lock
     - 
     - 
     - 
     - 
     - 
     - 
   * - `xip2-mutants-2 <xip2-mutants-2.rst>`_
     - after d676389 (cases)
     - Robinia-XIP 2's bench and mutant draw, tables run with a pack for control mutant 110; mutants 26 of 30 and 18 of 20, PASS; reasons for the six survivors left
     - 
     - 
     - 
     - 
     - 
     - 
   * - `xip2-signoff-1 <xip2-signoff-1.rst>`_
     - 9e34477
     - Robinia-XIP 2 whole sign-off in its frozen outline with its views: SIGNOFF PASS, 30 checks; every own check passes
     - +1.074 (recovery), setup +1.646
     - 0
     - +0.044 (shift ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - 131,087 cells, die 6,077,474 um2, aspect 1.567
   * - `release-2 <release-2.rst>`_
     - fb2588b (records to cf45dbb)
     - ``signoff run --release`` of robinia_xip2: SIGNOFF PASS, 31 checks (record check included); mutants 26 of 30 and 18 of 20
     - +1.074 (recovery), setup +1.646
     - 0
     - +0.044 (shift ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - as xip2-signoff-1
   * - `signoff-8 <signoff-8.rst>`_
     - fb2588b
     - release 2.0: ``make -j2 signoff`` in a fresh clone for the three configurations; SIGNOFF PASS for each, every own check passing but the base's two band-edge checks; base and ECO DEFs identical to signoff-6
     - +1.236 (base), +0.822 (ECO), +1.074 (derivative)
     - 0
     - +0.044 (derivative, shift ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - as signoff-4 and xip2-signoff-1
   * - `xip2b-merge-table <xip2b-merge-table.rst>`_
     - 0188e26
     - revision B's merge table alone: synthesis, equivalence with the released table register by register (the wrong copy fails), unit bench passes
     - -0.396 (table alone, maximum effort, mean of 8 seeds, no budgets; released -0.483)
     - 
     - 
     - 
     - 
     - 19,712 cells, 167,852 um2 a table alone at seed 0; 167,594 um2 mean (released 179,379)
   * - `xip2b-area-1 <xip2b-area-1.rst>`_
     - 71d6861
     - accounting of Robinia-XIP 2's release 2.0 build by outline part, unit and class, and the SRAM channels' routing demand
     - 
     - 
     - 
     - 
     - 
     - die 6,077,474 um2; standard cells 1,192,963 (synthesis), 1,575,824 (placed), 1,676,362 um2 (routed)
   * - `xip2b-trial-1 <xip2b-trial-1.rst>`_
     - 343a957 to 8d4d5f4
     - synthesis settings and revision B's merge table at placement in one trial outline; three attempts at the die goal
     - +1.528 placed (revision B, effort max)
     - 0
     - 
     - 
     - 
     - placed 3,938,475 um2 with SRAMs against 4,051,680; attempts 5,994,559, 5,955,916 and 5,743,425 um2
   * - `xip2b-pass-1 <xip2b-pass-1.rst>`_
     - f1c9bac, 91dd133
     - Robinia-XIP 2B outline frozen; pass 1 routed with 26 spacing faults at SRAM data pins, pass 2 with the SRAM rows on the met3 grid routed clean
     - +0.641 routed (flow's estimate)
     - 0
     - +0.146 (flow's estimate)
     - 0 edges
     - 26, then 0 router markers
     - 115,151 cells synthesized; die 5,743,941 um2, aspect 1.594, placed 49.8%
   * - `xip2b-signoff-1 <xip2b-signoff-1.rst>`_
     - 908c2dc
     - Robinia-XIP 2B whole sign-off in its frozen outline: SIGNOFF PASS, 29 checks; every own check passes
     - +0.869 (recovery), setup +1.364
     - 0
     - +0.054 (shift ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - 115,142 cells, die 5,743,941 um2, aspect 1.594
   * - `release-2b <release-2b.rst>`_
     - 0fb323f
     - ``signoff run --release`` of robinia_xip2b with its views committed: SIGNOFF PASS, 31 checks; mutants 26 of 30 and 18 of 20
     - +0.869 (recovery), setup +1.364
     - 0
     - +0.054 (shift ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - as xip2b-signoff-1
   * - `xip2b-clean-1 <xip2b-clean-1.rst>`_
     - ff1d5ad
     - revision B alone from a fresh clone: ``make -j2 xip2b-signoff`` and its own checks; SIGNOFF PASS, 30 checks; netlists and routed DEF byte-identical to xip2b-signoff-1
     - +0.869 (recovery), setup +1.364
     - 0
     - +0.054 (shift ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - as xip2b-signoff-1
   * - `signoff-9 <signoff-9.rst>`_
     - a4208b8
     - release 2.1: ``make -j2 signoff`` in a fresh clone for the four configurations, 3 h 18 min, 36,405 MiB used at most; SIGNOFF PASS for each, every own check passing but the base's two band-edge checks; the three released configurations byte-identical to signoff-8, revision B to xip2b-signoff-1
     - +1.236 (base), +0.822 (ECO), +1.074 (derivative, recovery), +0.869 (revision B, recovery)
     - 0
     - +0.044 (derivative, shift ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - as signoff-8 and xip2b-signoff-1
   * - `xip2b90-timing-1 <xip2b90-timing-1.rst>`_
     - 6ed6399
     - Robinia-XIP 2B-90 accounting: revision B's RTL synthesized at 11.111 ns and placed in its frozen outline with repair margins of 1.1 and 0 ns, timed by path class; trials of synthesis, placement and area recovery
     - +0.730 placed (margin 1.1), +0.574 (margin 0); behind the tree +0.368
     - 0
     -
     -
     -
     - 116,049 cells synthesized; placed 50.8% (1.1) and 50.0% (0), both outside the band; 49.6% with area recovery
   * - `xip2b90-route-1 <xip2b90-route-1.rst>`_
     - e08a1dd and the working tree after it
     - Robinia-XIP 2B-90, two layouts to global route, both stopped at the gate to detailed routing: pass 1 by the free test pins' paths, pass 2 by the ``rst_core_n`` test bypass; the functional pixel inputs and reset crossing miss at the global-route estimate
     - -0.243 (pixel inputs, global-route estimate, pins held); flow's view -0.654 and -1.133
     -
     - +0.150 (flow's estimate)
     - 0 edges
     -
     - placed 49.6% and 49.7%
   * - `xip2b90-route-2 <xip2b90-route-2.rst>`_
     - cd8dd60
     - Robinia-XIP 2B-90 routed: repair aim of 0.6 ns chosen at placement, ring reset synchronizer clocked ahead of the ring tree; the sign-off's slack, clock and electrical checks pass
     - +0.336 (pixel inputs, sign-off extraction)
     - 0
     - +0.093 (shift ff)
     - 0 edges
     - 0 router markers
     - placed 49.8%
   * - `xip2b90-signoff-1 <xip2b90-signoff-1.rst>`_
     - cd8dd60
     - Robinia-XIP 2B-90 whole sign-off at 90 MHz: SIGNOFF PASS, 30 checks; every own check passes
     - +0.336, recovery +1.087
     - 0
     - +0.093 (shift ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - 116,040 cells, die 5,743,939 um2, 73.84 mW, IR 2.25%
   * - `release-2b90 <release-2b90.rst>`_
     - 58ac349
     - ``signoff run --release`` of Robinia-XIP 2B-90 on the layout of xip2b90-signoff-1: SIGNOFF PASS, 31 checks, the record check equal on every figure
     - +0.336, recovery +1.087
     - 0
     - +0.093 (shift ff)
     - 0 edges
     - 0 (DRC)
     - as xip2b90-signoff-1
   * - `rebuild-5 <rebuild-5.rst>`_
     - 80e8821
     - the five configurations' synthesis, layout and GDS from a fresh clone, 7 min 16 s: every synthesized and routed netlist and routed DEF byte for byte as signoff-9 and xip2b90-signoff-1; no sign-off run
     -
     -
     -
     -
     -
     - as signoff-9 and xip2b90-signoff-1
   * - `signoff-10 <signoff-10.rst>`_
     - 64b988a
     - release 2.2: ``make -j2 signoff`` in a fresh clone for the five configurations, 5 h 9 min, 37,079 MiB used at most; SIGNOFF PASS for each, every own check passing but the base's two band-edge checks; the four released configurations byte-identical to signoff-9, the 90 MHz grade to xip2b90-signoff-1
     - +1.236 (base), +0.822 (ECO), +1.074 (derivative, recovery), +0.869 (revision B, recovery), +0.336 (grade at 11.111 ns)
     - 0
     - +0.044 (derivative, shift ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - as signoff-9 and xip2b90-signoff-1
   * - `mutant-proofs-1 <mutant-proofs-1.rst>`_
     - ae005fc
     - proofs of the 2B-90 draw's six survivors: 8, 12 and 96 proved equivalent at the ports with every assumption proved; 17, 22 and 105 open (22 bounded to 10 cycles at the merge table)
     -
     -
     -
     -
     -
     -
   * - `mutant-proofs-2 <mutant-proofs-2.rst>`_
     - d3cbc9c
     - mutant 22 proved equivalent at the ports of a 4-entry merge table under six unproved assumptions on the table's inputs; its saddle lemma proved at 48 entries, its found lemma at 4 only; the 48-entry two-copy run without an answer; 17 and 105 not started
     -
     -
     -
     -
     -
     -
   * - `pack-close-1 <pack-close-1.rst>`_
     - a29642a
     - pack closes in stream order with their bins in all five configurations; the framing run carries both defects' cases and fails on the RTL before the mend in the base and the grade; every bench run passes after it
     -
     -
     -
     -
     -
     -
   * - `xip2b90-route-3 <xip2b90-route-3.rst>`_
     - 61bd207
     - Robinia-XIP 2B-90 laid out for the pack-close RTL: the ring synchronizer's reset from the port buffer, a 40% partial blockage at the binning SRAM's north-west corner in global placement, its early clock through two buffers of its own, a delay cell on the reset bypass; the sign-off's slack, clock and electrical checks pass
     - +0.445 (pixel inputs, sign-off extraction)
     - 0
     - +0.057 (shift ff)
     - 0 edges (1 and 2 edges in the first tries)
     - 0 router markers
     - placed 49.8%
   * - `mutant-proofs-3 <mutant-proofs-3.rst>`_
     - 7873b13
     - the proofs of survivors 8, 12 and 96 with their negative and sanity runs, on the pack-close RTL: all pass
     -
     -
     -
     -
     -
     -
   * - `signoff-11 <signoff-11.rst>`_
     - dc04ecb
     - release 2.3: whole sign-off of the five configurations on the pack-close layouts, with every own check; SIGNOFF PASS for the derivative, revision B, the 90 MHz grade and the base; the ECO revision fails (slew at five pins, 154 ECO gates against 150)
     - +1.041 (base), +0.659 (ECO), +1.264 (derivative), +0.236 (revision B, recovery), +0.486 (grade at 11.111 ns)
     - 0
     - +0.007 (derivative, shift ff)
     - 0 edges
     - 0 (DRC), 0 router markers
     - 99,731 / 99,776 / 131,175 / 114,307 / 116,124 cells
   * - `eco-2 <eco-2.rst>`_
     - d3865ff
     - the ECO revision made again on the release 2.3 base, with the spares' nets free for design repair and timing repair held to sizing; ECO check PASS (141 gates added or changed, no flop, no base cell moved, merge update kept at +1.041); SIGNOFF PASS for the ECO revision
     - +0.563 (lane 0 merge decision)
     - 0
     - +0.052 (shift ff)
     -
     - 0 (DRC), 0 router markers
     - 99,776 cells, 126 added by the ECO
   * - `release-3 <release-3.rst>`_
     - 87ae792, bf1cd65
     - ``signoff run --release`` of the 90 MHz grade, the ECO revision and revision B on the layouts of release 2.3: SIGNOFF PASS for each (31, 32 and 31 checks), the record check equal on every figure and every committed view equal to the one built again
     - +0.486 (grade at 11.111 ns), +0.563 (ECO), +0.236 (revision B, recovery)
     - 0
     - +0.078, +0.052, +0.075 (shift ff)
     -
     - 0 (DRC)
     - 116,124 / 99,776 / 114,307 cells
