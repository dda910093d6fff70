.. ----------------------------------------------------------------------------
.. first_full_pass.rst: placement repair and the first make signoff
.. ----------------------------------------------------------------------------

=====================
First complete pass
=====================

1 Placement with setup repair
=============================

The placement stage had no setup repair, so the placed figure was the raw
netlist's. A ``repair_timing -setup`` after ``repair_design`` took the same
netlist (91,996 cells, ABC at 700 ps) from -160.7 ps to -5.8 ps, mostly by
threshold flavor::

    [INFO RSZ-0051] Resized 1093 instances: 196 up, 0 up match, 0 down, 897 VT
    place: worst setup slack core_clk       -5.8 ps
    place: total negative setup slack -65.1 ps

A register on each plane bank's read data, placed beside the macros, was
tried first in the bench. It would have cut the bank select's 300 ps out of
the row compare, but it made a bank read reach the comparators in four
cycles, against the three that the specification allows, and lowered the
workload rate from 0.800 to 0.788 and the clustered rate from 0.653 to
0.609. It was dropped and not placed.

2 Scan, clock trees and routing
===============================

``make signoff`` ran from this placement at commit f3439d1 on eight threads.
Stitching gave eight chains of 1,358 to 1,359 flops with one lockup latch.
The tree left core_clk at -106.5 ps before repair and -7.3 ps after it.
Global routing had no overflow, and detailed routing ended clean::

    5_1_grt core_clk  setup wns    -19.0 tns     -754.6  hold wns     10.0
    [INFO DRT-0199]   Number of violations = 0.
    6_final core_clk  setup wns    -62.8 tns    -2301.7  hold wns      0.6

.. table:: Stage figures at SS (hold at the worse corner)

   ============  ========  ========  =========  ============
   Stage         WNS (ps)  TNS (ns)  Hold (ps)  Area (um2)
   ============  ========  ========  =========  ============
   placement     -5.8      -0.07     +24.9      21,160
   clock tree    -7.3      -0.02     +9.6       21,961
   global route  -19.0     -0.75     +10.0      22,024
   routed        -62.8     -2.30     +0.6       22,024
   ============  ========  ========  =========  ============

Routing took 33 minutes of the router's time. The worst routed path runs
from a match queue's read bank register to the compactor's held slot.

3 Sign-off verdict
==================

The signoff command gave SIGNOFF FAIL. Placement, macros, grid, routing
(signals on M1 to M7), antennas, DRC, LVS, equivalence of the flow's
netlists, crossings, corners, clocks, exceptions, coverage, mutants and the
RTL bench passed. These failed:

.. table:: Failing checks

   ==============  ===============================================================
   Check           Figure and cause
   ==============  ===============================================================
   slack           func SS -62.8 ps; capture SS -300 ps and map_valid -127 ps from rst_n through the test-mode reset bypass
   electrical      slew on 11,042 pins, every one on the unbuffered scan enable net
   sdc             scan_in and scan_out have no budgets in func and capture
   structure       the lockup latch, 13 constant outputs and 24 unread inputs are not listed under allow
   gatesim         every run fails at cycle 4 on both netlists (map_data bits 39:37 before the first beat, scan_out checked low)
   rtl             8,216 registers differ from the RTL in the final netlist, not yet diagnosed
   power, ir       not measured, since the workload on the final netlist fails
   goals           dense 0.571, alternating 0.634, clustered 0.653 against 0.8
   ==============  ===============================================================

The project's own checks gave these results: the scan shift simulation
passes through all eight chains; the clock report fails core_clk skew
(40.7 ps at SS, 36.0 ps at FF, against 30 ps) and passes AXI skew (2.6 ps)
and the offset between the trees (21.2 ps); the cell statistics give 102,795
standard cells with a 12.0% SLVT share; the floorplan check, the four-state
reset simulation and the withdrawn-macro check on both netlists pass.

4 Not run
=========

The ECO stage did not run on this database. The fixes for the scan enable
buffering, the scan port budgets and the gate-level failures have not been
made.
