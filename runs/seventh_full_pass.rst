.. ----------------------------------------------------------------------------
.. seventh_full_pass.rst: seventh complete pass of kmb, advance copies
.. ----------------------------------------------------------------------------

=================================
Seventh complete pass
=================================

1 Run
=====

The seventh pass builds the RTL with the window advance and last-column
copies of section 2 (fa4f55e and the comments and assertions that follow it)
with the flow of b541e34, unchanged. It ran on eight threads in a build
folder of its own, from synthesis on. Timing is core_clk at SS with the 5%
derates and the SDC's uncertainties.

The netlist was synthesized before three comments and two assertions were
added to the RTL (design review T10 and T11). A second synthesis of the
final RTL in another folder gave a netlist identical to the first apart from
its source-line attributes, which OpenROAD does not read.

2 RTL change
============

On the sixth pass's final database the worst paths formed one loop
(run record "Repair of the routed sixth pass", section 6). The window's last
column fanned out to the column compares of three lanes through four
buffers (98 ps after the clock-to-output), and the window advance reached
the window copies, the pointers' row relation and the next-window stage
through one buffer tree (place23988, place23985 and a repeater, 113 ps on
the worst path). The RTL now forms the advance and the window load once for
each of five load groups (the three window copies, the pointers' row
relation, and the next-window stage with the pop of pointer (0, 0)), each
from a kept copy of the window's valid flag, and gives every lane its own
copy of the last column (plan, section 3.3). Function is unchanged: the
bench gives the same output in every run (design review T8 to T11), and four
assertions check that each copy equals its original in every cycle. Each
assertion was seen to fail on a copy of the RTL with one copy broken.

The change adds 77 flops (72 last-column and 5 valid flags). Synthesis gives
108,040 cells (21,239 um2) against 107,261 (21,163 um2).

3 Placement and clock tree
==========================

.. table:: Placement and clock tree of the sixth and seventh passes (core_clk at SS)

   ======================  =========  =========  =========  ==========
   Stage                   Setup WNS  Setup TNS  Hold WNS   Area (um2)
                           (ps)       (ns)       (ps)
   ======================  =========  =========  =========  ==========
   sixth, placement        -15.2      -1.19      +25.2      22,956
   seventh, placement      -1.6       -0.002     +17.5      22,868
   sixth, clock tree       -29.3      -28.95     +8.9       23,937
   seventh, clock tree     -4.7       -0.14      +9.3       23,787
   ======================  =========  =========  =========  ==========

The placed target of at least 0 ps is missed by 1.6 ps on one endpoint, a
path from the window columns into a lane's pending count. The tree stage
added 108 gate balance and 1,480 leaf balance buffers and 5,578 hold
buffers, and holds 119,590 cells (SLVT 13.8%).

4 Global and detailed route
===========================

The global route ended without overflow (1,137,313 um of wire). Before its
repair it read -232.3 ps (TNS -193.7 ns) against -338.9 ps (-302.0 ns) in
the sixth pass, and after it -101.9 ps (TNS -34.3 ns) against -67.3 ps
(-99.3 ns). The detailed route ended with no violation::

    5_1_grt_before_repair core_clk  setup wns   -232.3 tns  -193722.0  hold wns    -43.7 tns     -368.7
    5_1_grt               core_clk  setup wns   -101.9 tns   -34261.4  hold wns      0.2 tns        0.0
    5_route               core_clk  setup wns   -117.1 tns   -49436.2  hold wns     -4.2 tns       -4.2

The worst routed path still starts at a last-column register and ends in the
row relation of pointer (+1, 0), now through two long nets: _135715_
(OA211x2, 135 ps) and place22284 (BUFx6f, 96 ps) drive far loads.

5 ECO round
===========

The ECO round of b541e34 swapped 5,107 cells' flavor (SLVT 17.3% of 120,423
cells), split five slew nets with six buffers, placed 48 repeaters, resized
59 cells and inserted 4 hold buffers. It rerouted 326 nets in one run with
no violation::

    eco_after core_clk  setup wns    -34.6 tns     -726.1  hold wns      4.9 tns        0.0

.. table:: Routed database before and after the ECO round (core_clk at SS)

   ===============  =========  =========  ========  ==========
   Database         Setup WNS  Setup TNS  Hold WNS  Area (um2)
                    (ps)       (ns)       (ps)
   ===============  =========  =========  ========  ==========
   sixth, routed    -85.6      -98.07     +0.1      24,048
   sixth, ECO       -45.4      -1.50      +5.5      24,058
   seventh, routed  -117.1     -49.44     -4.2      23,886
   seventh, ECO     -34.6      -0.73      +4.9      23,897
   ===============  =========  =========  ========  ==========

The worst path now starts at a bank macro (rd_out[44] of bank 3, 240 ps)
and runs through the bank select and two BUFx6f that drive long nets (80 ps
each) into the row relation of pointer (+1, 0).

6 First sign-off
================

``signoff run`` on that database gave SIGNOFF FAIL. Setup stayed open as
listed (-34.6 ps in func, 94 of 23,097 endpoints, TNS -0.73 ns; capture
-28.6 ps on 92), and two checks failed on items that the sixth pass had
passed::

    FAIL  electrical   10 of 19 items passed, 1287 s
            fail slew/func/SS: 1 pins over; worst _135213_/A 0.3638 ns (at most 0.32)
    FAIL  clocks       21 of 24 items passed, 2134 s
            fail slew/func/TT: 101.11 ps (at most 60), u_queue_4.g_bank[2].g_row[1].entry[3]$_DFF_P_/CLK; 21 of 11067 pins over

Every other check passed, among them rtl (every register paired), equiv,
lvs, drc, routing, gatesim, bench, coverage, mutants, power (88.8 mW) and
ir. The own checks were stopped before they ended, since the ECO stage was
about to change.

The slew pin is the only load of place28299 (BUFx12f), a placement buffer
at x = 72.6 um whose load stands at x = 204.7 um in the same row. The ECO
stage's slew repair splits the loads of a net into groups behind buffers
and had skipped every net with one load. The clock-pin slew comes from two
gated leaves of match queues 4 and 1 (bank 2, row 1), whose drivers stand
25 to 30 um east of their flops; an STA session on the database read 103.6
and 73.0 ps at SS on them, and no other leaf above 56 ps.

7 ECO fixes
===========

The ECO stage now gives a single-load slew net a buffer halfway between its
driver and its load, and moves the driver of each clock leaf whose flops
see more than 58 ps of slew at SS (ECO_CLOCK_SLEW_PS) to the middle of its
flops. A third change was tried in a folder of its own on six threads: the
repeater rule read three paths for each failing endpoint instead of one, to
reach the bank-macro paths of the worst endpoints. It placed 49 repeaters
against 48 and was killed for memory during its detailed route, beside the
sign-off run; it has no figure and is not kept.

The stage, run again by make on the routed database with both fixes, moved
the two leaf drivers, gave the single-load net its buffer (seven slew
buffers on five nets), placed the same 48 repeaters, resized 49 cells and
inserted 4 hold buffers. It rerouted 282 nets with no violation, and no pin
is left over a slew limit in its own report::

    eco_after core_clk  setup wns    -26.9 tns     -482.5  hold wns      0.8 tns        0.0

8 Sign-off
==========

``make signoff`` on that database (RTL of 6a2ea56, flow of 84d42e7) gave
SIGNOFF OPEN with 26 checks passed; open are slack and goals, both listed::

    OPEN  slack        52 of 54 items passed, 1200 s
            fail setup/func/SS: -0.026924 ns (at least 0), g_bank[3].u_bank.u_pair.u_low/rd_out[48] to
            u_pointers.g_block[0].g_row[1].u_pointer.head_above$_DFF_P_/D; 65 of 23097 endpoints miss, by 0.4825 ns in all
            fail setup/capture/SS: -0.023062 ns (at least 0), u_pointers.window_last_column[85]$_DFFE_PP_/QN to
            u_pointers.copy_index[46]$_DFFE_PP_/D; 62 of 23095 endpoints miss, by 0.4282 ns in all
    SIGNOFF OPEN kmb (not signed off): 26 passed; open: slack, goals

.. table:: Sign-off figures of the sixth and seventh passes

   ==========================  ==========================  ==========================
   Figure                      Sixth pass (b541e34)        Seventh pass (84d42e7)
   ==========================  ==========================  ==========================
   Setup at SS, func           -45.4 ps, 178 endpoints,    -26.9 ps, 65 endpoints,
                               -1.50 ns                    -0.48 ns
   Setup at SS, capture        -45.4 ps, 172 endpoints     -23.1 ps, 62 endpoints
   Setup at TT and FF          +145.7 and +232.1 ps        +150.2 and +231.3 ps
   Hold, worst                 +5.5 ps at FF               +0.8 ps at FF
   Power at TT                 88.96 mW                    88.84 mW
   IR drop, VDD and VSS        1.34% and 1.22%             1.41% and 1.49%
   Wire length                 913,851 um                  919,620 um
   ==========================  ==========================  ==========================

The worst path in func starts at a bank macro's rd_out (240 ps) and runs
through the bank select, a pair of placement buffers with 28 fF between them
(place28993, 87 ps) and the select of the row relation, where two
single-load nets of 16 and 13 fF (_198906_ and _198910_) take about 60 ps
each, into head_above of pointer (-1, 0). The worst path in capture is the
window loop of the sixth pass, now at -23.1 ps.

The project's own scripts on the same database:

* scan shift simulation: pass, eight chains of 1,382 to 1,383 flops
  (11,062), one lockup latch, 11,154 samples without a mismatch;
* clock report: fail, core_clk skew 78.8 ps at SS (insertion 338.7 to
  417.4 ps) and 62.0 ps at FF against 30 ps; axi_clk 2.6 ps, the tree means
  5.0 ps apart and the core port registers within 18.2 ps pass;
* cell statistics: pass, 120,482 standard cells, SLVT 17.3%;
* floorplan check, four-state reset simulation (65 samples) and the
  withdrawn-macro check on both netlists: pass.

9 Not done
==========

The skew grew from 59.2 to 78.8 ps at SS, and its late leaves were not
read. The long single-load nets of the worst paths, left by placement
repair and by the row relation's select, got no repeater, because the
ECO stage reads only the worst path of each endpoint on the routed
database, whose worst paths then ran through the window loop; the trial
that read three paths was killed for memory. The run from synthesis to the
ECO round took about two hours and a half on eight threads.
