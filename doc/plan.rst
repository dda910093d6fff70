.. ----------------------------------------------------------------------------
.. plan.rst: specification, floorplan and clocking of kmb
.. ----------------------------------------------------------------------------

=====================================
Sibillini-KMB plan
=====================================

1 Design
========

The block ``kmb`` builds the submanifold 3x3x3 kernel map of one range-image
tile for one sparse-convolution engine of the lidar perception accelerator.
The gather unit sends the tile's voxel records sorted by range bin, beam row
and azimuth column. For every voxel and each of the 26 non-center offsets at
which the tile holds a neighbor, the block returns one map entry to the gather
unit. What is seen at the ports and registers is specified in the interface
specification. This plan describes the implementation behind it.

The block is one flat sign-off level with top module ``kmb``. It is closed on
ASAP7 at the SS corner (0.63 V, 100 C) with the core clock at 943 ps, and it
contains about 134,000 placed instances and twelve fakeram_256x64 macros
(section 9.3).
Synthesis runs in OpenROAD-flow-scripts. The project's own OpenROAD Tcl stages
then take the netlist through scan insertion, floorplan, power grid,
placement, clock tree, routing, ECO and the hand-off views.

2 Data formats
==============

Voxel records (32 bits), map entries (40 bits) and map beats (six entries, a
valid mask and a last flag in 256 bits) are defined bit by bit in the
interface specification, section 3. The sort key of a record is bits 26:0. A
voxel index is 16 bits wide, which limits a tile to 65,536 indices. A bin
holds at most 1,024 slots.

Two formats exist only inside the block. A bank word is 128 bits and holds
four slots of 32 bits in arrival order. A slot keeps the record's key in bits
26:0 and uses bit 31 as a slot-valid flag. Records dropped inside a bin and
the unused slots of a bin's last word are written with the flag clear and keep
their place, so the index of a slot is the base index of its bin plus the slot
number. A FIFO word holds map_data bits 246:0, with bits 127:0 in one macro
pair and bits 246:128 in the other, and the unused upper bits are written as
zero.

3 Units
=======

3.1 Pipeline
------------

Data pass through the units in the order of the table below. The cell counts
are the planning estimates, which add up to about 44,000 synthesized cells.
The built block is larger: its first complete synthesis gave 87,756 cells and
the current one 91,470, and section 9.3 records the consequence.

.. table:: Units

   ================  ============================  ==========================================  =========
   Unit              Module (instances)            Function                                    Cells
   ================  ============================  ==========================================  =========
   Input writer      kmb_input_writer              skid register, drop checks, row and bin     2,500
                     (u_writer)                    boundaries, packing, bank allocation
   Plane banks       kmb_plane_bank                one macro pair each, port arbiter for the   4,500
                     (u_bank_0 to u_bank_3)        writer and three pointers
   Row pointers      kmb_row_pointers              output-row sequencer, nine                  8,000
                     (u_pointers),                 kmb_row_pointer with four-word row buffers
                     kmb_row_index (u_index)       and the row index of the four banks
   Comparator array  kmb_comparator_array          nine kmb_comparator_lane, window advance    7,000
                     (u_comparators)
   Match queues      kmb_match_queue               MATCH_QUEUE_DEPTH entries per lane, up to   9,000
                     (u_queue_0 to u_queue_8)      four pushes and four pops per cycle
   Compactor         kmb_compactor                 up to six entries per cycle from the nine   8,000
                     (u_compactor)                 queues into one beat
   Output FIFO       kmb_output_fifo (u_fifo)      256 beats in two macro pairs, three-beat    3,500
                                                   prefetch stage, head register
   Control           kmb_control_registers         AXI4-Lite slave, status and counters        1,500
                     (u_control)
   Wrappers          kmb_sram_pair,                macro pair with test bypass, ICG cell,
                     kmb_clock_gate,               reset synchronizer
                     kmb_reset_synchronizer
                     (u_core_reset, u_axi_reset)
   ================  ============================  ==========================================  =========

3.2 Input writer
----------------

The writer takes beats through a skid register, which drives vox_ready from a
flop. It must sustain at least two records per cycle, because the output side
runs near one voxel per cycle. It applies the drop rules of the interface
specification, section 4.2, to each record, finds row and bin boundaries and
packs the records into bank words. A beat can span rows, bins and the end of a
tile. Drops are passed to the control registers as a count per cause for each
cycle.

The skid register has two entries, which are written and read in turn. An
entry loads only when a beat is accepted, so the voxel data reach it through
its enable select alone and the writer's record loop never reaches its
enable. The next beat is compared while it waits with each record of the beat
in process and with the last kept key, so that the last kept record of the
beat only selects among finished compares. Within a beat, only the pairs of a
record with an earlier record are compared. The index and slot limits are
taken from the registers ahead of the record loop, for each count of records
that can come before a record.

Non-empty bins get banks in arrival order. Each bank carries the tag of its
bin (8 bits), a tile parity bit, an allocated flag, a closed flag, the count
of words written (0 to 256) and the base index of its bin (16 bits). The
writer closes a bin, writing out its partial word, as soon as it sees a later
key or the end of the tile, even while the new record waits for a free bank.
Otherwise the output side and the writer can wait on each other.

The writer holds the first beat of tile n+2, with or without records, and
keeps vox_ready low until the last map beat of tile n has been transferred.
Empty tiles are counted as tiles. At most two tiles are therefore in the
block, and the parity bit tells their banks apart.

3.3 Plane banks and row pointers
--------------------------------

Each plane bank holds one range bin in one kmb_sram_pair behind a single port
that the writer and three pointers share. The arbiter must guarantee the
writer's progress, because the pointers wait for the words that it writes. A
pointer reads a word of a bank that is being written only when the word is
complete or its bin is closed, to avoid leaving a stale partial word in the
row buffer.

The nine pointers are fixed to (db, dr), with db and dr each -1, 0 or +1.
Output bin b starts once the writer has closed bin b. For output bin b,
pointer group db reads the bank tagged b + db with the current tile's parity
through a four-way select. Bin b + 1 counts as absent only once the writer has
passed it or the tile is closed, and output row (b, r) starts only when row r
+ 1 of bin b + 1 is closed or absent. A bank is released when the oldest open
output bin passes its tag plus one, and every bank of a tile is released when
the tile's last output bin completes. Empty rows, empty bins and gaps between
bins leave lanes idle but never stall the output.

Output bins overlap in the pointers. They are numbered modulo four in the
order in which they start, and at most two are open: the oldest, whose
windows the lanes work on, and the newest. The next bin is found and started
while fewer than two are open and every group has moved to the newest. Each
group of three pointers moves to the newest bin on its own, once nothing of
its group is in flight and either its pointers have read all that the oldest
bin needs of them or the oldest bin has completed. A group waits while
another group that is still on its bin reads the bank that it moves to, so a
bank serves one group at a time. The oldest bin completes when pointer (0, 0)
has read all of it and none of its words or windows is left in that
pointer's buffer, the next-window stage or the copies. A group whose bin has
completed issues no read, drops its buffered words when it moves, and leaves
its bank once nothing of it is in flight.

Every buffered word carries the number of its output bin and its first
index. The lanes see a pointer's head word only while it belongs to the
window's bin, a flag that is registered with the pop and the window load
selecting last. A pointer that has moved ahead tells its lane that the
window's bin has ended for it once no word of that bin is left at its head.
Words of a completed bin that a pointer still holds ahead of the new bin's
words leave its buffer at one per cycle. A neighbor pointer drops the words
of the bin before the window's bin in the same way as soon as the windows
have moved on, without waiting for that bin to complete, since no window of
it is left for its lane. Windows carry their bin's number, and
the first window of a bin is marked as the first of its row.

Pointer (db, dr) skips records of rows below r + dr, matches row r + dr, and
stops at a higher row, keeping that word for the next output row. A pointer
starts at word 0 of its bank and passes rows below its target without
reading them through the row index. The index is written from the bank write
port. Kept records are in key order, so a word whose last kept row lies above
every row written before it starts all the rows in between. Each such word
gives an entry, its last kept row and its address, and each bank lists the
first 16 of them, one entry a row at most. The first word of row t is the word of the first entry whose row is t
or higher. Past the last entry of a full list a row starts at that entry's
word at the earliest, and a row above every row written so far starts at the
bank's word count at the earliest. The list is read for rows r - 1, r and
r + 1 of the window in the copies, and the result is registered with the
window's bin number; it counts only while that bin is open, since bin numbers
repeat modulo four. A cycle later each pointer of a group on that bin moves
its next read to the first word of its target row when that word lies
ahead. A pointer has read all that the oldest bin needs of it once a word
lands that holds a record beyond the output bin's last voxel moved by dr (a
higher row than the last row plus dr, or that row at a higher column than
the last voxel's). That word already ends the bin's last window for its
lane, so the pointer stops reading and its group may move. The row index
keeps the last row and column of each bank for this limit, and the compare
is made a cycle after the word lands, on the word's last kept record. A
neighbor pointer whose source bin is closed and holds no row within the
output bin's rows moved by dr (its first row above the output bin's last row
plus dr, or its last row below the first row plus dr) is done from its move,
and a cycle later it jumps past its bank's last word, which ends its source
for the lane without a read. The row index keeps each bank's first row for
this. A neighbor pointer whose target row for the output bin's first row is
the last row written to its source bank starts at the first word that can
pair with the bin's first window instead of word 0. The row index keeps each
bank's count of kept records and the column of its first kept record. Kept
columns of a row rise by at least one per record, so with T = f - 2 - l + k,
where f is the output bin's first column, l the source bank's last column
and k its kept count, every kept record before the T-th lies in a lower row
or more than one column before the first window, and the pointer starts at
the word that holds slot T. A dropped record only moves a kept one to a later
slot, which keeps that word safe. The start is taken only when the source
reaches the column before the first window (l at least f - 1), which keeps T
below k, so that every slot before T has been written. The bank state is
picked in one cycle and the sum is formed in the next, so the start word is
zero for the first two cycles of a bin. A pointer takes the start word when
its group moves, and while the group stays on the newest bin, whose source
may still be written, the start word follows the writer and is taken as a
jump whenever the row index has no result for the group's bin. Pointer (0, 0) reads
its whole bin and walks the output row itself, and it supplies the output
window of four voxels to all nine lanes. The window register is kept in three
copies, one for each db group, to split the fanout of 36 comparator inputs.
Each copy holds the output row r with a flag for each of rows r - 1 and r + 1
that it exists, and pointer (db, dr) forms its target row r + dr from it.
The window's last column, which every source slot of a lane compares, has a
copy for each of the nine lanes. Only lane (0, 0) reads the window's last
index, so that field has a single register.

The window advances when all nine lanes are done. The advance loads the
window copies, the pointers' row relation and the next-window stage, and it
is formed five times from the lanes' done flags, once for each of these
groups (each copy, the pointers, the next window with the pop of pointer
(0, 0)). Each time it starts from a separate valid flag, a copy of the
window's valid flag that synthesis keeps apart, so that the advance reaches
its loads through five short buffer trees instead of one deep tree.
Assertions check in simulation that every copy equals its original.

A pointer's read request is formed from its registers only, because the grant
returns from the bank in the same cycle. One register counts the words that
are buffered or in flight, and a flag tells that words are left, from a
compare of the next address with the bank's word count after the writer's
write of the same cycle. The same flag tells the lanes that the source has
ended.

Each pointer has a row buffer of four words. With two words, a pointer's loop
from a read to the release of its word takes four cycles, so it delivers at
most half a word per cycle, and the workload ran at 0.68 voxels per cycle
against 0.885 with four words. Each buffered record keeps only its column,
row and slot-valid flag (20 bits). The pointer also registers, with its head
word, which records sit in its target row and whether any record lies beyond
it, for the current and the next target row, so that the lanes compare
columns only. Because the writer drops every record whose key does not
increase, the last valid record of a word decides whether the word reaches
beyond the target row. A word that arrives from the bank is compared with the
target rows in two halves, the upper three and the lower four row bits, and
its result enters only the last select of the relation registers, because it
arrives after every other input (section 4). Pointer (0, 0) forms both
outcomes of a pop for each row-buffer word ahead of the pop, which follows the
window advance and selects last.

3.4 Comparator lanes and match queues
-------------------------------------

Lane l = 3(db + 1) + (dr + 1) compares the window with four source records
from its pointer's row buffer, together with the last output voxel and the
last source record of its previous step. A window can therefore close on its
own source word. The word is released at once and the pointer requests the
next word in the same step. A lane is done with a window when its source row
is exhausted or its largest source column exceeds the window's largest
column. When the two largest columns are equal, only the word is released and
its last record is carried to the next window, because the next word's first
record can still pair with the window's last voxel. Slots whose flag is clear or whose
row is not the lane's target row are masked. Lane (0, 0) takes the window
itself as its source, emits both directions of a pair in one row, and never
emits the center.

Each lane keeps the matches of one step in a push buffer and takes its next
step only in a cycle in which all of them are pushed. One comparison can give
up to twelve matches. A lane pushes up to four of them per cycle into queue l,
limited by the room in the queue. The three lanes of one row offset dr also
lend each other their queues, so that a burst is not held to four entries per
cycle. The push slots of each lane are listed in the next table.

.. table:: Push slots per lane

   ===========  =========  ========================  =====
   Lane         Own queue  Host queues               Slots
   ===========  =========  ========================  =====
   (0, dr)      4          (-1, dr) and (+1, dr)     12
   (-1, dr)     4          (+1, dr)                  8
   (+1, dr)     4          (-1, dr)                  8
   ===========  =========  ========================  =====

A lane asks for a host while it holds more than four matches, the most that
its own queue takes in a cycle, and keeps the host while it has matches left. Lane (0, dr) comes first. The grants
are registered, so that no lane's step waits on the state of another lane, and
a granted queue takes entries only in a cycle in which its own lane has
nothing to push and four entries fit. The window advances when all nine lanes
are done with it. Windows whose lanes have no source row advance as fast as
pointer (0, 0) delivers output words.

Each match queue holds MATCH_QUEUE_DEPTH entries in four interleaved banks. It
takes up to four pushes and gives up to four pops per cycle. The pushes are
registered at the queue's input and written to the banks a cycle later,
because a lane forms them late in its cycle. Count and room change at the
push, and the head reads an entry from that stage until it is written, so an
entry can leave in the cycle after its push. The count and the room that
the lanes see come from registers. The room also counts the entries that the
compactor will pop in the next cycle, whenever the output FIFO promises to
take a beat then (its bypass open with two stage slots free), because the
compactor cannot stall in that cycle. Those entries are read from the heads
in that cycle, and a push that reuses their slots is written at the end of
the cycle after. A queue of depth 8 that gives four entries can therefore
take four more in the same cycle. Without the promise the room counts only
the free entries. An entry is stored with its two
indices and the rank of its kernel offset among the offsets that can reach
the queue, and the offset is formed again at the head. The rank takes one bit
in the queue of lane (0, 0), two bits in the queues of lanes (0, -1) and
(0, +1), three bits in those of lanes (-1, 0) and (+1, 0) and four bits in the
other four queues.

The push buffer of a lane stores a match flag only for the candidates that
the lane can find, and the carry code of a match source only where a carried
record can be the source. The grant of each center lane is one register.
Neither holds a bit that only ever holds a constant or copies another, so
that synthesis keeps every register of the RTL and the sign-off rtl check
can pair them.

3.5 Compactor and output FIFO
-----------------------------

The compactor takes up to six entries per cycle from the nine queues and forms
full beats. The queues are served in three groups, one for each block, and
each group takes from one of its three queues per cycle. The choice is made a
cycle ahead from the queue counts. It takes the fullest queue by class (more
than four, at least two or at least one entry on offer) and goes round within
a class. A group whose queues offer nothing keeps its choice, so that a queue
that its lane refills is taken in the first cycle in which its count shows
the push. The groups fill the six slots in an order that rotates every cycle.
The first takes up to four entries and the other two what is left of six.
The path from a queue's count to the pop registers therefore passes only one
group select and one thermometer sum.

The entries are collected from the queue heads in the pop cycle, and a
partial beat keeps up to five of them for the next cycle. Only the last beat
of a tile carries fewer than six entries, and it carries the last flag. The
compactor sends it once the row pointers have signalled the end of the tile
and every queue is empty, with the zero to six entries that it still holds
then (interface specification, section 4.4). A tile whose entries fill whole
beats therefore ends with a full last beat or with an empty one, depending on
whether its last full beat has left by then.

The output FIFO holds 256 beats in two macro pairs on one address, a
three-beat prefetch stage and a head register that drives map_valid and
map_data. Only the reset gating of map_valid lies between the head flops and
the pins. The pairs are single-ported. A cycle holds one read or one write,
and a read lands two cycles after it starts. Reads are started against the
credits of the prefetch stage, which are its free slots minus the reads in
flight. The rules below keep the order of beats:

* A beat bypasses the macros into the head or any free prefetch slot only
  while the macros hold no beat and no read is in flight.
* Otherwise the beat is written to the macros in any cycle in which no read
  starts.
* Reads have priority over writes once the macros hold data, and the compactor
  waits meanwhile. After a stall the FIFO drains at one beat per cycle.

A stall is absorbed by 256 beats in the macros and four in the output stage,
260 beats in all.

3.6 Control registers
---------------------

The AXI4-Lite slave runs on the AXI clock. DROP_COUNT, TILE_COUNT and the
sticky bits are registers on the core clock, so that every event is counted
once, and the AXI read multiplexer samples them at the aclk edge. A CONTROL
write with CLEAR set reaches the core as one pulse of one core cycle. The
request flop on the AXI side is held for one aclk cycle, and an edge detector
on the core side turns it into the pulse. The register map and access rules
are given in the interface specification, section 6.

4 Bank loop
===========

Each bank port serves the writer and three pointers, so arbitration, pointer
advance and the next-address select form a loop through the macro on every
read. The schedule of one read without contention is given in the next table.

.. table:: Schedule of one bank read

   =====  ==========================================================================
   Cycle  Step
   =====  ==========================================================================
   0      The arbiter grants the writer or one pointer, the next address is
          selected, and the macro input registers load at the end of the cycle.
   1      The macro pair is accessed and samples its inputs at the end of the
          cycle.
   2      The macro output passes through the four-way bank select into the
          pointer's row buffer.
   3      The comparator lanes evaluate the row buffer.
   4      The window advance frees a row-buffer word, and the pointer requests
          the next read, which is cycle 0 of that read.
   =====  ==========================================================================

A read thus reaches the comparator array in cycle 3 of its address, which
meets the limit of three cycles. A dependent read starts four cycles after the
read that it depends on, within the limit of five. Because sequential reads
are prefetched into the free row-buffer word, a read depends on an earlier one
only through a buffer credit. Contention adds cycles in cycle 0 only.

Cycles 0 and 2 carry the loop's long paths. In cycle 0 the request leaves
pointer registers, crosses to the bank's arbiter, and the grant returns to the
pointer's address and credit registers while the next address is selected
into the macro input registers. In cycle 2 the macro's clock-to-output time of
240 ps (section 9.2) is followed by the test bypass select, the wire from the
north band to the pointer group, the four-way bank select and the row compare
into the relation registers.

5 Memories
==========

5.1 Rebanking
-------------

The memory release no longer offers fakeram_256x128, on which the first
version of this plan was built with six macros. Each former macro is replaced
by a kmb_sram_pair of two fakeram_256x64 macros on one address, read and
written as one 128-bit word. Plane capacity and FIFO depth are unchanged, and
no cycle is added. The allocation is given in the table below.

.. table:: Macro allocation

   ============  =====  ======  ==============================================
   Use           Pairs  Macros  Capacity
   ============  =====  ======  ==============================================
   Plane banks   4      8       1,024 records of 32 bits per bank
   Output FIFO   2      4       256 beats of 256 bits
   Total         6      12
   ============  =====  ======  ==============================================

The project's kit set-up script copies the ASAP7 platform into a run-time
folder and leaves out the views of fakeram_256x128 (LEF, Liberty, Verilog), so
a netlist that still instantiates the withdrawn shape fails to link. A CI test
shows that failure once, and a check scans each netlist for the shape.

5.2 Macro pair
--------------

Every macro input (address, chip enable, write enable and write data) is
driven by a register inside kmb_sram_pair. The plane banks always write bits
30:27 of each slot as zero, and synthesis is told to keep their registers,
since it would otherwise fold them into constants and leave those macro inputs
without a scan flop. The write-data registers load on writes only, so that the
read grant does not reach their enables. The registers load at the end of
cycle 0, and the macro samples them at the end of cycle 1. The read data leave
the macros during cycle 2 and are captured by the user's registers at the end
of that cycle. In test mode the read data of the pair are replaced by the
write data held in its input registers, so the logic around the macro is
tested with the macro bypassed, and scan flops control every macro input and
stand in for the macro outputs (section 9.4).

The fakeram_256x64 view is typical only (0.7 V, 25 C). It is timed with a 10%
derate, and figures that rest on it are estimates.

6 Clocks and resets
===================

6.1 Clocks
----------

The block has two clocks, listed in the next table. Their SDC names and mode
names are fixed, because the sign-off limits match them.

.. table:: Clocks

   ========  ====  ===============  ======  ============  ============
   Clock     Port  func, capture    shift   Setup unc.    Hold unc.
   ========  ====  ===============  ======  ============  ============
   core_clk  clk   943 ps           10 ns   28 ps         8 ps
   axi_clk   aclk  1,886 ps         10 ns   55 ps         8 ps
   ========  ====  ===============  ======  ============  ============

The AXI clock is divided by two from the core clock outside the block, and its
rising edges coincide with every second rising edge of clk at the pins. The
clocks are timed together without a clock group, and a path between them is
timed in one core period. The alignment that the level above must deliver is
given in the integration notes, section 3.1.

6.2 Resets
----------

Each reset pin is sampled by a two-flop synchronizer of ordinary flops in its
own domain (u_core_reset on clk, u_axi_reset on aclk), so both assertion and
release act on clock edges for all of the block's logic. No asynchronous
assertion may reach running synchronous logic, because part of the logic could
then take reset at one edge and the rest at the next (design review, S4). The
synchronizer output drives the synchronous resets of the domain's flops and
gates its handshake outputs, and these paths are timed as ordinary
single-cycle paths. Flop resets are synchronous because the ASAP7 scan flops
have no asynchronous reset.

In functional mode the rst_n pin reaches only the first stage of its
synchronizer. The aresetn pin reaches the first stage of its synchronizer and,
through one gate each, axil_bvalid and axil_rvalid, because a slave must drive
both low while ARESETn is low (AMBA AXI protocol specification, section
A3.1.2). These two gates drive only the output pins, so the pin reaches no
other flop. The paths from the reset pins are bounded by set_max_delay with
their hold checks removed, because no clock of the block launches the pins.
In test mode the synchronizer is bypassed and the pin drives the domain's
reset directly. The tester changes a reset pin only in shift, at least one
shift period ahead of a capture pulse, so in shift and capture the bound is
the shift period of 10 ns.

vox_ready and map_valid are gated by the core reset, and all AXI4-Lite ready
and valid outputs by the AXI reset. map_ready is gated by the core reset as
well, to keep the FIFO from giving up a beat while the core is in reset. No
port therefore accepts a transfer while the logic behind it is in reset.

vox_ready, map_valid and the AXI4-Lite readies fall with the synchronized
reset, just after the second edge at which the pin is low, so transfers can
still complete at the first two edges. The pin must stay low for at least
three edges of its clock. The edge-by-edge behaviour at the ports is given in
the interface specification, section 7.

Either reset can be asserted alone. A core reset returns the writer, the bank
state, the pointers and row buffers, the lanes, the queues, the compactor, the
FIFO pointers and output stage, and DROP_COUNT, TILE_COUNT and the sticky bits
to their reset values. The macro contents are left as they are, because no
word is read before it is written again. Every tile whose last map beat has
not been transferred is abandoned. The AXI slave keeps running, SCRATCH keeps
its value, and a read during the core reset returns CORE_RESET set and zero in
the core fields.

An AXI reset returns the AXI slave and SCRATCH to their reset values and drops
a waiting response. It also clears the CLEAR request flop, and a falling
request never makes a CLEAR pulse. The core is not affected. A tile in flight
completes, and the counters keep counting.

7 Modes and test
================

The three modes are set by two pins, as the next table shows.

.. table:: Modes

   =======  =========  =======  =========================================
   Mode     test_mode  scan_en  Clocks
   =======  =========  =======  =========================================
   func     0          0        functional periods
   shift    1          1        both clock pins at 100 MHz
   capture  1          0        functional periods
   =======  =========  =======  =========================================

Full scan runs in eight chains of balanced length. Every flop except the four
flops of the two reset synchronizers is a scan flop on a chain. A chain that
passes from one clock tree to the other gets a lockup latch. Because the
flow's scan_replace fails on ASAP7, the plain flops are swapped for scan flops
and stitched by the project's own odb script. The RTL therefore leaves scan_in
unread and drives scan_out to zero.

Wide register groups that load rarely are clocked through kmb_clock_gate,
which wraps the ASAP7 ICG cell (ICGx1_ASAP7_75t_R). Its test enable is driven
by scan_en, which keeps each gated clock running in shift. In test mode the
macro pairs are bypassed as described in section 5.2, and the reset
synchronizers as described in section 6.2.

The flow times its stages in two modes besides the three of the table.
Placement reads a flow mode with test_mode and scan_en free, so that repair
buffers their nets. The tree, route and ECO stages read a repair mode with
test_mode free and scan_en held low, which covers the paths of func and of
capture in one session. In it rst_n is bounded as in capture, because the
reset bypass takes it to every core register only in test mode.

8 Floorplan and clocking
========================

8.1 Outline
-----------

The first outline was planned at about 250 x 125 um, a rectangle of 2:1 with
its long edge south, from 8,427 um2 of macros and about 8,400 um2 of standard
cells at 54% starting utilization, counted as standard cells with scan flops
plus macros over the core area (section 9.1). At RTL freeze the outline was
sized once from the measured area, as the next table shows, and the
floorplan stage now holds it as a constant (5,207 sites by 521 rows). Later
netlists keep the outline, so only their utilization moves, and the floorplan
stage stops if cells and macros would fill more than 66% of the core. The
limit was 58% until the overlapping output bins and the row index of the
pointers (section 3.3) took the netlist's starting utilization from 56.4% to
61.1%, 62% until the push stage of the match queues (section 3.4) took it to
64.4%, and 65% until the queues' room that counts the pop of the same cycle
took it to 65.02%.

The RTL is frozen at the RTL of the second complete pass. Later RTL changes
need a reason from a report, a review or a failing test. The third pass
mapped the registers to library flops before synthesis, so that none was
merged or folded, and the standard-cell area of the same RTL grew by 5.6%.
Its cause was in the RTL: registers that held only a constant, and equal
registers that were not meant as copies. The writer, banks and pointers no
longer hold either, and synthesis now splits only the register arrays per
element before it optimizes, which the sign-off rtl check needs. The measured
areas of the third pass and the outline that they give are listed in the
next table, with the second pass's for comparison.

.. table:: Outline at RTL freeze

   ==========================  ================================  ================================
   Item                        Third pass (current)              Second pass
   ==========================  ================================  ================================
   Standard cells              12,934 um2 after the scan swap,   12,252 um2
                               ties included
   Macros                      12 x 702.24 um2 = 8,427 um2       8,427 um2
   Starting utilization        54.0%                             54.0%
   Core                        281.18 x 140.67 um (39,553 um2),  277.02 x 138.24 um (38,295 um2),
                               2.00:1                            2.00:1
   Die                         283.34 x 142.83 um, long edge     279.18 x 140.40 um
                               south
   ==========================  ================================  ================================

8.2 Regions
-----------

The regions follow the data flow from the banks in the north to the pins in
the south, as listed in the next table.

.. table:: Regions

   ==================  ===========================================================
   Region              Contents
   ==================  ===========================================================
   North band          four plane banks west to east, flush with the north edge,
                       each pair facing a 14 um channel that holds its macro
                       input registers and arbiter
   Center              row pointers and comparator lanes in three db groups,
                       output window registers in the middle
   South center        match queues and compactor
   South east          output FIFO as two facing pairs about 16 um above the
                       south edge, head registers and map pin escape below them
   South west          input writer behind the voxel pins
   West                control registers, clock and reset entry, scan ports
   ==================  ===========================================================

A macro is 16.72 um wide and 42.0 um high, with its pins on the west long edge
on M4. In each pair the west macro is placed MY and the east macro R0, so both
pin edges face the channel. A pair with its channel is 47.44 um wide, and the
four bank pairs take 189.8 um of the north edge. The FIFO pairs span 16 um to
58 um above the south edge. No macro is placed in any other orientation.

8.3 Pins
--------

Both streams sit on the south edge in the gather unit's pin order, from west
to east:

* the voxel link: vox_valid, vox_ready, vox_last, vox_keep[0] to vox_keep[3],
  vox_data[0] to vox_data[127];
* the map link: map_valid, map_ready, map_data[0] to map_data[255].

These are 393 pins, at a mean pitch of about 0.64 um. The AXI4-Lite port (106
pins), clk, aclk, rst_n, aresetn, test_mode, scan_en, scan_in and scan_out sit
on the west edge, 128 pins in all.

8.4 Power grid
--------------

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and
M2 rails along the standard-cell rows, M5 and M6 straps, macro grids of M5
straps over the macros, M7 straps and an M8 and M9 mesh. The supply pins of the block
(VDD and VSS) are its M9 straps. Static IR drop must stay within 3% per rail
(18.9 mV at 0.63 V), with each macro taken at 1.5 mW when active, 18 mW for
all twelve.

8.5 Clock trees
---------------

clk and aclk enter on the west edge, and each drives its own tree. The clock
pins of the macros are sinks of the core tree together with the registers
around them, so that each macro is clocked with its input registers and the
registers that capture its output. Clock nets that drive no register are
routed on M6 and M7, above the macros' obstructions on M1 to M4, and the
nets into registers take the signal layers. The skew target is 30 ps within
each tree, and the two trees must arrive within 30 ps of each other.
Registers on port paths must lie within 30 ps of the mean arrival of their
clock.

9 Sizes and margins
===================

9.1 Sizes
---------

The main sizes follow from the capacities, as derived in the next table.

.. table:: Derived sizes

   ====================  =======================================================
   Item                  Derivation
   ====================  =======================================================
   Plane bank            1,024 records x 32 bits = 256 words of 128 bits,
                         one pair of 256x64 macros
   Output FIFO           256 beats x 256 bits = 256 words of 256 bits,
                         two pairs of 256x64 macros
   Macros                4 x 2 + 2 x 2 = 12
   Macro area            12 x 16.72 x 42.0 um = 8,427 um2
   Outline               (8,427 + 8,400) um2 / 0.54 = 31,160 um2,
                         about 250 x 125 um
   Bank metadata         8-bit tag, parity, allocated and closed flags,
                         9-bit word count and 16-bit base index per bank
   ====================  =======================================================

9.2 Timing budgets
------------------

The port budgets and macro margins at SS with 5% OCV are listed below. A port
budget is the time left inside the block, counted from the mean clock arrival
at its registers.

.. table:: Budgets and margins

   ==================================================  ==========================  ========
   Path                                                Derivation                  Left
   ==================================================  ==========================  ========
   Voxel inputs to the first register, and vox_ready   943 - 360 - 28 ps           555 ps
   Map head registers to the pins, and map_ready       943 - 380 - 28 ps           535 ps
   AXI4-Lite ports to and from registers               1886 - 900 - 55 ps          931 ps
   aresetn pin to axil_bvalid and axil_rvalid          1886 - 900 ps               986 ps
   Macro input registers to the macro pins             943 - 28 - 55 ps            860 ps
   Macro output to the row buffer or prefetch stage    943 - 28 - 240 ps           675 ps
   Between core_clk and axi_clk, either way            943 ps less the capture     888 ps
                                                       clock's uncertainty         at worst
   ==================================================  ==========================  ========

The macro clock-to-output time is 218 ps in the typical view and 240 ps with
the 10% derate. Macro setup and hold are 50 ps each, and 55 ps with the
derate. The 675 ps of cycle 2 cover the four-way bank select, the wire from
the north band to the pointers and the setup of the row buffer. The macro
input registers sit in the channel next to the macro pins, so their paths are
limited by the macro hold time of 55 ps plus 8 ps of uncertainty rather than
by setup, and they may need delay cells.

An AXI4-Lite write is accepted with readies that come from a flop, one
cycle after both valids are seen. A same-cycle accept would run from pin to
pin with 1886 - 900 - 900 - 55 = 31 ps, which is not enough for the input
buffer, one gate and the output buffer.

9.3 Size
--------

The block is about twice the planned size. The requirements planned about
50,000 placed instances, and the unit estimates of section 3.1 add up to
about 44,000 synthesized cells. The final database of the third complete
pass after the resizer's ECO round (sign-off run at 43954f1) holds 113,742
placed standard cells (logic and ties, without taps and fill) at
MATCH_QUEUE_DEPTH 8, and the flat synthesis of its RTL gives 97,364
standard cells.

The cells and flops of each unit are listed in the next table against the
estimate of section 3.1. They come from one hierarchical synthesis of the RTL
of 43954f1, unchanged at 1a3973a, with the flow's synthesis settings and
SYNTH_HIERARCHICAL=1 and SYNTH_MINIMUM_KEEP_SIZE=0, so that every module
instance is kept. Cells are standard cells, without the twelve macros. The
macro pairs, clock gates and reset synchronizers are counted on rows of their
own.

.. table:: Size of the units (hierarchical synthesis of the RTL of 43954f1)

   ================  ================================  ========  =======  ======
   Unit              Instances                         Estimate  Cells    Flops
   ================  ================================  ========  =======  ======
   Input writer      u_writer                          2,500     5,866    847
   Plane banks       g_bank[0].u_bank to               4,500     313      32
                     g_bank[3].u_bank
   Row pointers      u_pointers, nine u_pointer        8,000     28,482   3,746
   Comparator array  u_comparators, nine u_lane        7,000     35,283   1,270
   Match queues      u_queue_0 to u_queue_8            9,000     21,188   2,808
   Compactor         u_compactor                       8,000     9,409    626
   Output FIFO       u_fifo                            3,500     2,941    1,024
   Control           u_control                         1,500     827      136
   Macro pairs       six kmb_sram_pair                           5,076    828
   Clock gates       78 kmb_clock_gate                           78       0
   Synchronizers     u_core_reset, u_axi_reset                   10       4
   Top level         kmb                                         28       0
   Total                                               44,000    109,501  11,321
   ================  ================================  ========  =======  ======

The estimate of the plane banks included their macro pairs. With their pairs
the four banks hold 3,697 cells and 584 flops, and the output FIFO holds
4,633 cells and 1,300 flops. Most of the excess lies in the comparator lanes
(five times the estimate, from the 48 column compares of each lane), the row
pointers (about 2,480 cells and 358 flops in each of the eight neighbor
pointers with its four-word row buffer, 1,911 cells in pointer (0, 0) and
6,735 cells outside the nine pointers) and the match queues (2,342 cells and
312 flops each at depth 8). The flat netlist has 12,137 fewer cells and 40
fewer flops than the hierarchical one, because flat synthesis optimizes
across module boundaries. The figure of each unit is therefore somewhat
larger than its share of the flat netlist.

The planning figure is corrected to about 100,000 synthesized cells and about
114,000 placed instances (standard cells with ties, at MATCH_QUEUE_DEPTH 8).
It replaces the 50,000 placed instances of the requirements, of section 1 and
of section 11. The locked cells ceiling of 200,000 is twice the synthesized
figure.

The RTL revision after RTL freeze synthesizes flat to 108,161 cells
(21,324 um2), 11% more than the frozen RTL, from the lanes' push buffers and
host queues and the compactor's choice a cycle ahead. Its fifth complete
pass fills 56.6% of the fixed core at the floorplan and holds 23,214 um2 of
placed standard cells. The per-unit table above was not made again for it.
The RTL of 7c693dc, which removes the constant and repeated registers of
design review T5, synthesizes to 107,261 cells (21,163 um2), and its sixth
complete pass holds 122,483 placed standard cells after the ECO round with
repeaters. The advance and last-column copies (section 3.3) add 77 flops,
and that RTL synthesizes to 108,040 cells (21,239 um2). The RTL of 380838d,
with the two reset gates of the AXI response valids, synthesizes to 108,393
cells (21,303 um2), and its eighth complete pass holds 121,646 placed
standard cells after the ECO round.

The RTL of 0e8640b, with overlapping output bins and the row index of the
pointers (section 3.3), synthesizes to 123,748 cells (23,231 um2), 14% more.
Its ninth complete pass holds 129,693 standard cells at global placement and
139,188 after the ECO round. The RTL of 936cd94, which adds the reset of the
row-index lookup, synthesizes to 122,478 cells (23,049 um2). Its tenth
complete pass holds 131,074 standard cells at global placement and 140,182
after the ECO round. In a hierarchical synthesis of
that RTL the row index holds 9,882 cells and the sequencer of the row
pointers 8,517, against 6,735 before the mend, and each of the nine pointers
3,006 to 3,636. The RTL of 4199ff2, with the push stage of the match queues
(1,368 flops) and the column limit of the pointers, synthesizes to 129,557
cells (24,077 um2), and its eleventh complete pass holds 135,497 standard
cells at global placement and 144,562 after the ECO round. The RTL of
53d4f61, with the vacant neighbor pointers, synthesizes to 131,153 cells
(24,230 um2) on the line of the synthesis statistics that gives 129,217 for
the RTL of 4199ff2, and its twelfth complete pass holds 138,621 standard
cells at global placement and 148,224 after the two ECO rounds. The RTL of
321e03e, with the queues' room credit, synthesizes to 129,888 cells
(24,129 um2), and its thirteenth complete pass held 149,401 placed cells after
global routing. The fourteenth pass, routed again from the same tree, holds
148,504 after global routing and 148,531 after the two ECO rounds. The RTL
of 94e9b54, with the neighbor start word (section 3.3), synthesizes to
133,618 cells (24,530 um2), and its fifteenth complete pass holds 140,875
standard cells after placement, 150,772 after global routing and 150,789
after the three ECO rounds.

The rate mends are part of the design that the rate requirement asks for,
so the planning figure is corrected for them: by the 14% that the overlapping
bins and the row index added, to about 130,000 placed standard cells, and by
the 2.9% that the neighbor start word added to the synthesized count, to
about 134,000, at MATCH_QUEUE_DEPTH 8. The project's cell statistics fail a
database with more than 154,000, 15% over the corrected figure, as before.

MATCH_QUEUE_DEPTH sets the entries of each match queue, from 4 to 16. The
rule was to take the depth whose placed count comes nearest to the planned
count, and no depth comes near 50,000. In the sizing trials before the first
complete pass, depth 4 saved about 4,200 cells and lowered the workload rate
to 0.63 voxels per cycle, below the required 0.8. The depth stays at 8, where
the workload runs at 0.800 (sign-off run at 43954f1).

9.4 Deviations
--------------

The block deviates from the requirements in the two points below. The first
departs from the requirements' description only. The second misses the scan
target.

The requirements describe a row buffer of two words per pointer, and the
block has four words per pointer (section 3.3). With two words, a pointer's
loop from a read to the release of its word takes four cycles, so it delivers
at most half a word per cycle, and the workload ran at 0.68 voxels per cycle
against 0.885 with four words (section 3.3). The deviation is from the
requirements' description of the row buffer, not from a target, and the
design review lists it as D1.

In test mode no scan flop observes a macro output pin. The read data of each
kmb_sram_pair are replaced by the write data held in its input registers
(section 5.2), so each macro output pin is stood in for by one write-data
scan flop of its pair, as the next table shows. In the table, P is each of
the six pairs g_bank[0].u_bank.u_pair to g_bank[3].u_bank.u_pair,
u_fifo.low_pair and u_fifo.high_pair, and i runs from 0 to 63.

.. table:: Scan flops in place of the macro outputs

   ==================  ===================================
   Macro output pin    Scan flop in its place
   ==================  ===================================
   P.u_low rd_out[i]   P.macro_write_data[i]
   P.u_high rd_out[i]  P.macro_write_data[64 + i]
   ==================  ===================================

In the final netlist the flops are named P.macro_write_data[k]$_DFFE_PP_,
and all 768 are on the scan chains. Bits 127:119 of u_fifo.high_pair are
written as zero and never read. The macro inputs are driven by the scan flops
macro_enable, macro_write, macro_address[7:0] and macro_write_data[127:0] of
the pair. The path from a macro output through the bypass select and the
macro arrays themselves are not tested by scan. The requirements' Modes
target, that macros are bypassed in test with scan flops on every macro input
and output, is therefore missed, with 0 of 768 macro outputs observed in test
mode.

Capture mode holds test_mode at 1, so its timing covers the bypass. The paths
from the write-data registers through the bypass select into the row buffers,
the prefetch stage and the logic behind them are timed at the functional
periods, and no path from a macro output is timed. The flow's tree, route
and ECO stages time these paths together with those of func (section 7).

10 Throughput
=============

The target is at least 0.8 output voxels per cycle over a tile with rows of 8
to 64 voxels and up to six entries per voxel. Of the tile shapes that the
testbench measures, two miss it: the alternating bins and the stripes.
Their figures and causes are given below. Two bounds apply. The map link
carries six entries per beat and passes at most 6 / E
voxels per cycle of a tile with E entries per voxel. At the banks, pointer
(db, dr) reads the words of row r + dr of bin b + db for each output row r,
and the three pointers of a group share one port. Where the source bin holds
the rows around every output row, each group reads its source bin three
times, so an output bin takes at least three times the word count of the
largest of bins b - 1, b and b + 1, and a word holds four records. The bounds
for the tile shapes that the testbench measures are listed in the next
table.

.. table:: Throughput bounds

   ============  ============================================  ==========================  ==================================
   Case          Tile                                          Bound (voxels per cycle)    Run and figure
   ============  ============================================  ==========================  ==================================
   Workload      rows of 8 to 64 voxels drawn independently    1.0 at the link             workload,
                 per row, about 6 entries per voxel                                        output_voxels_per_cycle
   Dense band    three rows of 64 aligned voxels in one bin    1.33 at the banks,          dense,
                                                               1.0 at the link             dense_voxels_per_cycle
   Alternating   bins of 16 rows of 8 and 16 rows of 64        0.75 at the banks           alternating,
                 voxels                                                                    alternating_voxels_per_cycle
   Stripes       repeated three-bin groups, 16 rows each,      0.56 at the banks           alternating, RATE stripes
                 with rows of 8, 64 and 8 voxels
   Clustered     46% of the voxels with about 12.9 entries,    0.89 with one sparse        clustered,
                 the rest with none                            window per cycle            clustered_voxels_per_cycle
   ============  ============================================  ==========================  ==================================

With about six entries per voxel, the workload tile is capped near 1.0 voxel
per cycle by the map link. The sign-off goal of at least 0.8 is judged on the
figure of the workload run.

In the dense band each bank is read three times per output bin, with four
records per word, which allows 4 / 3 = 1.33 voxels per cycle at the banks. The
band alone in its bin carries 5.93 entries per voxel, so the link holds it
near 1.0.

With alternating bins, an output bin of rows of 64 reads its own 256-word bank
three times, and an output bin of rows of 8 reads its two neighbors of rows of
64 three times each through their separate ports. Each output bin therefore
costs 768 cycles, and two bins carry 128 + 1,024 = 1,152 voxels in 1,536
cycles, 0.75 voxels per cycle. The shortfall is a characterized limit (design
review, R9).

With repeated groups of rows of 8, 64 and 8 voxels, each output bin is or
adjoins a bin of rows of 64 and again costs 768 cycles. A group carries 128 +
1,024 + 128 = 1,280 voxels in 3 x 768 = 2,304 cycles, about 0.56 voxels per
cycle. This is an open miss (design review, S1). The remedy would let the
three pointers of a bin share one read of each source row and match it against
three output rows together, which changes the pointer architecture and is not
built.

In the clustered tile the dense voxels make up 5.9 / 12.9 = 46% of the tile
for a mean of 5.9 entries per voxel. A pair of bins carries 837 voxels, 384 of
them dense, and 4,936 entries, which keep the link busy for 823 beats. The 453
sparse voxels share the band's middle row at columns far from the band and
give 114 windows without entries. Even if these windows never overlap the
dense part, at one window per cycle the pair takes 937 cycles, 0.89 voxels per
cycle.

A rate is the voxels of tiles sent back to back with vox_valid and map_ready
held high, over the cycles from the edge that takes the first voxel beat to
the edge that takes the last map beat. Each run builds its tiles as listed in
the next table. In the table, b is the first bin of a tile and c its first
column, both drawn at random for each tile, and the stripes tile takes the b
and c of the alternating tile.

.. table:: Tiles of the rate runs

   ============  ==================  =====  ===================  ================================================
   Case          Run                 Tiles  Bins                 Rows and columns
   ============  ==================  =====  ===================  ================================================
   Workload      workload            6      b to b + 4           rows 0 to 15 of every bin, each of 8 to 64
                                                                 voxels (count drawn per row) at distinct random
                                                                 columns from c to c + 134
   Dense band    dense               2      b and b + 2          five bands of three rows in each bin, at rows
                                                                 0 to 2, 4 to 6, 8 to 10, 12 to 14 and 16 to 18,
                                                                 every row of 64 voxels at columns c to c + 63
   Alternating   alternating         1      b to b + 5           rows 0 to 15 of every bin, of 8 voxels in bins
                                                                 b, b + 2 and b + 4 and of 64 in bins b + 1,
                                                                 b + 3 and b + 5, at distinct random columns
                                                                 from c to c + 134
   Stripes       alternating,        1      b to b + 5           as alternating, with rows of 64 voxels in bins
                 RATE stripes                                    b + 1 and b + 4 and of 8 in the other four
   Clustered     clustered           2      three pairs, b + 3p  in every bin a band of rows 0 to 2, each of 64
                                            and b + 3p + 1 for   voxels at columns 100 to 163, and sparse voxels
                                            p = 0 to 2           at every second column of row 1, the band's
                                                                 middle row, 227 from column 1000 in the lower
                                                                 bin of a pair and 226 from column 2000 in the
                                                                 upper one
   Thin bins     envelope,           2      0 to 63              row 10 of every bin, of 8 to 64 voxels (count
                 thin_one_row                                    drawn per bin) at random columns from 0 to 149
   Thin bins     envelope,           2      0 to 31              rows 10 and 11 of every bin, drawn as above
                 thin_two_rows
   Thin bins     envelope,           2      0 to 63              row 10 of every bin, one voxel at a random
                 thin_spread                                     column in each stretch of 20 from 0 to 159
   Bands         envelope, bands     2      0 to 15              one band of three rows of 64 voxels at
                                                                 columns 1000 to 1063 per bin, at rows 10 to
                                                                 12 in even bins and 50 to 52 in odd ones
   Bands         envelope,           2      0 and 1              five such bands per bin, at rows 0, 8, 16, 24
                 interleaved                                     and 32 in bin 0 and 4, 12, 20, 28 and 36 in
                                                                 bin 1 (first rows)
   Bands         envelope,           2      0, 2, ... 30         the bands of the bands run in every other bin
                 bands_apart
   Clustered     envelope,           2      six pairs 2p and     a band of rows 4 to 6 at columns 0 to 63 in
   pairs         clustered_pairs            2p + 1               every bin, sparse voxels at every second column
                                                                 of row 0 (226) in bin 2p and of row 2 (227) in
                                                                 bin 2p + 1, 16 rows higher in odd pairs
   Tall bins     envelope,           2      0 to 5               rows 0 to 63 of the even bins and every second
                 tall_bins                                       row from 1 to 127 of the odd bins, each of 8
                                                                 voxels at random columns from 0 to 149
   Rising rows   envelope,           2      0 to 31              one row of 64 voxels at columns 1000 to 1063
                 rising_rows                                     per bin, at row 4b in bin b
   Thin groups   envelope,           2      0 to 191             row 10 of every bin from column 100, of 32
                 thin_groups                                     voxels in every third bin and of 8 in the
                                                                 others
   Thin groups   envelope,           2      0 to 191             as thin groups, with 32 voxels in every fourth
                 thin_fourths                                    bin
   Thin groups   envelope,           2      0 to 191             row 10 of every bin, of 16 voxels in every
                 thin_scattered                                  fourth bin and of 8 in the others, at distinct
                                                                 random columns from 100 to 131; four draws,
                                                                 each sent twice
   Thin groups   envelope,           2      0 to 191             row 10 of every bin from column 100, of 16
                 thin_halves                                     voxels in every second bin and of 8 in the
                                                                 others
   Thin aligned  envelope, RATE      2      0 to 191             row 10 of every bin, of L voxels from column
                 thin_aligned_L_p_S                              100 in every p-th bin and of S from column 100
                                                                 in the others, for L/p/S of 24/6/8, 24/5/8,
                                                                 20/4/8, 32/8/8 and 20/3/8
   Thin ends     envelope, RATE      2      0 to 191             as thin aligned, with the S voxels ending at
   aligned       thin_ends_aligned                               column 99 + L, for 20/4/8 and 40/6/12
                 \_L_p_S
   ============  ==================  =====  ===================  ================================================

The rates measured by the testbench runs at a clock period of 0.943 ns, at
seed 1 and for the workload also over seeds 1 to 16, are listed in the next
table for two settings of MATCH_QUEUE_DEPTH, for the RTL of 94e9b54. The
first column comes from the bench check of the sign-off command on that RTL
(``--only lock,design,bench,coverage,mutants``) and from
tests/cycle_account.sh, and the RATE lines of the envelope run from a
Verilator build of the same bench. The second column comes from
tests/run_queue_depths.sh, which does not run the workload's other seeds.

.. table:: Measured rates

   ============  ==================================  ==================  ==================
   Case          Run and figure                      Depth 8 (default)   Depth 16
   ============  ==================================  ==================  ==================
   Workload      workload, seed 1                    0.862               0.885
   Workload      workload, seeds 1 to 16, lowest     0.838               not run
   Workload      workload, seeds 1 to 16, mean       0.861               not run
   Dense band    dense                               0.932               0.940
   Alternating   alternating                         0.711               0.713
   Stripes       alternating, RATE stripes           0.528               0.531
   Clustered     clustered                           0.806               0.827
   Thin bins     envelope, thin_one_row              1.407               1.409
   Thin bins     envelope, thin_two_rows             0.977               1.007
   Thin bins     envelope, thin_spread               0.928               0.928
   Bands         envelope, bands                     0.969               0.988
   Bands         envelope, interleaved               0.882               0.890
   Bands         envelope, bands_apart               0.983               0.993
   Clustered     envelope, clustered_pairs           0.851               0.864
   pairs
   Tall bins     envelope, tall_bins                 1.021               1.021
   Rising rows   envelope, RATE rising_rows          2.688               2.903
   Thin groups   envelope, thin_groups               1.029               1.113
   Thin groups   envelope, thin_fourths              0.954               1.052
   Thin groups   envelope, thin_scattered, lowest    0.983               0.984
                 of four draws
   Thin groups   envelope, thin_halves               0.937               0.995
   Thin aligned  envelope, 24/6/8 (thin_aligned)     0.849               0.923
   Thin aligned  envelope, 24/5/8                    0.847               0.931
   Thin aligned  envelope, 20/4/8                    0.812               0.931
   Thin aligned  envelope, 32/8/8                    0.860               0.952
   Thin aligned  envelope, 20/3/8                    0.886               0.945
   Thin ends     envelope, 20/4/8                    0.813               0.912
   aligned       (thin_ends_aligned)
   Thin ends     envelope, 40/6/12                   0.874               0.976
   aligned
   ============  ==================================  ==================  ==================

The workload and the dense band are held below the link bound by the window
advance, which waits for the slowest of the nine lanes. Deeper queues let the
lanes run further ahead of the link, as the second column shows. In the thin
aligned tiles the rows of neighbouring bins line up with the window's row, so
lanes (-1, 0) and (+1, 0) carry most of the entries, up to twelve per window
each. Their queues keep up at depth 8 because a queue's room counts the
entries popped in the same cycle (section 3.4).

The stripes and the alternating bins stay below their bank bounds of 0.56 and
0.75, and their lanes wait mostly for source words from the banks.

Thin bins, bands in neighbouring bins, the clustered pairs, tall bins and
the thin groups meet the target through four mechanisms of section 3.3.
Output bins overlap in the pointers, so the words of the next bin are read
while the lanes finish the last windows of a bin, and no window stage
empties between bins. A neighbor pointer has read all that an output bin
needs once it holds the word past the bin's last voxel, so its group moves
to the next bin although the rest of its source row is unread. A neighbor
pointer whose source bin has no row to pair with the output bin's rows is
done from its move and issues no read, so the pointer of the same group that
has a row to read gets the group's port alone. A pointer passes the rows
below its target through the row index instead of reading them one word per
cycle through the port of its group, which the window advance would wait
for. In tall bins more rows start than the index lists, and past its last
entry a pointer reads from that entry's word on.

Two tiles hold these mechanisms to floors of their own, besides the target.
In rising rows no neighbor pointer has a row to read, so every neighbor
pointer is done without a read, and the tile runs at 2.440. A group
that read through the 16 words of a lower bin instead would cost about 48
cycles in a bin of about 31, so its floor is 1.8. The thin groups tile runs
at 1.029 to 1.030 whichever of three successive cycles takes its first voxel
after reset, and its floor of 1.0 holds in each. The rate depends on that
phase because the compactor's order of groups rotates every three cycles.

The clustered tile runs at 0.806. At the first sparse window of the upper
bin of each pair, pointer (-1, 0) passes the lower bin's 57 sparse words of
the same row, at columns below that window, one per cycle while the other
lanes wait for the window advance. The row index passes rows, not columns.

In the thin ends-aligned tiles the 8-voxel rows lie at columns 112 to 119
beside 20-voxel rows at 100 to 119, and the 12-voxel rows at 128 to 139
beside 40-voxel rows at 100 to 139. In each narrow bin beside a wide one, the
neighbor pointer toward the wide bin starts at the wide bin's first word that
can pair with the narrow bin's first window (section 3.3). Read from the wide
bin's first word, one word per grant of the port that it shares with the
other pointers of its group while the other lanes wait for the window
advance, the first of these tiles ran at 0.79. The start word applies only to
a target row that is its source bank's last row, so a pointer still passes
the words of a lower row at columns below the window one per cycle, as in
the clustered tile (design review, R11).

11 Targets held by the project's scripts
========================================

The targets that the sign-off command does not judge are held by the project's
own scripts, as listed in the next table.

.. table:: Targets of the project's scripts

   ======================  ==================================================================
   Target                  Value
   ======================  ==================================================================
   Placed instances        about 134,000 standard cells, at most 154,000 (section 9.3)
   Outline                 core 281.178 x 140.670 um, die 283.338 x 142.830 um, fixed
   Starting utilization    at most 66%
   SLVT share              at most 25% of the cells
   Scan                    eight chains, every flop but the synchronizers' on a chain, a
                           shift simulation through each chain, and scan flops on every
                           macro input and output, missed with 0 of 768 macro outputs
                           observed in test mode (section 9.4)
   Reset                   no control output unknown after reset in a four-state
                           simulation
   Pins and layers         stream pins south in the gather unit's order, all others west,
                           no signal above M7
   Macros                  twelve fakeram_256x64 placed R0 or MY, no fakeram_256x128 in
                           any netlist
   ======================  ==================================================================
