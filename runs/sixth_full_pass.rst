.. ----------------------------------------------------------------------------
.. sixth_full_pass.rst: sixth complete pass of kmb, registers of T5 removed
.. ----------------------------------------------------------------------------

=================================
Sixth complete pass
=================================

1 Run
=====

The sixth pass builds the RTL of 7c693dc, in which no register holds only a
constant or copies another (design review T5), with the flow of the fifth
pass and the clock layers of section 4. It ran on eight threads in
build/flow, from synthesis on. Timing is at SS with the 5% derates and the
SDC's uncertainties.

The netlist was synthesized from the RTL one comment before 7c693dc (the
host rule's comment in kmb_comparator_array, design review T6). A second
synthesis of 7c693dc in a folder of its own gave the same cells and nets,
with other source line attributes and 74 buffer statements in another order.

2 Synthesis and placement
=========================

Flat synthesis gives 107,261 cells (21,163 um2), 900 fewer than the fifth
pass. The cells and macros fill 56.1% of the fixed core at the floorplan.

.. table:: Placement (core_clk at SS, placement estimate)

   ======================================  ========  ========  ==========
   Run                                     WNS (ps)  TNS (ns)  Area (um2)
   ======================================  ========  ========  ==========
   fifth pass                              -17.5     -2.23     23,214
   sixth pass                              -15.2     -1.19     22,956
   ======================================  ========  ========  ==========

The worst placed path now runs from a push-buffer flag of lane (0, +1) into
the source index bits of its match queue's entries. The placed target of at
least 0 ps is still not met.

The rtl check of signoff, run on the stitched placement (3_scan.odb) with a
copy of the sign-off configuration that names that database, passes all six
items in 128 s. Its only notes are that scan_en is held at 0 and the scan
outputs are not compared. On the fifth pass's final database the same check
had failed with 19 registers of the RTL without a partner.

3 Clock tree
============

The tree stage is unchanged. The gate balance added 86 buffers ahead of the
clock gates and the leaf balance 1,494 leaf delay buffers, and the repair
after the tree took setup from -103.7 ps to -29.3 ps (the fifth pass: -92.2
ps to -49.5 ps). The hold repair inserted 6,485 buffers, most of them on
scan-in paths::

    4_cts_tree core_clk  setup wns   -103.7 tns  -189823.4  hold wns    -30.7 tns   -20712.3
    4_cts_func core_clk  setup wns    -29.3 tns   -28947.7  hold wns      8.9 tns        0.0

The stage holds 121,592 cells (SLVT 14.0%) in 23,937 um2.

4 Clock layers and global route
===============================

The global router applies the clock layer range only to clock nets that
drive no register, so the tree's trunks ran on M4 to M7 and the nets into
registers on the signal layers. The SRAMs block M1 to M4, and the trunks
went round them: on the fifth pass's global routes a trunk into the clock
gates ran 226 um for a 96 um pin box (11.9 ps of wire placed, 53.7 ps
routed), and the latest 5% of the flops sat behind it. A level-6 net that
crosses an SRAM ran 223 um for an 82 um pin box.

Global routes of the sixth pass's tree without repair, in a folder of their
own on four threads, compare the two layer ranges (core_clk at SS):

.. table:: Clock layers on the sixth pass's tree (global routes, no repair)

   ============  ========  ========  ========  ========  =========  =========
   Clock layers  p0 (ps)   p50 (ps)  p99 (ps)  p100      Setup WNS  Setup TNS
                                               (ps)      (ps)       (ns)
   ============  ========  ========  ========  ========  =========  =========
   M4 to M7      408.6     433.1     476.8     486.8     -247.0     -328.8
   M6 to M7      403.6     420.0     456.6     459.2     -338.9     -302.0
   ============  ========  ========  ========  ========  =========  =========

The flops' clock arrivals spread over 55.6 ps with M6 and M7, against
78.2 ps. The worst slack before repair is lower, but the stage's design
repair takes it to -240.4 ps, so it comes from a slew that repair removes.
The stage now routes the trunks on M6 and M7 (8db654d), and so does the ECO
round.

5 Global route
==============

The stage ended without overflow (1,130,999 um of wire, 52% of M2 and 38% of
M6 used). Design repair inserted 284 buffers, the setup repair of the worst
20% of the endpoints resized 3,576 cells (3,166 by threshold flavor) and
inserted 153 buffers, and the hold repair 305 buffers::

    5_1_grt_before_repair core_clk  setup wns   -338.9 tns  -301985.2  hold wns    -18.3 tns     -317.6
    5_1_grt_repair_design core_clk  setup wns   -240.4 tns  -279469.9  hold wns    -18.3 tns     -322.4
    5_1_grt core_clk  setup wns    -67.3 tns   -99316.7  hold wns      9.4 tns        0.0

.. table:: Global route of the fifth and sixth passes (core_clk at SS)

   ===========  =========  =========  =========  ===========================
   Pass         Setup WNS  Setup TNS  Hold WNS   Clock arrivals, p0 to p100
                (ps)       (ns)       (ps)       (ps)
   ===========  =========  =========  =========  ===========================
   fifth        -149.1     -161.40    -26.0      402 to 534
   sixth        -67.3      -99.32     +9.4       403.6 to 459.7
   ===========  =========  =========  =========  ===========================

6 Detailed route
================

Detailed routing of the global-route database took 42 minutes on eight
threads (peak 20.7 GB) and ended with no router violation after five
iterations (47,468 violations after the first). The routed database reads
setup -85.6 ps (TNS -98.1 ns) and hold +0.1 ps, against -141.1 ps
(TNS -143.0 ns) and -5.9 ps in the fifth pass::

    5_route router violations: 0
    5_route core_clk  setup wns    -85.6 tns   -98068.6  hold wns      0.1 tns        0.0

The worst path runs from u_pointers.window_last_column[26] through 24
stages into the head_above register of pointer (+1, 0). Its launch clock
arrives at 424 ps, about the tree's median, so the miss is logic and wire
(three BUFx12f in a row on one net carry 121 ps) rather than skew.

7 ECO round
===========

One ECO round (flow/eco.tcl, unchanged apart from the clock layers) swapped
7,053 cells' threshold flavor (SLVT 18.3% of 122,441 cells), split one slew
net with four buffers, added 9 cells and resized 116 in repair_timing (which
ended at -13.3 ps by its own estimate), and inserted 11 hold buffers. It
rerouted 561 nets in one run of the detailed router, with no violation. Its
own extraction reads::

    eco_after core_clk  setup wns    -69.9 tns   -12645.9  hold wns      4.9 tns        0.0

.. table:: Routed database before and after the ECO round (core_clk at SS)

   ===============  =========  =========  ========  ==========
   Database         Setup WNS  Setup TNS  Hold WNS  Area (um2)
                    (ps)       (ns)       (ps)
   ===============  =========  =========  ========  ==========
   fifth, routed    -141.1     -142.95    -5.9      24,444
   fifth, ECO       -109.7     -20.55     +2.5      24,460
   sixth, routed    -85.6      -98.07     +0.1      24,048
   sixth, ECO       -69.9      -12.65     +4.9      24,055
   ===============  =========  =========  ========  ==========

The ECO round's repair estimate (-13.3 ps) again lies far above the
extracted result, as in the fifth pass (-60.7 ps against -109.7 ps).

8 Sign-off
==========

``make signoff`` ran on the ECO round's database (flow and RTL of 8db654d),
then the project's own scripts. Every check of the sign-off run passed on
its own items except setup, and three of them were still marked failed
because the pending list named rows for items that now pass::

    FAIL  rtl          6 of 7 items passed, 1278 s
            fail pending/*: nothing fails under the pending row kmb:rtl: remove the row
    FAIL  electrical   19 of 20 items passed, 1263 s
    FAIL  clocks       24 of 25 items passed, 2062 s
    SIGNOFF FAIL kmb (not signed off): 23 passed; failed: rtl, clocks, electrical; open: slack, goals; ...

The rtl check pairs every register of the RTL with the final netlist (its
points list holds only the lockup latch, which the RTL lacks), no pin breaks
a slew limit, and no clock pin has more than 60 ps of slew at TT. The three
rows were removed from the pending list and the sign-off run was repeated
on the same database (section 9).

.. table:: Sign-off figures of the fifth and sixth passes

   ==========================  ==========================  ==========================
   Figure                      Fifth pass (5df88f1)        Sixth pass (8db654d)
   ==========================  ==========================  ==========================
   Setup at SS, func           -109.7 ps, 697 endpoints,   -69.9 ps, 773 endpoints,
                               -20.56 ns                   -12.65 ns
   Hold                        met                         met
   rtl check                   2,976 registers not proved  pass
   Clock-pin slew at TT        80.0 ps on 23 pins          within 60 ps
   Slew                        one pin, 377.5 ps           pass
   Power                       89.7 mW                     88.9 mW
   Wire length                                             913,660 um
   ==========================  ==========================  ==========================

The worst path runs from u_pointers.window_last_column[26] into
head_equal[2] of pointer (-1, 0), the same cone as the flow's worst.

The project's own scripts on the same database:

* scan shift simulation: pass, eight chains of 1,373 to 1,374 flops
  (10,988), one lockup latch
* clock report: fail, core_clk skew 63.4 ps at SS (insertion 358.7 to
  422.1 ps) and 46.7 ps at FF against 30 ps; axi_clk 4.3 ps, the two means
  6.7 ps apart, core port registers within 15.8 ps; the fifth pass read
  145.6 ps
* cell statistics: pass, 122,465 standard cells, SLVT 18.3%
* floorplan check, four-state reset simulation (65 samples) and the
  withdrawn-macro check: pass

9 Sign-off with the pending list brought up to date
===================================================

``signoff run signoff/kmb.toml --record`` on the same database, with the
rows of rtl, electrical and clocks removed from the pending list and the
rows of slack and clock skew given the sixth pass's figures::

    PASS  rtl          6 of 6 items passed, 490 s
    PASS  electrical   19 of 19 items passed, 1620 s
    OPEN  slack        52 of 54 items passed, 1623 s
    PASS  clocks       24 of 24 items passed, 2325 s
    OPEN  goals        4 of 6 items passed, 0 s
    SIGNOFF OPEN kmb (not signed off): 26 passed; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup misses by 69.9 ps at SS in func and capture and passes at TT
(+150.5 ps) and FF (+240.9 ps). Hold passes in every mode and corner
(+4.9 ps at FF). Coverage reaches 100% of the lines and 415 of 416 branches,
and the mutants 29 of 30 and 20 of 20. Power is 88.9 mW at TT.

10 Not done
===========

* Placed WNS of at least 0 ps before routing (-15.2 ps).
* Setup closure: one ECO round only, -69.9 ps left on 773 endpoints. The
  ECO round's repair estimate (-13.3 ps) and the extraction disagree by
  56 ps, and the cause was not read.
* Skew: 63.4 ps against 30 ps. The nets into registers still take the
  signal layers (mostly M2 and M3), and 62 tree nets span an SRAM. The tree
  is balanced on placement estimates, and a clock wire fitted to the fifth
  pass's global routes (0.030 kohm/um, 0.18 fF/um) was measured but not
  tried in the tree stage.
* The fixed-value registers of design review T7 and carry_valid of lane
  (0, 0) stay in the RTL.
