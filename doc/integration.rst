Robinia-XIP integration notes
=============================

Robinia-XIP is delivered as a hard block for sky130hd, flat, with nine SRAM
macros inside, closed at 75 MHz. It is delivered in two revisions with the
same outline, pins, macros and clock tree. The base revision is
``robinia_xip``, and the ECO revision ``robinia_xip_eco`` adds the
half-saddle split rule under ``SPLIT`` bit 8. A derivative, Robinia-XIP 2
(``robinia_xip2``), has the same pins in a die 12% wider and is described in
section Robinia-XIP 2. The function is defined in the Robinia-XIP interface
and function document and the construction in the Robinia-XIP plan.

The state of sign-off is given in section Status at the end, and the
figures of the last whole run are in the README's target table.

Outline and pins
----------------

The outline is a rectangle, fixed at RTL freeze. The die is 2,758.16 um wide
and 1,969.28 um tall (aspect 1.40, against a limit of 1.6), and the core runs
from (10.12, 10.88) to (2,748.04, 1,958.40) in die coordinates. The Robinia-XIP
plan (section Frozen outline) derives these figures. Every pin has a fixed
place, given in the pin order file below.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Pins
     - Place
   * - West
     - ``pix_*`` (35)
     - y = 444.38 to 513.74 um, within channel 3 west
   * - East
     - ``res_*`` (35)
     - y = 920.38 to 989.74 um, within channel 2 east
   * - North
     - ring (20), clocks and resets (4), test (20)
     - x = 1,305.71 to 1,434.51 um over the spine, with ``clk_core`` at
       1,379.31 on its centre line
   * - South
     - none
     - faces the neighbor

The pixel front end is expected to abut the west edge, and the reject
controller sits across the die to the east.

Pin order
---------

The pin order file ``flow/robinia_xip.pins`` is the hand-off view of the
pins. It lists every signal pin once, with buses in bit order, and the
floorplan places each pin where the file puts it, so the file and the layout
always agree. The supplies are not in it, because they reach the block through
the met4 straps (section Layers and supplies). Each line holds one pin in five
columns, and lines that start with ``#`` are comments that name the groups.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Column
     - Content
   * - edge
     - ``west``, ``east`` or ``north``
   * - order
     - place in the sequence along that edge, counted from 1 at the south end
       of the west and east edges and at the west end of the north edge
   * - layer
     - ``met3`` on the west and east edges, ``met2`` on the north edge
   * - position
     - centre of the pin along the edge in um (y on west and east, x on
       north), always on a track of its layer
   * - pin
     - port name, with a bus bit written as ``name[bit]``

A met3 pin is 0.8 um deep and 0.3 um wide, a met2 pin 0.49 um deep and 0.14 um
wide, and both touch the die edge. Within a group the pitch is 2.04 um on the
west and east edges (three met3 tracks) and 2.3 um on the north edge (five
met2 tracks).

.. list-table::
   :header-rows: 1
   :widths: 18 10 46 26

   * - Group
     - Edge
     - Pins, in order
     - Position (um)
   * - Pixel stream
     - west
     - ``pix_tdata[0]`` to ``[23]``, ``pix_tvalid``, ``pix_tlast``,
       ``pix_tready``, ``pix_tuser[0]`` to ``[7]``
     - 444.38 to 513.74
   * - Results
     - east
     - ``res_tvalid``, ``res_tlast``, ``res_tready``, ``res_tdata[0]`` to
       ``[31]``
     - 920.38 to 989.74
   * - Resets and test mode
     - north
     - ``rst_core_n``, ``rst_ring_n``, ``test_mode``
     - 1,305.71 to 1,310.31
   * - Ring in
     - north
     - ``ring_in_valid``, ``ring_in_sof``, ``ring_in_data[0]`` to ``[7]``
     - 1,319.51 to 1,340.21
   * - Ring clock
     - north
     - ``clk_ring``
     - 1,344.81
   * - Ring out
     - north
     - ``ring_out_valid``, ``ring_out_sof``, ``ring_out_data[0]`` to ``[7]``
     - 1,349.41 to 1,370.11
   * - Core clock
     - north
     - ``clk_core``
     - 1,379.31
   * - Scan
     - north
     - ``scan_en``, ``scan_in[0]`` to ``[8]``, ``scan_out[0]`` to ``[8]``
     - 1,388.51 to 1,434.51

Each group faces the logic that it serves. The pixel and result groups are
centred across channel 3 west and channel 2 east, whose wires lead to the
port registers at the channel mouths. The pixel data bits come first from the
south, because their input registers sit in the data-edge strip along the
channel's south side, while the pixel control and user logic lies north-east
of the channel. The result controls come first from the south, nearest the
verdict. On the north edge the resets and the ring groups sit just west of
``clk_core``, near the ring node and above the reset synchronizers, and the
scan group lies east of it, where most chain ends have fallen so far. Both
clocks keep at least 4.6 um to the next pin.

Layers and supplies
-------------------

The block uses met1 to met4 for signals and has routing on all four over its
whole area, so the chip must not route over it below met5. Nothing is drawn on
met5, which is left to the chip grid.

The supplies are ``vccd1`` and ``vssd1``. Inside the block they run on met1
rails and on vertical met4 straps over the spine and the channels, 1.6 um wide
at a 54.28 um pitch. The chip's horizontal met5 straps are expected at a 200 um
pitch across the whole block, the first one 100 um above the block's south
edge (y = 100 + 200k um in block coordinates), and must be joined by vias to
our met4 straps wherever they cross them. The block's static IR-drop analysis
feeds both rails at those crossings (271 points a rail, generated from the
routed DEF by ``scripts/power_sources.py``), so its figure holds only for
that pitch, that offset and those vias.

The block is held to 3% drop on each rail, counted from those crossings. In a
hierarchy the limit is shared between the levels, because their drops add, so
the chip must budget its own drop from the pads down to the met5 crossings on
top of the block's share. The block's power for that budget is 3 mW per SRAM
(27 mW in all), which is an estimate from the kit, plus the logic power from
the workload run, which will be added here.

Keep-outs over the block
------------------------

The block needs nothing from the chip inside its outline except the met5
straps and their vias down to our met4 straps. Every layer from li1 to met4
is used by the block over its whole area, and the LEF blocks all of them, so
the chip places no cells and routes no wires there below met5. Met5 wires of
the chip may cross the block anywhere, at the usual spacing to the vias of
its own straps. The SRAMs carry no met5, and the block adds no keep-out of
its own around its edges beyond the core margin of about 10 um, which holds
no pins except on the west, east and north edges.

Port timing
-----------

Budgets are the time outside the block within a 13.333 ns clk_core or 100 ns
clk_ring cycle, counted from the mean clock arrival at the block's port
registers. The assumed drivers and loads are those the block is signed off
with.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 14 24 16

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Driver assumed
     - Load assumed
   * - ``pix_*``
     - func
     - 6.0 ns
     - 6.0 ns
     - sky130_fd_sc_hd__buf_4
     - 10 fF
   * - ``res_*``
     - func
     - 7.3 ns
     - 7.3 ns
     - sky130_fd_sc_hd__buf_4
     - 20 fF
   * - ``ring_*``
     - func
     - 40 ns
     - 40 ns
     - sky130_fd_sc_hd__buf_2
     - 10 fF
   * - resets and test pins
     - func
     - 6.0 ns
     - 6.0 ns
     - sky130_fd_sc_hd__buf_2
     - 10 fF
   * - every port
     - shift
     - 20 ns
     - 20 ns
     - sky130_fd_sc_hd__buf_2
     - 10 fF
   * - ``clk_core``, ``clk_ring``
     - both
     - 
     - 
     - sky130_fd_sc_hd__clkbuf_8
     - 

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Pin
     - Provide
     - Note
   * - ``clk_core``
     - 75 MHz in functional mode, 20 MHz in scan shift
     - from the detector link
   * - ``clk_ring``
     - 10 MHz in functional mode, 20 MHz in scan shift
     - asynchronous to clk_core, no phase relation needed
   * - ``rst_core_n``
     - low for at least 16 clk_core and 4 clk_ring cycles
     - both clocks must run during that time
   * - ``rst_ring_n``
     - low for at least 4 clk_ring cycles
     - 
   * - ``test_mode``
     - 0 in functional mode, 1 in scan test
     - bypasses the reset synchronizers
   * - ``scan_en``
     - 0 in functional mode, 1 during shift
     - 

Both resets are active low, assert asynchronously and are released inside the
block through two flops in their own clock. They may be released in either
order. The interface document (section Resets) gives what each reset alone
does.

Ring node
---------

The block holds one node of the chip's daisy-chained register ring, in
clk_ring. It has no address of its own. It is reached with a hop count equal
to the number of nodes between the ring controller and it, so its hop
position is set by where the chip places it on the ring. Every byte that it
passes on goes through an eight-byte FIFO into the registered
``ring_out_*``, where it is at the earliest two clk_ring cycles after it was
on ``ring_in_*``, one edge after the edge that samples it.

A packet is seven bytes, marked by ``ring_in_sof``. The node acts on a request
with hop count 0, decrements any other count and passes responses on
unchanged. It answers each request addressed to it with a response of its
own, sent in a cycle with no byte arriving. It holds one access at a time, so
a controller must keep at most two requests outstanding to this node. A
request answered not-done can be sent again. Recipes are written into the
pending registers and take effect through ``COMMIT`` at each lane's next pack
boundary. The interface document (sections Ring packets and Register map)
gives the protocol and the registers.

Scan
----

Every flop is on one of nine chains, 20,208 flops in all. The lengths below
are those of the routed netlist of run signoff-3, traced by the project's
scan check, which shifts a pattern through all nine chains at once. Each
chain ends on a flop with an asynchronous reset, so ``scan_out`` is known
from reset on in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Clock
     - Pins
     - Length
   * - 0 to 7
     - clk_core
     - ``scan_in[0..7]``, ``scan_out[0..7]``
     - 2,496 (even chains) and 2,497 (odd chains)
   * - 8
     - clk_ring
     - ``scan_in[8]``, ``scan_out[8]``
     - 236

Chains do not cross clocks and have no lockup latches. In shift both clocks
run at 20 MHz with ``scan_en`` and ``test_mode`` at 1.

Revisions
---------

Both revisions have the same outline, pins, macros, power grid and clock
tree, and the same views with the revision's name in the Liberty library
names. They differ in one rule of the split and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - ``robinia_xip`` (base)
     - ``robinia_xip_eco``
   * - ``SPLIT`` bit 8
     - reserved: written, committed and read back, no effect
     - enables the half-saddle rule: two items also merge when
       2 x saddle >= the smaller peak
   * - Default after ``rst_core_n``
     - 0
     - 0, so the ECO revision behaves as the base until the bit is set
   * - Read back
     - ``ACTIVE_RULE`` (0x15) bits 3:0 and record bit 16
     - the same, and the record's counts follow the rule
   * - Function with the bit at 0
     - as specified
     - equal to the base in every record

Views
-----

``make views`` writes the views of the base revision from the routed
database into ``build/views/robinia_xip/`` and then reads every one of them
back. The ECO revision is built by the same rules from its own layout and its
own copy of the constraints, into ``build/views/robinia_xip_eco/``::

  make views VIEWS_REVISION=robinia_xip_eco VIEWS_PNR_DIR=build/eco/pnr VIEWS_SDC=<the ECO's SDC>

The cell is ``robinia_xip`` in both revisions, and each Liberty library is
named after its revision and corner (``robinia_xip_ss_100C_1v60``). The LEF,
the Liberty models, the SDCs and the pin order are committed under
``views/robinia_xip/``, and each of them begins with a comment line that names
``make views``. After a layout change ``make views-update`` rebuilds them and
copies them there. The sign-off's rebuilt check then compares every committed
file with the one just built, the Liberty figures within 1% and the other
files exactly. The GDS, the netlist and the SPEF files are only built.

.. list-table::
   :header-rows: 1
   :widths: 12 28 48 12

   * - View
     - File
     - How it is made
     - Kept
   * - GDS
     - ``robinia_xip.gds``
     - copy of the flow's final GDS, with the SRAM layouts merged in and the
       pin shapes also on the drawing datatype
     - built
   * - Netlist
     - ``robinia_xip.v``
     - ``write_verilog`` of the routed database in the router, without supply
       connections and without the cells that have supply pins only (fill,
       decap and taps). Antenna diodes and spare gates stay in.
     - built
   * - LEF
     - ``robinia_xip.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the router. Signal pins
       are on met2 (north edge) and met3 (west and east edges), ``vccd1`` and
       ``vssd1`` are pins on the met4 straps, li1 to met4 are blocked over the
       whole outline and nothing is on met5.
     - committed
   * - Liberty
     - ``robinia_xip_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - ``write_timing_model`` in the router, each corner in a session of its
       own with that corner's SPEF and the functional SDC without its
       ``set_driving_cell`` lines
     - committed
   * - SPEF
     - ``robinia_xip_ss_100C_1v60.spef`` and the same for tt and ff
     - ``extract_parasitics`` in OpenROAD on the routed DEF, with the kit's
       max, nom and min rules for ss, tt and ff and the kit's contact
       resistances. The files equal the parasitics that sign-off extracts.
     - built
   * - SDC
     - ``robinia_xip_func.sdc``, ``robinia_xip_shift.sdc``
     - ``scripts/standalone_sdc.tcl``, which reads ``flow/robinia_xip.sdc``
       in OpenROAD for one mode, with the test pins held and all three
       corners' parasitics loaded, and writes the result with ``write_sdc``
     - committed
   * - Pin order
     - ``robinia_xip.pins``
     - copy of ``flow/robinia_xip.pins``, the fixed place of every signal
       pin (section Pin order)
     - committed

Timing models
~~~~~~~~~~~~~

Each model gives the block's clock tree as a minimum and a maximum insertion
delay, and every clock-to-output arc counts from the block's clock pin with
that tree included. The chip must therefore time the block with propagated
clocks. With ideal clocks the timer takes the insertion off again, which gave
1.14 ns instead of 4.86 ns for ``clk_core`` to ``res_tdata[0]`` at ss. The
delays are the corner's own, without on-chip variation, so the chip derates
them as it derates any cell. The setup and hold checks at the inputs, on the
other hand, are taken with the block's 0.40 ns and 0.05 ns of uncertainty and
its 5% derate. Each clock-to-output arc comes in two timing groups, and the one
with ``sdf_cond : "1'b1"`` holds the early figures.

The model writer leaves out the exceptions that end on a clock, and only one
port is affected by that. ``rst_core_n`` gets setup and hold checks against
``clk_ring`` (hold 1.69 ns at ss), where the block's own constraints bound the
path by 13.333 ns and check no hold, because the reset is asynchronous to the
ring clock. The chip should treat those two checks as the reset crossing and
not as a budget.

``make views`` reads the models back in a harness of the block's own ports,
with 10 fF on every output and no input slew. These are the figures of the
routed layout of run signoff-2.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk_core`` insertion, min / max
     - ``clk_core`` to ``res_tdata[0]``, late / early
     - ``clk_ring`` to ``ring_out_data[0]``, late / early
     - ``pix_tdata[0]`` setup / hold
   * - ss_100C_1v60
     - 3.445 / 3.720 ns
     - 4.864 / 4.839 ns
     - 4.812 / 4.783 ns
     - -1.658 / 2.468 ns
   * - tt_025C_1v80
     - 1.941 / 2.088 ns
     - 2.669 / 2.665 ns
     - 2.654 / 2.619 ns
     - -1.043 / 1.462 ns
   * - ff_n40C_1v95
     - 1.284 / 1.389 ns
     - 1.761 / 1.760 ns
     - 1.762 / 1.738 ns
     - -0.758 / 1.004 ns

The read-back also requires each corner's clock-to-output delay to be at least
5% below that of the corner before it, which a fast model written with the
slow corner still loaded would fail.

Constraints
~~~~~~~~~~~

The two SDCs need no environment and name no file of the build machine. Each
port budget counts from one register of its clock, the one nearest the mean
clock arrival at all three corners together: ``u_regs.pending_recipe[170]``
for ``clk_core`` and ``u_ring_node.u_fifo.entry[4][1]`` for ``clk_ring``. The
``clk_core`` register lies within 1 ps of the mean at every corner. Sign-off
picks a register of its own at each corner, so its budgets can differ from
these by that much. Both files read against the hand-off netlist in a fresh
OpenROAD session without a warning.

Checks
~~~~~~

The read-back makes ``make views`` fail on any of the following.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - Must hold
   * - LEF
     - class BLOCK, size equal to the die of the routed DEF, pins equal to the
       netlist's ports and the two supplies, supplies on met4 only, met1 to
       met4 blocked over the whole outline, no shape on met5
   * - Liberty
     - the models link in the harness, early delays within late ones, and the
       corners in order as above
   * - SDC
     - no path or environment variable, no warning or unmatched object against
       the netlist, the mode's clock periods and test pin values, a reference
       register for each clock
   * - GDS
     - one top cell ``robinia_xip``, nothing outside the die, no shape on met5
       or via4 at any level

``make check-views-negative``, which ``make signoff`` runs, shows each of these
checks failing on a broken copy.

SRAM estimates
~~~~~~~~~~~~~~

The kit has a typical view only of both SRAMs, and the flow's copies of it
under ``build/kit/`` (without the 0.04 ns pin limit) serve every corner. No
port arc passes an SRAM, since no timed path runs from an input to an SRAM
pin or from an SRAM output to an output. The arcs in the table above therefore
rest on the SRAM view only through the load of the SRAM clock pins on the
tree. Every SRAM path that the SDCs constrain when the block is timed on its
own, as in sign-off, is an estimate at ss and ff.

The models also give ``clk_core`` a minimum period (13.333 ns at ss, 8.368 ns
at tt and 5.472 ns at ff). We have not traced what the writer takes it from.
The internal paths of the ss session give 12.16 ns, so the figure must not be
read as the block's limit, which is the 13.333 ns it is signed off at.

Robinia-XIP 2
-------------

Robinia-XIP 2 (cell ``robinia_xip2``) is a derivative whose item counts do
not depend on where a band pass edge falls, with the half-saddle rule of the
ECO revision built in. It is delivered as a hard block of its own, with the
same ports, pin edges and pin order, clocks, modes, resets, power grid
scheme and SDC as the base. The Robinia-XIP interface and function document
(section Robinia-XIP 2) gives its function, and the Robinia-XIP plan
(section Robinia-XIP 2) its construction. For the chip these are the
differences:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - ``robinia_xip`` and ``robinia_xip_eco``
     - ``robinia_xip2``
   * - Die
     - 2,758.16 x 1,969.28 um, 5,431,589 um2
     - 3,086.14 x 1,969.28 um, 6,077,474 um2 (12% larger, the same height)
   * - Core
     - (10.12, 10.88) to (2,748.04, 1,958.40)
     - (10.12, 10.88) to (3,076.02, 1,958.40)
   * - Aspect ratio
     - 1.40
     - 1.567
   * - Pins
     - ``flow/robinia_xip.pins``
     - ``flow/robinia_xip2.pins``: the same edges, order and layers. West
       and east pins keep the base's positions, and every north pin lies
       163.76 um further east, so that ``clk_core`` stays on the spine's
       centre line (1,543.07 um)
   * - Cells (the sign-off's count of the synthesized netlist)
     - 99,731 and 99,776
     - 131,175
   * - ``SPLIT`` bit 8
     - reserved in the base, half-saddle enable in the ECO revision
     - half-saddle enable, 0 after ``rst_core_n``
   * - ``ACTIVE_RULE`` (0x15) bits 3:0 and record word 0 bit 16
     - as the two revisions above
     - the half-saddle enable of each lane's active recipe and of the
       recipe that judged the pack
   * - Power on the workload run (SRAMs at the 3 mW estimate)
     - 62.5 mW
     - 62.0 mW
   * - Static IR drop at the feed points
     - 1.78% per rail
     - 1.75% on vccd1, 1.78% on vssd1
   * - Views
     - ``views/robinia_xip/``, ``views/robinia_xip_eco/``
     - ``views/robinia_xip2/``, library names ``robinia_xip2_<corner>``

The feed points follow the same rule as the base's (met5 lines at a 200 um
pitch from y = 100 um, one point at each crossing with a met4 strap), so the
chip grid needs no change beyond the wider block. The macros keep the base's
arrangement: band SRAMs on the west core edge, label SRAMs on the east one
and the binning SRAM on the south edge at the spine's centre, now at
x = 1,303.18 um. The keep-outs over the block are those of section Keep-outs
over the block.

The views are built by ``make xip2-views`` into
``build/xip2/views/robinia_xip2/`` and read back by the same checks as the
base's, and the kept ones are committed under ``views/robinia_xip2/`` by
``make xip2-views-update``. The wider spine lengthens the port paths. At
the slow corner the models give 6.794 ns from ``clk_core`` to
``res_tdata[0]`` (6.339 ns in the base), and the setup of ``pix_tdata[0]``
is -2.227 ns (-1.153 ns), so the block's port budgets in the SDC still hold
but the chip should time the derivative from its own models.

The SRAM figures are estimates in the same way as the base's (section SRAM
estimates): the kit has a typical view only, and every SRAM path and the
SRAMs' share of power and IR drop rest on it.

Robinia-XIP 2B
--------------

Robinia-XIP 2B (cell ``robinia_xip2b``) is Robinia-XIP 2 in a smaller
outline, with the same function, ports, pin edges and pin order, clocks,
modes, resets, scan, power grid scheme and SDC. Its merge tables are built
with less logic and the same registers, and the Robinia-XIP plan (section
Robinia-XIP 2B) gives how the outline was derived. Everything in section
Robinia-XIP 2 holds for it except these figures:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - ``robinia_xip2``
     - ``robinia_xip2b``
   * - Die
     - 3,086.14 x 1,969.28 um, 6,077,474 um2
     - 3,025.42 x 1,898.56 um, 5,743,941 um2 (5.5% smaller, 60.72 um
       narrower and 70.72 um lower)
   * - Core
     - (10.12, 10.88) to (3,076.02, 1,958.40)
     - (5.52, 2.72) to (3,019.90, 1,895.84)
   * - Aspect ratio
     - 1.567
     - 1.594
   * - Pins
     - ``flow/robinia_xip2.pins``
     - ``flow/robinia_xip2b.pins``: the same edges, order, layers and
       pitch. From the die's lower-left corner the west group sits 19.04 um
       lower (``pix_tdata[0]`` at 425.34 um), the east group 32.64 um lower
       (``res_tvalid`` at 887.74 um) and the north group 30.36 um further
       west (``clk_core`` at 1,512.71 um, on the spine's centre)
   * - Binning SRAM
     - x = 1,303.18 um
     - x = 1,272.82 um, 2.72 um above the die's south edge
   * - Cells (the sign-off's count of the synthesized netlist)
     - 131,175
     - 114,307
   * - Power on the workload run (SRAMs at the 3 mW estimate)
     - 62.0 mW
     - 63.0 mW
   * - Static IR drop at the feed points
     - 1.78%
     - 1.88% (33.9 mV)
   * - Clock to ``res_tdata[0]`` and setup of ``pix_tdata[0]``, ss corner
     - 6.416 ns and -2.051 ns
     - 6.349 ns and -1.123 ns
   * - Views
     - ``views/robinia_xip2/``
     - ``views/robinia_xip2b/``, library names ``robinia_xip2b_<corner>``

The feed points keep the rule of the base (met5 lines at a 200 um pitch from
y = 100 um, one point at each crossing with a met4 strap), but the block's
straps end at 1,895.84 um, so nine lines (100 to 1,700 um) reach them where
Robinia-XIP 2 had ten. The top 196 um of each strap is fed from below only,
and the sign-off's IR drop above includes that. The core margins are 5.52 um
on the west and east and 2.72 um on the south and north edges, so the chip's
keep-outs around the block are those of section Keep-outs over the block
with the smaller margins. The figures are from run signoff-11, and the
SRAM figures are estimates as for the other configurations.

Robinia-XIP 2B-90
-----------------

Robinia-XIP 2B-90 (cell ``robinia_xip2b_90``) is the 90 MHz grade of
Robinia-XIP 2B for lines whose detector link runs ``clk_core`` at 11.111 ns.
It drops into revision B's place on the chip: the outline, pins, pin order,
SRAM places, supplies, feed points, modes, resets and scan are those of
section Robinia-XIP 2B, and so is the function, cycle for cycle. The port
budgets stay absolute (6.0 ns for the pixel stream, 7.3 ns for the results),
so the chip's timing around the block keeps its figures, and the resets keep
their minimum lengths in cycles (``rst_core_n`` 16 ``clk_core`` and 4
``clk_ring`` cycles, 400 ns in all). These figures differ from revision B:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - ``robinia_xip2b``
     - ``robinia_xip2b_90``
   * - ``clk_core`` in ``func``
     - 13.333 ns
     - 11.111 ns; the crossings between the clocks are bounded at one core
       period, 11.111 ns
   * - Constraints
     - ``flow/robinia_xip.sdc``
     - ``flow/robinia_xip2b_90.sdc``, the same SDC with the faster clock
       (views ``robinia_xip2b_90_func.sdc`` and ``_shift.sdc``)
   * - Clock to ``res_tdata[0]`` and setup of ``pix_tdata[0]``, ss corner
     - 6.349 ns and -1.123 ns
     - 5.529 ns and -1.072 ns (tt 2.999 and -0.774 ns, ff 1.966 and -0.582
       ns)
   * - ``clk_core`` mean arrival at the registers, ss
     - 4.13 ns after the pin
     - 3.72 ns after the pin, port registers within 0.09 ns of it
   * - Power on the workload run
     - 63.0 mW (SRAMs at the 3 mW estimate)
     - 74.0 mW at 11.111 ns (SRAMs at 3.6 mW each, an estimate)
   * - Static IR drop at the feed points
     - 1.88% (33.9 mV)
     - 2.26% (40.7 mV), of the 3% limit
   * - Worst setup slack, ss
     - +1.566 ns (recovery +0.236 ns)
     - +0.486 ns, the pixel inputs (recovery +1.087 ns)
   * - Views
     - ``views/robinia_xip2b/``
     - ``views/robinia_xip2b_90/``, library names ``robinia_xip2b_90_<corner>``

Inside the block, the ring node's synchronizer of the core reset is clocked
from the ring clock's delay chain, through two clock buffers of its own,
about 1.2 ns ahead of the ring tree at the slow corner, which keeps its
removal check in shift without a delay cell on the reset; nothing at the
pins changes with it. The figures are from run signoff-11, and the SRAM
figures are estimates as for the other configurations.

Status
------

Release 2.3 holds all five configurations, laid out again in their frozen
outlines, pins and SRAM places for the RTL in which a lane sees the intake's
pack closes in order with its bins (run pack-close-1), with their views built,
read back and committed. ``robinia_xip2``, ``robinia_xip2b`` and
``robinia_xip2b_90`` pass the sign-off command in both modes at every corner
(at 90 MHz for the grade) and every own check of the project (run
signoff-11), so they are signed off. The release runs with ``signoff run
--release`` of revision B and the grade passed on these layouts too (run
release-3). The derivative's was made on the layout of release 2.0 and not
on this one.
``robinia_xip`` passes the sign-off command too (run signoff-11).
``robinia_xip_eco``, made again on the new base database by its script,
passes the sign-off command and its ECO check (run eco-2: 141 gates added or
changed, no flop added, no base cell moved, the merge update at the base's
+1.041 ns), and its release run passes too (run release-3). The base model's own band-edge checks still fail (three
directed shapes and five random ones count one item where there are two,
and an item whose flat top lies across a compartment edge counts in either
compartment depending on the offset), so by the project's rule the base
and the ECO revision are not signed off, and the README and the pending
list say so. The derivative counts all of these right in its own outline.

The base outline is 2,758.16 x 1,969.28 um and the derivative's 3,086.14 x
1,969.28 um, both with pins on the west, east and north edges only. The
power on the workload run is 62.5 mW in the base and 62.0 mW in the
derivative (run signoff-11), and the static IR drop 1.78% (32.0 mV) at the feed points
above. At the slow corner clk_core reaches its registers about 4.4 ns after
the pin and clk_ring about the same, since its root carries a delay chain
that matches the two for scan shift. Every SRAM figure rests on the kit's
typical-only view and is an estimate.
