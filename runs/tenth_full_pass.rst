.. ----------------------------------------------------------------------------
.. tenth_full_pass.rst: tenth complete pass of kmb, the laid-out lookup reset
.. ----------------------------------------------------------------------------

=================================
Tenth complete pass
=================================

1 Run
=====

The tenth pass builds the RTL of 936cd94, which adds to the ninth pass's RTL
the reset of the row-index lookup registers (the ninth pass's gate-level
failure) and writes the row index and the pointers' new loops as generate
loops for Icarus. The flow is that of 7589868 with the ECO round of this
record (section 5). It ran from synthesis to the sign-off on eight threads
in one build folder. Timing is core_clk at SS with the 5% derates and the
SDC's uncertainties. Up to placement the clocks are ideal and the parasitics
are the placement estimate.

2 Synthesis and placement
=========================

Synthesis gave 122,478 cells (23,049 um2) against 123,748 (23,231 um2) for
the RTL of 0e8640b, and the fixed outline starts at 61.4% utilization. A
rewrite of the lookup that served the three rows of each entry from one
difference was tried first and dropped, since it synthesized to 125,371
cells (23,430 um2): the mapper builds the three compares smaller than the
difference and its two tests.

.. table:: Placement of the ninth and tenth passes (core_clk at SS, ideal clocks)

   ========================  =========  =========  ==========  ==========
   Stage                     Ninth WNS  Ninth TNS  Tenth WNS   Tenth TNS
                             (ps)       (ns)       (ps)        (ns)
   ========================  =========  =========  ==========  ==========
   global placement          -226.3     -268.68    -183.1      -385.69
   placement after repair    -3.8       -0.037     -57.2       -89.94
   ========================  =========  =========  ==========  ==========

The worst paths of both passes run from a candidate register of a lane's
push buffer (held) through the rank count, the slot pick and the queue's
bank select into a match-queue entry. The logic did not change, but its
mapping did: the worst path at placement has 25 cells in the tenth pass
against 21 in the ninth, and about 900 ps of its 952 ps are cell delay::

    u_comparators.g_block[1].g_row[2].u_lane.g_candidate[5].g_used.held  (SDFHx1, 87.9 ps)
    ... 24 cells: AND3, AOI211, OA211, OAI21, XNOR2 x2, NAND3, AO21, MAJ, OR2, AO32 ...
    u_queue_8.g_bank[1].g_row[1].entry[14]/D   arrival 952.5 ps, required 895.4 ps, slack -57.2 ps

The path is at the limit of one 943 ps cycle for any mapping, so the next
change is a register stage between a lane's push and its queue, which needs
the lane's push allowance to count the pushes in flight. It is not made in
this pass.

3 Clock tree
============

The tree stage started its repair at -146.6 ps (hold -48.5 ps at SS) and
ended at -75.2 ps with 158.7 ns of TNS and hold +6.9 ps, against -26.6 ps
and 16.0 ns on the ninth pass. The repair of every failing endpoint took
about an hour, against 35 minutes.

4 Global-route layer trial
==========================

On the ninth pass's global routes most wire lay on M2 and M3, the most
resistive signal layers (46 and 36 mOhm/um against 12 on M6), with M5 at
13.5% and M7 at 2.6% of their tracks. Per-layer adjustments
(ROUTE_LAYER_ADJUSTMENTS) were tried on the ninth pass's tree, each in a
folder of its own on four threads, to push long wires upwards.

.. table:: Global route of the ninth pass's tree by layer adjustment (core_clk at SS)

   ===============================  ========  ========  ========  ========  ==========
   Adjustments                      Before    Before    Stage     Stage     Hold at FF
                                    repair    repair    end WNS   end TNS   before
                                    WNS (ps)  TNS (ns)  (ps)      (ns)      repair (ps)
   ===============================  ========  ========  ========  ========  ==========
   0.15 on M2 to M7 (ninth pass)    -282.1    -283.06   -124.3    -219.65   -17.6
   M2 0.45, M3 0.35, M4 0.15,       not reached: still removing overflow in its 25th
   0.1 above                        extra iteration, stopped
   M2 0.3, M3 0.3, M4 0.1,          -221.7    -209.19   -166.2    -133.96   -47.4
   0.05 above
   M2 0.3, M3 0.45, M4 0.1,         -230.2    -280.30   stopped             -21.0
   0.05 above
   ===============================  ========  ========  ========  ========  ==========

The second setting moved wire from M2 and M3 to M4 and M6 and read better
before repair, but after the hold repair and its incremental route it ended
the stage 42 ps worse than the flow's setting, with less TNS. The third
setting moved more wire to M5 and read no better. Neither change to the
router's layer choice helped the worst path, so the pass keeps the flow's
0.15 on every layer.

5 Routes
========

On the global routes setup read -277.0 ps before repair (TNS -562.7 ns),
-265.5 ps after the design repair, and -178.2 ps (TNS -395.7 ns) with hold
-6.1 ps at FF at the end of the stage, after the timing repair of the worst
20% of the failing endpoints and the hold repair. The routes used 32.3% of
the tracks with no overflow. Detailed routing started from 67,832 markers
and ended with none in about an hour. The routed database reads -194.0 ps
with 439.1 ns of TNS and hold +2.3 ps at FF.

.. table:: Stages of the ninth and tenth passes (core_clk at SS)

   ======================  =========  =========  =========  =========  =========
   Stage                   Ninth      Ninth      Tenth      Tenth      Tenth
                           setup WNS  TNS (ns)   setup WNS  TNS (ns)   hold WNS
                           (ps)                  (ps)                  (ps)
   ======================  =========  =========  =========  =========  =========
   placement               -3.8       -0.037     -57.2      -89.94     +24.9
   clock tree              -26.6      -15.99     -75.2      -158.71    +6.9
   global route            -124.3     -219.65    -178.2     -395.67    -6.1
   detailed route          -152.0     -282.79    -194.0     -439.11    +2.3
   ECO round               -127.9     -36.82     -177.3     -53.61     +5.0
   ======================  =========  =========  =========  =========  =========

6 ECO round
===========

The round swapped 14,554 cells to faster flavors (SLVT 17.9% of 140,161
cells), which took setup from -194.0 ps to -177.1 ps and TNS from 439.1 ns to
53.8 ns. With its slew and clock-pin edits back on, it moved the drivers of
two clock leaves to the middle of their flops, put 12 buffers on 11 nets
over their slew limit and 9 hold buffers on the failing hold endpoints, and
made no setup edit beyond the swaps. The incremental route reran 52 nets
with no router violation, and the round's extraction reads -177.3 ps with
53.6 ns of TNS and hold +5.0 ps at FF::

    eco_after core_clk  setup wns   -177.3 tns   -53607.5  hold wns      5.0 tns        0.0

A trial of the round on the ninth pass's routed database put three delay
buffers ahead of the clock pin of each of the 72 entry gates of the match
queues (216 buffers on 54 clock nets, ECO_ENTRY_DELAY_BUFFERS), since the
paths out of the entries kept 112 ps at SS while the paths into them fail.
Its hold step then added 218 buffers and left 10 entry inputs of queue 7
without one, for lack of setup room. The trial ran out of memory in its
incremental route, beside the detailed routing of this pass. A second
trial on this pass's routed database (153 buffers on 51 clock nets, 229
hold buffers, 12 entry inputs left without one) was stopped the same way
beside the sign-off run. The option's timing is therefore unknown, and it
stays off.

7 Sign-off
==========

make signoff ran the sign-off command on the final database with the pending
list of the ninth pass. It gave SIGNOFF FAIL with 23 checks passed::

    SIGNOFF FAIL kmb (not signed off): 23 passed; failed: gatesim, electrical; open: slack, clocks, goals

Both failures are rows of the pending list that nothing fails under any
more: the gate-level bench passes on both netlists with the lookup reset,
and no pin is over its Liberty limit after the round's slew buffers::

    fail pending/*: nothing fails under the pending row kmb:gatesim: remove the row
    fail pending/*: nothing fails under the pending row kmb:electrical: remove the row

Both rows were removed, the slack, clock and skew rows were given the
figures of this database, and the sign-off command ran again on the same
database and files::

    SIGNOFF OPEN kmb (not signed off): 25 passed; open: slack, clocks, goals

.. table:: Sign-off figures of the ninth and tenth passes

   ==============================  ===================  ===================
   Figure                          Ninth pass           Tenth pass
   ==============================  ===================  ===================
   core_clk setup at SS            -127.9 ps            -177.3 ps
   failing endpoints, TNS          1,132, -36.82 ns     1,551, -53.61 ns
   setup at TT, FF                 +115.9, +211.9 ps    +80.7, +215.9 ps
   hold, worst (FF)                +3.3 ps              +5.0 ps
   gate-level bench                fails                passes
   pins over the Liberty slew      90 at SS             none
   clock pins over 60 ps at TT     23 (105.1 ps)        3 (65.0 ps)
   mutants                         27 of 30             29 of 30
   placed cells (sign-off)         139,188              140,182
   power at TT                     96.3 mW              95.3 mW
   IR drop VDD, VSS                1.41%, 1.28%         1.40%, 1.30%
   ==============================  ===================  ===================

The remaining clock pins sit on a leaf that the round's rule did not move:
the rule takes leaves over 58 ps at SS on the router's own extraction, and
the sign-off extraction puts these pins at 65.0 ps at TT.

8 Project's own checks
======================

The project's own checks ran after the sign-off command in make signoff, on
the same final database:

.. table:: Own checks of the tenth pass

   ========================  ======  ===================================================
   Check                     Result  Figures
   ========================  ======  ===================================================
   scan shift simulation     pass    8 chains of 1,692 to 1,693 flops (13,538), two
                                     lockup latches, 13,638 scan_out samples at 10 ns
   clock report              fail    core_clk skew 65.7 ps at SS and 51.2 ps at FF
                                     against 30 ps, insertion 308.5 to 374.2 ps at SS;
                                     axi_clk 2.6 ps; tree means 25.0 ps apart at SS;
                                     port registers within 25.4 ps
   cell statistics           pass    140,182 standard cells (plan's ceiling 150,000),
                                     SLVT 17.9%
   floorplan check           pass    placed database
   four-state reset          pass    65 samples
   withdrawn macro           pass    synthesized and final netlists
   ========================  ======  ===================================================

The crossing timing run (make crossing-timing) narrows the window in which
aclk may stand against clk at the pins to 27.5 ps early and 5.8 ps late (from
27.6 and 18.4 ps on the ninth pass), from the hold of u_control.sticky[2]
into axil_rdata[2] at FF. make views built every view from this database,
and every check of the views passed.

9 Not done
==========

The register stage between a lane's push and its queue (section 2) is not
made, so setup stays open. The delay buffers ahead of the entry gates
(section 6) were not judged. The clustered tile's rate (0.787) is unchanged,
since the pointers still pass the words of a row at columns below the
window one per cycle. The three leaf drivers behind the remaining clock-pin
slew were not moved.
