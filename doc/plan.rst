Robinia-XIP plan
================

Robinia-XIP is the fill-level and missing-item checker of a four-lane X-ray
food inspection processor. It takes two calibrated 12-bit attenuation pixels
per cycle from the detector front end, sums them onto a 1.6 mm counting grid,
finds the items in each lane's pack with a chamfer distance transform and a
watershed-style split, weighs each recipe compartment and sends one four-beat
verdict record per pack to the reject controller. It is one flat sky130hd
block of about 36,000 cells and nine SRAMs, closed at 75 MHz. The top module
and the sign-off level are both ``robinia_xip``, and the ECO revision is
signed off as ``robinia_xip_eco``.

What is seen at the ports and in the registers is defined in the Robinia-XIP
interface and function document. What each unit promises at its own ports is
in the Robinia-XIP units document. This plan explains how the block is built
and derives its main sizes and margins. Figures that rest on the SRAM timing
model are estimates, because the kit has only a typical view of both macros.
No synthesis, placement or bench run has been made yet, so every figure below
is planned or estimated.

Data flow and units
-------------------

A detector line is 2,048 pixels in 1,024 beats, and each lane owns a 256-beat
window of every line (lane 0 first). The intake counts beats and lines,
decodes the pack flags and checks the framing. The binning unit adds each
lane's pixels into 8 x 8 bins, keeping the partial sums of the open bin-line
(row) in the binning SRAM, and sends every finished bin to its lane on the
row's last line. A lane is 64 bins wide, so it gets one bin every 4 cycles
during its window.

Each of the four lane engines then works on its own packs. Registration finds
the tray corner in rows 0 to 3 and maps every bin to one of four compartment
rectangles, whose sums add up as bins arrive. The forward chamfer pass runs
as bins arrive and stores its distances in the band SRAM. Every 16 rows, and
once more at the pack's end, a band pass sweeps the stored rows from the
bottom up, computes the final distances, labels regions in the label SRAM and
records which regions touch in the merge table. A resolve step after each
pass applies the split rule to every group of regions that can no longer
grow. At the pack's end the verdict unit computes the masses, checks them and
the counts against the lane's active recipe and queues the record.

.. list-table::
   :header-rows: 1
   :widths: 18 22 38 22

   * - Unit
     - Module
     - Job
     - Storage
   * - Intake
     - ``xip_intake``
     - registered ready, beat and line counts, pack flags, framing checks
     - flops
   * - Binning
     - ``xip_binning``
     - 8 x 8 sums, bin stream to the lanes
     - 256 x 32 SRAM
   * - Lane engine (four)
     - ``xip_lane``
     - the six sub-units below
     - two 512 x 32 SRAMs
   * - Registration
     - ``xip_tray_map``
     - tray corner, bin to compartment
     - flops
   * - Compartment sums
     - ``xip_compartment_sum``
     - four 32-bit accumulators
     - flops
   * - Forward pass
     - ``xip_chamfer_forward``
     - F as bins arrive, 64-entry row buffer
     - band SRAM, flops
   * - Band pass
     - ``xip_band_pass``
     - backward pass, labels, contacts, write-back of final distances
     - both lane SRAMs, 64-entry row buffer
   * - Merge table
     - ``xip_merge_table``
     - region and contact tables, groups, resolve
     - flops
   * - Count
     - ``xip_lane_count``
     - items per compartment
     - flops
   * - Verdict
     - ``xip_verdict``
     - masses, checks, records, output over four lanes
     - flops
   * - Register bank
     - ``xip_regs``
     - pending recipe, commit, four active recipes, status
     - flops
   * - Ring node
     - ``xip_ring_node``
     - ring parser, forwarding FIFO, response slots, crossing to clk_core
     - flops

The sizing parameter is ``MERGE_ENTRIES`` (N), the number of region entries
and of contact entries that one lane's merge table holds. It is planned at 64
and may be set anywhere from 48 to 96 (see Size estimate). Labels stay 8 bits
wide at every size in that range, with 255 meaning no label.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 30 16 28

   * - Instance
     - Macro
     - Size (um)
     - Holds
   * - ``u_binning.u_sram``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.5
     - one 18-bit partial sum per bin, word = lane x 64 + column
   * - ``u_lane0..3.u_band_sram``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.54
     - four 8-bit distances per word, F or final D
   * - ``u_lane0..3.u_label_sram``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.54
     - four 8-bit labels per word

A bin sum is at most 64 x 4,095 = 262,080, which fits in 18 bits. Every macro
sits behind its wrapper (``xip_sram_512x32`` or ``xip_sram_256x32``), which
names it ``u_macro`` and ties port 1 off. Only port 0 is used.

Slots and words
~~~~~~~~~~~~~~~

Both lane SRAMs are laid out as 32 slots of 16 words. Row r of a pack lives in
slot r mod 32, and bin (r, c) is byte c mod 4 of word 16 (r mod 32) + c / 4.
The layout is circular, so a pack of any length up to 128 rows walks round
the slots without any change of order between bands.

A periodic pass covers 30 consecutive slots. Of the two remaining slots, the
first is free and the second holds the row above the pass. Take pass g = 2 of
a pack with 369 lines (rows 0 to 46, where row 46 has a single line). It
starts when row 45 is complete and covers rows 16 to 45 in slots 16 to 31 and
0 to 13. Slot 14 is free, and slot 15 holds row 15, the bottom row that the
previous pass labeled.

Only one row can arrive while a pass runs. A full row takes 8,192 cycles and
a pass takes under 2,048 (see Band timing), so the next row can arrive during
the pass only if it is a short last row, at the earliest 1,024 cycles after
the row that started the pass. That row goes into the free slot (slot 14 for
row 46 in the example), which the pass never reads. The row above the pass
stays intact because the next row that would land in its slot comes two rows
after the pass (row 47, had the pack been longer), at least 9,216 cycles
later. The forward pass keeps the previous row's F in its own row buffer of
flops and never reads the SRAM, so the only band SRAM traffic it adds is one
byte-masked write per bin.

The top labeled row of a pass needs the labels and the final distances of the
row above. Its labels are in the label SRAM. Its final distances are there
because each periodic pass writes the bottom labeled row's D back over its F
in the band SRAM. In the example, pass 1 wrote row 15's D into slot 15, and
pass 2 writes row 31's D into slot 31 for the final pass, whose top row is
32.

Port 0 load
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Access
     - Band SRAM
     - Label SRAM
   * - Forward pass
     - one byte write per bin (every 4 cycles) during a row's last line
     - none
   * - Band pass sweep
     - one read per 4 bins
     - one read (row below) and one write per 4 bins
   * - Bottom labeled row
     - one D write-back per 4 bins
     - as above
   * - Top labeled row
     - one read of the row above per 4 bins
     - one read of the row above per 4 bins

At one bin per cycle this is at most three accesses in four cycles on either
macro. The band pass owns the port first, and a forward write that meets one
of its accesses waits in a holding register for the next free cycle.

SRAM timing
~~~~~~~~~~~

A request is taken at the rising edge and the macro drives ``dout0`` after the
following falling edge, so read data has half a cycle (6.67 ns less
uncertainty) to reach the wrapper's capture register. Each wrapper's capture
register and the registers that drive the macro's inputs are therefore placed
in a strip along the macro's data edge (see Floorplan), and no logic sits in
the half-cycle path. Note that the kit's view asks for 40 ps input transitions
on address, data and mask pins, which only a strong driver placed at the pin
can give. Placement therefore gives every SRAM input that a cell drives a
buffer of its own just beyond the halo at the pin, which holds these pins
within 0.30 ns at the slow corner (about 0.1 ns as routed), still past the
view's 40 ps. All SRAM timing is from the typical-only view, so SRAM path
slack at the slow corner is an estimate.

Band timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Quantity
     - Derivation
     - Cycles
   * - Bin spacing in a lane
     - 256-beat window / 64 bins
     - 4
   * - Row period at full rate
     - 8 lines x 1,024 beats
     - 8,192
   * - Sweep of one row
     - 64 bins, one per cycle
     - 64
   * - Top labeled row when u > 0
     - 64 bins, two cycles each
     - 128
   * - Pass of 30 rows
     - 29 x 64 + 128
     - 1,984
   * - Pipeline fill, allowance
     - reads two cycles ahead, last table update
     - 8
   * - Pass limit (``PASS_CYCLES``)
     - from the specification
     - 2,048
   * - Periodic pass spacing at full rate
     - 16 rows x 8,192
     - 131,072
   * - Shortest gap to the next row
     - one-line last row after a full row
     - 1,024

The top labeled row takes two cycles per bin because each of its bins can
need two merge-table updates (its own join or contact, and the contact with
the bin above), and the table takes one update per cycle. The first periodic
pass has no row above, so it takes 30 x 64 = 1,920 cycles. A pass of 30 rows
with its fill is 1,992 cycles, which leaves 56 cycles against the limit. A
periodic pass and its resolve finish long before the next periodic pass, which
is 131,072 cycles later, so passes never queue except at a pack's end.

The final pass covers every row from the first unlabeled row u to the last,
which is at most 30 rows, and it is the only pass that can have to wait for
another. That happens when the last row is a short row that arrives while the
periodic pass started by the row before it is still running. The final pass
then covers 15 rows (rows 16g to 16g + 14) and takes 14 x 64 + 128 = 1,024
cycles plus its fill.

Verdict latency
---------------

The latency of a pack runs from the last beat of its last line to the fourth
beat of its record, against the specification's 5,000 cycles. We bound it by
adding the worst case of each step, even where two of them cannot happen in
the same pack. Lane 3 is the worst lane, because its last bin comes at the end
of the line and it is the last lane that the verdict serves.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - At N = 64
   * - Rest of a periodic pass that started at the previous line's last bin
       (1,984 + 8 - 1,024 + 10)
     - 978
     - 978
   * - Its resolve
     - 4N
     - 256
   * - Final pass of up to 30 rows (1,984 + 8)
     - 1,992
     - 1,992
   * - Its resolve
     - 4N
     - 256
   * - Results of four lanes finishing together (4 x 69)
     - 276
     - 276
   * - Four records queued (4 x 4 beats and an idle cycle each)
     - 20
     - 20
   * - Hand-offs between steps, allowance
     - 8
     - 8
   * - Total
     - 3,274 + 8N
     - 3,786

The 10 cycles are the time from a line's last beat to lane 3's last bin in the
lane, which is one intake cycle, at most six in the binning unit, and the
forward write. The resolve step takes at most N contacts in falling-saddle
order at up to three cycles each (pick the highest saddle, read both items,
merge), then counts and frees at most N regions at one per cycle, which gives
4N. The contact search also steps its level down by one every two cycles in
which no pending contact matches, which the 4N leaves out. No distance in a
64-bin lane exceeds 96 (3 for each bin to the nearer lane edge), so this
adds at most 192 cycles to each resolve, and the bound at N = 48 becomes
4,042 cycles, 958 under the limit. At N = 96 it would be 4,426. A lane's
result takes 69 cycles in the verdict (pick, load, four 16-cycle
shift-and-add products, saturate, check and place).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - N
     - Bound (cycles)
     - Margin to 5,000
     - Tight case
   * - 48
     - 4,042
     - 958
     - 3,082
   * - 64
     - 4,170
     - 830
     - 3,210
   * - 96
     - 4,426
     - 574
     - 3,466

The margin column is how long the reject controller may hold ``res_tready``
low, in total over a record's wait, before the bound can fail. The bound is
loose, because a final pass that waits for a periodic pass has only 15 rows.
With 1,032 cycles for that pass the worst case is 2,698 + 8N with the
resolve's level steps, shown as the tight case, and at N = 48 it stays under
the 4,100 cycles that the interface document (section Records) states for
``res_tready`` held at 1. Both columns include the 384 cycles of the level
steps of two resolves. The sustained workload
run (``+test=workload``) measures the real figure and prints it as
``FIGURE verdict_latency_cycles``.

A lane is released when the verdict has taken its result, at most 3,254 + 8N
cycles after the pack's last line (4,022 at N = 96). The next pack's first bin
cannot come earlier than line 7 of that pack, 7,168 cycles after the previous
pack's last line, so a lane's tail never overlaps its next pack. Packs of 1 to
7 lines never reach the lane at all.

Merge-table update
------------------

The sweep moves one bin per cycle, and the next bin (the left neighbor, or the
bin above in the next row) may read the entry that this bin has just changed.
The update of one bin therefore completes in one cycle, and the next bin
reads the table's flops directly. There is no bypass and the loop is never
pipelined, because a second stage would need a forwarding path on this same
critical path.

The plan as first written made the join serial (look up both roots, choose
the loser, broadcast it, compare every entry), which came to about 13.0 ns at
64 entries at the slow corner, against 13.333 - 0.40 = 12.93 ns. The update
now works in parallel. The two neighbor labels select their region entries
once. At the same time every region entry compares its group root with both
looked-up roots, and every contact entry compares its stored pair with the
new pair. The peak compare runs beside these compares, and the lower of the
two roots wins a join, so the rewrite of the matching entries is only a late
select on the match bits. The new-entry choice is a priority encoder on the
valid bits, which come straight from flops.

The descending flag of the right neighbor sits in a flop beside its label,
and the flags of the row below in a 64-bit shift register that moves with
every labeled bin, so the bin above reads its below neighbor's flag 64 bins
later. A bin that starts a region next to two candidates of different labels
writes two contact entries in its cycle. Both are new pairs, so they need no
lookup, only a second priority encoder for the next free contact entry, and
the new entry joins both groups through the same root compares, with the
lowest of the three roots winning.

The update must keep 1.0 ns of setup slack at the slow corner after placement,
with scan flops, clock gates, 5% OCV and 0.40 ns of uncertainty, so the path
may take at most 11.93 ns. The run record that sets ``MERGE_ENTRIES`` reports
this path for each size tried.

Exact distances
---------------

A periodic pass cannot see the rows below it, which have not arrived, so it
counts the row below the pass as 255. We label only the top 16 of its 30 rows.
The bottom labeled row (16g - 1) is 14 rows above the pass's bottom row and 15
rows above the pass's boundary (row 16g + 14). Any chamfer path from a
labeled bin that crosses the boundary makes at least 15 vertical steps, each
costing at least 3, so it costs at least 45. A distance below 45 is therefore
reached without crossing the boundary and equals the value that a transform
of the whole pack would give. A distance of 45 or more may read higher than
the whole-pack value, which is then also at least 45. Since a distance of 45
is 15 bins (24 mm) from the nearest background, items narrower than about
48 mm see no effect of the band edges. The forward pass reads only rows above,
and the final pass counts the row below as 0, so neither needs this argument.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 46

   * - Clock
     - Mode
     - Period
     - Reaches
   * - ``clk_core``
     - func
     - 13.333 ns (75 MHz)
     - every unit but the ring node, all nine SRAMs, chains 0 to 7
   * - ``clk_ring``
     - func
     - 100 ns (10 MHz)
     - ring node and chain 8, asynchronous to clk_core
   * - both
     - shift
     - 50 ns (20 MHz)
     - scan shift, each chain in its own clock

Setup uncertainty is 0.40 ns and hold uncertainty 50 ps in both modes. Both
modes are timed at the slow corner (ss, 1.60 V, 100 C) and the fast corner,
for setup and for hold.

Two things cross between the clocks. The first is the ring access, a four-phase
request and acknowledge through ``xip_sync`` in each direction. Its payload is
held in flops without reset. Address, data and direction from clk_ring load
only while request and acknowledge are low. Done and read data from clk_core
load on the clk_core edge that raises the acknowledge, while the request is
high, and hold until the next request. The second is the raw
``rst_core_n``, which is synchronized into clk_ring so that the ring node can
answer not-done while the core is in reset. The payload and synchronizer paths
get a maximum delay of one clk_core period with clock latency ignored, and no
hold check. That is safe because the receiving side samples the payload at
least two of its own cycles after the request or acknowledge that covers it
changed. The ring node, for example, captures done and read data no earlier
than the third clk_ring edge after the acknowledge rises, behind its two
synchronizer flops, while their path is bounded to one clk_core period.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_core_n``
     - 16 clk_core and 4 clk_ring cycles
     - The ring node sees the core reset only after its two-flop
       synchronizer, up to three clk_ring edges, and needs one more edge to
       drop an access in progress and lower its request, so the core never
       comes out of reset to a stale request. The 16 clk_core
       cycles give margin over the two-flop release of the core's own
       synchronizer and of the request synchronizer.
   * - ``rst_ring_n``
     - 4 clk_ring cycles
     - The node's request falls at once. Within one clk_ring cycle the core has
       seen it fall and dropped its acknowledge, so when the node's two-flop
       release ends, its view of the acknowledge is really 0 and it never
       loads a new payload under a live acknowledge.

Both resets assert asynchronously and release through ``xip_reset_sync`` in
their own clock. The interface document (section Resets) gives what each
reset alone does.

In scan test, ``test_mode`` is 1 and bypasses both reset synchronizers so that
the scan controls drive reset directly. ``scan_en`` is 1 during shift, and it
is also the test enable of every clock gate, so every gated clock runs while
a chain shifts.

Ports and pin edges
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 40 8 16 10 10

   * - Interface
     - Ports
     - Pins
     - Edge
     - Clock
     - Outside
   * - Pixel stream
     - ``pix_tdata[23:0]``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser[7:0]``,
       ``pix_tready``
     - 35
     - west, at channel 3
     - clk_core
     - 6.0 ns
   * - Results
     - ``res_tdata[31:0]``, ``res_tvalid``, ``res_tlast``, ``res_tready``
     - 35
     - east, at channel 2
     - clk_core
     - 7.3 ns
   * - Ring
     - ``ring_in_valid``, ``ring_in_sof``, ``ring_in_data[7:0]``,
       ``ring_out_valid``, ``ring_out_sof``, ``ring_out_data[7:0]``
     - 20
     - north
     - clk_ring
     - 40 ns
   * - Clocks and resets
     - ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``
     - 4
     - north
     - 
     - 
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 20
     - north
     - shift
     - 20 ns

The interface document (section Ports) defines every port. The south edge
faces a neighbor and has no pins. North pins sit only over the spine, with
``clk_core`` at its centre line. West and east pins are on met3, north pins on
met2. The pixel and result registers sit at the mouths of channel 3 west and
channel 2 east, where those channels meet the spine. Every pin has a fixed
place in the pin order file ``flow/robinia_xip.pins``, which the integration
notes describe.

Floorplan
---------

The eight lane SRAMs stand in two columns along the west and east core edges,
four rows each, and all logic sits in a spine between them. Row k holds lane
k's band SRAM (west) and label SRAM (east), so each lane's logic lies in the
spine at about the height of its own SRAMs. The data edge (din0, dout0,
wmask0) of every lane SRAM faces up into the channel above it, and its
control edge (addr0, csb0, web0, clk0) faces the spine. That is orientation S
in the west column and FS in the east column. The binning SRAM sits at the
spine's south end in orientation FS, centred, with its data edge up towards
the intake.

::

                     north: ring, clocks, resets, scan
             +--------------+-------------------------+--------------+
             | ch 0   60    |  ring node, registers   | ch 0   60    |
             | band 0  (S)  |  lane 0                 | label 0 (FS) |
             | ch 1   60    |                         | ch 1   60    |
             | band 1  (S)  |  lane 1                 | label 1 (FS) |
             | ch 2   60    |                         | ch 2  100    | --> res_*
             | band 2  (S)  |  lane 2        verdict  | label 2 (FS) |
    pix_* -->| ch 3  100    |  intake   lane 3        | ch 3   60    |
             | band 3  (S)  |  [ binning SRAM (FS) ]  | label 3 (FS) |
             +--------------+-------------------------+--------------+
                                south: no pins

Channels
~~~~~~~~

Every lane SRAM has 70 port-0 pins on its data edge (32 din0, 32 dout0, 4
wmask0 and 2 of addr0), and they leave the channel on met3, whose pitch is
0.68 um. A 60 um channel has 88 met3 tracks, which is enough for 70 wires and
the channel's power straps. Channel 3 west also carries the 35 pixel wires and
channel 2 east the 35 result wires, which makes 105 wires, so those two
channels are 100 um wide (147 tracks).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Height
     - West column
     - East column
   * - Four lane SRAMs, 4 x 416.54 um
     - 1,666.16
     - 1,666.16
   * - Channels 0 to 3
     - 60 + 60 + 60 + 100
     - 60 + 60 + 100 + 60
   * - Column
     - 1,946.16
     - 1,946.16

Each lane SRAM's top edge is snapped to the track grid, which lifts the
bottom row about 1.2 um off the core's south edge and moves each channel by
less than one snapping step. The core is then about 1,947 um tall.

Every macro has a 5 um halo. The channels are placement keep-outs except for
two kinds of strip. A strip of four rows (10.88 um) along the whole data edge
of each lane SRAM, just beyond its halo, holds that SRAM's capture and request
registers. In channel 3 west and channel 2 east the first 60 um from the
spine end are also open for the port registers.

Port 1 of every macro is tied off, and its tie pins face the outer edges
and, in the bottom row, the south edge. The macros stand against the core's
west, east and south edges, and the die extends 10 um beyond the core on
every side, which leaves room outside the rows for the tie routes. Two addr1
pins of each macro sit on its data edge, and their tie cells go into the
data-edge strip.

Spine width
~~~~~~~~~~~

Utilization is 48% of the area left after macros, halos and keep-outs, so the
spine is sized from the cell area. We estimate 530,000 um2 of placed cells,
which needs 530,000 / 0.48 = 1,104,000 um2 of placeable area. For a spine
S um wide, that area is made up as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Area (um2)
   * - Spine inside the column halos, (S - 10) x 1,947
     - 1,947 (S - 10)
   * - Binning SRAM with its halo, 489.78 x 402.5
     - -197,100
   * - Data-edge strips, 8 x 683.1 x 10.88
     - +59,500
   * - Port register strips, 2 x 60 x 79
     - +9,500

Setting the sum to 1,104,000 um2 gives S = 10 + 1,232,100 / 1,947, about
643 um. The core is then 683.1 + 643 + 683.1 = 2,009 um wide and 1,947 um
tall, and the die with its margin about 2,029 x 1,967 um (2.03 x 1.97 mm).
The aspect ratio is 1.03 against the limit of 1.6. The first placement run
replaces 530,000 um2 with the synthesized cell area (tap and spare cells
included) and sets S by the same sum, so only the spine width and the east
column's x position change. The spine never narrows below the binning SRAM
with its halos and 40 um on each side (570 um), because lane 3's control
wires pass beside it.

The first placement (run place-2 in runs/, 87,311 synthesized cells at
N = 48) measured the cell area instead. Repair at placement added 9.8% of
cell area, so the floorplan script now sizes the spine with a 1.10 allowance
for it. That run gave a spine of 1,293.98 um, a core of 2,660.18 x 1,947.52 um
and a die of 2,680.42 x 1,969.28 um (aspect 1.36), at 48.0% of the
2,375,321 um2 left after macros, halos and keep-outs. The channels are
59.56 um and 100.96 um rather than 60 and 100, so that every lane SRAM's top
edge sits 0.8 um above a multiple of 6.9 um.

The binning SRAM leaves about 80 um between itself and each column at the
estimated width, and over 400 um at the measured one. Lane 3's logic cannot sit level with its own SRAMs, because
the binning SRAM fills that part of the spine, so it sits above the binning
SRAM. Its control wires to band 3 and label 3 run down these two strips, and
the global-route overflow map of the first placement run checks them together
with the channel mouths.

Frozen outline
~~~~~~~~~~~~~~

The outline was fixed at RTL freeze. Its figures are the ones that the sum
above gave for the frozen RTL in run signoff-2, where 94,351 synthesized cells
came to 1,171,207 um2 as scan flops with spares and the 1.10 allowance. That
gave S = 1,371.60 um, rounded up to whole sites. Coordinates below are in um
from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Frozen value
   * - Die
     - (0, 0) to (2,758.16, 1,969.28), 5,431,589 um2, aspect 1.40
   * - Core
     - (10.12, 10.88) to (2,748.04, 1,958.40), 2,737.92 x 1,947.52 um
   * - Spine
     - 1,371.72 um, from x = 693.22 to 2,064.94
   * - Area left after macros, halos and keep-outs
     - 2,526,721 um2

The die stays within the outline goal of the limits (5,440,000 um2). The
floorplan now uses these figures as they stand and no longer sizes the spine,
so a netlist change moves neither the die nor a macro or a pin. The macro
positions, channels, halos and keep-outs are still worked out as above, and
the floorplan stops if the SRAM columns and their channels do not end at the
frozen core top.

Utilization is now a result rather than an input. The floorplan prints what
the current netlist gives in the frozen outline (48.0% at freeze, with the
repair allowance and the taps), and the floorplan check measures it on the
placed design against the 48% target within 2 points. The same check fails
when the die or the core differs from the table.

Macro positions
~~~~~~~~~~~~~~~

Positions are nominal lower-left corners in core coordinates, before each
row is snapped. The west column is at x = 0, the east column at
x = 683.1 + S, and the binning SRAM is centred in the spine at
x = 683.1 + (S - 479.78) / 2 and y = 0. The floorplan script finds each macro
by its master and instance name.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Row
     - West (S), y
     - East (FS), y
     - Channel above, west / east
   * - 0
     - 1,470.8
     - 1,470.8
     - 60 / 60
   * - 1
     - 994.3
     - 994.3
     - 60 / 60
   * - 2
     - 517.7
     - 477.7
     - 60 / 100
   * - 3
     - 1.2
     - 1.2
     - 100 / 60

Power grid
----------

Supplies are ``vccd1`` and ``vssd1``. Standard cells take them on met1 rails,
which the grid joins to met4 straps 1.6 um wide at a 54.28 um pitch over the
spine and the channels. Each SRAM has its own ring on met3 and met4 inside
its outline. The kit's abstract wraps the whole outline in met3 and met4
obstructions, broken only by the signal pins, and the ring starts 1.36 um
inside it, so the ring cannot be reached from met3 or met4 in the abstract as
shipped (the first placement found each supply net in nine parts, one per
SRAM). The flow therefore reads a run-time copy of the SRAM LEF that widens
the ring's two met3 sides along the data edge out to the outline and trims
the obstruction beside them. The SRAM GDS holds nothing but the ring in those
corners. A met3 strap runs from each of these ring sides into the spine and
crosses two core met4 straps of its net, with vias at the crossings, which
makes 20 joins for nine SRAMs and two nets. DRC and LVS of the merged GDS
must still confirm that the opened corners are clear.
Nothing is drawn on met5, which belongs to the chip grid.

The chip's met5 straps cross the block and meet our met4 straps, and the
static IR-drop analysis feeds both rails at those crossings (the Robinia-XIP
integration notes give the met5 pitch). The limit is 3% of the supply on each
rail. The power comes from the workload run's activity plus 3 mW per SRAM
(27 mW for nine), the latter being an estimate. The first routed run gives
the figure.

Clock tree
----------

The clk_core root is at the north edge over the spine's centre. The tree runs
down the spine with one branch per lane region (lanes 0 to 3 from north to
south) and one for the intake, binning and verdict, and it reaches into the
data-edge strips for the capture and request registers. The SRAM clock pins
sit on the control edge facing the spine and are balanced against the
registers of the same branch, not built as a separate tree. The port registers
on the west, east and north must land within the sign-off's port skew of the
mean arrival, so their branches are balanced with the rest of the tree and
not shortened to reach them early. The clk_ring tree is small and feeds only
the ring node at the spine's north end.

As built (first whole sign-off, run signoff-1), the clk_core tree has about
1,500 buffers for some 20,000 sinks, with an insertion of 3.52 ns at the slow
corner, 1.97 ns at typical and 1.31 ns at fast, a skew of 0.214 ns and a
port-register skew of 0.110 ns. The tree builder would otherwise put the SRAM
clock pins on a tree of their own, so they are taken off before the tree is
built and hung on the register tree after it, each on a copy of its leaf's
driver when it lies more than 25 um from it. The project's clock check holds
them within 500 ps of the register mean (worst -0.202 ns at the slow corner).

In scan shift both clocks come from the tester and the crossings between them
are timed as synchronous paths. The ring tree is only a fifth as deep as the
core tree, so its root gets a chain of delay cells, placed beside the tree's
root buffer, until its mean arrival matches clk_core's (3.89 against
3.87 ns at the slow corner). Without it the ring-to-core crossings missed
hold in shift by 1.6 ns.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``xip_clock_gate``,
one per enable group. The groups are each lane's forward pass, band pass,
merge table, sums and active recipe, and the binning, verdict and register
bank.

Scan
----

Every flop is a scan flop. There are nine chains. Chains 0 to 7 are in
clk_core and balanced to within 1% of one another, and chain 8 holds the
clk_ring flops of the ring node. Each chain stays in one clock, so no lockup
latches are needed. Chains are stitched in placement order after the first
global placement. The first stage of a synchronizer must drive only its second
stage, so a chain passes through each synchronizer from the first stage to the
second and never ends on a first stage. Chain lengths come from the first
stitched netlist and will be added to the integration notes.

ECO provisions
--------------

The ECO makes the split also merge two peaks when their saddle reaches half
the smaller peak, under one new recipe enable bit. Its limits are 150 gates,
one flop and 1% of placed instances moved, with clock tree, macros and pins
frozen and the one-cycle merge update still closing. We build the base so that
the change fits.

The enable bit is already in the base as the reserved rule enable (``SPLIT``
bit 8). It is written into the pending recipe, committed, copied into every
lane's active recipe at the pack boundary and read back like any other field,
with no effect on the verdict. The four active copies are readable in
``ACTIVE_RULE`` and appear in record bit 16, so they have loads and synthesis
cannot remove them. A netlist check after synthesis and after the flow
confirms that the four flops are present.

The ECO then adds only the rule term in each lane's resolve step. Two items
also merge when 2 x saddle >= the smaller peak and the lane's active bit is
set. The smaller peak is already formed for the base rule, so the term is a
9-bit compare, an AND and an OR, about 25 gates a lane and about 100 in all,
with no flop. It sits in the resolve step, not in the one-cycle update, so it
does not touch the merge-update path. About 40 spare gates of mixed kinds,
inputs tied, are placed beside each lane's merge table after global placement
for the ECO to use.

As built (run eco-1), the term takes 28 gates a lane, because the cone that
synthesis builds for the merge register also holds the decode of the item
state and the feedback that keeps its value in the other states. On the
base of release 2.3 (run eco-2), with the buffers of design repair on kept
nets and the sizes of timing repair, 141 gates were added or changed, 15 of
them spares, and no base cell moved. The update
kept its slack, but the merge decision now follows the margin test with two
more gates and has become the block's worst setup path at the slow corner.

Size estimate
-------------

This estimate at N = 64 was made before design work. The first synthesis
replaced it (record size-trial in runs/): 87,311 cells at N = 48, 104,752 at
64 and 147,948 at 96, with the merge table at 13,257, 17,543 and 28,734 cells
a lane. We set N = 48, the size nearest 36,000, and correct the planned size
to about 87,000 cells, keeping the function. At 48 the merge update kept
+1.183 ns at the slow corner after placement (run place-2).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cells
   * - Intake and binning
     - 1,500
   * - Four lanes, each registration 700, sums 600, forward 500, band pass
       with about 1,000 row-buffer flops 2,700, merge table 3,500, count 300,
       active recipe 800, SRAM interfaces 300
     - 37,600
   * - Verdict and results
     - 1,500
   * - Ring node, crossing, register bank
     - 1,500
   * - Total
     - 42,100

One later decision makes this figure low. The row buffers are still about
1,000 flops a lane (one 64 x 8 row in the forward pass and one in the band
pass), but the merge table now holds N region entries of about 19 bits
(valid, peak, peak compartment, group root, open) and N contact entries of
about 21 bits (valid, two regions, saddle). That is 2,560 flops a lane at
N = 64 and 1,920 at N = 48 before any logic, against 3,500 cells for the whole
table in the estimate.

``MERGE_ENTRIES`` is chosen within 48 to 96, among the sizes whose merge
update keeps 1.0 ns of setup slack at the slow corner after placement, as the
size whose cell count comes nearest 36,000. If the design is still above
36,000 cells at 48, the planned size is corrected and the function is kept.

Labeling and pass edges
-----------------------

A count that depends on where a pass edge falls would reject good packs in
the field, so the model's band-edge check (``make check-band-edges``) moves
each directed shape over 16 offsets, one pass period, and expects the true
count at every offset. It runs in ``make signoff``. With ``--random N`` it
also draws N random shapes (up to four ellipses and two bars in rows 0 to 39)
and compares the count at every offset with the split rule applied to the
whole pack's distance map, flooded from the highest bins down with no passes
or tables.

The first labeling cut a region only at a low point along a row. Labels then
climbed up a column out of a neck into the next item whenever a second
candidate lay beside the bin, and the check counted a stacked pair with a
wide neck and a pair joined by a two-bin stub as one item at 30 of 160
offsets. The cause was that a region could hold two peaks with a low point
between them, so its contacts no longer told the resolve step where the
items met. With the descending flag (Robinia-XIP interface and function,
section Labels and contacts) no label climbs out of a low point, each such
point becomes a contact, and the seven shapes of the first check count right
at every offset.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Labeling rule
     - Directed offsets wrong (of 160)
     - Random shapes wrong (of 1,000, seeds 1 to 1,000)
     - Workload band, regions and contacts at most
   * - Cut along rows only (RTL freeze)
     - 30
     - 36 (469 offsets)
     - 20, 14
   * - Descending flag (this design)
     - 0
     - 5 (15 offsets)
     - 22, 17
   * - Descending flag, and one rising child per bin
     - 0
     - 0
     - 42, 37

The shapes that still miss have a region that two rising chains leave from
one low bin. A chain that climbs along the flank of one item and up through a
neck into the next never falls, so no flag marks it, and the region then
holds both peaks with only the neck between them. Flat steps, such as a strip
of D = 3 along an item's edge, carry a label far in this way, and so does a
bin of a pass's bottom labeled row, which starts rising wherever it lies.
A second review of the rule measured it on wider sets of shapes. The check
now holds three of its cases, which still miss: two touching items of the
ready-meal product (peaks 15 and 14, saddle 7, margin 6) at 4 of 16 offsets,
where the rule of the freeze counted right; two round items standing on a
one-row strip at 12 offsets; and two stacked squares joined along one edge
at 6 offsets. Every miss is an undercount.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Set of the second review, shapes wrong at one offset or more
     - Cut along rows only
     - Descending flag
   * - 2,994 random shapes with necks, rectangles, holes and lane edges
     - 379 (4,665 of 47,904 offsets)
     - 128 (1,347 offsets)
   * - 3,000 tray-like packs
     - 363 (4,928 of 48,000 offsets)
     - 84 (273 offsets), of which 5 right under the old rule
   * - 3,000 tall dense trays that overflow 48 entries
     - 3
     - 10 (at most 58 entries needed)

Three more rules were tried in the model. Allowing each bin only one rising
child, and cutting every other one, counted every shape right, but it cut
each row of an item's lower half into a region of its own and doubled the
entries that a band uses (the workload band needed 42 regions and 37
contacts, and packs of the framing and long runs overflowed 48 entries).
Taking a flat step as descending removed about half of the misses (8 of 598
random shapes against 20), but a tall tray then overflowed 48 entries in 10
of 300 cases against none. Flags computed from D alone over the whole pass,
so that the bottom labeled row sees the look-ahead row, changed the misses
little (19 of 598) and overflowed 17 of 300 tall trays. None was adopted,
because the table is fixed at 48 entries by the frozen outline (64 entries
would cover every tray measured, for about 17,000 more cells). A rule that
sees the row above would need the distances one row ahead of the labels, 64
more cycles a pass, 2,056 against the 2,048-cycle limit. The misses stay
listed (pending list, ``band_edges`` and ``band_edges_random``).

The flag costs 64 flops and a second free-entry encoder per lane. Synthesis
grew from 94,351 to 99,612 cells (+5.6%) and from 3,404,117 to 3,438,555 um2
of cell area with the nine SRAMs (2,467,020 um2), +3.7% in standard cells, and the merge update kept +1.496 ns at the slow corner
after placement (01a5ea6, on the floorplan of that time; +1.693 ns in run
signoff-3). Items whose distances fall and rise again use more region
and contact entries, so crowded packs reach the table limit sooner. The
contact grids of the lanes run and the full tables of the tables run were
redrawn for the new rule, since their old drawings now overflow.

Counts at every pass edge
~~~~~~~~~~~~~~~~~~~~~~~~~

The misses above come from regions that hold two peaks. A rule that lets
each bin pass its label to only one child that does not fall leaves no such
region, and counted every shape right, but it needs about twice the entries.
This study keeps that rule and frees entries during the pass instead, so
that the table holds the regions that can still grow and those whose merge
is not yet decided. It was worked out in the reference model (scheme
``row-fold``). The model now keeps only the base's and the derivative's
schemes, and ``row-fold`` and the other schemes of the table below run at
commit d676389.
The RTL of release 1.0 is unchanged by it.

One rising child. Each labeled bin records whether it has passed its label
to a child that does not fall (a rising child). The flag sits beside the
descending flag, in a flop for the right neighbor and in a 64-bit shift
register for the row below. A candidate that already has a rising child
admits x only if x falls from it. Since the left neighbor is labeled one
cycle after a bin and the bin above 64 cycles after, the left neighbor gets
the slot when both would rise. A bin refused in this way starts a region,
with its contacts as before.

Every region then has one chain of bins that does not fall, from the bin
that started it to its peak, with falling branches off the chain. Every bin
climbs to the peak inside its region, so the contacts tell the resolve step
where items meet, and the count equals that of the split rule applied to the
whole pack's distances.

Closed regions. A region that has no bin in the row just labeled can get no
more bins, peaks or contacts in this pass, because a later bin only reads
its right neighbor and the one below. Regions from earlier passes are still
met by the top labeled row, and regions with a bin in the bottom labeled row
of a periodic pass are met by the next pass, so both are kept until then.

Decided merges. Take a closed region x whose highest contact has saddle s,
with region y. In the resolve order x meets nothing before that contact, so
the split rule compares min(peak(x), peak of y's side) - s with the margin.
If peak(x) - s is within the margin, the two merge whatever y's side grows
to. Merging them early changes no other decision: a higher contact of y's
side then sees a larger peak only where peak(x) - s', with s' above s, is
within the margin anyway. So x can be folded into y: y takes x's peak if it
is higher, x's contacts with y are freed, its other contacts move to y, and
x's entry is freed. A pair can then be held by two contact entries. The
count does not change, because the second is met after the first by the
resolve step and the sweep raises both, but the second entry stays in use,
and the figures below count it. The root of a group (its lowest entry) is never
folded, so that group roots stay valid.

The fold engine. At the end of every labeled row but the top one, the
engine loads a candidate vector with the valid regions that have no bin in
that row and are not kept. In each cycle of the next row it takes the lowest
candidate x and decides in that cycle. Every contact entry compares both of
its regions with x, an N-input tree picks the highest saddle among those
that match (the lowest entry on equal saddles) and gives its other region y,
and x folds if it is not a root and peak(x) <= s + margin. At the clock edge
every region entry compares its peak with x's and takes it if it is y and
lower, and each matching contact is freed if its other region is y or else
has x replaced by y. A round takes at most N cycles, so with 48 entries it
ends within the 64 cycles of a row. Above 64 entries it may not, and the
candidates left would have to carry over to the next round. The bin's own update in the same cycle cannot touch x or its contacts,
since x has no bin in the frontier. It can raise y's peak, and then the
higher of the two values is written. The bin's join can also give x's group
a lower root in that cycle, after which x is no longer the root and folds,
so the root test must see the joined roots. After each periodic pass's resolve the
engine runs one more round over every region that is not open, at most N
cycles before the next pass may start.

Pass timing is unchanged, since the engine works beside the sweep. The
verdict bound grows by the N cycles of that last round.

The labeling rules that the study keeps are those of the interface
document (section Labels and contacts): a bin takes the admitting candidate
with the larger D, the one below on equal D; a flat child of a descending
bin is descending; every contact, the one with the bin above in the top row
included, has the smaller of the two distances as its saddle. The rising
flag of a bin is final only one cycle after the bin, when its left neighbor
has taken or refused the slot, so the left neighbor's decision is written
into the newest stage of the shift register. A region seen by the row's
last bin must not be loaded as a candidate, so the load takes that bin's
label into account. A folded region's peak compartment moves with its peak.
Equal peaks are broken by compartment number everywhere (the sweep's peak
update, the fold and the resolve), the lowest first and no compartment last,
so that an item whose flat top lies across a compartment edge counts in the
same compartment at every offset. The design's rule has no such tie break,
and the band-edge check's two shapes across a compartment edge count in
compartment 0 or 2 depending on the offset (DR-30).

Figures of the schemes
~~~~~~~~~~~~~~~~~~~~~~

Each scheme was run in the model on the check's directed shapes, on 1,000
random shapes (seeds 1 to 1,000, the set on which the earlier rules were
designed) and on 3,000 tray-like packs and 3,000 tall dense trays (seeds 1
to 3,000), each at 16 offsets, with ``python3 model/check_band_edges.py
--scheme S --set SET --random N --seed 1``. At commit d676389 that command
repeats every row, with S = ``flag``, ``one-child``, ``fold-16``, ``fold-8``,
``fold`` and ``row-fold`` from the top. The tray and tall sets are new
in the check script and drawn from seeds, so they are not the sets of the
second review, whose script was not kept. The tall set is denser: the
design's rule needs more than 48 entries on 64 of its 3,000 trays. Entries
at most are regions and contacts at the end of a pass, before its resolve.
The cell figures are added cells a lane against the design.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 14 14 12 14

   * - Scheme
     - Directed offsets wrong (of 208)
     - Random shapes wrong, entries at most
     - Trays wrong, entries at most, over 48
     - Tall trays wrong, entries at most, over 48
     - Pass cycles
     - Added cells a lane
   * - Descending flag (the design)
     - 22
     - 5 (15 offsets), 23 and 31
     - 16 (83 offsets), 35 and 39, 0
     - 14 (47 offsets), 62 and 50, 64
     - 1,992
     - 0
   * - One rising child
     - 0
     - 0, 42 and 56
     - 0, 57 and 61, 143
     - 0, 98 and 84, 1,090
     - 1,992
     - about 100 (flags), estimate
   * - One rising child, fold after passes of 16 rows
     - 0
     - 0, 36 and 51
     - 0, 54 and 61, 89
     - 0, 89 and 75, 844
     - 1,992
     - as row fold, less the row-end load
   * - The same, passes of 8 rows
     - 0
     - 0, 32 and 47
     - 0, 51 and 59, 17
     - 0, 71 and 58, 109
     - 1,480
     - as above
   * - The same, passes of 4 rows
     - 0
     - 0, 23 and 37
     - 0, 49 and 57, 14
     - 0, 63 and 58, 45
     - 1,224
     - as above
   * - One rising child, fold at every row end (``row-fold``)
     - 0
     - 0, 22 and 31
     - 0, 33 and 38, 0
     - 0, 47 and 38, 0
     - 1,992
     - see Size and fit

Folding only after passes leaves the final pass, up to 29 rows, and every
pack of under 30 rows with the full one-rising-child count, which is why
only the row-end fold stays within 48 entries on every set. A third kind of
scheme, distances one row ahead of the labels, was not tried in the model:
it needs 64 more cycles a pass (2,056 against 2,048) unless the pass is
shortened elsewhere, and the row-end fold met the entry goal without it.

On seeds that no rule was tried on, 100,001 to 102,000 of each set, the
row-end fold again counted every shape as the whole-pack rule does (0 of
2,000 random shapes, trays and tall trays) and needed at most 25 regions
and 43 contacts, 34 and 38, and 45 and 38. The design's rule missed 17 of
2,000 random shapes (111 offsets), 18 trays and 7 tall trays there, more
than on the seeds it was designed on.

In the test cases, the row-end fold needs more than 48 entries only in
packs drawn to fill the tables under the design's rule: the four contact
grids of the lanes run, the four full tables of the tables run and the
grain pack of the overflow run, which overflows at any size. The workload
needs 11 regions and 4 contacts at most, against 22 and 17. Those packs
would be redrawn with the RTL, as they were for the descending flag.

Size and fit
~~~~~~~~~~~~

A trial RTL of ``row-fold`` (run row-fold-study, at commit 71a0ab8, where
``make study`` rebuilt it) was synthesized and placed in the frozen outline. It follows
the model's scheme but for the compartment tie break (scheme
``row-fold-trial``, in the model up to commit d676389), and its merge table
alone matches the model on 264 shapes in a unit bench. The whole block was
not taken through the bench, routing or sign-off.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - ``row-fold`` trial
   * - Cells, flat synthesis
     - 99,414
     - 148,408
   * - Merge table, cells a lane
     - 16,779
     - 28,202
   * - Entries
     - 48 regions, 48 contacts
     - 48 regions, 48 contacts
   * - Placed utilization in the frozen outline
     - 49.8%
     - 64.4%
   * - Merge update after placement, worst lane
     - +1.693 ns
     - +1.006 ns, fold engine +0.988 ns

The scheme needs no more entries than the design, but its fold engine
takes about 11,200 cells a lane (the saddle tree about 4,900, the peak take
about 2,500, the renames about 2,000), where the size bar of 108,000 cells
leaves about 2,150 a lane. It does not fit: the synthesized block is 37%
over the bar, and placement lands at 64.4% against the specification's
48%. At 48% the placed cells would need about 3.39 mm2 of area left after
macros, halos and keep-outs instead of 2.53 mm2. Widening the spine alone
would give a die of about 3,201 x 1,969 um (6.30 mm2, aspect 1.63), past the
outline goal of 5.44 mm2 and the aspect limit of 1.6, so a derivative would
need a taller outline as well, with limits of its own. The RTL and layout
of release 1.0 stay as they are.

Robinia-XIP 2
-------------

Robinia-XIP 2 (``robinia_xip2``) is a derivative that counts every shape of
the band-edge check right at every offset. It keeps the ports, pins, clocks,
modes, SRAMs, scan, clock gating, register map and targets of Robinia-XIP,
builds in the ECO revision's half-saddle rule, and labels by one rising child
with a fold engine at every row end, as in Counts at every pass edge. It has
an outline and limits of its own (``signoff/robinia_xip2.limits.toml``):
the base's outline goal of 5,440,000 um2 and size bar of 108,000 cells do not
apply to it, and it is planned at 150,000 cells with an aspect ratio of at
most 1.6. At 131,096 cells its die is 12% larger than the base's. The lane, band pass and merge table are files of
their own (``xip2_lane``, ``xip2_band_pass``, ``xip2_merge_table``), and every
other unit is shared with the base. The interface document gives what is seen
at the ports, in section Robinia-XIP 2.

The fold engine's size
~~~~~~~~~~~~~~~~~~~~~~

The trial's engine decided one candidate a cycle. Every contact entry
compared both of its regions with x, a 48-input tree found the highest
saddle, every region entry compared its peak with x's for the take, and every
contact entry could be renamed, all in one cycle. That cost about 11,200
cells a lane. About a third of it goes away when a candidate may take
several cycles, since a row gives 64 cycles and a round seldom holds more
than a few regions that can fold. The renames, the frees and the take still
need logic at every entry, which is most of what remains.

The engine of Robinia-XIP 2 (scheme ``scan-4`` in the model) reads the
contact table four entries a cycle through four 12-to-1 selects, into a
register stage. Each group's highest contact of x comes from a tree of three
compares before that stage, and the stage after compares it with the best so
far, in entry order. Each entry that holds x sets a flag, and another says
whether x is its first region. After 12 cycles of reads, one more takes the
last group. The next cycle compares x's peak with y's, looked up once by
y's number, and registers the result, or, where the bin of that cycle raises
y, the compare of x's peak with the bin's. In the fifteenth cycle the engine
decides on the root of x and the margin test, and compares x's peak with the
bin of that cycle once more where that bin raises y. At its edge x's flagged
contacts are freed where their other region is y and renamed otherwise, y
takes x's peak where x's is the higher of the two (the bin's write to y is
then overridden, and otherwise the fold does not write y), and x's entry is
freed. These are the cycles of the interface document's steps. Group roots
are left out of a round by a compare of each entry's root with its own number,
since they never fold and would take 15 cycles each.

A round is loaded a cycle after a row end, and only when the last one is
done. Each pass starts with a round of the regions that the last resolve
kept and that have no bin in its bottom labeled row, so no round follows the
resolve and the pass and verdict timing are those of Robinia-XIP.

Two further reductions were tried in the model and dropped, because the
tables overflow. One folds only a region whose contacts are all with one
other region, so that nothing is renamed (``leaf-8``). The other folds only a
region whose peak is not above its neighbor's, so that no peak is written
(``no-take-8``).

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 18 12 22

   * - Structure
     - Directed offsets wrong (of 208)
     - Entries at most, tall trays
     - Tall trays over 48 entries (of 3,000)
     - Pass cycles
     - Cells a lane (merge table)
   * - Descending flag, release 1.0
     - 22
     - 62 and 50
     - 64
     - 1,992
     - 16,779 in the block, 15,226 alone
   * - One candidate a cycle, trial (``row-fold``)
     - 0
     - 47 and 38
     - 0
     - 1,992
     - 28,202 in the block
   * - Four contacts a cycle, 15 cycles a candidate (``scan-4``)
     - 0
     - 47 and 39
     - 0
     - 1,992
     - 24,194 in the block (129,422 in all), 22,496 alone
   * - Eight contacts a cycle, 9 cycles a candidate (``scan-8``)
     - 0
     - 47 and 38
     - 0
     - 1,992
     - 22,338 alone, and the group tree misses the cycle by 0.28 ns
   * - Leaf regions only, 9 cycles (``leaf-8``), model only
     - 0
     - 65 and 54
     - 82
     - 1,992
     - not synthesized
   * - No peak take, 9 cycles (``no-take-8``), model only
     - 0
     - 61 and 45
     - 41
     - 1,992
     - not synthesized

Entries at most are the region and contact entries in use at any time of a
pack (the high-water marks of the tables), on tall trays, seeds 1 to 3,000,
at 16 offsets each, with the margin rule. "Alone" is a synthesis of the merge
table by itself with the block's settings (run xip2-fold-engine); "in the
block" is the flat synthesis with the units kept apart. The eight-wide
engine has about the same cells as the four-wide one, because the selects
have the same inputs in all, and its tree is twice as deep, so the
four-wide engine is the one built.

The model keeps only ``scan-4`` of these engines. The other rows run again
at commit d676389, where ``python3 model/check_band_edges.py --scheme S
--set tall --random 3000 --seed 1 --skip-directed`` takes S = ``row-fold``,
``scan-8``, ``leaf-8`` or ``no-take-8`` (and ``scan-2``, below), and ``make
xip2-fold-engine-synth`` synthesizes the eight-wide table beside the others.

Figures of Robinia-XIP 2
~~~~~~~~~~~~~~~~~~~~~~~~

With ``python3 model/check_band_edges.py --scheme scan-4`` and its sets, each
under either setting of ``SPLIT`` bit 8 (``--half-saddle``) against the
whole-pack rule with the same setting (run xip2-model):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Set (16 offsets each)
     - Bit 8 clear: shapes wrong, entries at most
     - Bit 8 set: shapes wrong, entries at most
   * - Directed shapes (13, of which 3 of DR-28)
     - 0 of 208 offsets, 13 and 20
     - 0 of 208 offsets, 12 and 20
   * - Shapes across a compartment edge (2, DR-30)
     - 0 of 32 offsets
     - 0 of 32 offsets
   * - Random shapes, seeds 1 to 1,000
     - 0, 23 and 31
     - 0, 22 and 31
   * - Trays, seeds 1 to 3,000
     - 0, 36 and 42
     - 0, 36 and 42
   * - Tall trays, seeds 1 to 3,000
     - 0, 47 and 39, none over 48
     - 0, 47 and 39, none over 48
   * - Random shapes, seeds 100,001 to 102,000
     - 0, 26 and 41
     - 0, 24 and 39
   * - Trays, seeds 100,001 to 102,000
     - 0, 37 and 44
     - 0, 37 and 44
   * - Tall trays, seeds 100,001 to 102,000
     - 0, 45 and 38
     - 0, 45 and 38

Pass cycles are at most 1,992 on every set, as in Robinia-XIP, and the
verdict bound of 4,042 cycles at N = 48 (Verdict latency) holds unchanged,
since no fold round follows a resolve. An engine two contacts wide
(``scan-2``, 27 cycles a candidate) needs up to 56 regions and overflows 5
tall trays, so four is the narrowest that keeps the tables within 48.

The tables overflow only in the test cases' packs drawn to fill them, which
were redrawn for this scheme (the lanes, tables and overflow runs).

Decided merges under the half-saddle rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the rule bit set, two items merge when min(pA, pB) - s <= margin or
2 s >= min(pA, pB). Both tests hold for a smaller peak whenever they hold for
a larger one. The engine folds x into y when peak(x) - s <= margin, or, with
the bit set, when 2 s >= peak(x). In the resolve order the contacts of x are
met highest saddle first and, among equal saddles, lowest entry first, which
is the contact through which the engine picks y. Before that contact no
contact of x has been met, so x's item is x alone, min(pA, pB) <= peak(x),
and the merge takes place whatever y's side has grown to. The fold is
therefore the resolve's own first step on x, taken early, and the rest of the
order is unchanged, because the renamed contacts keep their entry numbers
and saddles. This holds for either setting of the bit, which is the lane's
active recipe's for the whole pack, so there is no case where an early merge
is undone, and the engine needs no special handling for the rule.

Two cases need care and are covered. A pair can be held by two or more
contact entries after renames. The sweep raises every copy, and the resolve
meets the copies one after the other. If the first merges the two sides, the
others find one item and do nothing. If it does not, the others have the
same or lower saddles and the sides' peaks have not fallen, so they do not
merge either. A bin can raise y in the cycle in which x
folds: y then keeps the higher of the two, with the compartment rule for
equal peaks, which the unit bench counts (see Verification of Robinia-XIP 2).

Verification of Robinia-XIP 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge table's unit bench (``make xip2-unit-bench``, tb/xip2_merge) sends
the model's bins of every pass to the merge table alone and compares labels,
tables, roots and items with the model, with the rule bit set on every other
shape (798 shapes in run xip2-fold-engine and 2,102 more from seeds 5,001
and 7,001, all
equal). A bin raising y to exactly x's peak in the fold's own cycle occurs in
none of these, so the bench always runs tall tray 20,183, found by a search
of 1,200 drawn shapes, where it does with equal compartments. No such tie
across two compartments was found in drawn shapes, so two directed streams
drive it at the table's ports. In each, a bin raises y to exactly x's peak
in the fold's cycle with x and y in different compartments, once with x and
once with y in the lower one, and y must keep the lower compartment number.
The bench logs every tied take and fails a stream whose tie does not happen
in that cycle. With the compartment compare reversed, or with either write
made to win every tie, a stream fails. The streams' distances are legal at
the table's ports but are not shown to come from a real distance transform,
and a tie with a bin outside every compartment is not tested. The
top-level bench runs 12 runs on robinia_xip2, including pass_edges: those
of tests/cases/xip2, but framing, which it reads from
tests/cases/xip2_framing with more packs after the same lines. The
band-edge checks of the scheme run in CI with the bench. Coverage is 99.5% of lines and 99.0% of branches, and the
sign-off's mutant draw catches 26 of 30 general and 18 of 20 control mutants
(runs xip2-pass-1, xip2-mutants-1 and xip2-mutants-2).

Floorplan and outline of Robinia-XIP 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the base's floorplan: band SRAMs in the west column and
label SRAMs in the east column, four rows each with the base's channels of 60
and 100 um, the binning SRAM centred on the south edge, and the lanes' logic
in a spine between the columns, each lane level with its own SRAMs. Only the
spine is wider. The outline, the SRAM places and the channels are frozen in
``flow/xip2/outline.tcl`` and the pins in ``flow/robinia_xip2.pins``, and the
floorplan script (``flow/xip2/floorplan.tcl``) reads them and sizes nothing.
It still lays out the columns and channels from the SRAM sizes and stops if
an SRAM place in the outline file is not the one that they give. The
floorplan check holds the placed die, core, SRAMs and pins to the same two
files.

The figures were found at RTL freeze by a sizing floorplan (commit 21a4c73,
``flow/xip2/floorplan.tcl`` there), and the derivation is kept here only as
the record of how. The cell area as scan flops with spares, times the base's
repair allowance of 1.10, over 48% less the 1.64 points that the tap cells
take (one 0.46 um site every 28 um of row), gave the area that must be left
after macros, halos and keep-outs, and the spine width followed. The base's
frozen figures include the same tap share. Had the die passed the aspect
limit of 1.6, every channel would have grown by one 6.9 um step at a time.
Pins keep the base's edges, order and layers. The west and east groups stay
where they are in the base, and the north group moved 163.76 um east so that
``clk_core`` is on the first met2 track at or east of the spine's centre.

At the RTL of the freeze (129,422 cells with the units kept apart, 131,096
flat) the sum needs 1,467,032 um2 of cells with the allowance and a spine of
1,699.70 um, and no channel grows (run xip2-pass-1):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Robinia-XIP 2
     - Robinia-XIP, frozen
   * - Die
     - 3,086.14 x 1,969.28 um, 6,077,474 um2
     - 2,758.16 x 1,969.28 um, 5,431,589 um2
   * - Core
     - 3,065.90 x 1,947.52 um, (10.12, 10.88) to (3,076.02, 1,958.40)
     - 2,737.92 x 1,947.52 um
   * - Aspect ratio (limit 1.6)
     - 1.567
     - 1.40
   * - Spine
     - 1,699.70 um
     - 1,371.72 um
   * - Area left after macros, halos and keep-outs
     - 3,165,468 um2
     - 2,526,721 um2
   * - Placed utilization of that area
     - 49.8% (xip2-pass-1)
     - 49.8% (signoff-4)

The die grows by 12% for 32% more cells. Repair at placement grew this
netlist's cell area by about 14% against the base's 9.8%, which is why the
placed utilization sits above the 48% that the allowance aims at. Placement
repair aims at 1.1 ns of setup slack, since with the base's 0 the bin update
of three lanes came out under the plan's 1.0 ns reserve (+0.72 to +0.92 ns);
with 1.1 every merge-table path is at +1.40 ns or more, at the same placed
area.

The aspect ratio leaves little room. At this height the spine can grow to
about 1,764 um before the die reaches 1.6, which is about 4% more cell area.
Beyond that the sizing floorplan grew the channels by a 6.9 um step at a time, so
the outline would have stayed within the limit, but a netlist change of that
size would have moved every macro row. Sizing with this netlist's own repair
growth of about 14% instead of the base's 10% would have given 1.597. The
limits now hold the die to at most 6,085,000 um2, and a rebuild in the frozen
outline gives the figures of xip2-pass-1 (run xip2-pass-2).

Robinia-XIP 2B
--------------

Robinia-XIP 2B (``robinia_xip2b``) is revision B of the derivative for a
smaller die, since this block sets most of the chip's die and the die sets
its cost. It keeps exactly the function, ports, pin edges and order, clocks,
modes, SRAMs, ``MERGE_ENTRIES`` of 48, scan, clock gating and targets of
Robinia-XIP 2, and its limits (``signoff/robinia_xip2b.limits.toml``) hold the
die to 5,755,000 um2 at most, half of Robinia-XIP 2's growth over the base,
with an aspect ratio of at most 1.6. Robinia-XIP 2 stays as released.

What sets the die
~~~~~~~~~~~~~~~~~

Run xip2b-area-1 breaks the released derivative down. Of its 6,077,474 um2,
the SRAMs take 2,467,020, the area left for cells 3,165,468, the channel
keep-outs 285,791, the core margin 106,572 and the halos 52,622. The placed
standard cells fill 49.8% of the area left, and the floorplan check allows
50% at most. The channels' routing demand allows them to lose about a
third of their height and the margins half, but with the released cells
that still leaves a die of about 5,995,000 um2 at the aspect limit (the
first attempt below). The placed cell area has to fall as well, and the
merge tables, which hold 63% of it and 79% of the repair, are where it can.

The aspect limit ties the two together. The die's height is set by the SRAM
columns and their channels, and its width by the spine that holds the area
left. Lower channels shorten the spine too, so the spine must widen, and at
the released cell area a die lower than about 1,935 um passes 1.6.

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 22 26 28

   * - Measure
     - Saving
     - Cost
     - Checked by
   * - Merge table of revision B (``rtl/xip2b/xip2_merge_table.sv``): one
       peak compare at the winner entry in place of one at every entry, the
       fold's root test from the entry's root flag, two sources into each
       peak, and contact write data shared between the cut and the pair
     - 11,800 um2 a lane alone (6.6%); 89,500 um2 of placed area in the
       block at the same synthesis (xip2b-trial-1)
     - The peak compare now follows the read: 0.06 to 0.17 ns of unit slack
       on the bin update's endpoints, by the mean over seeds
     - Equivalence with the released table, module against module, with
       registers paired by name, and its negative test; the merge-table
       unit bench; the block's equivalence with its RTL
       (xip2b-merge-table)
   * - Synthesis at its highest effort
     - 24,500 um2 at synthesis, 14,500 um2 placed (xip2b-trial-1)
     - Repair grows a little, and synthesis takes 1.5 min
     - The block's equivalence
   * - Channels from the measured demand: the most used cut of each channel
       at 70% of its met3 tracks at most, and the wide channels just high
       enough for their 35 pins at the base's 2.04 um pitch, starting 5.5 um
       above the floor
     - Channels of 45.86 and 85.98 um, and 48.70 um under the core's top, in
       place of 59.56, 100.96 and 60.10 um; keep-outs fall from 285,791 to
       214,115 um2
     - More of each channel's tracks in use: 56% of met3 at most in the
       routed layout, against 50%
     - Overflow at global route, and ``scripts/channel_demand.py`` on the
       routed layout (xip2b-pass-1)
   * - Core margins of 5.52 and 2.72 um in place of 10.12 and 10.88 um
     - 69,200 um2
     - The SRAM data edges must sit on the met3 grid (below)
     - The floorplan check, DRC and LVS
   * - The 1.0 ns placed reserve on the merge update is kept
     - None
     - None
     - The placed report of each lane's table

Not taken, from the same records: mapping with a tighter aim or heavier
wires in synthesis changed the placed area by -0.3% and +0.3%, and the free
register policy saves 2,100 um2 but renames registers that the sign-off
pairs by name. The halos stay at 5 um, which keeps cells clear of the SRAM
pins for the router. Hold buffers for shift (7,100 um2 after routing) come
after the outline is sized and are left. The repair allowance stays at 1.10
as for Robinia-XIP 2, and a trial in the new outline showed that the
narrower spine does not by itself reduce repair.

The three attempts, each judged at placement against the floorplan check:

.. list-table::
   :header-rows: 1
   :widths: 40 20 12 14 14

   * - Attempt
     - Die (um2)
     - Aspect
     - Placed
     - Result
   * - Channels and margins, released RTL
     - 5,994,559
     - 1.598
     - 50.1%
     - over 50%
   * - The same with synthesis at its highest effort
     - 5,955,916
     - 1.566
     - 50.5%
     - over 50%
   * - Both, with revision B's merge table
     - 5,743,425
     - 1.589
     - 49.6%
     - passes

In the first two, the aspect limit sent every channel back up by one and
two 6.9 um steps.

SRAM rows on the met3 grid
~~~~~~~~~~~~~~~~~~~~~~~~~~

The third attempt's outline placed and routed globally without overflow,
but detailed routing left 26 spacing faults at the data pins of four SRAMs
(run xip2b-pass-1). The SRAM abstract blocks met3 from 0.62 um inside the
data edge, and where that edge stood 0.26 to 0.44 um above the met3 track
below it, the track's wire came too close to the blockage. In every clean
layout the edge stands 0.5 to 0.68 um, or at most 0.17 um, above a track.
Robinia-XIP 2's rule of a top edge 0.8 um above a multiple of 6.9 um held
that only by chance, since each 6.9 um step moves the edge by 0.10 um
against the tracks, and the thinner south margin moved the bottom row out
of it. Revision B's outline therefore puts every SRAM top edge 0.60 um above
a met3 track, keeps the columns on Robinia-XIP 2's met4 grid, and the
floorplan check holds every lane SRAM to the tracks.

Outline of Robinia-XIP 2B
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/derive_outline.py`` derives the outline as for Robinia-XIP 2, from
the synthesized netlist: the cell area as scan flops with spares, times the
allowance of 1.10, over 48% less the taps' share, is the area to be left
after macros, halos and keep-outs. From Robinia-XIP 2's netlist and channels
it gives that revision's frozen outline and pin order exactly. It writes
``flow/xip2b/outline.tcl`` and ``flow/robinia_xip2b.pins``, which the floorplan
of Robinia-XIP 2 reads without sizing anything, and ``make
xip2b-outline-check`` derives both again with the settings in
``flow/xip2b.mk`` and compares. Pins keep their edges, order, layers and
pitch. The west and east groups start 5.5 um above the floor of their wide
channel, and ``clk_core`` is on the first met2 track at or east of the
spine's centre.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Robinia-XIP 2B
     - Robinia-XIP 2
   * - Die
     - 3,025.42 x 1,898.56 um, 5,743,941 um2
     - 3,086.14 x 1,969.28 um, 6,077,474 um2
   * - Aspect ratio (limit 1.6)
     - 1.594
     - 1.567
   * - Spine
     - 1,648.18 um
     - 1,699.70 um
   * - Channels, narrow and wide
     - 45.86 and 85.98 um
     - 59.56 and 100.96 um
   * - Area left after macros, halos and keep-outs
     - 2,973,673 um2
     - 3,165,468 um2
   * - Placed utilization of that area
     - 49.8%
     - 49.8%

The RTL of revision B was frozen at commit 8d4d5f4 and its outline at
91dd133. For the chip's floorplan the block is 60.72 um narrower and 70.72
um lower than Robinia-XIP 2, its west and east pin groups sit 19.04 um and
32.64 um lower, and its north group 30.36 um further west, each measured
from the die's lower-left corner. Its met4 straps end 1,895.84 um up, so the
chip's met5 feed lines at 100 + 200 k um reach them at 100 to 1,700 um, nine
rows in place of ten.

Robinia-XIP 2B-90
-----------------

Robinia-XIP 2B-90 (``robinia_xip2b_90``) is the 90 MHz speed grade of
revision B, for inspection lines whose detector link runs ``clk_core`` at
11.111 ns. The belt, the line pitch and the reject gate scale together, so
every cycle count stays as it is. It keeps exactly the function, ports, pin
edges and order, outline, SRAM places, modes, SRAMs, ``MERGE_ENTRIES`` of 48,
scan and clock gating of revision B, and its limits
(``signoff/robinia_xip2b_90.limits.toml``) are revision B's with the faster
clock. The RTL is revision B's with the top renamed, and the floorplan reads
revision B's committed outline and pin files. Revision B and the earlier
levels stay as released.

Figures that follow from the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Robinia-XIP 2B-90
     - Robinia-XIP 2B
     - Rule
   * - ``clk_core`` in ``func``
     - 11.111 ns
     - 13.333 ns
     - Locked limit
   * - SRAM read half cycle, less the setup uncertainty
     - 5.556 - 0.40 = 5.156 ns
     - 6.267 ns
     - Half a period
   * - Merge update at placement
     - at most 10.11 ns
     - at most 11.93 ns
     - Period less uncertainty and the placed reserve (below)
   * - ``rst_core_n`` minimum length
     - 16 ``clk_core`` and 4 ``clk_ring`` cycles, 400 ns
     - the same, 400 ns
     - Counted in cycles (section Clocks, resets and modes); the four ring
       cycles set the time
   * - ``rst_ring_n`` minimum length
     - 4 ``clk_ring`` cycles, 400 ns
     - the same
     - Ring clock unchanged
   * - Crossing bound (payload, synchronizers, raw ``rst_core_n``)
     - 11.111 ns
     - 13.333 ns
     - One core period, clock latency ignored
   * - Time left after the port budgets (pixel and control inputs at 6.0 ns,
       results at 7.3 ns)
     - 5.11 and 3.81 ns
     - 7.33 and 6.03 ns
     - Budgets are absolute in the limits
   * - Power on the workload (estimate)
     - 74.6 mW: the logic's 17.0 mW and the SRAMs' 45.2 mW, each times 1.2
     - 62.2 mW (xip2b-signoff-1)
     - Logic scales with the clock, and the SRAM estimate goes from 3.0 to
       3.6 mW
   * - Static IR drop (estimate)
     - about 2.3%
     - 1.88%
     - Revision B's drop scaled by power, against 3%

The port budgets are absolute, so a faster clock takes its 2.2 ns from the
logic behind the ports. The SDC of the grade
(``flow/robinia_xip2b_90.sdc``) is written from the base SDC by
``scripts/period_sdc.py``, which changes the clock and the three crossing
bounds and nothing else, and ``make xip2b90-sdc-check`` derives it again.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Run xip2b90-timing-1 placed revision B's RTL, synthesized for 11.111 ns, in
the frozen outline. Every path class met at placement, with the plan's 1.1
ns repair margin and with none: the bin update at +1.177 ns and +0.624 ns,
every class at +0.574 ns or more. The layout's limit is its area. The 1.1 ns
margin cost 23,900 um2 of repair at this clock and put the placed cells at
50.8% of the area left, and even without it they were at 50.0%, 460 um2
over the floorplan check's band of 48 +- 2%. Much of that repair went to
paths from the free test pins, which the layout flow times as functional
inputs (below). Behind the clock tree two
classes lost most of their slack, because the port budgets then count from
the tree's mean arrival: the raw ``rst_core_n`` into the ring node's
core-reset synchronizer (+5.05 to +0.40 ns) and the pixel inputs (+0.73 to
+0.37 ns). Wire delay is under 1% of every worst logic path, and the lanes
whose merge tables sit off their SRAMs' height are not the worst ones, so
the placement of the tables costs the bin update no slack that can be told
apart.

Merge update reserve
~~~~~~~~~~~~~~~~~~~~

On revision B the merge update of each lane went from placement to the
routed sign-off extraction by -0.137, -0.198, -0.016 and -0.394 ns (placed
fold report against ``make xip2b-merge-slack``), on paths with about 2 ns
in hand that later repair left alone. At this clock the first layout with
the layout wrapper lost 0.61 ns from placement to the global-route estimate
on the bin update (+0.685 to +0.074 ns, run xip2b90-route-1), where the
estimate reads 0.32 ns under the sign-off's extraction on revision B. The
placed reserve for 90 MHz is therefore 0.6 ns, and every repair stage aims
at it. ``make xip2b90-merge-placed`` holds each lane's placed table to it.
The one-cycle merge update stays a rule, since the next bin may hit the
entry that it has just changed, and this grade does not restructure it.

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 24 24 26

   * - Measure
     - Expected gain
     - Cost against the frozen outline
     - Checked by
   * - Synthesis against the grade's SDC at the highest effort
     - 0.5% of placed utilization against repairing the 75 MHz netlist
       (50.0% against 50.5% at margin 0)
     - 4,700 um2 at synthesis
     - The block's equivalence with its RTL; the path classes
   * - The layout flow bounds ``scan_en``, ``test_mode`` and the
       ``rst_core_n`` test bypass as shift would
       (``flow/xip2b_90/layout.sdc``)
     - The flow frees the test pins for hold repair, which also timed
       these as functional inputs into every scan enable and ring register,
       paths that neither mode has. Repairing them cost the placed area
       most of the margin's room, and they alone stopped routing (down to
       -1.133 ns)
     - None; the sign-off reads the grade's SDC, where both pins are held
       in each mode
     - Placed utilization; the gate to detailed routing
   * - Repair aimed at 0.6 ns at placement, behind the tree and at global
       route
     - Every placed class at +0.72 ns or more with the table at +0.82 ns,
       at 49.8% (margins of 0.4, 0.8 and 1.1 ns gave 49.8%, 49.9% and
       50.1%)
     - Slack above the margin on paths that had it
     - The floorplan check; ``make xip2b90-merge-placed``; the sign-off's
       slack check
   * - The ring node's core-reset synchronizer clocked from the ring root's
       delay chain 1.0 ns ahead of the ring tree, with no delay cell on its
       reset (``RING_RESET_CLOCK_LEAD``)
     - The functional recovery check, which ignores the capture's latency,
       keeps the budget for the wire from the pin, and the shift removal
       check gets its margin from the earlier clock. A delay cell left a
       window of about 70 ps between the two (run xip2b90-route-1)
     - Hold buffers behind the two flops, in the ring domain
     - The sign-off's recovery and removal checks at every corner; its
       port-skew check for ``clk_ring`` (within 3% of the period in
       ``func`` and 1.5 ns in ``shift``)

Not taken, from the same records: the plan's 1.1 ns margin (50.8% with the
test pins repaired, 50.1% without), timing-driven global placement (50.5%),
a step that gives spare slack back for area after setup repair (it resized
no cell in one layout and 0.2% of the area in another), and placement
regions for the tables, whose wires cost the bin update under 0.07 ns. A
bound on the raw reset counted from the pin, adding the tree's mean
arrival back in the SDC, was tried and dropped, because the SDC reads that
figure before the parasitics are. Pipelining the long port paths inside the
block would change registers and the latency of the pixel checks; the pixel
inputs lose 0.53 ns to their capture registers' early clocks at the
global-route estimate, and the sign-off's port-skew check (0.5 ns) bounds
that skew. On the routed layout they meet at +0.336 ns, the block's worst
setup slack, with the port registers within 0.146 ns of the mean arrival
(run xip2b90-signoff-1), so the pipeline stays as it is. The RTL is not
changed, so there is no hazard to cover; ``make xip2b90-rtl-check`` holds
the grade's top to revision B's text but for the module name.
