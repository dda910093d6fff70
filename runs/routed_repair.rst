.. ----------------------------------------------------------------------------
.. routed_repair.rst: repair of the routed sixth pass
.. ----------------------------------------------------------------------------

================================
Repair of the routed sixth pass
================================

1 Runs
======

The sixth pass's ECO round judged its own repair at -13.3 ps, and its
extraction after the reroute read -69.9 ps (run record "Sixth complete
pass", section 7). The runs below look for the cause, try a stronger setup
repair on the global routes, and change the ECO stage. They start from the
sixth pass's databases (RTL of 7c693dc), each in a build folder of its own,
on eight threads. Timing is core_clk at SS with the 5% derates and the SDC's
uncertainties.

2 Parasitic estimates against the extraction
============================================

OpenROAD sessions on the sixth pass's final database (two corners, the
flow's constraints) read the same netlist with each source of parasitics:

.. table:: One netlist, four sources of parasitics (sixth pass, final database)

   ===========================================  =========  =========
   Parasitics                                   Setup WNS  Setup TNS
                                                (ps)       (ns)
   ===========================================  =========  =========
   extraction (its own SPEF)                    -69.9      -12.65
   placement estimate, kit's wire RC            -32.5      -0.14
   placement estimate, wire C x 1.2             -92.8      -3.56
   placement estimate, wire R x 1.5, C x 1.2    -180.4     -56.45
   ===========================================  =========  =========

On the 773 endpoints that fail with the extraction, the endpoint slacks of
the estimate correlate with the extracted ones at 0.39 with the kit's values
and at 0.46 to 0.54 with eight scaled settings (R x 1 to 2.5, C x 1 to 1.6).
No single wire RC reproduces the extraction: a scale that brings the mean of
those endpoints to the extracted mean (-16.4 ps) puts the worst estimate
100 ps below the extracted worst. The placement estimate that the
placement and tree stages repair against therefore misses both the size
and the order of the failures, which is why the placed figure (-15.2 ps)
predicts the routed one (-85.6 ps) so poorly. Global routes come closer
(-67.3 ps at the stage's end, -85.6 ps routed).

The wire delays on the 400 worst failing paths of the same database were
read from the extraction (input pin arrival less driver pin arrival). The
largest are on two-pin nets of 100 to 160 um that run partly on M2 to M4:
59.2 ps on net22869 (158 um: 75 um on M3 and M4, 45 um on M5), 55.1 ps on
net26185 and 53.8 ps on net26930. 21 nets carry more than 15 ps.

3 Global-route trials
=====================

The global-route stage repairs the worst 20% of the failing endpoints and
aims at zero. A run of the stage on the sixth pass's tree repaired every
endpoint (6,654) with a 20 ps margin. It ended its repair at -68.5 ps by
its own estimate (the sixth pass: -51.5 ps) and at -84.8 ps (TNS -105.4 ns)
once the changed nets were routed again (the sixth pass: -67.3 ps, TNS
-99.3 ns). It was stopped before detailed routing, and the stage keeps its
setting (GRT_SETUP_MARGIN at 0).

A second run kept the stage as it is and, after its last repair, routed
every net once more from scratch with ``global_route -resistance_aware``,
to take the long nets of section 2 to the upper layers without an
incremental route after it (which stopped three runs of the fifth pass with
GRT-0183). The route ran through, but the stage then read::

    5_1_grt_stock_routes core_clk  setup wns    -67.3 tns   -99316.7  hold wns      9.4
    5_1_grt              core_clk  setup wns   -156.2 tns  -104609.5  hold wns     -9.0

The new routes move the clock nets as well, against which the tree and the
repairs had been balanced. The run was stopped; the switch
(GRT_RESISTANCE_AWARE) stays off.

4 ECO rounds
============

OpenROAD's resizer drops a net's extracted parasitics when it resizes,
buffers or clones on it, and then estimates the net from its own source.
The ECO stage set none, so the resizer used wire load models, that is no
wire at all (EST-0027 in the sixth pass's log), and took its changes to be
worth 56 ps. A threshold-flavor swap keeps the net's extraction (the same
-69.9 ps after a swap and a swap back). The stage now sets the placement
estimate as the resizer's source once the incremental global route has
started, and reads the extraction again over it (ECO_REPAIR_ESTIMATE). Set
before the incremental global route, the estimate stopped the first
insert_buffer with EST-0104 (inconsistent parasitics state).

.. table:: One ECO round on the sixth pass's routed database (-85.6 ps, TNS -98.07 ns)

   ==================================  ========  =========  =========  =========  ========
   Round                               Estimate  Setup WNS  Setup WNS  Setup TNS  Hold WNS
                                       source    own (ps)   (ps)       (ns)       (ps)
   ==================================  ========  =========  =========  =========  ========
   sixth pass, every move              none      -13.3      -69.9      -12.65     +4.9
   every move                          placement -12.7      -81.7      -11.20     +5.5
   sizing and pin swaps only           placement -15.1      -66.8      -9.58      +5.5
   ==================================  ========  =========  =========  =========  ========

All three rounds swapped the same 7,053 cells' flavor first (-85.6 ps to
-71.9 ps by the extraction), so the resizer's part is the rest. With every
move and the estimate, the resizer inserted 58 buffers, one of them a
BUFx2 of 27 ps on the worst path, and the routed result fell below the
sixth pass's. With sizing and pin swaps only (ECO_REPAIR_BUFFERING at 0) it
resized 118 cells and gained 3.1 ps of worst slack and 3.1 ns of total over
the sixth pass's round. The own estimate still lies about 50 ps above the
extraction, since the placement estimate of a resized cell's nets is the
optimistic one of section 2.

A second round, on the database of the round with sizing only and with the
same settings, swapped 176 more cells' flavor (SLVT stays at 18.3% against
the round's limit of 24%; which of the round's conditions held the rest
back was not read), resized
24 cells and rerouted 241 nets. It ended at -76.0 ps (TNS -14.32 ns): the
reroute of the changed nets lost more than the changes gained. The stage
keeps one round.

A second round on the sixth pass's final database with every move stopped
in repair_timing at its first move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_pointers.window_last_column\[9\]$_DFFE_PP_/QN' and net '_003010_' at
    grid (163875, 89775): found route to 1 pins, expected 2

The buffering move builds its tree from the net's global route, which the
first round's reroute left out of step with the net. With sizing only, the
move is not made.

5 Repeaters on long wires
=========================

The wire delays of section 2 call for repeaters. The ECO stage now reads
the extraction's wire delay of every net on the worst paths of 1,000
failing endpoints from a path report with input pins, and gives each load
that takes at least 20 ps of wire, at least 40 um from its driver, a
BUFx6f (SLVT) halfway between the two, which then drives that load alone
(ECO_REPEATER_PS, ECO_REPEATER_UM). A wire's delay grows with the square of
its length, so each half takes about a quarter of it. The round found 29
such loads, from 21.3 ps over 63.7 um to 59.4 ps over 89.1 um, among them
the 52.9 ps wire into _133776_ on the sixth pass's worst path; it then
resized 123 cells (sizing and pin swaps only), inserted 9 hold buffers and
rerouted 587 nets with no violation::

    eco_after core_clk  setup wns    -45.4 tns    -1502.1  hold wns      5.5 tns        0.0

.. table:: One ECO round on the sixth pass's routed database, with and without repeaters

   ==================================  =========  =========  ========  ==========
   Round                               Setup WNS  Setup TNS  Hold WNS  Area (um2)
                                       (ps)       (ns)       (ps)
   ==================================  =========  =========  ========  ==========
   sixth pass                          -69.9      -12.65     +4.9      24,055
   sizing and pin swaps                -66.8      -9.58      +5.5      24,053
   repeaters, sizing and pin swaps     -45.4      -1.50      +5.5      24,058
   ==================================  =========  =========  ========  ==========

A round with a 15 ps threshold on the worst paths of 2,000 endpoints placed
40 repeaters and ended at -72.4 ps (TNS -1.59 ns); which repeater or move
made its worst path worse was not read. This round, at 20 ps, is the
stage's default and gives the final database that sign-off
reads (section 8).

The worst path keeps the same ends (window_last_column[26] into head_equal[2]
of pointer (-1, 0)), now through the lanes' compare chain of MAJx2 gates,
and still holds cells of 68 to 72 ps behind wires of 15 to 30 ps.

6 The worst paths
=================

The worst paths of every database above form one loop: the window copy of
the last column (u_pointers.window_last_column) feeds each lane's column
compares, the lanes' done flags form the window advance, and the advance
drives the pointers' pops and the selects of their registered row
relation (head_equal, head_above), the window load and the window copies'
enables. Endpoints on both sides of the window registers fail, so useful
skew cannot help, and the loop holds about 24 stages with several of the
long nets of section 2. Its cells are SLVT already, and the repeaters of
section 5 took its longest wires. What remains needs a shorter loop in the
RTL (for example the source columns' relation to the
next window registered in the pointers, as the row relation already is) or
a floorplan that keeps the pointers, lanes and window copies together.

7 Clock tree
============

The routed core_clk arrivals of the sixth pass (late, at SS) run from 386.3
to 451.4 ps. The latest 11% (1,243 flops above 425 ps) lie in one region
(x 120 to 200 um, y 80 to 135 um) behind clkbuf_3_6_0_clk_regs. Its net to
clkbuf_4_13_0_clk_regs runs 75 um for a 30 um span, 40 um of it on M4 and
M5 (15.5 ps of wire), and level-6 nets such as clknet_6_26__leaf_clk_regs
run wholly on M4 and M5 (61 um), although the trunks are meant for M6 and
M7. The tree is balanced on the M5 estimate of section 2's kind. The worst
setup path's capture register lies in that late region, so pulling the
region earlier would cost setup there. No clock change was run.

8 Sign-off
==========

``make signoff`` on the final database of section 5 (flow of b541e34, RTL of
7c693dc) gave SIGNOFF OPEN with 26 checks passed; open are slack and goals::

    OPEN  slack        52 of 54 items passed, 859 s
            fail setup/func/SS: -0.04538 ns (at least 0), u_pointers.window_last_column[26]$_DFFE_PP_/QN to
            u_pointers.g_block[0].g_row[1].u_pointer.head_equal[2]$_DFF_P_/D; 178 of 22949 endpoints miss, by 1.502 ns in all
            fail setup/capture/SS: -0.04538 ns (at least 0), ... 172 of 22947 endpoints miss, by 1.408 ns in all
    SIGNOFF OPEN kmb (not signed off): 26 passed; open: slack, goals

The worst path of the final database at SS in func, from the sign-off
run's setup report (clock tree stages left out; delay and arrival in ns)::

    u_pointers.window_last_column[26]$_DFFE_PP_/CLK (SDFHx1_SL)   0.0007  0.4278
    u_pointers.window_last_column[26]$_DFFE_PP_/QN                 0.0562  0.4841
    place34923/Y (BUFx6f_SL)                                       0.0266  0.5106
    _133619_/Y (INVx5_SL)                                          0.0168  0.5275
    place32814/Y (BUFx12f_SL)                                      0.0196  0.5471
    rebuffer46292/Y (BUFx3_L)                                      0.0351  0.5822
    _134636_ .. _134654_ (NAND2, OA31, MAJ, AO221, AOI22, MAJ,
      OA211, OR4, AND4; the lane's column compare)                  0.2290  0.8112
    _134655_/Y (OA211x2_SL, 18.1 fF)                               0.0685  0.8797
    _134656_/Y (AO221x2_SL)                                        0.0706  0.9503
    rebuffer37086, _134657_, _134658_, _134662_ (done, advance)    0.1326  1.0829
    place23988/Y (BUFx10_SL), place23985/Y (BUFx16f_SL)            0.0743  1.1572
    eco_repeater46935/Y (BUFx6f_SL)                                0.0393  1.1965
    _135422_/Y (AND2x2_SL)                                         0.0234  1.2198
    _135423_/Y (AO21x2_SL, 20.8 fF)                                0.0476  1.2674
    _135424_/Y (AO21x1_SL)                                         0.0717  1.3391
    u_pointers.g_block[0].g_row[1].u_pointer.head_equal[2]/D       0.0001  1.3392
    required (capture clock 1.3147, uncertainty, CRPR, setup)              1.2938
    slack                                                                 -0.0454

Two single-load nets of 18 and 21 fF (_134655_ and _135423_) slow their
drivers and the next cells by about 70 ps each. The net of _135423_ takes
28 ps of wire on the routed database and still got no repeater; the only
condition left that excludes it is the 40 um from driver to load, so its
wire, about 20 fF, runs far longer than its pins lie apart (inferred from
the round's selection, not measured). A trial round that also took every
single load behind 15 fF or more chose the same 29 loads, for the same
reason, and was stopped; its rule was not kept.

Setup passes at TT (+145.7 ps) and FF (+232.1 ps), shift passes, and hold
passes in every mode and corner (worst +5.5 ps at FF). Power is 88.96 mW
on the workload at TT. The goals left open are the alternating (0.6848) and
clustered (0.6729) rates, unchanged with the RTL. The own checks: scan shift
through all eight chains passes (11,084 samples, no mismatch), cell
statistics pass (122,483 standard cells, SLVT 18.3%), the floorplan check,
the four-state reset simulation (65 samples) and the withdrawn-macro check
pass; the clock report fails on core_clk skew, 59.2 ps at SS (insertion
366.0 to 425.2 ps) and 43.7 ps at FF, against 30 ps, with axi_clk at 4.3 ps,
the tree means 2.2 ps apart and the port registers within 14.7 ps.

9 Wider repeater rules and a clock what-if
==========================================

Two ECO rounds on the sixth pass's routed database, each in a folder of its
own, widened the repeater rule of section 5 towards the detoured nets of
section 8:

- Loads at least 10 um from their driver (instead of 40 um), and also every
  load behind a driver whose cell delay is at least 45 ps into at least
  12 fF (six threads). The round placed 137 repeaters and ended at -49.3 ps
  (TNS -3.78 ns, hold +5.5 ps, 24,073 um2). Its worst path runs through the
  window advance's buffer tree, whose buffers place23979 (BUFx6f) and
  place23978 took 71.6 and 70.0 ps, against 33 and 41 ps on the final
  database: the rule had put 16 repeaters on the loads of place23979 and 26
  on those of place23076, counted from the round's wire report. A repeater
  for each load of a buffer tree's net loads that tree with the repeaters'
  inputs.
- Loads at least 10 um from their driver alone (eight threads): 94
  repeaters. The round was killed for memory during its detailed route,
  since the two rounds ran side by side at about 24 GB each; it has no
  figure.

Neither rule is kept; the stage keeps the rule of section 5. A rule for
single-load nets only was not run.

An STA session on the final database and its extraction then asked what
the late region of section 7 costs. Its cell delay was set to zero on one
leaf delay buffer (clock_leaf_delay) ahead of each of the 92 leaves whose
flops' mean arrival lies above 432 ps (late, at SS with the derates), which
stands for taking those buffers out:

.. table:: What-if on the final database: one leaf delay buffer fewer on the late leaves

   ==============================  =========  =========  ========  =============
   Clock                           Setup WNS  Setup TNS  Hold WNS  Flop arrivals
                                   (ps)       (ns)       (ps)      (ps)
   ==============================  =========  =========  ========  =============
   as built                        -45.4      -1.50      +5.5      393.9 to 454.7
   92 delay buffers at zero        -50.0      -1.24      -0.1      393.9 to 434.4
   ==============================  =========  =========  ========  =============

The spread falls from 60.9 to 40.5 ps, but the worst slack falls by 4.6 ps
and hold at FF reaches -0.1 ps, since the late leaves hold both ends of
failing paths (the flops of clknet_leaf_274 start paths at -29.2 ps and end
paths at -4.9 ps). A further what-if that slowed the 51 earliest leaves'
drivers (derate 1.95 late, 1.8 early) raised the earliest arrival to 401.8
ps but also the latest to 442.2 ps, and took hold to -11.7 ps. No clock
change was made to the database.

10 Not done
===========

The second-round and resistance-aware runs were stopped or kept out as
described; nothing of them is in the final database. The ECO round of
section 5 was built in a folder of its own and its database copied into
build/flow for sign-off. The stage run again by make in another folder
from the same routed database, with the committed defaults (flow of
b541e34), gave the same figures (-45.4 ps, TNS -1.502 ns) and a netlist and
DEF identical byte for byte. No RTL change was
made. The resizer's own estimate still lies about 50 ps above the
extraction, and no better source for it was found. The skew target was not
worked on beyond the reading of section 6.
