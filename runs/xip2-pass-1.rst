Robinia-XIP 2: first full pass
==============================

The RTL of commit 21a4c73 with the flow of 6e559e5, from synthesis to GDS
(``make xip2-gds``, about four minutes on 4 and 8 threads), the project's own
checks, equivalence, and a whole ``signoff run signoff/robinia_xip2.toml
--record`` (``make xip2-signoff-run SIGNOFF_FLAGS=--record``, 49 min 43 s,
16.3 GB resident at most). The bench cases are those of 8e307c4. This is the
derivative's RTL freeze.

.. image:: pictures/xip2-pass-1.png
   :width: 480

Layout
------

* Synthesis: 131,096 cells (131,087 in the sign-off's count, 129,360
  without buffers and ties), 22,296 flops, nine scan chains of 2,757 or 2,758
  flops and one of 236.
* Outline, derived by the floorplan: die 3,086.14 x 1,969.28 um, core
  3,065.90 x 1,947.52 um, spine 1,699.70 um, 3,165,468 um2 left after macros,
  halos and keep-outs, aspect 1.567.
* Placement: worst setup +1.398 ns, hold +0.157 ns; utilization 49.8% of the
  area left (floorplan check). Merge table per lane at placement, bin update
  +1.398 to +1.558 ns and fold engine +1.506 to +1.608 ns (xip2-place-1).
* First global route, before the clock tree: 2,955 tracks over on 2,832 gcell
  edges, in the spine around the merge tables, against 39 edges in the
  base's first placement. The routing stage's own global route, with its
  capacity settings, ended at 0 overflowed edges, and detailed routing left 0
  violations and 0 antenna violations. Wire 8.88 m, 1,595,355 vias.

Sign-off
--------

::

    PASS  lock, design, size (1.2936e+05 cells, at most 2.25e+05; 150000 planned)
    PASS  bench        16 of 16 items passed
    PASS  coverage     lines 99.545 %, branches 99.032 % (at least 90)
    FAIL  mutants      1 of 2 items passed, 2009 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent)
    PASS  equiv        22296 of 22296 registers' next states proved equal to the synthesised netlist
    PASS  slack        48 of 48 items passed
    PASS  ir           drop/vccd1 1.7534 %, drop/vssd1 1.7772 % (at most 3)
    PASS  drc          ran 236 KLayout rules
    PASS  lvs          0 opens, 0 shorts
    PASS  routing, antenna, grid, placement, macros, clocks, electrical, crossings, gatesim
    SIGNOFF FAIL robinia_xip2 (not signed off): 28 passed; failed: mutants;
      not applicable: frozen, rebuilt, levels, faults, record

Worst paths at ss_100C_1v60 in mode func: recovery +1.074 ns (``rst_core_n``
to the ring node's core reset synchronizer), setup +1.646 ns
(``u_lane1.u_tray_map.corner_column[0]`` to ``u_lane1.stage3_compartment[2]``).
Worst hold +0.044 ns in mode shift at ff_n40C_1v95
(``u_regs.access_acknowledge``), and +0.128 ns in mode func at ff. Power
62.4 mW on the workload run at tt (the SRAMs at 3 mW each, an estimate).
The 18 figures went to runs/signoff.csv under ``robinia_xip2``.

Own checks
----------

::

    PASS utilization 49.8% of 3165468 um2 in the derived outline (target 48 +- 2)
    PASS die 3086.14 x 1969.28 um, aspect 1.567
    PASS pin order of build/xip2/pnr/robinia_xip2.pins follows flow/robinia_xip.pins
    scan shift: all 9 chains passed after 3014 shifts          (routed netlist)
    four-state check: every control output known, 32 record beats and the ring response known
    merge update: worst setup slack +1.655 ns (lane 1), limit +0.000 ns
    SRAM inputs: worst slew 0.117 ns at u_lane2.u_label_sram.u_macro/din0[8] over 388 driven pins, limit 0.30 ns
    equivalence: EQUIVALENT, RTL to synthesized netlist and synthesized to placed netlist

Every negative test failed as it should: the floorplan check on a pin moved
south and on swapped bus bits with a taller die, the scan shift with one
flop's scan input tied, the four-state check on its broken intake, the
merge slack against a whole period and the SRAM slew against 0.04 ns.

What failed and what was not run
--------------------------------

The mutant draw caught 20 of the 30 general mutants and missed three control
mutants. Seven of the general survivors are in the merge table's fold
engine, the peak compare and the contact table, where a fault changes which
entries are free but no count in the bench's packs. They need better tests
(signoff/pending, key ``robinia_xip2:mutants``). The model's band-edge
checks are run outside this pass (run xip2-fold-engine and CI). Hand-off
views of the derivative were not built.
