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
interconnect through an AXI4-Lite slave on its west edge. The behaviour of
the ports is given in the interface specification, sections 2 to 7.

vox_ready, map_valid, map_data and every AXI4-Lite output are driven from
registers through at most the reset gating, so the gather unit and the
interconnect can take them without a register of their own. The block holds
the first beat of a third tile until the last map beat of the first has been
transferred. Once 260 map beats wait, it keeps taking voxels while the plane
banks have room for them, and it holds the first beat of a third tile. The
gather unit must therefore keep taking map beats while it waits for vox_ready.
A gather unit that holds map_ready low until its voxels are accepted will
deadlock the link pair.

The figures in these notes come from two runs on one database, the final
database of the fifteenth complete pass. The sign-off run is ``make
signoff`` on that database (RTL of 94e9b54, flow of 43ff711), run record
"Fifteenth complete pass", with the sign-off command, the scan shift
simulation, the clock report and the cell statistics. The crossing timing run is ``make crossing-timing``, a static
timing run of the same database with the sign-off run's extractions, in func
at SS and FF with one corner per session, which reports the worst paths
between the two clocks and from and to the ports. A figure from any other
source names it. Figures that
rest on the typical-only fakeram_256x64 view are marked as estimates.

2 Pins
======

The signal pins sit on the south and west edges as listed in the next table,
in the gather unit's order from west to east on the south edge and from south
to north on the west edge. Positions are pin centres along the edge, measured
from the south-west corner of the 283.338 x 142.830 um die. South pins are
0.024 um wide and 0.5 um deep on M5, west pins 0.024 um wide and 0.5 um deep
on M4. Bus bits run in ascending order, bit 0 first. The positions were read
from the final database of the sign-off run.

.. table:: Signal pins

   =================  ===  =====  =====  ==================  ==========
   Pin                Dir  Edge   Layer  Position (um)       Pitch (um)
   =================  ===  =====  =====  ==================  ==========
   vox_valid          in   south  M5     13.500
   vox_ready          out  south  M5     14.364
   vox_last           in   south  M5     15.228
   vox_keep[0:3]      in   south  M5     16.092 to 18.684    0.864
   vox_data[0:127]    in   south  M5     19.548 to 129.276   0.864
   map_valid          out  south  M5     156.444
   map_ready          in   south  M5     156.876
   map_data[0:255]    out  south  M5     157.308 to 267.468  0.432
   scan_in[0:7]       in   west   M4     4.380 to 11.772     1.056
   scan_out[0:7]      out  west   M4     12.828 to 20.220    1.056
   test_mode          in   west   M4     21.276
   scan_en            in   west   M4     22.332
   axil_araddr[0:11]  in   west   M4     23.388 to 35.004    1.056
   axil_arvalid       in   west   M4     36.060
   axil_arready       out  west   M4     37.116
   axil_rdata[0:31]   out  west   M4     38.172 to 70.908    1.056
   axil_rresp[0:1]    out  west   M4     71.964 to 73.020    1.056
   axil_rvalid        out  west   M4     74.076
   axil_rready        in   west   M4     75.132
   rst_n              in   west   M4     76.188
   clk                in   west   M4     77.244
   aclk               in   west   M4     78.300
   aresetn            in   west   M4     79.356
   axil_awaddr[0:11]  in   west   M4     80.412 to 92.028    1.056
   axil_awvalid       in   west   M4     93.084
   axil_awready       out  west   M4     94.140
   axil_wdata[0:31]   in   west   M4     95.196 to 127.932   1.056
   axil_wstrb[0:3]    in   west   M4     128.988 to 132.156  1.056
   axil_wvalid        in   west   M4     133.212
   axil_wready        out  west   M4     134.268
   axil_bresp[0:1]    out  west   M4     135.324 to 136.380  1.056
   axil_bvalid        out  west   M4     137.436
   axil_bready        in   west   M4     138.492
   =================  ===  =====  =====  ==================  ==========

The 393 link pins should meet the gather unit's pins in the same order, with
the gather unit placed south of the block, so that the link wires run
straight. No pin sits on the north or east edge. Signals route on M1 to M7
inside the block, and M8 and M9 carry power only.

3 Clocks
========

3.1 Relation of the two clocks
------------------------------

clk carries the core clock at 943 ps. aclk carries the AXI clock at 1,886 ps,
which the level above divides by two from the core clock. At the pins, every
rising edge of aclk coincides with every second rising edge of clk, and aclk
has a duty cycle of 50%. The block uses only rising edges in functional
operation, and it does not depend on which of the two clk edges is paired
with an aclk edge. Its constraints define both clocks on their pins with no
offset, declare no clock group and time every path between the clocks in one
core period.

The level above must hold each rising edge of aclk at the pins no more than
43.2 ps ahead of and no more than 11.5 ps behind the coincident rising edge of
clk. The limits are the smallest hold slacks between the two clocks in the
crossing timing run, both at FF, as the next table shows. An offset beyond
them breaks hold inside the block, where the block's own timing cannot see
it.

.. table:: Slack between the clocks (crossing timing run, func)

   ===================  ======  ========  ========  =================================================
   Path                 Corner  Setup     Hold      Worst hold path
   ===================  ======  ========  ========  =================================================
   core_clk to axi_clk  SS      311.2 ps  34.1 ps   u_control.sticky[2] to u_control.axil_rdata[2]
   core_clk to axi_clk  FF      339.9 ps  11.5 ps   u_control.sticky[2] to u_control.axil_rdata[2]
   axi_clk to core_clk  SS      292.9 ps  135.3 ps  u_control.clear_request to clear_request_delayed
   axi_clk to core_clk  FF      530.1 ps  43.2 ps   u_control.clear_request to clear_request_delayed
   ===================  ======  ========  ========  =================================================

An aclk edge that arrives late takes its offset from the hold slack from
core_clk to axi_clk, and an early one from the hold slack from axi_clk to
core_clk. The figures include the block's own offset between its two trees
and the SDC's hold uncertainty of 8 ps.

3.2 Insertion delay
-------------------

Each clock drives its own tree from its pin on the west edge. The insertion
delays of the sign-off run's clock report are listed in the next table. The
mean arrival at TT is 264.3 ps on core_clk and 267.1 ps on axi_clk (sign-off
run).

.. table:: Clock insertion delay (sign-off run, clock report)

   ========  ======  ======  ========  =========  ========  =========
   Clock     Corner  Sinks   Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
   ========  ======  ======  ========  =========  ========  =========
   core_clk  SS      15,580  329.7     350.0      413.0     83.3
   core_clk  FF      15,580  197.5     216.0      268.0     70.5
   axi_clk   SS      70      360.7     362.1      364.0     3.3
   axi_clk   FF      70      209.3     210.6      212.4     3.1
   ========  ======  ======  ========  =========  ========  =========

The twelve SRAM clock pins lie between 6.3 ps and 20.7 ps after the mean of
core_clk at SS. At SS the 505 port registers on core_clk lie within 18.8 ps
of its mean, and the 70 registers on axi_clk within 1.9 ps. The mean of
axi_clk lies 12.1 ps after that of core_clk at SS and 5.3 ps before it at
FF. The
core_clk skew misses its target of 30 ps (section 10).

Both clocks must run while a reset is asserted, because the resets are sampled
by the clocks.

4 Resets
========

Each reset pin is sampled by a two-flop synchronizer in its own domain, so it
can fall and rise at any time relative to its clock. Either reset can be
asserted alone, or both together. The requirements for each are given in the
next table.

.. table:: Resets

   =======  =====  ================  ========================================================
   Pin      Clock  Low for at least  Effect of this reset alone
   =======  =====  ================  ========================================================
   rst_n    clk    three clk edges   Every tile whose last map beat has not been transferred
                                     is abandoned, and both links go idle. The macro contents
                                     are kept but never read before they are written again.
                                     AXI accesses continue, and STATUS shows CORE_RESET.
   aresetn  aclk   three aclk edges  The AXI slave and SCRATCH are reset, and a waiting
                                     response is dropped. The core runs on, and a tile in
                                     flight completes.
   =======  =====  ================  ========================================================

Edges are counted as rising edges of the pin's own clock. While the pin is
low, vox_ready and map_valid, or axil_awready, axil_wready and axil_arready,
fall just after edge 2, counted from the first edge at which the pin is low,
and the registers take their reset values at edge 3. axil_bvalid and
axil_rvalid are low while aresetn is low, from the pin through one gate each
(section 5), so no AXI response is offered in reset. Transfers at edges 1 and
2 are real transfers. After rst_n they belong to the abandoned tiles. After
aresetn, an address or write data whose valid the master still drives at those
edges can be accepted, and its response is dropped. AXI masters drive their
valids low in reset, so a master reset by the same aresetn makes no such
transfer.

After the pin rises, the domain leaves reset just after edge 2, counted from
the first edge at which the pin is high. As the RTL is written, axil_arready
is then high at once, so the first read address can be taken at edge 3. The
write readies rise one cycle after both write valids are seen, so the first
write can be taken at edge 4. vox_ready rises after edge 3, so the first voxel
beat can be taken at edge 4, and that beat starts a new tile with indices
counted from zero. In silicon a metastable first stage can add one edge to
each count. The interface specification, section 7, gives the behaviour edge
by edge.

In test mode the synchronizers are bypassed and the reset pins drive the flop
resets directly (section 7).

5 Port budgets
==============

The block assumes that the level above uses at most the time listed in the
next table on each port, in each direction, and it takes no hold margin from
outside (a minimum delay of zero). The budgets count from the mean arrival of
the clock at the block's port registers, not from the clock pin. The level
above therefore times a port as if its clock reached the block's registers
one mean insertion delay after the pin (section 3.2), which the Liberty views
give.

.. table:: Port budgets

   =================================  ========  =======  =======  ===============
   Ports                              Clock     Outside  Inside   Modes
   =================================  ========  =======  =======  ===============
   vox_valid, vox_data, vox_keep,     core_clk  360 ps   555 ps   func, capture
   vox_last, vox_ready
   map_ready, map_valid, map_data     core_clk  380 ps   535 ps   func, capture
   axil_* (both directions)           axi_clk   900 ps   931 ps   func, capture
   scan_in, scan_out, test_mode,      core_clk  300 ps            func, capture
   scan_en
   every port but the resets          both      3.0 ns            shift
   =================================  ========  =======  =======  ===============

The inside figures are derived in the plan, section 9.2. The reset pins take
no clock budget. rst_n is bounded by set_max_delay, without clock latency, to
943 ps from the pin to the first synchronizer stage in func, and aresetn to
1,886 ps. aresetn also reaches the axil_bvalid and axil_rvalid pins through
one gate each, and in func that path is held within one AXI period less their
output budget of 900 ps. In shift and capture both reset pins are bounded to
the shift period of 10 ns. Their hold checks are removed, because no clock of
the block launches them.

In func the crossing timing run gives these smallest margins at the ports:
-5.9 ps of setup from map_ready at SS, into the enable of a FIFO prefetch
clock gate (section 10), 82.0 ps of setup to map_valid at SS, and 9.1 ps of
hold from axil_wvalid at FF. The output ports keep at least 82.0 ps of setup
at SS and 41.5 ps of hold at FF. The input side is judged with the
internal paths, where setup misses in func and capture (section 10), so
this run does not show every input budget met at SS.

6 AXI4-Lite
===========

The slave decodes 12-bit byte addresses and 32-bit data, with registers from
0x000 to 0x014 (interface specification, section 6). All responses are OKAY.
The slave has no AxPROT ports, and the interconnect leaves them unconnected.

A write is accepted only with its address and data together. axil_awready and
axil_wready rise together for one cycle, in the cycle after one in which
axil_awvalid and axil_wvalid were both high and axil_bvalid was low, not only
because aresetn was low. A master that waits for axil_awready before it raises
axil_wvalid will never complete a write. A compliant master or interconnect
does not wait in this way, because AXI forbids it. axil_arready is high in
every cycle in which no read response waits. One write and one read can be
outstanding, and a read and a write can be accepted in the same cycle. No path
runs from an AXI4-Lite data or handshake input pin to an output pin.

7 Test
======

7.1 Modes
---------

The three modes are set by test_mode and scan_en, as the next table shows.
Both pins are held steady within a mode, and the level above must hold both
at 0 in functional operation.

.. table:: Modes

   =======  =========  =======  ===================================================
   Mode     test_mode  scan_en  Clocks
   =======  =========  =======  ===================================================
   func     0          0        clk at 943 ps, aclk at 1,886 ps
   shift    1          1        clk and aclk both at 100 MHz, rising edges together
   capture  1          0        functional periods
   =======  =========  =======  ===================================================

In shift, aclk is not divided from clk, so the level above must let the
tester drive both clock pins with one waveform. In test mode the read data of
every SRAM pair are replaced by the write data held in its input registers,
so the macro arrays are bypassed and not tested by the scan patterns (the
plan, section 9.4). No scan flop observes a macro output (0 of 768 observed
in test mode), so the requirements' target of scan flops on every macro input
and output is missed. The block contains no memory test of its own. With
scan_en high every clock gate passes the clock.

7.2 Scan chains
---------------

Every flop except the four flops of the two reset synchronizers is a scan
flop on one of eight chains, from scan_in[i] to scan_out[i]. The chains of the
sign-off run's final database are listed in the next table. Every scan flop
drives the next one from its inverting output, so a chain of odd length
delivers the inverse of the bit that was shifted in.

.. table:: Scan chains (sign-off run, final database)

   =====  ======  ==========================================  ========
   Chain  Flops   Clocks, from scan_in to scan_out            scan_out
   =====  ======  ==========================================  ========
   0      1,955   core_clk                                    inverted
   1      1,955   core_clk                                    inverted
   2      1,956   core_clk                                    true
   3      1,956   core_clk                                    true
   4      1,956   core_clk                                    true
   5      1,956   core_clk                                    true
   6      1,956   1,888 flops on core_clk, lockup latch       true
                  scan_lockup_6_0, 68 flops on axi_clk
   7      1,956   core_clk                                    true
   =====  ======  ==========================================  ========

The 15,646 scan flops are stitched in the layout by the order of placement,
so the order changes with every layout. The stitching stage writes the order
of each chain, from scan_in to scan_out, as scan_chains.txt beside the final
database, and pattern generation must read it with the final netlist. Each
lockup latch is transparent while the clock of the flop ahead of it is low,
so the bit that crosses to the other tree is held for half a shift period.
The shift simulation of the sign-off run passed through all eight chains at
10 ns, with 15,738 scan_out samples checked and no mismatch.

7.3 Protocol
------------

A test runs as follows:

* set test_mode to 1 and scan_en to 1, with both clocks at the shift period;
* shift for at least 1,934 cycles;
* set scan_en to 0, give the capture pulses at the functional periods, and set
  scan_en to 1 again before the next shift;
* change rst_n or aresetn only while scan_en is high, at least one shift
  period before the next capture pulse.

The scan ports are timed with 3.0 ns outside the block in shift, and with
300 ps in func and capture. Capture at the functional periods misses setup by
5.9 ps at SS in the sign-off run (section 10), so at-speed capture at SS is
not yet covered.

8 Power
=======

The supply pins are the block's M9 straps, 13 for VDD and 13 for VSS. Each
strap is 1.6 um wide and runs north to south from y = 1.071 um to
y = 141.759 um. The VSS straps are centred at x = 3.08 um + k x 21.6 um and
the VDD straps at x = 6.28 um + k x 21.6 um, for k = 0 to 12. The level above
connects its grid to these straps. The block's grid, as read from the final
database, is listed in the next table.

.. table:: Power grid

   ======  ============================  ==========  ==========
   Layer   Use                           Width (um)  Pitch (um)
   ======  ============================  ==========  ==========
   M1, M2  rails along the cell rows     0.018       0.54
   M5      core straps                   0.12        5.4
   M5      straps over the SRAM macros   0.12        2.7
   M6      core straps                   0.288       5.4
   M7      straps                        0.544       21.6
   M8      mesh                          1.6         21.6
   M9      mesh and supply pins          1.6         21.6
   ======  ============================  ==========  ==========

The sign-off run measured 103.4 mW on the workload test in func at TT (0.7 V),
of which 53.8 mW are in the twelve macros and 18.1 mW in the clock network.
Its static IR drop, with the straps held at the supply, is 10.4 mV (1.48%)
on VDD and 10.5 mV (1.51%) on VSS, both worst at a clock buffer near
x = 272 um, y = 102 um, at the east end of the die. Both figures are estimates, because the macro power
rests on the typical-only macro view and on the 1.5 mW that sign-off assumes
for each active macro.

The static drop limit is 3% per rail, counted from the supply to any cell,
and the drop of the level above down to the straps adds to the block's own.
The level above may therefore use what 3% leaves after the block's own drop,
1.52% on VDD and 1.60% on VSS, or 10.6 mV and 11.2 mV at 0.7 V (estimates,
sign-off run).

9 Throughput
============

The rates measured at seed 1 with MATCH_QUEUE_DEPTH 8 by the bench of
``signoff run --only lock,design,bench,coverage,mutants`` on the RTL of
94e9b54 are listed in the next table with the bound that the plan, section
10, derives for each tile shape. The target is at least 0.8 output voxels
per core cycle.

.. table:: Throughput (RTL of 94e9b54, bench at seed 1, depth 8)

   ===============  ========================================  ========================  ========  =============
   Case             Tile                                      Bound (voxels per cycle)  Measured  State
   ===============  ========================================  ========================  ========  =============
   Workload         rows of 8 to 64 voxels, about six         1.0 at the map link       0.862     met
                    entries per voxel
   Dense band       bands of three rows of 64 aligned         1.33 at the banks,        0.932     met
                    voxels, in every other bin                1.0 at the link
   Alternating      bins of 16 rows of 8 and 16 rows of 64    0.75 at the banks         0.711     characterized
                    voxels
   Stripes          three-bin groups with rows of 8, 64 and   0.56 at the banks         0.528     open
                    8 voxels
   Clustered        46% of the voxels with about 12.9         0.89 with one sparse      0.806     met
                    entries, the rest with none               window per cycle
   Thin, one row    64 bins of one row of 8 to 64 voxels      none derived              1.407     met
   Thin, two rows   32 bins of two such rows                  none derived              0.977     met
   Thin, spread     64 bins of one row of 8 voxels, 20        none derived              0.928     met
                    columns apart
   Bands            16 neighbouring bins with one band of     none derived              0.969     met
                    three rows of 64 voxels each, the rows
                    of even and odd bins apart
   Interleaved      two neighbouring bins with five bands     none derived              0.882     met
                    each, those of one bin between those of
                    the other
   Bands apart      one band in each of 16 bins, with every   none derived              0.983     met
                    other bin empty
   Clustered pairs  six pairs of neighbouring bins, each      none derived              0.851     met
                    bin with one band and 226 or 227 sparse
                    voxels in a row of their own
   Tall bins        six bins of 64 rows of 8 voxels, every    none derived              1.021     met
                    other row in odd bins
   Thin groups      192 bins of one row from column 100, 32   none derived              1.029     met
                    voxels in every third bin, 8 in the
                    others
   Thin fourths     as thin groups, 32 voxels in every        none derived              0.954     met
                    fourth bin
   Thin scattered   192 bins of one row, 16 voxels in every   none derived              0.983     met
                    fourth bin and 8 in the others, at
                    random columns from 100 to 131 (lowest
                    of four draws)
   Thin halves      192 bins of one row from column 100, 16   none derived              0.937     met
                    voxels in every second bin, 8 in the
                    others
   Thin aligned     192 bins of one row from column 100, 24   none derived              0.849     met
                    voxels in every sixth bin, 8 in the
                    others
   Thin ends        as thin aligned with 20 voxels in every   none derived              0.813     met
   aligned          fourth bin, the 8-voxel rows ending with
                    the 20-voxel rows at column 119
   ===============  ========================================  ========================  ========  =============

The stripes figure is printed by the bench but is not one of the sign-off
goals. The plan derives no bound for the last fourteen shapes, which lie
at the edges of the envelope. The thin groups tile runs at 1.029 to 1.030
whichever of three successive cycles takes its first voxel after reset.

Over seeds 1 to 16 the workload runs at 0.838 at the lowest (seed 3) and at
0.861 on average, so it meets the target at every seed. These two figures
come from tests/cycle_account.sh, not from the sign-off run. In the thin
ends-aligned tile the neighbor pointer toward the wide bin starts at the wide
bin's first word that can pair with the narrow bin's first window (plan,
sections 3.3 and 10).

10 Known limits and pending items
=================================

The block is not signed off. The sign-off run on the fifteenth pass gave
SIGNOFF OPEN with 26 checks passed and two open (slack and goals). Of the project's own checks
that follow it, the scan shift simulation, the four-state reset simulation,
the floorplan check, the cell statistics and the withdrawn-macro check pass,
and the clock report fails. Every miss is listed in the next table with its
figure.

.. table:: Open items (sign-off run unless stated)

   =======================  ========================================================================
   Item                     Figure and cause
   =======================  ========================================================================
   core_clk setup           -5.9 ps at SS in func on 4 of 32,261 endpoints (TNS -0.012 ns) and in
                            capture on 4 of 32,259 (TNS -0.012 ns), from the map_ready port into
                            the enable of FIFO prefetch slot 0's clock gate, whose clock arrives
                            about 186 ps before the register clock that the input budget follows.
                            Paths from a bank macro's read data are estimates.
   core_clk skew            83.3 ps at SS and 70.5 ps at FF against 30 ps (clock report)
   placed size              150,789 placed standard cells against the requirements' 50,000, within
                            the plan's corrected ceiling of 154,000 (plan, section 9.3)
   bank read latency        the output window of pointer (0, 0) reaches the lanes 5 cycles after
                            its read address, against 3 (design review, row T4)
   alternating rate         0.711 against 0.8, within a bound of 0.75
   stripes rate             0.528 against 0.8, within a bound of 0.56
   scan macro outputs       0 of 768 macro outputs observed in test mode, against scan flops on
                            every macro input and output (section 7.1)
   =======================  ========================================================================

The fakeram_256x64 view is typical only (0.7 V, 25 C). Every path through a
macro is timed from it with a 10% derate, so the macro timing, the block's
power and its IR drop are estimates. The kit has no layout of the macro, so
the twelve macros are empty cells in the GDS and must be filled from the
memory's own layout at the top. The macro arrays are not tested by scan.

11 Hand-off views
=================

``make views`` builds the views from the final database and the sign-off
run's extractions into build/views/, after ``make signoff``. The table below
lists the views that it built from the database of these notes, on which
every check of the views passed.

.. table:: Hand-off views

   =====================  ====================================================================  ==========
   File                   Contents                                                              Size
   =====================  ====================================================================  ==========
   kmb.gds                Routed layout of the final database, with fill. The twelve            220 MB
                          fakeram_256x64 have only their abstract, so they appear as empty
                          cells of that name.
   kmb.lef                Abstract with the outline (283.338 x 142.830 um), the 521 signal      99 kB
                          pins on their edges and layers, VDD and VSS on the 26 M9 straps, and
                          obstructions on M1 to M9.
   kmb_func_ss.lib,       Timing models of func at each corner, with arcs from the clock pins   436 kB
   kmb_func_tt.lib,       that include the insertion delay. Macro paths rest on the             each
   kmb_func_ff.lib        typical-only macro view with a 10% derate and are estimates.
   kmb.v                  Netlist for simulation and timing, with the scan chains, 150,801      18.3 MB
                          cells (ASAP7 cells and twelve fakeram_256x64), without fill, taps
                          and decaps.
   kmb_lvs.v              Netlist of all 297,708 cells with their power pins, for LVS at the    32.7 MB
                          top.
   kmb_ss.spef,           Parasitics of the routed block at each extraction corner of           293 MB
   kmb_tt.spef,           sign-off. ASAP7 has one set of RC rules, so the three files hold the  each
   kmb_ff.spef            same extraction.
   kmb_func.sdc,          Constraints of each mode for the top: the clocks on the block's pins  4 kB each
   kmb_shift.sdc,         with aclk related to clk, the port budgets as input and output
   kmb_capture.sdc        delays with their reference, and the mode's case analysis, without
                          driving cells and loads.
   =====================  ====================================================================  ==========

The Liberty models agree with the final database on all 36 judged slacks at
each corner. Their clock-to-output tables hold the late arrival only, so on
output hold they are up to 188.6 ps optimistic at SS, and hold at the
outputs must be checked on the netlist and the parasitics.

Each view is rebuilt by ``make views`` from a clean checkout once ``make
signoff`` has built the final database. The scan chain order (section 7.2) is
not among the views.
