.. ----------------------------------------------------------------------------
.. interface.rst: ports, registers and link behaviour of kmb
.. ----------------------------------------------------------------------------

=====================================
Sibillini-KMB ports and registers
=====================================

1 Overview
==========

The block ``kmb`` receives the voxels of a range-image tile on a 128-bit
voxel link and returns the tile's submanifold 3x3x3 kernel map on a 256-bit
map link. Both links run on the core clock. Control and status are read and
written over an AXI4-Lite slave on the AXI clock, which is divided by two from
the core clock outside the block. The behaviour described here is what a
testbench sees at the ports. The pipeline behind it is described in the
plan.

2 Ports
=======

Every port of the top module is listed in the table below. Directions are
seen from the block.

.. table:: Top-level ports

   ==================  =====  =====  ==========  =================================================
   Port                Dir    Width  Clock       Function
   ==================  =====  =====  ==========  =================================================
   clk                 in     1                  core clock, 943 ps
   rst_n               in     1      async       core reset, active low
   aclk                in     1                  AXI4-Lite clock, 1886 ps, rising edges on every second clk rising edge
   aresetn             in     1      async       AXI4-Lite reset, active low
   vox_valid           in     1      clk         voxel beat valid
   vox_ready           out    1      clk         voxel beat accepted when high with vox_valid
   vox_data            in     128    clk         record i in bits 32i+31:32i
   vox_keep            in     4      clk         record i is present when bit i is set
   vox_last            in     1      clk         last beat of the tile
   map_valid           out    1      clk         map beat valid
   map_ready           in     1      clk         map beat accepted when high with map_valid
   map_data            out    256    clk         six entries, valid mask and last flag
   axil_awaddr         in     12     aclk        write address
   axil_awvalid        in     1      aclk        write address valid
   axil_awready        out    1      aclk        write address ready
   axil_wdata          in     32     aclk        write data
   axil_wstrb          in     4      aclk        write byte strobes
   axil_wvalid         in     1      aclk        write data valid
   axil_wready         out    1      aclk        write data ready
   axil_bresp          out    2      aclk        write response, always OKAY (0)
   axil_bvalid         out    1      aclk        write response valid
   axil_bready         in     1      aclk        write response ready
   axil_araddr         in     12     aclk        read address
   axil_arvalid        in     1      aclk        read address valid
   axil_arready        out    1      aclk        read address ready
   axil_rdata          out    32     aclk        read data
   axil_rresp          out    2      aclk        read response, always OKAY (0)
   axil_rvalid         out    1      aclk        read data valid
   axil_rready         in     1      aclk        read data ready
   test_mode           in     1      static      test mode: macro bypass, reset synchronizer bypass
   scan_en             in     1      static      scan shift enable, also opens every clock gate
   scan_in             in     8      clk, aclk   scan chain inputs
   scan_out            out    8      clk, aclk   scan chain outputs
   ==================  =====  =====  ==========  =================================================

In functional operation test_mode and scan_en are held at 0. The RTL leaves
scan_in unread and drives scan_out to 0. The chains are stitched in the
layout, so in functional operation scan_out is not defined: in the layout
netlist each bit follows the last flop of its chain.

3 Data formats
==============

3.1 Voxel record
----------------

A voxel record is 32 bits wide. Its sort key is bits 26:0.

.. table:: Voxel record

   =======  ==============  ===========
   Bits     Field           Range
   =======  ==============  ===========
   11:0     azimuth column  0 to 4095
   18:12    beam row        0 to 127
   26:19    range bin       0 to 255
   31:27    reserved        ignored
   =======  ==============  ===========

3.2 Map entry
-------------

A map entry is 40 bits wide. An entry (p, q, k) states that the voxel with
index q lies at offset d = (db, dr, dc) from the voxel with index p, where
q's bin, row and column are p's plus db, dr and dc. The offset code is
k = 9(db+1) + 3(dr+1) + (dc+1), so k runs from 0 to 26 and the center code 13
never appears.

.. table:: Map entry

   =======  ====================================
   Bits     Field
   =======  ====================================
   15:0     output voxel index p
   31:16    input voxel index q
   36:32    offset code k
   39:37    zero
   =======  ====================================

3.3 Map beat
------------

A map beat carries up to six entries. Entry i sits in bits 40i+39:40i of
map_data. Bits 245:240 are the valid mask, in which bit 240+i marks entry i.
The valid entries are always contiguous from entry 0. Bit 246 is the last flag
of the tile. Bits 255:247 are zero, and so are the 40 bits of every entry slot
that is not valid.

4 Kernel map
============

4.1 Indices
-----------

Records are numbered in arrival order within a tile, from zero. Every record
whose keep bit is set counts, including records that are dropped. This number
is the voxel index that map entries carry, because it is all that the gather
unit knows of a record. The count restarts at zero with the first beat of
each tile.

4.2 Dropped records
-------------------

A record is dropped, and never appears in an entry, in three cases. They are
tested in this order, and a record is counted under the first that applies.

.. table:: Drop rules

   ===============  =============================================================  ==============
   Cause            Condition                                                      Sticky bit
   ===============  =============================================================  ==============
   tile overflow    its index is 65,536 or more                                    TILE_OVERFLOW
   sort order       its key is not greater than the key of the last record of      SORT_ERROR
                    the tile that was not dropped (an equal key included)
   bin overflow     its slot in its bin is 1,024 or more                           BIN_OVERFLOW
   ===============  =============================================================  ==============

A record that is not dropped is a voxel. A bin opens with its first voxel. A
record of a bin above the current one has slot 0. The slot of a record is its
index minus the index of the first voxel of the current bin. Records dropped
for sort order or bin overflow belong to the current bin, so they use up
slots. The first record of a tile is never dropped for sort order.

4.3 Entries
-----------

For every voxel p of a tile and every one of the 26 non-center offsets d, the
block emits exactly one entry (p, q, k) when the tile holds a voxel q at
p + d. Bins, rows and columns do not wrap. Because neighborhood is symmetric,
every pair of neighboring voxels gives two entries, one for each direction.
The order of entries within a tile is free. Every entry of a tile leaves the
block before the tile's last beat or in it.

4.4 Tiles on the map link
-------------------------

Every beat of a tile carries exactly six entries, except the tile's last beat,
which carries zero to six and has the last flag set. A tile with no entries,
including a tile with no records, returns one beat with an empty mask and the
last flag set. Tiles leave in the order in which they arrived, and each tile
is answered by exactly one beat with the last flag.

5 Links
=======

5.1 Voxel link
--------------

A beat is transferred at a rising clk edge at which vox_valid and vox_ready
are both high. Until it is taken, a beat may change or be withdrawn. The block
takes the beat present at the transfer edge. vox_ready does not depend on
vox_valid in the same cycle. The block takes record i of the beat when
vox_keep bit i is set, in order of i. The gather unit sends keep values
contiguous from bit 0, but the block defines any value as just stated. A beat
with vox_keep zero carries no record. A beat with vox_last set ends the tile
after its records, so a single beat with vox_keep zero and vox_last set is an
empty tile.

The block works on at most two tiles at a time. The first beat of tile n+2,
with or without records, waits at the port with vox_ready low until the last
map beat of tile n has been transferred. Empty tiles count as tiles. At the
ports this shows only as back-pressure: every tile's map stays complete and
separate however long map_ready is held low.

5.2 Map link
------------

A beat is transferred at a rising clk edge at which map_valid and map_ready
are both high. Once map_valid is high, it stays high and map_data stays
unchanged until the beat is transferred, unless the core is reset. While
map_valid is low, map_data is not defined and may hold any value.
map_valid does not depend on map_ready in the same cycle. The output FIFO
holds 256 beats beyond its four-beat output stage, so the block keeps
accepting voxels while the gather unit holds map_ready low, until that much is
waiting or a third tile arrives (section 5.1).

6 AXI4-Lite registers
=====================

6.1 Access rules
----------------

Addresses are byte addresses of 32-bit registers. Bits 1:0 of the address
are ignored. Reads of an address that the map below does not name return
zero, writes to it are ignored, and every response is OKAY.

Every AXI4-Lite output is driven from a register through at most the reset
gating, so no AXI4-Lite data or handshake input reaches an output pin. The
aresetn pin reaches axil_bvalid and axil_rvalid through one gate each
(section 7). A write is accepted in one cycle, with axil_awready and
axil_wready high together. They rise for exactly one cycle in the cycle after
one in which axil_awvalid and axil_wvalid were both high, the readies were low
and axil_bvalid was low, not only because aresetn was low. axil_bvalid rises
in the cycle after the write is accepted and stays high until axil_bready.
axil_arready is high in every cycle in which no read response is waiting,
whatever axil_arvalid is.
axil_rvalid rises in the cycle after a read is accepted, with axil_rdata, and
both stay until axil_rready.

A read and a write may be accepted in the same cycle. When they name one
register, the read returns the value from before the write.

6.2 Register map
----------------

The registers are listed in the table below.

.. table:: Register map

   =======  ===========  ======  =========  ==================================================
   Offset   Name         Access  Reset      Function
   =======  ===========  ======  =========  ==================================================
   0x000    ID           RO      4B4D4201   block identification
   0x004    CONTROL      WO      0          bit 0 CLEAR: writing 1 with axil_wstrb bit 0 set
                                            clears DROP_COUNT and the sticky bits once;
                                            reads as zero
   0x008    STATUS       RO      0          see below
   0x00C    DROP_COUNT   RO      0          records dropped, all causes, 32 bits, wraps
   0x010    TILE_COUNT   RO      0          map beats with the last flag transferred, 32 bits,
                                            wraps
   0x014    SCRATCH      RW      0          free for software, byte strobes honored
   =======  ===========  ======  =========  ==================================================

The STATUS bits are given in the next table. Unlisted bits read zero.

.. table:: STATUS

   =====  ==============  ========================================================================
   Bit    Name            Meaning
   =====  ==============  ========================================================================
   0      SORT_ERROR      a record was dropped for sort order since the last clear
   1      BIN_OVERFLOW    a record was dropped for bin overflow since the last clear
   2      TILE_OVERFLOW   a record was dropped for tile overflow since the last clear
   4      BUSY            a tile has been started on the voxel link (its first beat transferred,
                          with or without records) and its last map beat has not been transferred
   8      CORE_RESET      the core clock domain is in reset
   =====  ==============  ========================================================================

6.3 Core status seen from the AXI side
--------------------------------------

DROP_COUNT, TILE_COUNT and STATUS live in the core clock domain, so that every
event is counted once, however close together. A read returns the value that
they hold just before the clk edge that coincides with the aclk edge at which
the read is accepted. DROP_COUNT counts every dropped record, so it can rise
by up to four in one core cycle. Drops are counted in record order. How long
after its beat a drop is counted is free, but every drop of a tile is counted
before the tile's last map beat is transferred.

A CONTROL write with bit 0 set reaches the core as one pulse of one core
cycle, and acts once. It takes effect within the aclk cycle in which the write
is accepted, so a read accepted in any later cycle sees the cleared values.
Drops in the core cycle of the clear are counted after it: DROP_COUNT then
holds the drops of that cycle, and the sticky bits their causes.

7 Resets
========

Each reset pin is sampled by a two-flop synchronizer clocked in its own
domain, so both assertion and release act on clock edges. Counting the clock
edges of the domain from the first one at which the pin is low, the domain
enters reset just after edge 2 and its registers take their reset values at
edge 3. vox_ready and map_valid, or axil_awready, axil_wready and
axil_arready, are low from just after edge 2 until the reset ends. A transfer
whose valid is still high at edge 1 or 2 can therefore complete then, and none
completes from edge 3 on. Likewise the domain leaves reset just after the
second edge at which the pin is high again. In silicon a metastable first
stage can add one edge to either count. The pin must stay low for at least
three edges of its clock.

axil_bvalid and axil_rvalid are low while the aresetn pin is low, because the
pin gates each of them directly, and they stay low until the reset ends. No
response is therefore given while aresetn is low. An AXI master that drives
its valids low while aresetn is low, as the AXI protocol requires, makes no
transfer at edges 1 and 2.

.. table:: Effect of each reset alone

   ===========  ==============================================================================
   Reset        Effect
   ===========  ==============================================================================
   rst_n        The tile in flight is abandoned. Banks, pointers, queues and the output FIFO
                are emptied, and DROP_COUNT, TILE_COUNT and the sticky bits return to zero.
                SCRATCH keeps its value, and AXI accesses continue. After the reset the
                next beat on the voxel link starts a new tile.
   aresetn      SCRATCH returns to zero, and a response that was waiting is dropped. The
                core is not affected: a tile in flight completes, and a CONTROL write
                that was accepted before the reset has taken effect.
   ===========  ==============================================================================

A read accepted while the core is in reset returns ID and SCRATCH as usual,
CORE_RESET set and zero in every core-domain field.

8 Test mode
===========

With test_mode high, each reset synchronizer is bypassed so that the reset
pins act directly, and the read data of every SRAM pair is replaced by the
write data held in its input registers. With scan_en high, every clock gate
passes the clock. The functional behaviour above assumes test_mode and scan_en
low.

In test mode a reset pin may change only while scan_en is high, and at least
one shift period before the next capture pulse. The constraints of the capture
mode bound the bypassed resets by that period.
