.. ----------------------------------------------------------------------------
.. second_full_pass.rst: fixes from the first verdict, second make signoff
.. ----------------------------------------------------------------------------

======================
Second complete pass
======================

1 Changes
=========

The first complete pass (first_full_pass) left these causes, each fixed
before the second pass was built from a clean build folder on eight threads,
at commit 265a3e4 up to routing and 658c669 for the ECO round:

.. table:: Fixes

   ====================  =========================================================
   Miss                  Fix
   ====================  =========================================================
   scan enable slew      stitching read the func constraints, whose case analysis
                         made scan_en a constant that ``repair_design`` skipped;
                         it now reads the flow mode and stops if the enable
                         keeps more than 64 loads
   scan port budgets     300 ps on scan_in and scan_out in func and capture
   capture reset paths   the bypassed resets are bounded by the shift period in
                         the test modes, since the tester changes a reset pin
                         only in shift (interface specification, section 8)
   gate-level bench      the bench judged map_data while map_valid was low and
                         scan_out in functional operation, both undefined in the
                         specification
   structure             lockup latches, response codes, spare map bits, address
                         low bits and reserved voxel bits listed under allow
   routed setup          the ECO round became the final stage, with flavor swaps
                         only
   ====================  =========================================================

Before the flow ran, ``signoff run --only gatesim`` on the synthesized and
scan-swapped netlists passed 22 of 22 runs with the new bench, and bench,
coverage and mutants passed again.

2 Stages
========

Stitching buffered the enable (``scan enable net net192: 2 loads after
repair``) and gave eight chains of 1,358 to 1,359 flops with one lockup latch
on chain 6. Global routing ended without overflow and detailed routing with
no marker::

    5_1_grt core_clk  setup wns    -19.4 tns    -1399.6  hold wns      8.4
    5_route router violations: 0
    5_route core_clk  setup wns    -23.3 tns     -965.1  hold wns      1.4
    eco flavor swaps: 428, SLVT 12.2% of 102782 cells
    eco: no new cells, placement and routing unchanged
    eco_after core_clk  setup wns     -6.5 tns       -8.0  hold wns      1.4

.. table:: Stage figures at SS (hold at the worse corner)

   ============  ========  ========  =========  ============
   Stage         WNS (ps)  TNS (ns)  Hold (ps)  Area (um2)
   ============  ========  ========  =========  ============
   placement     -7.8      -0.06     +24.8      21,156
   clock tree    -21.4     -1.07     +9.5       21,994
   global route  -19.4     -1.40     +8.4       22,069
   routed        -23.3     -0.97     +1.4       22,069
   ECO round     -6.5      -0.01     +1.4       22,069
   ============  ========  ========  =========  ============

The two remaining endpoints are row-pointer compare registers fed by plane
bank 3's read data. Every cell on that path is already SLVT, so the flavor
swaps are spent there.

3 Sign-off verdict
==================

The first ``signoff run signoff/kmb.toml --record`` on this pass gave
SIGNOFF FAIL with 18 checks passed. Gatesim, structure, power and IR passed and failed only on their
stale pending rows, which were then removed. The workload on the final
netlist gave 84.7 mW. The other misses:

.. table:: Failing and open checks

   ============  ==============================================================
   Check         Figure and cause
   ============  ==============================================================
   slack         func SS -6.5 ps on 2 endpoints; capture now passes
   electrical    417 pins over 320 ps at SS (worst 389 ps) on scan enable
                 branches of about 100 loads, buffered to the placement estimate
   clocks        clock-pin slew at TT 63.4 ps against 60 on 2 pins
   sdc           scan_in and scan_out: no port entry gives a budget in func and
                 capture; the limits leave those modes open
   rtl           7,399 of 10,916 registers not paired with the RTL
   goals         dense 0.571, alternating 0.634, clustered 0.653
   ============  ==============================================================

The project's own checks on the final database: the scan shift simulation
passes (10,964 scan_out samples, no mismatch), the clock report fails
core_clk skew (48.8 ps at SS, 32.3 ps at FF) and passes AXI skew (2.3 ps),
the offset between the trees (11.4 ps) and the port registers (22.6 ps),
the cell statistics give 102,782 standard cells with a 12.2% SLVT share, and
the floorplan check, the four-state reset simulation and the withdrawn-macro
check on both netlists pass.

4 Trials after the verdict
==========================

A second ECO round that also swapped the drivers of the over-limit nets to
a faster flavor changed 52 drivers and left 615 violations over both
corners, so the faster flavor does not bring those branches within the
limit. It was not kept. The stitch repair needs a slew margin instead, which
takes a new pass from stitching.

The rtl check was reproduced on the synthesized netlist. Yosys widens the
register arrays of the compactor's issue slots and the writer's bin
compares into single words, recodes the pointer and writer state machines,
and merges the FIFO pairs' address registers, so the check's pairing fails
and the failure spreads to every register that they feed. With
``memory -nowiden`` ahead of synthesis and ``-nofsm``, the same check left
1,842 registers unpaired and passed the macros. The remainder comes from
flops that only ever load a constant or hold, which synthesis folds. This
change is not in the flow yet, because it needs a new pass from synthesis.

5 Final sign-off run
====================

With the stale pending rows removed, the new rows added and the scan ports
held to the SDC's 300 ps in func and capture, ``make signoff`` ran again at
commit f601c51 on the same final database (the ECO round reran and gave the
same 428 swaps and -6.5 ps)::

    PASS  gatesim      22 of 22 items passed, 1909 s
    PASS  sdc          30 of 30 items passed, 1979 s
    PASS  power        4 of 4 items passed, 2118 s
    PASS  ir           2 of 2 items passed, 2250 s
    SIGNOFF OPEN kmb (not signed off): 23 passed; open: rtl, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every open item is a row of signoff/pending. Of the project's own checks
only the clock report fails (core_clk skew 48.8 ps at SS, 32.3 ps at FF),
so the target ends with ``make signoff: a check failed``.
