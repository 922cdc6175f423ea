Robinia-XIP units
=================

This is how the function of the Robinia-XIP interface and function document
is split into units, and what each unit promises at its ports. The top level
(module ``robinia_xip``) wires them together, and package ``xip_pkg`` holds
the shared sizes and types. All
units but the ring node run on ``clk_core``. Every register group with a
natural enable sits behind an ``xip_clock_gate`` whose test enable is
``scan_en``.

Wrappers
--------

``xip_clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``)
instantiates ``sky130_fd_sc_hd__sdlclkp_1``. ``xip_sync`` (``clk``,
``rst_n``, ``d``, ``q``) is a two-flop synchronizer that resets to 0.
``xip_reset_sync`` (``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``)
asserts at once, releases after two flops, and passes ``rst_in_n`` straight
through in test mode.

``xip_sram_512x32`` and ``xip_sram_256x32`` (``clk``, ``select``, ``write``,
``write_mask[3:0]``, ``address``, ``write_data[31:0]``, ``read_data[31:0]``)
instantiate the kit macro as ``u_macro`` and tie port 1 off (``csb1`` = 1,
``clk1`` = 0, ``addr1`` = 0). A request presented in cycle n is taken at the
edge that ends cycle n. For a read, ``read_data`` holds the word from cycle
n+2 until the next read completes, because the macro drives ``dout0`` after
the falling edge and the wrapper captures it at the next rising edge, in a
register that loads only after a read.

Intake (``xip_intake``)
-----------------------

``pix_tready`` is a register that is 1 whenever the core is out of reset. An
accepted beat appears one cycle later on ``beat_valid``, ``beat_data`` and
``beat_index`` (its position in the line, 0 to 1,023). The per-lane line
signals are valid with every beat of a line, the first beat included, and
describe that line:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning for lane k on this line
   * - ``lane_accumulate[k]``
     - the lane has an open pack on this line (not a long pack's line 1,023)
   * - ``lane_row_first_line[k]``
     - pack line mod 8 is 0
   * - ``lane_row_emit[k]``
     - pack line is at least 7, and pack line mod 8 is 7 or the line is the pack's last
   * - ``lane_last_row[k]``
     - the line is the pack's last
   * - ``lane_row[k]``
     - pack line / 8
   * - ``lane_sequence[k]``
     - the open pack's sequence number

Pulses. ``error_valid[k]`` comes in the cycle in which the beat that causes
it is on ``beat_*``; ``pack_done[k]`` and ``pack_abort[k]`` come three cycles
later, in the cycle in which ``bin_valid`` carries the bin that ends on that
beat, so that a lane sees them in order with its pack's bins:

* ``pack_done[k]`` for the last beat of a judged pack's last line, if that
  line was not broken.
* ``pack_abort[k]`` for each ``error_valid[k]`` with code long (first beat of
  pack line 1,023), or code framing (first beat of a restarting line, or the
  last beat of a broken line).
* ``error_valid[k]`` with code short, at the last beat of a short pack's last
  line if that line was not broken.

``error_sequence[k]`` gives the closed pack's sequence number with
``error_valid[k]``. A lane gets at most one error per cycle. The one case
where two would meet, a one-beat broken line whose start flag restarts an
open pack, reports only the new pack's framing error.

Binning (``xip_binning``)
-------------------------

For a beat of lane k = ``beat_index[9:8]`` with ``lane_accumulate[k]``, the
beat's two pixels add into the partial sum of bin column ``beat_index[7:2]``.
After the bin's fourth beat, the partial sum is written to word
``beat_index[9:2]`` of ``u_sram`` on a row's first line, or added to the word
read there on the others. On a line with ``lane_row_emit[k]`` the bin's total
goes to the lane instead, as a one-cycle ``bin_valid[k]`` with ``bin_sum``,
``bin_column``, ``bin_row`` and ``bin_last_row``, three cycles after the
bin's fourth beat was on ``beat_*``. A lane's bins therefore come at least four cycles apart,
column 0 to 63, row after row. Reads are issued at a bin's first beat and
writes wait for a cycle without a read.

Lane engine (``xip_lane``)
--------------------------

A lane engine is engaged from the first bin of a pack (row 0, column 0) until
``result_done``, and ``idle`` is 1 otherwise. A first bin that comes with
``pack_abort`` is dropped and does not engage the engine: its pack's line
broke on that bin's last beat. Otherwise, in the first bin's cycle the engine
pulses ``recipe_take``, and it reads ``recipe`` only from the next cycle on.
``pack_abort`` returns an engaged engine to idle at once until its pack's
``pack_done`` has come. After ``pack_done`` the pack is closed, an abort
belongs to a later pack that has sent no bin, and the engine ignores it and
every bin but a first one. The final pass starts once the last row's last
bin and ``pack_done`` have both arrived; the last bin comes with
``pack_done`` or before it. After the
final pass and its resolve, the engine holds ``result_valid`` with ``result``
until ``result_done``. ``pass_cycles`` is the longest band pass since reset.

Inside, ``xip_tray_map`` finds the corner and maps bins to compartments,
``xip_compartment_sum`` adds bin sums, ``xip_chamfer_forward`` computes F as
bins arrive and writes it to ``u_band_sram``, ``xip_band_pass`` sweeps a pass,
``xip_merge_table`` holds the region and contact tables and resolves, and
``xip_lane_count`` counts items.

Band and label SRAM layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

Row r of a pack is held in slot r mod 32 of both lane SRAMs: bin (r, c) is
byte c mod 4 of word 16 (r mod 32) + c / 4, bits 8 (c mod 4) + 7 down to
8 (c mod 4). The band SRAM holds F, the label SRAM the labels of labeled rows.
A periodic pass covers 30 consecutive slots, and the slot of the row after it
is free, so a short last row that arrives during the pass never touches a
slot that the pass reads. The slot after that holds the row above the pass
(u - 1), whose labels and final distances the top row needs.

The forward pass keeps the previous row's F in a 64-entry row buffer of flops,
cleared at the first bin, so it never reads the SRAM. It writes each F as a
byte-masked write. The band pass has the port first, and a forward write that
meets a band pass access waits in a holding register for the next free
cycle.

Band pass
~~~~~~~~~

The sweep advances one bin per cycle, and two cycles per bin on the top
labeled row when u > 0, because a bin there can need two merge-table updates
(one for its right or lower neighbor, one for the row above), so a 30-row pass takes 29 x 64 + 128 = 1,984 cycles
plus the pipeline fill. It keeps D of the row below in a 64-entry row buffer
of flops, set to 255 or 0 at the pass's start as the function requires. It
reads each F word and each label word of the row below two cycles ahead of
use. It writes each labeled row's labels to the label SRAM, and in a periodic
pass it writes the bottom labeled row's D back over its F in the band SRAM,
since that row becomes the next pass's row above. On the top row it also
reads the row above's labels and distances.

Merge table
~~~~~~~~~~~

A region entry holds valid, peak, peak compartment (four values or none),
group root and an open flag. A contact entry holds valid, the two region
numbers and the saddle. During a pass, one bin's update completes in one
cycle: a new region takes the lowest free entry, a join raises the peak, a
contact looks up its pair in every contact entry at once and raises the
saddle or takes the lowest free entry, and the two groups join. In a join of
groups the lower root wins, and every entry compares its root with both roots
in parallel, so the rewrite needs only a late select. The next bin may read
an entry that this bin changed, so there is no bypass and the loop is never
pipelined.

The descending flag of each labeled bin is registered for its left neighbor
and shifted through a 64-bit register for the bin above. A bin that starts a
region next to two candidates of different labels writes two new contacts,
into the lowest and the second lowest free contact entries, and its new
region joins both groups, with the lowest of the three roots as the root.

The resolve step marks the regions of closed groups, makes each its own
item, then repeatedly picks the valid contact of a closed group with the
highest saddle (lowest entry on a tie) and applies the split rule on the
items' peaks. It then counts each closed item root with a compartment and
frees the closed entries. It may take several cycles per step, within the
latency budget of the plan.

Verdict (``xip_verdict``)
-------------------------

The verdict takes ``result_valid`` from the lowest lane when it is free,
computes the four masses with a shift-and-add multiplier (16 cycles each),
checks them with that lane's ``recipe``, places the record in the lane's
output slot, and pulses ``result_done``. An ``error_valid`` record waits in
the lane's pending slot while ``lane_idle`` is 0. Once the lane has been idle,
it moves to the lane's output slot as soon as that slot is free, so it never
overtakes or replaces the lane's earlier record. A record placed in an
occupied slot, or an error record placed in an occupied pending slot,
replaces the old one and counts it in ``lost_records``. A lane's results take
69 cycles in the verdict (pick, load, four 16-cycle products, saturate, check
and place), and the output register adds one idle cycle after each record. The output moves the lowest full slot into a four-beat
output register and sends it.

Register bank (``xip_regs``)
----------------------------

The bank synchronizes ``access_request`` with ``xip_sync``. When it sees the
request high and its own ``access_acknowledge`` low, it performs the access
described by ``access_write``, ``access_address`` and ``access_write_data``,
which are stable while the request is high, loads ``access_done`` and
``access_read_data`` (registers without reset, loaded only there), and raises
``access_acknowledge`` in the next cycle. It lowers the acknowledge when it
sees the request low. A lane with an outstanding commit copies the pending
recipe in a cycle where ``recipe_take`` or ``lane_idle`` is 1.

Ring node (``xip_ring_node``)
-----------------------------

The node parses ring packets, forwards through the FIFO, answers from its two
response slots, and drives the ring side of the crossing: the address, data
and direction registers (no reset) load only while the request and the
synchronized acknowledge are both 0, then the request rises, the node waits
for the synchronized acknowledge, captures ``access_done`` and
``access_read_data``, lowers the request and waits for the acknowledge to
fall. ``core_rst_n`` is synchronized into ``clk_ring`` with
``xip_reset_sync``. While it shows the core in reset, addressed requests are
answered not-done and a request in progress is dropped and answered
not-done.
