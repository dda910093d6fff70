.. ----------------------------------------------------------------------------
.. first_placement.rst: first synthesis and placement of kmb
.. ----------------------------------------------------------------------------

===============================
First synthesis and placement
===============================

1 Run
=====

The RTL of commit dde69c2 was synthesized with MATCH_QUEUE_DEPTH at 8 and
taken through scan swap, floorplan and placement by ``make ci-flow`` and
``make place``, with NUM_CORES at 8. Timing is at the SS corner with the 5%
derates and the clock uncertainties of the SDC, on placement parasitics with
ideal clocks. The slack of each sign-off mode comes from ``make mode-slack``.

2 Results
=========

The figures of the run are listed in the table below.

.. table:: Run figures

   ==================================  ===============================
   Figure                              Value
   ==================================  ===============================
   Stage reached                       detailed placement
   Synthesized cells                   87,756 (10,807 flops, 12 macros)
   Scan flops after the swap           10,803 SDFH, 4 plain synchronizer flops
   Outline (die)                       275.1 x 138.8 um
   Utilization at start, after place   54.0%, 55.6%
   Placed instances                    100,625
   Taps and endcaps, tie cells         6,224, 1,583
   SLVT share of standard cells        8.2%
   Global placement overflow           0.0997
   Design area                         20,923 um2
   Worst setup slack, core_clk         -304.1 ps
   Worst setup slack, axi_clk          +345.3 ps
   Total negative setup slack          -453.9 ns (6,526 endpoints)
   Worst hold slack, core_clk/axi_clk  +25.2 ps, +43.6 ps (ideal clocks)
   Slew and capacitance violations     0
   ==================================  ===============================

The worst slack is the same in func and capture. In shift both clocks keep
more than 6.3 ns of setup slack. The placed design passes the floorplan check
and the cell count check. In the early sign-off run it passes lock, taps,
constrained and exceptions. Its sdc check passes in all three modes once
func, shift and capture are given as modes of the configuration. Without
them, signoff/kmb.toml times func only and fails sdc because the shift and
capture limits bind nothing.

3 Flow fixes
============

Three faults of the first placement script showed on a netlist of an
earlier state of the RTL (107,759 cells). ``repair_design`` ran before any
placement parasitics were estimated and repaired nothing::

    0 |     +0.0% |       0 |       0 |             0 |    110934
    final |     +0.0% |       0 |       0 |             0 |         0

With the estimate, it buffered 532 nets. The buffer trees that ABC builds
without placement (fanout 10 chains of BUFx2) were then removed before global
placement, and global placement was made timing driven. Its repair buffers
came without supply connections, which the entry check of the next stage
reported (``place30290/VDD has no POWER net``), so the stage now connects
them and checks again. The table below gives the slack in func mode.

.. table:: Slack on the earlier netlist

   ===========================================  ============  ===========  ==========
   Placement script                             core_clk      axi_clk      TNS
   ===========================================  ============  ===========  ==========
   repair_design without parasitics             -1033.0 ps    +33.4 ps     -2683 ns
   repair_design after the estimate             -746.5 ps     +115.4 ps    -2294 ns
   synthesis buffers removed, timing driven     -305.2 ps     +421.7 ps    -684 ns
   ===========================================  ============  ===========  ==========

On the netlist of this run, one tie cell from synthesis drove 60 pins and 21
ports across the die (2.1 ns of slew at the match queue flops). Every
synthesis tie now gets one load, which removed the last 16 slew violations.

4 Open points
=============

The synthesized count is twice the plan's 44,000 cells. The flops lie mainly
in the row pointers (3,616), the match queues (2,688), the output FIFO
(1,263) and the comparator array (1,081). The outline therefore grew to
275 x 139 um from the planned 250 x 125 um at the same 54%.

The core clock misses by 304 ps. The worst paths run from
u_pointers.window_target through about 25 gates of window advance logic back
into window_target, and 3,370 of the 6,526 failing endpoints are in
u_pointers. No timing repair beyond ``repair_design`` was run.

Not checked in this run: clock tree, hold with propagated clocks, routing,
IR drop, and the scan chains, whose SE and SI pins are still tied low.
OpenSTA leaves the registers behind an open clock gate untimed in shift, so
shift slack from ``make mode-slack`` covers ungated registers only.
