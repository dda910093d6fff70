.. ----------------------------------------------------------------------------
.. third_full_pass.rst: register mapping, slew and clock fixes, third pass
.. ----------------------------------------------------------------------------

=====================
Third complete pass
=====================

1 Changes
=========

The second pass left the rtl check, the scan enable slew, one clock leaf's
slew and the last picoseconds of setup open. The fixes below went into the
third pass, which was built on eight threads from synthesis onwards in the
existing build folder, with the RTL of 265a3e4 unchanged.

.. table:: Fixes

   ======================  ========================================================
   Miss                    Fix
   ======================  ========================================================
   rtl check               registers are mapped to library flops before synthesis
                           (flow/synth_canonicalize.tcl), so that Yosys can no
                           longer widen, recode, merge or fold them
   stale synthesis         the synthesis recipe clears ORFS's own results, which
                           follow dates and kept the old netlist once
   scan enable slew        stitching repairs with a slew margin of 30% and a
                           capacitance margin of 20%, global routing with 20%
   clock-pin slew          each SRAM clock pin hangs on a twin of its nearest leaf
                           buffer instead of on the leaf itself, and the leaf
                           balance delays the twin with its leaf
   routed setup and slew   the ECO round adds a slew split from the extracted
                           timing, a sizing step that keeps only improving
                           resizes, and an incremental reroute of the changed nets
   ======================  ========================================================

2 Synthesis and the rtl check
=============================

Every trial below was synthesized, scan-swapped and judged with ``signoff run
--only rtl`` on the unstitched database (the scan tie cells renamed), in a
build folder of its own. The second pass's flow gave 7,399 failing
registers.

.. table:: Register mapping trials

   =======================================================  ==================================  ========  ==========
   Canonicalize step                                        rtl check                           Cells     Area (um2)
   =======================================================  ==================================  ========  ==========
   ``memory -nowiden``, synthesis with -nofsm               FAIL, 1,842 of 11,364 registers     91,764    19,634
   the same with keep on every register                     FAIL, 1,862 of 11,372 registers     93,284    19,795
   flops mapped with no opt before them                     PASS, 6 of 6 items                  99,082    20,451
   the same after ``opt_dff -keepdc``                       PASS, 6 of 6 items                  97,874    20,398
   the same after ``opt -keepdc`` with registers kept       PASS, 6 of 6 items (74 s)           97,376    20,292
   =======================================================  ==================================  ========  ==========

The last row is the flow's step. Yosys merged equal registers
(``row_current`` with ``next_target[1]``) and folded registers with a
constant input (``next_target[1][7]``, ``pair_same_bin[r][r]``). The rtl
check starts the RTL from free register states, so a folded register is a
real difference until its first clock, and every register that it feeds
fails with it. Keep alone stops the merging but not the folding, because
``opt_dff`` does not honor it. The cost is 405 more flops and 6% more cells.

3 Trial pass on the first mapping
=================================

A first run of the pass used the trial with ``memory -nowiden`` and -nofsm
(1,842 failing registers) and was stopped after the clock tree, once the
full register mapping passed the rtl check. Its stitch repair buffered the
enable to 35 loads at the root (193 buffers in 15 nets), and each SRAM clock
pin went onto a twin leaf buffer::

    scan enable net net192: 35 loads after repair
    g_bank\[3\].u_bank.u_pair.u_low/clk on clkbuf_leaf_377_clk_regs_sram_7 beside clkbuf_leaf_377_clk_regs
    4_cts_func core_clk  setup wns    -17.9 tns     -388.2  hold wns      9.0 tns        0.0

Placement gave -12.8 ps (TNS -0.17 ns) and the clock tree -17.9 ps (TNS
-0.39 ns), both better than the second pass at the same stages.

4 Stages of the third pass
==========================

With the registers mapped first, synthesis gave 97,376 cells and the scan
swap 11,277 scan flops. The floorplan grew to a core of 281.18 x 140.67 um
at 54.0%. Timing was far worse than in the trial from placement onwards::

    place: worst setup slack core_clk      -49.6 ps
    place: total negative setup slack -38877.6 ps
    4_cts_func core_clk  setup wns    -57.9 tns   -88400.7  hold wns      9.3 tns        0.0
    5_1_grt core_clk  setup wns    -84.1 tns  -135160.6  hold wns      8.9 tns        0.0
    5_route router violations: 0
    5_route core_clk  setup wns    -74.0 tns  -103512.4  hold wns     -2.6 tns       -2.6

The global placer points to the cause. In the trial it stopped after 525
iterations at 555,000 um of wire. On the new netlist the routability mode ran
846 iterations, could not reach its target and ended at 662,000 um (19%
more)::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.0418

The kept registers add wires as well as cells. The three window copies of
the pointer unit, which synthesis had merged into one, now drive their lanes
separately, and registers that were folded keep the logic that reads them.
The worst placed paths run from the match queues' counts into the
compactor, through 20 gates. Which of the kept registers add the most wire
was not measured.

Stitching buffered the enable to 31 loads (242 buffers in 18 nets), and the
routed database kept only two nets over the slew limit, against 27 in the
second pass.

5 ECO round
===========

The round was first tried on the second pass's routed database, in a build
folder of its own on four threads. The figures before routing are the
round's own timing on the old extraction.

.. table:: ECO trials

   =============================  ==================================================================
   Trial                          Outcome
   =============================  ==================================================================
   leaf balance, slew split,      1,253 leaf buffers (leaf means 345.3 to 395.6 ps against a
   swaps, upsizing every cell     target of 390.7 ps), 129 slew buffers on 27 nets, 1,191 swaps;
   on the failing paths           upsizing 21 cells at once took -21.0 ps to -41.7 ps and was
                                  undone; the router stopped on two scan inputs without access
                                  (DRT-1231) and was not waited for on the full reroute
   the same, sizing by trial,     stripping the nets beside every moved cell took 84,552 nets,
   neighbours' nets stripped      no fewer than a full reroute; stopped
   no leaf balance, decaps        428 swaps, 2 cells upsized, -23.3 ps to -1.5 ps; 166 nets
   placed anew                    began routing with 5,515 markers; stopped
   the same, old fill kept        5,515 markers again, so the fill was not their cause; routed to
                                  0 markers, then the placement check failed because
                                  filler_placement had filled over the restored cells; the gaps
                                  are now closed row by row (checked alone on 40 resized cells:
                                  132 gap cells, placement check passed)
   leaf balance on the third      leaf means 385.8 to 446.2 ps, 1,031 buffers; after swaps and
   pass's database                sizing -74.0 ps and -25.2 ns, against -65.5 ps and -9.1 ns
                                  without the balance; stopped before routing
   =============================  ==================================================================

On the third pass's database the round with cell edits made 8,138 swaps
(SLVT 17.5%), upsized 25 cells and added 10 slew buffers and one hold
buffer, so 81 nets were rerouted. The router began with 37,848 markers and
stopped twice on a pin without access, each on a net that the round had not
touched. Its log::

    eco sizing pass 1: 5 of 218 kept, worst -65.5 ps, total -9134.2 ps, 228 s
    [ERROR DRT-1231] Pin u_pointers.g_block\[2\].g_row\[2\].u_pointer.entry_record\[105\]$_DFFE_PP_/D does not have access point
    eco nets without pin access stripped: 1
    [ERROR DRT-1231] Pin u_queue_1.g_bank\[3\].g_row\[0\].entry\[15\]$_DFF_P_/SI does not have access point

The run was stopped there, because a full reroute would not have ended in
this session. The final database of the third pass comes from the round
with flavor swaps only (ECO_CELL_EDITS = 0), which keeps every wire.

.. table:: Stage figures of the third pass at SS (hold at the worse corner)

   ============  ========  ========  =========  ============
   Stage         WNS (ps)  TNS (ns)  Hold (ps)  Area (um2)
   ============  ========  ========  =========  ============
   placement     -49.6     -38.88    +24.9      22,296
   clock tree    -57.9     -88.40    +9.3       23,253
   global route  -84.1     -135.16   +8.9       23,347
   routed        -74.0     -103.51   -2.6       23,347
   ECO round     -69.1     -10.39    -4.4       23,347
   ============  ========  ========  =========  ============

The swaps-only round changed 8,185 cells to a faster flavor (SLVT 17.5%) and
kept every wire::

    eco flavor swaps: 8185, SLVT 17.5% of 113718 cells
    eco: no new or resized cells, placement and routing unchanged
    eco_after core_clk  setup wns    -69.1 tns   -10391.4  hold wns     -4.4 tns       -4.4

6 Sign-off verdict
==================

``make signoff`` ran at commit 545d503 on this final database, with every
check in func, shift and capture at SS and FF::

    FAIL  rtl          6 of 7 items passed, 967 s
            fail pending/*: nothing fails under the pending row kmb:rtl: remove the row
    FAIL  clocks       24 of 25 items passed, 1856 s
            fail pending/*: nothing fails under the pending row kmb:clocks: remove the row
    SIGNOFF FAIL kmb (not signed off): 23 passed; failed: rtl, clocks; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check and the clock check passed every item of their own, and
failed only because their pending rows were still listed. With the rows
removed, ``signoff run signoff/kmb.toml --record`` ran again at commit
6d8a4a7 on the same final database::

    PASS  rtl          6 of 6 items passed, 1208 s
    PASS  clocks       24 of 24 items passed, 1918 s
    SIGNOFF OPEN kmb (not signed off): 25 passed; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Open checks

   ============  ==============================================================
   Check         Figure and cause
   ============  ==============================================================
   slack         func SS -69.1 ps on 674 endpoints (-10.38 ns), capture SS
                 -44.2 ps; hold -4.4 ps at FF on 7 endpoints (one scan
                 input, voxel data inputs into the writer)
   electrical    38 pins over 320 ps at SS (worst 395 ps), on a placement
                 buffer with 48 loads and one other net
   goals         dense 0.571, alternating 0.634, clustered 0.653
   ============  ==============================================================

The project's own checks on the final database: the scan shift simulation
and the four-state reset simulation pass, the clock report fails core_clk
skew (60.6 ps at SS, 46.8 ps at FF) and passes AXI skew (2.3 ps), the offset
between the trees (15.6 ps at SS) and the port registers (14.6 ps), the
cell statistics give 113,718 standard cells with a 17.5% SLVT share, and the
floorplan check and the withdrawn-macro check on both netlists pass. The
workload on the final netlist gave 88.0 mW.

7 Next steps
============

The rtl check now holds, but the netlist that it holds for places and times
far worse. Registers that only ever hold a constant could leave the RTL,
with the rtl check as the reason for the change, and the wire that the
pointer unit's kept window copies add should be measured. The ECO round's reroute needs the nets
of pins without access stripped in one pass before it is turned on again.
