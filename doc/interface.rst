Robinia-XIP interface and function
==================================

Robinia-XIP takes calibrated attenuation pixels from the detector front end,
sums them onto a 1.6 mm counting grid, finds the items of each lane's pack and
sends one four-beat verdict record per pack to the reject controller. Recipes
arrive over the chip's register ring. This document defines everything that is
seen at the ports and in the registers, closely enough to verify the block
from it. The Robinia-XIP plan explains how the block is built.

All sizes below are for ``MERGE_ENTRIES`` = N, the number of region entries
and of contact entries that one lane's merge table holds.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 
     - 75 MHz core clock (13.333 ns), from the detector link
   * - ``clk_ring``
     - in
     - 
     - 10 MHz ring clock (100 ns), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``rst_ring_n``
     - in
     - async
     - ring node reset, active low
   * - ``pix_tdata[23:0]``
     - in
     - clk_core
     - two pixels per beat, pixel 2b in bits 11:0 and pixel 2b+1 in bits 23:12
   * - ``pix_tvalid``
     - in
     - clk_core
     - beat valid
   * - ``pix_tlast``
     - in
     - clk_core
     - last beat of a detector line
   * - ``pix_tuser[7:0]``
     - in
     - clk_core
     - on a line's first beat: bit k = pack start of lane k, bit 4+k = pack end of lane k
   * - ``pix_tready``
     - out
     - clk_core
     - registered ready, 1 whenever the core is out of reset
   * - ``res_tdata[31:0]``
     - out
     - clk_core
     - record beat
   * - ``res_tvalid``
     - out
     - clk_core
     - record beat valid
   * - ``res_tlast``
     - out
     - clk_core
     - fourth beat of a record
   * - ``res_tready``
     - in
     - clk_core
     - reject controller ready
   * - ``ring_in_valid``, ``ring_in_sof``, ``ring_in_data[7:0]``
     - in
     - clk_ring
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_sof``, ``ring_out_data[7:0]``
     - out
     - clk_ring
     - ring bytes to the next node, registered
   * - ``scan_en``
     - in
     - 
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 
     - 1 in scan test, bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in[8:0]``
     - in
     - shift
     - scan chain inputs, chains 0 to 7 in clk_core, chain 8 in clk_ring
   * - ``scan_out[8:0]``
     - out
     - shift
     - scan chain outputs (0 in the RTL, where no chain is stitched yet)

Both AXI4-Stream interfaces follow the usual rules: a beat transfers in a
cycle where valid and ready are both 1, and a valid beat holds its data until
it transfers.

Pixel stream
------------

A detector line is 2,048 pixels in 1,024 beats. Beat b of a line carries
pixels 2b and 2b+1 and belongs to lane k = b / 256. Within its lane, beat b
is at lane-local pixel x = 2 (b mod 256), so a lane is 512 pixels wide. Eight
lane-local pixels by eight lines form a bin, so lane column c = x / 8 holds
pixels 8c to 8c+7 and a lane is 64 bins wide.

A line ends at its ``pix_tlast`` beat or at its 1,024th beat, whichever comes
first. The next beat is the first beat of the next line, and only that beat's
``pix_tuser`` is read. A line that ends early (``pix_tlast`` before beat 1,023)
or late (no ``pix_tlast`` on beat 1,023) is a broken line. The intake never
holds ``pix_tready`` low outside reset, so every beat is accepted in the cycle
it is offered.

Packs
-----

Each lane has its own packs, framed by the flags on each line's first beat.

* A start flag opens a pack on that line, which is the pack's line 0. If the
  lane already has an open pack, that pack is closed with a framing error
  first.
* An end flag makes the line the last line of the lane's open pack (possibly
  the pack's own line 0). An end flag with no open pack is ignored.
* A pack is 8 to 1,024 lines. A pack whose end flag comes on pack line 0 to 6
  is short. Pack line 1,023 arriving without an end flag closes a long pack at
  that line's first beat. A start flag on that line closes the old pack with a
  framing error, not a long one. Lines of a lane outside its packs are ignored.
* A pack stays open to the last beat of its last line, where it closes. A
  broken line closes every open pack with a framing error at its last beat,
  including a pack opened on that line and a pack whose last line it is.

A one-beat broken line that carries a start flag for a lane with an open
pack is the one exception: only the new pack's framing error record is sent,
and the old pack gets no record and ``LOST`` does not count it.

A pack closed with an error is not judged. It gets an error record, and the
lane ignores its lines until the next start flag. Each lane numbers its packs
with an 8-bit sequence number. The first pack after a core reset is numbered
0, and every later start flag advances the number, so error records use
numbers too.

Bins and bin-lines
------------------

Pack lines 8r to 8r+7 form bin-line (row) r, so a judged pack has rows 0 to
R-1 with R = ceil(L / 8) for a pack of L lines. Bin (r, c) is the sum of the
lane's pixels in columns 8c to 8c+7 over the lines of row r, an 18-bit value.
The last row of a pack can be short and is summed over the lines it has. A
pack shorter than 8 lines sends nothing to its lane, so the lane's recipe and
state stay as they were.

Recipes and the register ring
-----------------------------

Ring packets
~~~~~~~~~~~~

Every ring packet is seven bytes, one byte per ``clk_ring`` cycle with
``ring_in_valid`` high, and ``ring_in_sof`` marks byte 0. Bytes may be spaced
by idle cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Byte
     - Request
     - Response
   * - 0
     - bit 7 = 0, bits 6:0 = hop count
     - bit 7 = 1, bits 6:0 = 0
   * - 1
     - bit 0 = write
     - bit 0 = write, bit 1 = done, bits 7:2 = 0
   * - 2
     - register address
     - register address
   * - 3 to 6
     - write data, bits 31:24 first (any value for a read)
     - read data, bits 31:24 first (0 for a write or a not-done response)

A node passes a response on unchanged. A request with a non-zero hop count is
passed on with the count decremented by one. A request with a hop count of 0
is addressed to this node, which takes it off the ring and answers it with a
response of its own. Bytes that arrive outside a packet are passed on
unchanged. An addressed request that is cut short by a new ``ring_in_sof``
before its seventh byte is discarded without a response.

Every byte that the node passes on goes through an eight-byte forwarding FIFO,
so a passed byte is on ``ring_out_*`` at the earliest two ``clk_ring`` cycles
after it was on ``ring_in_*``, one edge after the edge that samples it. A
response starts only in a cycle where the FIFO is empty, no byte
arrives and no passed packet is part way through, and its seven bytes then leave on consecutive cycles. Bytes that
arrive meanwhile wait in the FIFO, which drains in the cycles after the
response. Passed packets and responses therefore leave whole and are never
interleaved. A response waits for such a cycle, so a ring controller must
leave idle cycles between packets for responses to come back.

The node holds one access at a time, with two response slots. An addressed
request that finds the node idle starts an access in the core and is answered
when the access completes, with done = 1 unless the register bank refused it.
A request that arrives while an access or its response is still pending is
answered not-done through the second slot, without starting an access, after
any earlier response. A request that finds both
slots in use is discarded without a response, so a ring controller must keep
at most two requests outstanding to one node. While the core is in reset, as
the ring node sees ``rst_core_n``, every addressed request is answered
not-done without starting an access.

Register map
~~~~~~~~~~~~

Registers are 32 bits. Bits that the table does not name read as 0 and ignore
writes. Addresses that the table does not name read as 0 and ignore writes,
answered done, also while a commit is outstanding.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ITEM_THRESHOLD``
     - RW
     - 17:0 item threshold, a bin at or above it is foreground
   * - 0x01
     - ``TRAY_THRESHOLD``
     - RW
     - 17:0 tray threshold for registration
   * - 0x02
     - ``SPLIT``
     - RW
     - 7:0 split margin; 8 reserved rule enable, written, committed and read
       back like every other field, with no effect in this revision
   * - 0x04 + 4i
     - ``COMP_RECT[i]``
     - RW
     - compartment i rectangle, relative to the tray corner in bins: 7:0 top,
       15:8 left, 23:16 height, 31:24 width
   * - 0x05 + 4i
     - ``COMP_COEF[i]``
     - RW
     - 15:0 mass coefficient
   * - 0x06 + 4i
     - ``COMP_MASS[i]``
     - RW
     - 15:0 minimum mass, 31:16 maximum mass
   * - 0x07 + 4i
     - ``COMP_COUNT[i]``
     - RW
     - 7:0 expected item count
   * - 0x14
     - ``COMMIT``
     - RW
     - a write commits the pending recipe; a read gives 3:0, the lanes that
       have not yet taken the last commit
   * - 0x15
     - ``ACTIVE_RULE``
     - RO
     - 3:0 the rule enable bit of each lane's active recipe
   * - 0x16
     - ``LOST``
     - RO
     - lost records of lane k in bits 8k+7:8k, saturating at 255
   * - 0x17
     - ``PASS_CYCLES_01``
     - RO
     - the longest band pass since reset in cycles, lane 0 in 15:0, lane 1 in 31:16
   * - 0x18
     - ``PASS_CYCLES_23``
     - RO
     - the same for lane 2 in 15:0 and lane 3 in 31:16

Registers 0x00 to 0x13 form the pending recipe, for i = 0 to 3. Each lane has
its own active recipe with the same fields, which is what it judges a pack
by. After a core reset the pending and active recipes are all zero and no
commit is outstanding.

A write to ``COMMIT`` makes the commit outstanding for all four lanes. A lane
takes it by copying the pending recipe into its active recipe, either at the
first bin of its next judged pack or at once if the lane is idle. A lane is
idle from reset until the first bin of a pack, and again from the moment its
pack's record is complete until the next first bin. A write to the pending
recipe or to ``COMMIT`` while any lane has not yet taken the last commit is
refused: the registers keep their values and the response says not-done.
Reads are always done. So a recipe is written, committed, and the next
recipe can be written once all lanes have taken the commit. Since a lane
takes a commit only at a pack boundary or while idle, a lane never judges a
pack under two recipes.

The first bin of a pack arrives during the pack's line 7 (or its last line if
it is shorter than that, which makes it short). A commit whose ring response
arrives before line 7 of a pack begins therefore applies to that pack. During
line 7, a commit that the lane takes up to that first bin applies to the pack,
and one taken after it applies to the next.

Function
--------

Registration
~~~~~~~~~~~~

The tray corner (cr, cc) is the first bin, in the order rows then columns,
whose sum is at or above the tray threshold, looked for in rows 0 to 3. If no
such bin exists, the record's tray-not-found flag is set and no bin belongs to
a compartment. Otherwise bin (r, c) belongs to compartment i if
top_i <= r - cr < top_i + height_i and left_i <= c - cc < left_i + width_i,
where both differences must be at least 0, the lowest i winning. The sums
top_i + height_i and left_i + width_i are taken in full, without 8-bit wrap. A
compartment with a zero height or width is empty.

Compartment sums
~~~~~~~~~~~~~~~~

Each compartment's sum is the 32-bit total of the bin sums that belong to it.

Distances
~~~~~~~~~

A bin is foreground if its sum is at or above the item threshold. The forward
distance F(r, c) of a background bin is 0. For a foreground bin it is

    F(r, c) = min(F(r, c-1) + 3, F(r-1, c-1) + 4, F(r-1, c) + 3, F(r-1, c+1) + 4)

where every addition saturates at 255 and bins outside the lane (c < 0,
c > 63) or above the pack (r < 0) count as 0.

Passes
~~~~~~

Rows are labeled in passes. A periodic pass runs when row 16g + 13 of the pack
is complete, for g = 1, 2, ..., unless it is the pack's last row. It covers
rows 16g - 16 to 16g + 13 and labels rows 16g - 16 to 16g - 1. The rows below
those, 14 of them, serve only to make the distances of the labeled rows
exact. The final pass runs when the pack's last row R-1 is complete. It covers
and labels every row from the first unlabeled row u to R-1, which is at most
30 rows. A pass waits for the previous pass and its resolve step to finish.

Within a pass, rows are swept from the bottom up and each row from c = 63 down
to 0. The pass's distance is

    D(r, c) = min(F(r, c), D(r, c+1) + 3, D(r+1, c+1) + 4, D(r+1, c) + 3, D(r+1, c-1) + 4)

with saturation at 255. Bins outside the lane count as 0. The row below the
pass counts as 255 in a periodic pass, since it has not arrived, and as 0 in
the final pass. D of a background bin is 0. The distances of a labeled row are
its final distances.

Labels and contacts
~~~~~~~~~~~~~~~~~~~

Every foreground bin of a labeled row gets the label of a region. Region
entries and contact entries are kept in two tables of N entries each, and each
table hands out its lowest free entry. Labels are the region entry numbers,
and 255 means no label.

A foreground bin x at (r, c) looks at two earlier neighbors in the sweep:
right, (r, c+1), and below, (r+1, c), where below counts only if row r+1 is
labeled in the same pass. A neighbor is a candidate if it is foreground and
has a label. Every labeled bin also carries a descending flag, which says
that the sweep reached it going down from a higher bin of its region.

A candidate y admits x unless D(x) > D(y) and y is descending, so that a
label never climbs out of a low point.

* With no admitting candidate, x starts a new region. Its entry gets peak
  D(x) and the compartment of x as the peak compartment, and x is not
  descending. If the region table is full, the pack's overflow flag is set
  and x has no label. Such a bin makes no contact, the one with the row above
  included.
* Otherwise x takes the label of the admitting candidate y with the larger
  D, or of the one below when both admit with equal D. x is descending if
  D(x) < D(y), or if D(x) = D(y) and y is descending.
* x is in contact with every candidate whose label differs from its own.
  A bin that starts a region next to two candidates of different labels
  therefore makes two contacts, the one with the right candidate first.
* When x joins a region and D(x) is above its peak, the peak becomes D(x) and
  the peak compartment becomes that of x.

With this rule no label climbs out of a low point that the sweep reached
going down, so each such point becomes a contact, and the resolve step joins
the fragments of one item at their high saddles. For example, two items
stacked in one column that touch through a neck several bins wide count as
two at a margin of 4, whichever rows the passes start on. A region can still
hold two peaks when two rising chains leave it from one low bin, so for some
shapes the count still depends on where a pass edge falls. Some pairs count
as one item wherever they lie, in Robinia-XIP and in its ECO revision, for
example at margin 2 in a 30-row pack: two discs of radius 3.4 bins on a
one-row strip, 8 columns apart, or a 10-bin square stacked on an 8-bin square
and joined to it on one edge. The Robinia-XIP plan, section Labeling and pass
edges, gives the shapes and rates.

Bin x is also in contact with the bin above it, (r-1, c), when r is the top
labeled row of the pass, u > 0 and the bin above, from the previous pass, has
a label. Its distance is that bin's final distance, and this contact is
recorded after the bin's other contacts.

A contact between x and a neighbor y with a different label records the pair
of their regions. The contact's saddle is min(D(x), D(y)), and each pair keeps
its highest saddle. If the contact table is full when a new pair appears, the
overflow flag is set and the pair is not recorded. Regions joined by contacts
form a group.

A region is open if it has a bin in the bottom labeled row of a periodic pass,
and only until the next pass ends.
A group with an open region is carried to the next pass, with all its regions
and contacts. Note that a region never grows after its pass, so its peak is
final, but the group can still grow through the top row of the next pass.

Resolve
~~~~~~~

After each pass the closed groups are resolved. Each region of a closed group
starts as an item of its own, with the region's peak and peak compartment.
Then the contacts of the closed groups are taken in order of falling saddle,
and among equal saddles in order of rising contact entry number. For a contact
of saddle s between items A and B, with peaks pA and pB, where A is not B, the
two items merge when

    min(pA, pB) - s <= margin

and the merged item keeps the higher peak with its peak compartment. Its
representative is the lower of the two representative entry numbers, and on
equal peaks the compartment of the item with the lower representative is
kept. Every remaining item whose peak compartment
is a compartment adds 1 to that compartment's count, which saturates at 255.
The regions and contacts of the closed groups are then freed. After the final
pass nothing is open, so every group is resolved.

Taking the contacts in order of falling saddle means that the fragments into
which the sweep and the band edges cut an item join first, at their high
saddles, and two true items are then compared on their full peaks.

Verdict
~~~~~~~

For each compartment, mass = min(65535, (sum * coefficient) >> 16), with the
product taken in full. The mass check passes if minimum <= mass <= maximum,
and the count check if the count equals the expected count. A pack passes if
it has no error, no overflow, a tray corner, and passes all four mass checks
and all four count checks.

Records
-------

Each pack gives one four-beat record on ``res_*``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Beat
     - Bits
     - Field
   * - 0
     - 31:30
     - lane
   * - 0
     - 29:22
     - pack sequence number
   * - 0
     - 21
     - pass
   * - 0
     - 20:19
     - error: 0 none, 1 short pack, 2 long pack, 3 framing
   * - 0
     - 18
     - merge table overflow
   * - 0
     - 17
     - tray not found
   * - 0
     - 16
     - the rule enable bit of the active recipe that judged the pack
   * - 0
     - 15:12
     - mass check passed, bit i for compartment i
   * - 0
     - 11:8
     - count check passed, bit i for compartment i
   * - 0
     - 7:0
     - 0
   * - 1
     - 8i+7:8i
     - count of compartment i
   * - 2
     - 15:0, 31:16
     - mass of compartments 0 and 1
   * - 3
     - 15:0, 31:16
     - mass of compartments 2 and 3

An error record carries lane, sequence number and error code, with every
other field 0.

Records of one lane leave in the order of its packs. A lane's error record
that is ready while the lane is still working on an earlier pack waits behind
that pack's record. Each lane has one finished record waiting for output, and
one error record waiting behind its unfinished pack. A record that is still
waiting when the same lane's next record of the same kind is ready is lost:
the new one takes its place and the lane's ``LOST`` count rises by one. The
sequence numbers show the gap. Records of different lanes may leave in any
order. When several lanes have records ready, the output takes the lowest
lane first, and a record's four beats always leave together.

The verdict latency of a pack is counted from the transfer of the last beat
of its last line to the transfer of its record's fourth beat. With
``res_tready`` held at 1 it stays below 4,100 cycles at the built size of 48 entries
(Robinia-XIP plan, section Verdict latency), against the limit of 5,000.

The band pass time of a pass is counted from its first band SRAM read to its
last merge-table update and is reported in ``PASS_CYCLES``. It is at most
2,048 cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Ring write of the pending recipe against a lane taking a commit
     - Cannot meet: writes are refused while any lane has a commit outstanding.
   * - ``COMMIT`` write against a lane's first bin in the same cycle
     - The lane takes the new commit at that bin.
   * - A commit against a lane in the middle of a pack
     - The lane takes it at its next pack's first bin, or when it becomes idle.
   * - Forward pass write against band pass read of one band SRAM
     - Never the same word (the next row's slot is free during a pass). The
       band pass goes first in the cycle and the forward write waits at most
       one cycle.
   * - Two merge-table updates of one entry
     - One bin's update completes in its own cycle, and the next bin reads the
       updated table.
   * - Four lanes' packs finishing together
     - The verdict takes the lanes' results lowest lane first, one at a time.
   * - Records of several lanes ready together
     - Lowest lane first; the order between lanes is otherwise free.
   * - A lane's error record against its unfinished earlier pack
     - The error record leaves after that pack's record.
   * - Two ring requests to one node
     - The second is answered not-done if it arrives before the first is
       answered; a third outstanding one is dropped.
   * - A ring response against a passing packet
     - The passing packet waits in the forwarding FIFO.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 16 ``clk_core`` and 4 ``clk_ring`` cycles
     - Clears every ``clk_core`` register: intake, packs, lanes, merge
       tables, verdict, recipes, lost counts and pass times. While it is low
       and for the synchronizer's two cycles after it rises, ``pix_tready``
       and ``res_tvalid`` are 0. The ring node answers not-done while it sees
       the core in reset. The read data held for the ring crossing keeps its
       value, and so do the SRAM read capture registers. SRAM contents are not
       cleared and are never read before they are written.
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - Clears the ring node: parser, forwarding FIFO, response slots and the
       crossing request. ``ring_out_valid`` is 0 while it is low, and bytes
       that arrive are dropped. The address, data and direction held for the
       crossing keep their values, so an access that the core has already seen
       completes with the values that were sent. Its response is lost.

Both resets assert at once and release through two flops in their own clock.
The first ``clk_core`` cycle with ``pix_tready`` at 1 accepts a beat. Ring
bytes in the two ``clk_ring`` cycles after ``rst_ring_n`` rises are dropped,
and the first byte after that is taken. Responses from the two slots leave in
the order of their requests. Writes to read-only registers are ignored and
answered done. An access in flight when
``rst_core_n`` falls is answered either done, with the values of before the
reset, or not-done; which one depends on where the handshake was.

In ``test_mode`` the synchronizers are bypassed so that scan controls reset
directly.

Robinia-XIP 2
-------------

Robinia-XIP 2 (top module ``robinia_xip2``) is a derivative whose counts do
not depend on where a pass edge falls. Its ports, pin order, clocks, modes,
resets, register map, records and timing are those above, with the
differences below. Everything else in this document holds for it unchanged.
Its revision B (top module ``robinia_xip2b``) is the same at the ports and in
the registers, in a smaller outline.

Registers and records
~~~~~~~~~~~~~~~~~~~~~

The half-saddle rule is built in, as in the ECO revision of Robinia-XIP.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - In Robinia-XIP 2
   * - ``SPLIT`` bit 8
     - half-saddle rule enable (see Resolve in Robinia-XIP 2)
   * - ``ACTIVE_RULE`` bits 3:0
     - the half-saddle rule enable of each lane's active recipe, lane k in
       bit k
   * - record word 0, bit 16
     - the half-saddle rule enable of the active recipe that judged the pack

Labels
~~~~~~

Passes, distances, contacts, open regions and the overflow flag are as in
Labels and contacts, with three changes.

One rising child. A labeled bin passes its label to at most one later bin
that does not fall from it (its rising child). A candidate y that already has
a rising child admits x only if x falls from it, that is D(x) < D(y), or
D(x) = D(y) and y is descending. Only the candidate below can have one, since
the bin left of it is labeled one step after it.

Equal peaks. A region's peak is raised when D(x) is above it, or when D(x)
equals it and the compartment number of x is lower than the peak
compartment's. A bin outside every compartment counts as compartment 4 here.

Folds. A fold engine frees the entries of regions whose merge is already
decided, during the sweep. Its timing is counted in steps: each bin of a
labeled row is one step, and each bin of the top labeled row of a pass with
u > 0 is two (the bin, then its contact with the bin above). The rows that a
pass only reads, and the cycles between bins, are no steps, and the engine
does not advance in them. The engine
examines one candidate region x at a time, for N/4 + 3 steps (15 at N = 48,
rounded up where 4 does not divide N). It decides on the tables as they are
after the candidate's next-to-last step, and the fold takes effect after its
last step, after that step's own bin.

Region x folds when it has a contact, is not the lowest entry of its group,
and, with s the highest saddle of its contacts and y the other region of the
lowest-numbered contact entry with that saddle,

    peak(x) - s <= margin, or, with the half-saddle rule enabled, 2 s >= peak(x)

In a fold, y takes the peak and peak compartment of x when they are higher
(by the rule for equal peaks above), including any raise of y by the bin of
the same step. Every contact of x with y is freed, every other contact of x
names y in place of x, and the entry of x is freed. A pair of regions can
then be held by two or more contact entries, and the sweep raises each. Note also that a
region's peak can still rise after its pass, when a region of a
later pass folds into it.

Candidates come in rounds, each taken in rising entry order:

* At the start of every pass, the regions left by the last resolve that are
  not the lowest entry of their group and had no bin in the bottom labeled
  row of the previous pass. Its first candidate starts at the pass's first
  step.
* After the last bin of every labeled row but the top one, when no candidate
  of an earlier round is in progress or waiting: the regions that are not the
  lowest entry of their group, have no bin in that row, and have no bin in
  the bottom labeled row of the previous pass or, after that row, of this
  pass if it is periodic. The set is taken from the tables as they stand
  after that row's last bin, so a region started by the next row is never in
  it. The first step of the next row loads the round, and its first
  candidate starts at the second step. A candidate whose last step is the
  row's last step is done when the round is considered, so the round is
  taken.

A candidate starts at the step after its predecessor's last. Candidates still
waiting, or in progress, when the pass's last step has been taken are
dropped, and a fold whose last step is the pass's last step takes effect
before the resolve. Folds take no time of their own, so pass times are those
of Robinia-XIP.

Resolve in Robinia-XIP 2
~~~~~~~~~~~~~~~~~~~~~~~~

The resolve step is that of Resolve, with the ECO revision's rule: two items
also merge when the half-saddle rule is enabled in the lane's active recipe
and 2 s >= min(pA, pB). The merged item keeps the higher peak. On equal peaks
it keeps the peak compartment with the lower number, and on equal peaks and
compartments that of the lower representative.

With these rules the count of each compartment is that of the split rule
applied to the distances of the whole pack, with the same margin and rule
bit, wherever the pass edges fall, for every shape on which the Robinia-XIP
plan (section Robinia-XIP 2) reports it. More entries in use at once can
still overflow the tables.
