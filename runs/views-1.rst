First hand-off views
====================

The views were built with ``make -j2 views VIEWS_PNR_DIR=build/signoff2/pnr``
from a copy of the routed layout of run signoff-2. The copy held the DEF, the
GDS and the netlist only, so the router rewrote the database from the DEF
first. The pin order came through ``VIEWS_PIN_ORDER`` from a draft of the
floorplan's file, since ``flow/robinia_xip.pins`` is not committed yet, and
its copy was not kept. With two threads a tool and two jobs at once the whole
target took 4 min 2 s: 47 s for each extraction, 1 min 47 s for each SDC
session with three SPEF files loaded, 7 to 9 s for each timing model and 16 s
for the read-back. A second build into another folder gave byte-equal views.

Three choices came out of this run.

The router's own extraction, with the kit's max rules and contact
resistances, gave 10.4% more capacitance over all nets than sign-off's
(8.7% on the median net). OpenROAD's extraction of the DEF gave a SPEF equal
to sign-off's at every corner below the date line, so OpenROAD extracts the
views.

The router's model writer gives the corner's delays without derates, in
tables over input slew and load. Its ss clock-to-output for ``res_tdata[0]``
is 4.826 ns, which is the arrival of the block's own session with the derates
taken out. OpenROAD's writer gave 5.158 ns, with the 5% late derate in it,
which the chip would then apply a second time. The router writes the models.

The port budget helper picked ``u_regs.g_lane[2].active[148]`` as the
``clk_core`` reference register in the router, and OpenSTA picks by the mean
arrival as sign-off does. With all three corners loaded it picks
``u_regs.pending_recipe[170]``, which lies within 1 ps of the mean at every
corner::

    ss_100C_1v60 mean 4.0575 | pending_recipe[170] -0.0008 | sign-off's ss choice +0.0000
    tt_025C_1v80 mean 2.2644 | pending_recipe[170] +0.0008 | sign-off's ss choice -0.0128
    ff_n40C_1v95 mean 1.5005 | pending_recipe[170] +0.0007 | sign-off's ss choice -0.0242

.. list-table::
   :header-rows: 1

   * - Figure
     - Router
     - OpenROAD
   * - Net capacitance against sign-off's extraction, ss
     - +10.4%
     - equal
   * - ``clk_core`` to ``res_tdata[0]``, ss model, smallest load
     - 4.826 ns
     - 5.158 ns
   * - ``clk_core`` reference register of the SDCs
     - ``u_regs.g_lane[2].active[148]``
     - ``u_regs.pending_recipe[170]``

Two faults were found on the way. The first read-back of the models gave
1.14 ns for ``clk_core`` to ``res_tdata[0]`` at ss, because its harness timed
with ideal clocks and the timer then takes the block's insertion delay off
the arc. The harness now propagates its clocks, which gives 4.864, 2.669 and
1.761 ns at ss, tt and ff. The GDS check passed its broken copy with a met5
shape, because KLayout exits with 0 on SystemExit, and now raises an error
instead.

Not checked: the LEF in a route of the chip, the netlist in simulation, the
copy of the committed pin order file, and what the model writer takes the
``clk_core`` minimum period from (13.333 ns at ss, against 12.16 ns from the
internal paths of the same session).
