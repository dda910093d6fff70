.. ----------------------------------------------------------------------------
.. eco_repair_round.rst: placement trials and the resizer's ECO round
.. ----------------------------------------------------------------------------

=====================================
Placement trials and the ECO round
=====================================

1 Starting point
================

The third complete pass (run record "Third complete pass") ended at -69.1 ps of core_clk setup
at SS, -4.4 ps of hold at FF on seven endpoints and 38 pins over the slew
limit, with an ECO round that only swapped threshold flavors. The runs below
looked for the cause at placement and in synthesis, then rebuilt the ECO
round. Each ran on the third pass's databases (RTL of 265a3e4, netlist of
fb2295d) in a build folder of its own, unless said otherwise.

2 Placement trials
==================

The third pass's global placer ran its routability mode for 846 iterations
without reaching its target (weighted congestion 1.04), while global routing
of the same design later used 29.7% of the tracks with no overflow. Three
trials from the third pass's floorplan, on four threads each, changed only
the global placer's arguments; repair and detailed placement were as in the
flow.

.. table:: Placement trials at SS (core_clk, placement estimate)

   ====================================  ===========  ==========  ==========  ========  ========  =========
   global_placement arguments            HPWL after   Global WNS  Global TNS  Placed    Placed    Placed
                                         legalizing   (ps)        (ns)        WNS (ps)  TNS (ns)  area (um2)
                                         (um)
   ====================================  ===========  ==========  ==========  ========  ========  =========
   -density 0.62, routability, timing    684,697      -187.7      -392.8      -49.6     -38.9     22,296
   (the flow, third pass)
   -density 0.62, timing only            692,266      -212.9      -374.9      -59.1     -65.8     22,303
   -density 0.72, timing only            665,395      -173.2      -254.9      -70.8     -49.8     22,196
   -density 0.80, timing only            642,226      -156.6      -232.7      -79.0     -135.1    22,069
   ====================================  ===========  ==========  ==========  ========  ========  =========

A denser placement gave shorter wire and better timing before repair, but
worse timing after it; why repair did worse on it was not measured. A fourth
trial with ``-timing_driven_net_weight_max 5 -timing_driven_nets_percentage
20`` gave the very same placement as the second row and was stopped. The
flow's placement settings stay.

3 ABC target
============

Synthesis with ABC given 600 ps in place of 700 ps (ABC_CLOCK_PERIOD_IN_PS on
make's command line, the ABC command showed ``-D 600``) gave the same netlist
to the cell: 97,376 cells and 20,291.7 um2, and the same placement. With the
registers mapped before synthesis, the target no longer changes the mapping
in this range. The trial was stopped at placement.

4 The ECO round
===============

The round (flow/eco.tcl) was changed in four steps, each tried on the third
pass's routed database.

.. table:: ECO round changes

   ==============================  =============================================================
   Change                          Reason and outcome
   ==============================  =============================================================
   cell edits on, full reroute     the incremental reroute stopped twice on pins without access
                                   (DRT-1231, run record "Third complete pass", section 5); every signal wire is now
                                   stripped and the nets are routed again on their guides,
                                   which routed to 0 violations in 35 minutes
   hold guard on flavor swaps      the swaps took hold at FF from -2.6 ps to -4.4 ps; a cell
                                   whose output has less than 10 ps of hold slack keeps its
                                   flavor. The slack is read for every cell output once, at
                                   the start: read inside the swap loop (``get_property
                                   slack_min`` after ``global_route -start_incremental``),
                                   it crashed OpenROAD with signal 11 twice
   resizer setup repair            ``repair_timing -setup`` without flavor swaps or buffer
                                   removal, after the round's own swaps; the sizing by trial
                                   (25 cells kept of about 435 tried, -69.1 ps to -65.5 ps in
                                   two passes of 220 s) is off
   gap fill within its row         the first full run placed 2,060 gap fill cells, of which
                                   1,185 overlapped and 1,096 lay outside a row, because a
                                   row split by a macro stands as several rows at one height
                                   and each filled across the others; the placement check
                                   failed after routing and the database was lost. Each row
                                   now fills within its own extent, and the placement is
                                   checked before the reroute
   ==============================  =============================================================

The round's own figures before the reroute, on the routed database's
extraction::

    eco_before core_clk  setup wns    -74.0 tns  -103512.4  hold wns     -2.6 tns       -2.6
    eco hold slacks read: 114486 cell outputs
    eco flavor swaps: 8190, SLVT 17.5% of 113718 cells
    eco slew nets: 2, buffers: 10
        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -69.088 |   -23973.7 |   -10391.4 |    674 |
     final |       0 |     138 |        0 |      7 |   210 |    +0.0% |  -17.859 |   -22452.1 |     -124.3 |     22 |
    eco repair_timing: 7 new cells, 109 resized, worst -17.9 ps, total -124.3 ps
    eco hold buffers: 7, endpoints left: 0

5 First round, routed
=====================

With the gap fill fixed, the round ran by ``make gds`` at commit 55a1fa1
(the fill fix landed after it as 43954f1, with the figures of this run). The
reroute of every signal net took 35 minutes on eight threads and ended with
no violation. The round's own extracted timing::

    [INFO DRT-0199]   Number of violations = 0.
    eco_after core_clk  setup wns    -59.8 tns   -12142.7  hold wns      4.0 tns        0.0
    eco_after axi_clk   setup wns    223.4 tns        0.0  hold wns      9.8 tns        0.0
    Design area 23355 um^2 59% utilization.
    eco router violations: 0

The resizer's estimate of -17.9 ps did not survive the reroute: with every
wire routed anew, setup came to -59.8 ps, 9.3 ps better than the swaps-only
round of the third pass, and its total to -12.1 ns, 1.7 ns worse. The two
slew nets of the third pass were split, but three other high-fanout nets of
the placement repair came out over the limit after the reroute (BUFx24
driving 110 and 130 loads, BUFx10 driving 73).

``make signoff`` ran ``signoff run signoff/kmb.toml --record`` on this final
database, with every check in func, shift and capture::

    OPEN  electrical   13 of 19 items passed, 1007 s
            fail slew/func/FF: 93 pins over; worst _172344_/A1 0.3527 ns (at most 0.32)
            fail slew/func/TT: 15 pins over; worst _172344_/A1 0.3266 ns (at most 0.32)
    OPEN  slack        49 of 54 items passed, 1010 s
            fail setup/func/SS: -0.059779 ns (at least 0), g_bank[3].u_bank.u_pair.u_high/rd_out[45] to
                 u_pointers.g_block[0].g_row[2].u_pointer.head_above$_DFFE_PP_/D; 784 of 23333 endpoints miss, by 12.13 ns in all
            fail hold/func/FF: -0.003519 ns (at least 0), vox_data[24] to u_writer.fifo_key[132]$_DFFE_PP_/D;
                 7 of 23329 endpoints miss, by 0.01471 ns in all
            fail setup/capture/SS: -0.044138 ns (at least 0), ...; 782 of 23331 endpoints miss, by 12.02 ns in all
    PASS  drc          3 of 3 items passed, 1732 s
    PASS  routing      6 of 6 items passed, 1805 s
    PASS  power        4 of 4 items passed, 2021 s
    PASS  ir           2 of 2 items passed, 2136 s
    OPEN  goals        1 of 4 items passed, 0 s
    SIGNOFF OPEN kmb (not signed off): 25 passed; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same slew items fail in shift and capture, and the hold item in every
mode. The round's own worst hold was +4.0 ps, while sign-off read -3.5 ps
on seven voxel-data paths. Sign-off counts the input budgets from a register
at the mean clock arrival of one corner (at FF
``u_pointers.g_block[2].g_row[1].u_pointer.entry_record[116]``, 216 ps),
and the writer's ``fifo_key`` registers are clocked 35 ps after it. The
round reads the same SDC with both corners loaded in one session; which
reference register it took there was not traced.

The project's own checks on this final database: the scan shift simulation
passes through all eight chains, the four-state reset simulation passes (65
samples), the cell statistics give 113,742 standard cells with a 17.5% SLVT
share, the floorplan check and the withdrawn-macro check on both netlists
pass, and the clock report fails core_clk skew (62.2 ps at SS, 47.7 ps at
FF, against 30 ps) and passes the rest (AXI skew 2.5 ps, the tree means
14.3 ps apart at SS, port registers within 15.2 ps).

6 Trial second round
====================

Since the first round's reroute moves every wire, a second round was tried
on its database and extraction, in a build folder of its own with the same
script: flavor swaps, the slew split and hold buffers (margin 5 ps, and
12 ps on paths from input ports), with an incremental reroute of their nets.
The same hold margin on every path took 644 buffers and was stopped; with
the port margin alone::

    eco flavor swaps: 506, SLVT 17.7% of 113742 cells
    eco slew nets: 3, buffers: 20
    eco hold buffers: 12, endpoints left: 6
      u_writer.fifo_key[158]$_DFFE_PP_/D: no buffer (setup)
    eco nets rerouted: 47
    [ERROR DRT-1231] Pin u_queue_0.g_bank\[3\].g_row\[0\].entry\[14\]$_DFF_P_/SE does not have access point
    eco nets without pin access stripped: 1
    [INFO DRT-0199]   Number of violations = 1593.
    eco_after core_clk  setup wns    -58.5 tns   -10528.0  hold wns      5.0 tns        0.0
    eco router violations: 1593

The second attempt of the reroute stayed at 1,593 violations from its third
iteration to its 64th, and the round still wrote its database: the
router ends without an error whatever it leaves. The round now stops on any
router violation and keeps the database under another name (the count was
seen to read 1,593 from this run's report and 0 from the first round's).
The six voxel-data registers that sign-off fails on hold got no buffer
because their setup slack is under the 40 ps that the round keeps free. The
second round is not part of the flow; the first round's database is the
final one.

7 Next steps
============

The slew nets are fanout trees of the placement repair, which the flow
could bound with a fanout limit before the clock tree. The voxel-data hold
misses need a delay on the input side that leaves the writer's setup alone,
or the writer's registers clocked nearer the budgets' reference. The
resizer's setup repair should run where its estimate holds, before
routing, with margin.
