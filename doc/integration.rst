Robinia-XIP integration notes
=============================

Robinia-XIP is delivered as a hard block for sky130hd, flat, with nine SRAM
macros inside, closed at 75 MHz. It is delivered in two revisions with the
same outline, pins, macros and clock tree. The base revision is
``robinia_xip``, and the ECO revision ``robinia_xip_eco`` adds the
half-saddle split rule under ``SPLIT`` bit 8. The function is defined in the
Robinia-XIP interface and function document and the construction in the
Robinia-XIP plan.

The block is not signed off. The first pass has not yet been taken to GDS, so
no synthesis, placement or bench figure exists yet, and every size below is
planned.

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
passes on leaves at least two clk_ring cycles after it arrived, through an
eight-byte FIFO, and ``ring_out_*`` is registered.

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

Hand-off views
--------------

``make`` writes the views of each revision under
``build/handoff/robinia_xip/`` and ``build/handoff/robinia_xip_eco/``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - the block's layout, SRAM macros merged in
   * - LEF
     - outline, pins, met1 to met4 obstructions and the met4 supply straps as
       pins
   * - Netlist
     - the final Verilog netlist, with the SRAMs as instances of the kit
       macros
   * - Liberty
     - a timing model of the block for each sign-off corner (slow at ss,
       1.60 V, 100 C, fast and typical)
   * - SPEF
     - parasitics of the routed block for each corner
   * - SDC
     - the block's constraints for the functional and shift modes
   * - Pin order
     - ``flow/robinia_xip.pins``, the fixed place of every signal pin
       (section Pin order)

The kit gives the SRAMs a typical view only, so every SRAM path in the
Liberty models at the slow and fast corners is an estimate.

Not signed off
--------------

The base revision has been routed and taken through a whole sign-off run in
both modes at every corner (run signoff-2): every check passes except the
general mutant draw, which stays open in the pending list, so the block is
not signed off. The hand-off targets that write the views above are not
written yet, and the ECO revision does not exist yet. The outline of that run
is 2,758.16 x 1,969.28 um with pins on the west, east and north edges only.
The logic power on the workload run is 61.4 mW with the SRAMs at 3 mW each
(an estimate), and the static IR drop 1.78% per rail at the feed points
above. At the slow corner clk_core reaches its registers 4.06 ns after the
pin and clk_ring about the same, since its root carries a delay chain that
matches the two for scan shift.
