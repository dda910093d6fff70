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
