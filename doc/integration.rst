.. ----------------------------------------------------------------------------
.. integration.rst: connecting kmb at the accelerator's top level
.. ----------------------------------------------------------------------------

=====================================
Sibillini-KMB integration notes
=====================================

1 Connection
============

Each of the four sparse-convolution engines of the accelerator contains one
instance of ``kmb``. An instance connects to the gather unit of its engine
through the voxel link and the map link on its south edge, and to the control
interconnect through an AXI4-Lite slave on its west edge. The ports are listed
in the interface specification, section 2, and the behaviour of the links in
section 5.

vox_ready, map_valid and map_data are driven from registers through at most
the reset gating, so the gather unit can take them without a register of its
own. The block holds the first beat of a third tile until the last map beat of
the first has been transferred, and it stops taking voxels while 260 map beats
wait. The gather unit must therefore keep taking map beats while it waits for
vox_ready. A gather unit that holds map_ready low until its voxels are
accepted will deadlock the link pair.

2 Clocks
========

clk carries the core clock at 943 ps. aclk carries the AXI clock, which the
level above divides by two from the core clock. At the pins of the block, each
rising edge of aclk must coincide with every second rising edge of clk within
30 ps, the skew that the block's clock targets allow between its two trees.
The block times paths between the two clocks in one core period and declares
no clock group. A larger offset is taken directly from those paths.

The block assumes that the level above uses at most 360 ps of each core cycle
on the voxel link, 380 ps on the map link and 900 ps of each AXI cycle on the
AXI4-Lite port, in each direction. These budgets count from the mean arrival
of the clock at the block's port registers, not from the clock pin, so the
level above must add the block's clock insertion delay, which the Liberty view
gives.

Both clocks must run while a reset is asserted, because the resets are sampled
by the clocks.

3 Resets
========

Because each reset pin is synchronized inside the block, it can fall and rise
at any time relative to its clock. Either reset can be asserted alone, or both
together. The requirements for each are given in the next table.

.. table:: Resets

   =======  =====  ==================  ========================================================
   Pin      Clock  Low for at least    Effect of this reset alone
   =======  =====  ==================  ========================================================
   rst_n    clk    three clk edges     Every tile whose last map beat has not been transferred
                                       is abandoned, and both links go idle. AXI accesses
                                       continue, and STATUS shows CORE_RESET.
   aresetn  aclk   three aclk edges    The AXI slave and SCRATCH are reset, and a waiting
                                       response is dropped. The core runs on, and a tile in
                                       flight completes.
   =======  =====  ==================  ========================================================

Counting rising edges of the pin's clock from the first at which the pin is
low, the handshake outputs of the domain fall just after edge 2. Transfers at
edges 1 and 2 are real transfers. After rst_n they belong to the abandoned
tiles, and after aresetn a response taken at those edges is complete. The AXI
master is normally reset by the same aresetn, and it then ignores them. After
the pin rises again, the domain leaves reset just after the second rising
edge, and a valid raised in the first cycle after that completes as soon as
its ready rises. After rst_n the next beat on the voxel link starts a new
tile, with indices counted from zero. The interface specification, section 7,
gives the behaviour edge by edge.

In test mode the synchronizers are bypassed, and the reset pins drive the flop
resets directly.

4 Pins
======

The voxel link and the map link sit on the south edge in the gather unit's
order, the voxel link from the west end and the map link towards the east end
under the output FIFO. The order of the pins is given in the plan, section
8.3. The gather unit should be placed south of the block with its pins in the
same order, so that the 393 link wires run straight. Clocks, resets, the
AXI4-Lite port, test_mode, scan_en and the scan ports sit on the west edge.
Pin positions and layers are given in the LEF view.

5 AXI4-Lite
===========

The slave decodes 12-bit byte addresses and 32-bit data, with registers from
0x000 to 0x014 (interface specification, section 6). All responses are OKAY.
The slave has no AxPROT ports, and the interconnect leaves them unconnected.

A write is accepted only with its address and data together. axil_awready and
axil_wready are high together in the cycle in which axil_awvalid and
axil_wvalid are both high and no write response waits. A master that waits for
axil_awready before it raises axil_wvalid will never complete a write. A
compliant master or interconnect does not wait in this way, because AXI
forbids it. One write and one read can be outstanding, and a read and a write
can be accepted in the same cycle.

Because acceptance needs both valids, axil_awready and axil_wready depend on
axil_awvalid and axil_wvalid within the cycle. With 900 ps of the AXI cycle
taken outside the block on each side, this path has 31 ps inside the block
(the plan, section 9.2), and the level above must time it across the boundary.

6 Scan
======

The block has eight scan chains, from scan_in[i] to scan_out[i]. The modes are
set as follows:

* func: test_mode and scan_en at 0, which the level above must hold in
  functional operation;
* shift: test_mode and scan_en at 1, both clock pins at 100 MHz;
* capture: test_mode at 1 and scan_en at 0, at the functional periods.

The chains are stitched in the layout, so their order and lengths come with
the final netlist. Chains pass between the two clock trees through lockup
latches, and both clocks must pulse in shift. The scan ports are timed in
shift with 3.0 ns each way, and with 300 ps in func and capture. A reset pin
may change in test mode only while scan_en is high, at least one shift
period before the next capture pulse. Scan patterns do not test the macro arrays, which
are bypassed in test mode, and the four reset synchronizer flops are not on
the chains.

7 Power
=======

The supply pins VDD and VSS are the block's M9 straps, and the level above
connects its grid to them. The block uses M8 and M9 for power only.

The static IR drop limit is 3% per rail (18.9 mV at 0.63 V), counted from the
supply to any cell. The drop inside the block and the drop of the level above
down to the block's straps add, so the limit is divided between the two
levels. The block's sign-off measures its own drop with its straps held at the
supply and each macro taken at 1.5 mW when active. The level above must keep
its own drop to the straps within 3% minus the block's measured figure, which
the run records give.

8 Hand-off views
================

The views that the Makefile builds from a clean checkout are listed in the
next table.

.. table:: Hand-off views

   =======  ==============================================================================
   View     Contents
   =======  ==============================================================================
   GDS      Routed layout. The kit has no layout for fakeram_256x64, so the twelve macros
            appear as empty cells of that name.
   LEF      Abstract with pins, M9 supply straps and routing obstructions.
   Liberty  Timing model of the block at the sign-off corners. Macro paths rest on the
            typical-only macro view with a 10% derate and are estimates.
   Netlist  Final Verilog netlist with the scan chains, ASAP7 cells and twelve
            fakeram_256x64.
   SPEF     Parasitics extracted from the routed block.
   SDC      Constraints for the func, shift and capture modes.
   =======  ==============================================================================

9 Status
========

The hand-off views have not been produced yet, and the block is not signed
off. The run records give the state of each stage.
