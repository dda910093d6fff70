.. ----------------------------------------------------------------------------
.. eleventh_full_pass.rst: eleventh complete pass of kmb, push stage and limit
.. ----------------------------------------------------------------------------

=================================
Eleventh complete pass
=================================

1 Run
=====

The eleventh pass builds the RTL of 4199ff2 with the flow of that commit and
the ECO stage's clock-pin rule at 50 ps (section 6). It ran from synthesis
to the sign-off on eight threads in one build folder. Timing is core_clk at
SS with the 5% derates and the SDC's uncertainties. Up to placement the
clocks are ideal and the parasitics are the placement estimate.

The RTL changes two units against the tenth pass (RTL of 936cd94):

* Each match queue registers the pushes at its input and writes them to its
  banks a cycle later. Count and room change at the push, and the head reads
  an entry from the stage until it is written (plan, section 3.4). The
  tenth pass's worst path, from a lane's push buffer through the rank count,
  slot pick and bank select into a queue entry, about 900 ps of cell delay,
  now ends at the stage.
* A neighbor pointer has read all that an output bin needs once a word
  lands that holds a record beyond the bin's last voxel moved by its row
  offset (plan, section 3.3). Before, only a higher row ended its reads, so
  a pointer whose source row ran past the output row filled its buffer with
  words that no lane took and was never done, and the next bin's groups
  waited for their banks until the bin completed.

A first version of the stage counted an entry in neither count nor room
while it sat in the stage. The thin tiles then fell to 0.654 to 0.694 at
depth 8, since every push held its room a cycle longer. With count and room
changed at the push and the head reading the stage, every rate equals that
of the limit alone.

.. table:: Rates of the bench at depth 8 before and after the change

   ================  ===========  ==============  ============  ===========
   Tile              RTL of       Stage, entries  Limit alone   Both, as
                     936cd94      not counted                   built
   ================  ===========  ==============  ============  ===========
   thin_groups       0.760        0.694           0.885         0.885
   thin_fourths      0.717        0.654           0.809         0.809
   thin_scattered    0.776        0.773           0.776         0.776
   thin_halves       0.796        0.665           0.796         0.796
   workload, seed 1  0.850        0.837           not run       0.851
   clustered         0.787        0.790           not run       0.795
   ================  ===========  ==============  ============  ===========

2 Synthesis and placement
=========================

Synthesis gave 129,557 cells (24,077 um2) against 122,478 (23,049 um2). Of
the 1,850 added flops, 1,368 are the queues' stages. The fixed outline then
started at 64.4%, over the floorplan stage's limit of 62%, which stopped the
first run. The limit is now 65% (plan, section 8.1).

.. table:: Placement of the tenth and eleventh passes (core_clk at SS, ideal clocks)

   ========================  =========  =========  ==========  ==========
   Stage                     Tenth WNS  Tenth TNS  Eleventh    Eleventh
                             (ps)       (ns)       WNS (ps)    TNS (ns)
   ========================  =========  =========  ==========  ==========
   global placement          -183.1     -385.69    -126.3      -92.34
   placement after repair    -57.2      -89.94     -6.6        -0.017
   ========================  =========  =========  ==========  ==========

The worst paths at placement no longer reach a queue entry. They run from
the row-index lookup into its result registers (-6.6 ps), from a window
column into a lane's pending count (-6.4 ps), and from a queue's write bank
through the stage's head read into the compactor (-1.7 ps).

3 Clock tree
============

The tree stage started its repair at -173.4 ps (hold -36.2 ps at SS) and
ended at -2.0 ps with 14.8 ps of TNS and hold +8.1 ps, against -75.2 ps and
158.7 ns on the tenth pass. The worst endpoints during the repair were the
compactor's stage (from the queues' heads) and the queues' new stage (from
the lanes).

4 Global route
==============

On the global routes setup read -185.8 ps before repair (TNS -131.9 ns).
A probe route of the same tree in a folder of its own, on two threads,
listed the failing endpoints before repair: of the worst 400, 212 lie in
the row index and 57 in the pointers. The worst is the new limit compare of
pointer (-1, 0)::

    u_pointers.g_block[0].g_row[1].u_pointer.limit_reached/D   -185.80 (VIOLATED)
    u_pointers.g_block[0].g_row[0].u_pointer.words_left/D      -140.73 (VIOLATED)
    u_pointers.found_word[35]/D                                -136.93 (VIOLATED)

On the tree's placement estimate that path had +2.3 ps, with 20 cells from
the landed word's records through the selection of the last kept record
and a ripple compare of its column, and a launch clock 67 ps later than the
capture clock. A compare of each slot in 4-bit chunks was written and
simulated with equal rates, but it was not laid out, since the stage's
repair took this path off the list. The stage ended at -51.8 ps with TNS
-15.3 ns and hold +5.8 ps at FF (tenth pass: -178.2 ps, -395.7 ns). The
routes used 33.6% of the tracks with no overflow, M2 the most (56.3%).

The worst path at the end of the stage runs from the room of queue 6 into
the row relation of pointer (0, +1), the loop through a lane's push
allowance, its step, the window advance and the window load. Its launch
clock arrives 57 ps after its capture clock::

    u_queue_6.room[3]  (launch clock 400.6 ps)
    ... 28 cells ...
    u_pointers.g_block[1].g_row[2].u_pointer.head_equal[0]/D   (capture clock 343.1 ps)

5 Routes
========

Detailed routing started from 63,684 markers and ended with none in 55
minutes. The routed database reads -76.1 ps with 28.7 ns of TNS and hold
-1.3 ps at FF.

.. table:: Stages of the tenth and eleventh passes (core_clk at SS)

   ======================  =========  =========  =========  =========  =========
   Stage                   Tenth      Tenth      Eleventh   Eleventh   Eleventh
                           setup WNS  TNS (ns)   setup WNS  TNS (ns)   hold WNS
                           (ps)                  (ps)                  (ps)
   ======================  =========  =========  =========  =========  =========
   placement               -57.2      -89.94     -6.6       -0.017     +24.8
   clock tree              -75.2      -158.71    -2.0       -0.015     +8.1
   global route            -178.2     -395.67    -51.8      -15.33     +5.8
   detailed route          -194.0     -439.11    -76.1      -28.74     -1.3
   ECO round               -177.3     -53.61     -18.0      -0.15      +2.4
   ======================  =========  =========  =========  =========  =========

The worst routed path runs from the writer's write valid to the write data
of plane bank 3 at the east end of the die. Two BUFx3 cells on its long wire
take 134 and 154 ps::

    u_writer.write_valid                                 (launch clock 403.7 ps)
    place34700/Y (BUFx3_ASAP7_75t_L)    ^  981.95
    place34699/Y (BUFx3_ASAP7_75t_L)    ^ 1135.78
    g_bank[3].u_bank.u_pair.macro_write_data[45]/D        -76.07 (VIOLATED)

6 ECO round
===========

The round ran twice from the routed database. The first, with the flow as
it stood (flavor swaps, slew, clock-pin and hold edits), swapped 6,223 cells
to faster flavors (SLVT 13.3% of 144,552 cells), which took setup to
-18.7 ps and TNS to 0.32 ns on the router's extraction. It moved the drivers
of two clock leaves, put one buffer on a net over its slew limit and 9 hold
buffers on the failing hold endpoints, and rerouted 31 nets without a
router violation: -18.7 ps, TNS -330.9 ps, hold +5.0 ps.

The second run added the stage's sizing by trial (ECO_SIZE_PASSES 4), which
steps a cell on the failing paths up by one drive and keeps the step where
TNS gains and WNS does not lose. It kept 10 of 238 cells tried in three
passes, which took TNS after the swaps from -316.2 ps to -38.1 ps, but not
the worst path. The incremental global route then stripped 328 nets besides
the 54 that the round changed, and the detailed route ended without a
violation::

    eco_after core_clk  setup wns    -18.0 tns     -153.4  hold wns      2.4 tns        0.0

The flow keeps the second setting (a8d486c), and the final database is the
second run's. Its GDS was written by the flow's KLayout command from its
DEF. The worst path runs from the window column of the pointers into the
pending count of lane (+1, 0), with the launch clock 64.7 ps after the
capture clock and 103 ps on one wire into an OA222 cell::

    u_pointers.window_column[100]                         (launch clock 399.5 ps)
    place25125/Y (BUFx12f_ASAP7_75t_SL)  ^ 1152.5
    _195872_/Y (OA222x2_ASAP7_75t_SL)    ^ 1255.6
    u_comparators.g_block[2].g_row[1].u_lane.pending_count[2]/D   (capture clock 334.8 ps)   -18.0 (VIOLATED)

7 Sign-off
==========

The RTL text of the match queue changed after synthesis (dce4faa): its push
stage became one flat vector and an assertion that Icarus could not parse
was removed, with the same flops and function. A ``make signoff`` would
therefore have rebuilt every stage from synthesis, so its steps ran one by
one on the final database instead: the sign-off command, then the project's
own checks (section 8). The sign-off command read the RTL of dce4faa and the
netlists of this pass, and its rtl and equiv checks passed on them.

The first run used the pending list of the tenth pass with the new goal rows
and gave SIGNOFF FAIL with 25 checks passed::

    SIGNOFF FAIL kmb (not signed off): 25 passed; failed: clocks; open: slack, goals

The clocks check failed only because its pending row no longer failed: no
clock pin is over 60 ps at TT after the ECO round moved the drivers of two
leaves under the 50 ps rule (worst clock-pin slew 44.2 ps)::

    fail pending/*: nothing fails under the pending row kmb:clocks: remove the row

The row was removed, the slack and skew rows were given the figures of this
database, and the sign-off command ran again on the same database and
files::

    SIGNOFF OPEN kmb (not signed off): 26 passed; open: slack, goals

Setup misses in two modes at SS. In func the worst path runs from a window
column of the pointers into the pending count of lane (+1, 0) (section 6).
In capture, where test mode replaces the banks' read data with their write
registers, it runs from a write-data register of bank 1 through the read
bypass into a pointer's landed word, on an INVx1 and an AOI21x1 that each
drive 17 to 19 fF with slews of 262 and 297 ps::

    g_bank[1].u_bank.u_pair.macro_write_data[64]/QN
    _154399_/Y (INVx1_ASAP7_75t_R)     16.8 fF  slew 262.5 ps
    _171708_/Y (AOI21x1_ASAP7_75t_R)   18.6 fF  slew 297.4 ps
    u_pointers.g_block[2].g_row[2].u_pointer.landed_record[40]/D   -42.2 ps (VIOLATED)

Placement times the flow mode, with test_mode free, but the tree, route
and ECO stages time func only, so these cells were never sized for the
bypass. An ECO round with the flow mode's constraints, in which scan_en is
free as well, was tried from the routed database. It read -3,243.6 ps
before its edits and was stopped; its worst paths were not read.

.. table:: Sign-off figures of the tenth and eleventh passes

   ==============================  ===================  ===================
   Figure                          Tenth pass           Eleventh pass
   ==============================  ===================  ===================
   core_clk setup at SS, func      -177.3 ps            -18.0 ps
   failing endpoints, TNS, func    1,551, -53.61 ns     22, -0.15 ns
   core_clk setup at SS, capture   -177.3 ps            -42.2 ps
   failing endpoints, TNS, capt.   1,551, -53.61 ns     59, -0.88 ns
   setup at TT, FF                 +80.7, +215.9 ps     +163.2, +241.9 ps
   hold, worst (FF)                +5.0 ps              +2.4 ps
   clock pins over 60 ps at TT     3 (65.0 ps)          none (44.2 ps)
   mutants                         29 of 30             29 of 30
   placed cells (sign-off)         140,182              144,562
   power at TT                     95.3 mW              101.7 mW
   IR drop VDD, VSS                1.40%, 1.30%         1.68%, 1.52%
   ==============================  ===================  ===================

8 Project's own checks
======================

The project's own checks ran after the first sign-off run, on the same final
database:

.. table:: Own checks of the eleventh pass

   ========================  ======  ===================================================
   Check                     Result  Figures
   ========================  ======  ===================================================
   scan shift simulation     pass    8 chains of 1,923 to 1,924 flops (15,388), one
                                     lockup latch (chain 6), 10 ns shift period
   clock report              fail    core_clk skew 67.5 ps at SS and 57.3 ps at FF
                                     against 30 ps, insertion 340.4 to 407.8 ps at SS
                                     (mean 372.0 ps); axi_clk 4.5 ps; tree means
                                     18.5 ps apart at SS; port registers within
                                     29.0 ps at SS
   cell statistics           pass    144,562 standard cells (plan's ceiling 150,000),
                                     SLVT 13.3%
   floorplan check           pass    placed database, start utilization 64.3%
   four-state reset          pass    65 samples
   withdrawn macro           pass    synthesized and final netlists
   ========================  ======  ===================================================

The crossing timing run (make crossing-timing) read the first sign-off run's
extractions and narrows the window in which aclk may stand against clk at
the pins to 25.4 ps early and 10.3 ps late (from 27.5 and 5.8 ps on the
tenth pass). The late limit now comes from the hold of scan_in[6] into the
scan input of u_control.axil_rdata[11] at FF, where chain 6 enters the
axi_clk flops. make views built every view from this database and the same
extractions, and every check of the views passed.

9 Not done
==========

Setup stays open in func (-18.0 ps) and capture (-42.2 ps), and the capture
figure is worse than the -23.1 ps that the seventh pass had before the rate
mend. Timing the tree, route and ECO stages with test_mode free but scan_en
held low would let them size the bypass cells, and it was not tried. The
core_clk skew (67.5 ps) is not balanced after the tree, and the func path
loses 64.7 ps to it. The chunked compare of the pointers' limit is not in
the RTL. The thin halves (0.796) and thin scattered (0.776) tiles and the
clustered tile (0.795) stay below 0.8 (plan, section 10).
