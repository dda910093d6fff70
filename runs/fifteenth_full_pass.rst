.. ----------------------------------------------------------------------------
.. fifteenth_full_pass.rst: fifteenth complete pass of kmb, neighbor start word
.. ----------------------------------------------------------------------------

=================================
Fifteenth complete pass
=================================

1 Run
=====

The fifteenth pass lays out the RTL of 94e9b54, whose neighbor pointers start
at the first word of their source row that can pair with the output bin's
first window (section 2). It runs from synthesis to the second ECO round with the
flow of 2ba4969 on eight threads in a build folder of its own, then through
the third ECO round that the flow of 43ff711 adds (section 6), to GDS and
``make signoff``. Timing is core_clk at SS with the 5% derates and the
SDC's uncertainties.

2 Neighbor start word
=====================

In the thin ends-aligned tiles the narrow bins' rows end with the wide bins'
rows: 8-voxel rows at columns 112 to 119 beside 20-voxel rows at 100 to 119.
In each narrow bin beside a wide one, the neighbor pointer toward the wide
bin read the wide bin's first three words before its first window could
pair, one word per grant of the port that it shares with the other pointers
of its group, while the other lanes waited for the window advance. A cycle
count on the RTL of 321e03e showed pointer (+1, 0), which reads the wide bin
while the writer still fills it, with 1,046 grants for 2,459 requests and
188 words that were never paired. The first ends-aligned tile ran at 0.7907.

The RTL of 94e9b54 lets a neighbor pointer whose target row for the output
bin's first row is the last row written to its source bank start at the
word that holds slot T = f - 2 - l + k, where f is the output bin's first
column, l the source bank's last column and k its count of kept records
(plan, section 3.3). The row index keeps each bank's count of kept records
and its first column. The sum is formed in two registered steps, so the
start word is zero for the first two cycles of a bin; while a group stays
on the newest bin, whose source may still be written, the start word
follows the writer and is taken as a jump whenever the row index has no
result for the bin. Synthesis gave 133,618 cells against 129,888 for the RTL
of 321e03e.

The bench holds the first ends-aligned tile to the target of 0.8 instead of
0.78, and the tiles run gains a section of thin bins of one or two rows
whose runs end within four columns of each other, some with gaps, with
dropped records and random stalls. Rates at MATCH_QUEUE_DEPTH 8 (Verilator
build of the bench, seed 1) and 16 (tests/run_queue_depths.sh):

.. table:: Thin aligned tiles, RTL of 321e03e and 94e9b54

   ====================================  ==============  ==============  ==============
   Tile (L/p/S)                          321e03e, 8      94e9b54, 8        94e9b54, 16
   ====================================  ==============  ==============  ==============
   starts aligned 24/6/8                 0.849           0.849           0.923
   starts aligned 24/5/8                 0.847           0.847           0.931
   starts aligned 20/4/8                 0.812           0.812           0.931
   starts aligned 32/8/8                 0.860           0.860           0.952
   starts aligned 20/3/8                 0.886           0.886           0.945
   ends aligned 20/4/8                   0.791           0.813           0.912
   ends aligned 40/6/12                  0.812           0.874           0.976
   ====================================  ==============  ==============  ==============

Two changes of the start word were built with the new bench outside the
repository: a start one record later (the constant 2 of the sum made 1)
fails the envelope run (46 errors, missing entries) and the tiles run (26),
and a start taken without the check that the source reaches the column
before the first window fails the tiles run (24 errors) and no other. The
RTL of 321e03e passes the new tiles section. The same bench on the RTL of
53d4f61 fails the envelope run on each of the seven tiles of the table
(0.7101, 0.7194, 0.7314, 0.7521 and 0.7605 starts aligned, 0.7140 and
0.7246 ends aligned, each below its floor of 0.8).

A sweep of the family of the thin aligned tiles, with L from 12 to 48 in
steps of 4, p from 2 to 8 and S of 8 or 12, ran on a scratch copy of the
bench at depth 8. Of its 154 tiles with at most six entries per voxel, the
RTL of 321e03e ran 6 ends-aligned tiles below 0.8 (lowest 0.788), and the
RTL of 94e9b54 none (lowest 0.812, starts and ends aligned). Four tiles with
more than six entries per voxel, outside the envelope of the requirements,
fell by up to 0.015: ends-aligned 24/4/12 (6.44 entries per voxel) from
0.783 to 0.768, 24/6/12 from 0.765 to 0.755, 24/8/12 from 0.756 to 0.748
and 20/5/12 from 0.7543 to 0.7542.

3 Synthesis to global routing
=============================

Synthesis of 94e9b54 gives 133,618 cells (24,530 um2), 3,730 more than the
RTL of 321e03e, and the floorplan starts at 65.6% of the fixed core, under
the stage's limit of 66%. Global placement read -214.0 ps and placement
ended at -19.0 ps (TNS -0.40 ns) with 140,875 cells (thirteenth pass: -39.5
ps, TNS -3.80 ns). After the clock trees and their repair the stage read
-27.6 ps (TNS -0.27 ns), hold +9.5 ps at FF, with 150,334 cells.

The first global route read -171.5 ps (TNS -73.5 ns) before repair, against
-216.0 ps on the fourteenth pass. The setup repair on the routes reached
-28.6 ps by its own estimate, and rerouting its changes lost nothing, so the
stage ran one round. It ended at -28.6 ps (TNS -2.65 ns), hold +9.8 ps at
FF, with no overflow, 1,351,687 um of wire and 150,772 cells. The worst path
runs from a window column register of the pointers through the column
compares of lane (+1, 0) into its pending count, 25 cells; the launching
register's clock leaf carries three delay buffers of the tree's leaf balance
and the capturing one two, and the launch clock arrives 61 ps after the
capture clock::

    clock_leaf_delay47817/Y (BUFx2_ASAP7_75t_L)                     21.69    355.76 ^
    clkbuf_leaf_736_clk_regs/Y (BUFx12_ASAP7_75t_L)                 28.22    383.98 ^
    u_pointers.window_column[100]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)  69.18    454.03 ^
    _202836_/Y (AND2x2_ASAP7_75t_SL)                                26.33   1249.70 ^
    u_comparators.g_block[2].g_row[1].u_lane.pending_count[1]$_SDFF_PN0_/D   1249.78 ^   slack -28.57

4 Detailed route
================

The detailed router went from 76,952 markers after its first pass to none
in 72 minutes (fourteenth pass: 71,782 in 89, on a machine shared with
other runs). The routed database reads::

    5_route core_clk  setup wns    -68.6 tns   -13514.7  hold wns      2.1 tns        0.0

against -80.6 ps (TNS -25.4 ns) on the fourteenth pass. The worst path runs
from a window column register of the pointers through the column compares
of lane (-1, 0) into its pending count, 21 cells; its worst stages are weak
gates and buffers on long wires::

    u_pointers.window_column[13]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   88.55    473.73 v
    _211683_/Y (NOR2x1_ASAP7_75t_SL)                                86.07    644.75 ^
    place38123/Y (BUFx2_ASAP7_75t_L)                                79.36    724.10 ^
    _213733_/Y (XNOR2x2_ASAP7_75t_R)                                95.88    819.98 v
    _213754_/Y (OR5x1_ASAP7_75t_SL)                                 75.00    992.31 v
    u_comparators.g_block[0].g_row[1].u_lane.pending_count[0]$_SDFF_PN0_/D   1312.93 v   slack -68.61

5 ECO rounds
============

The two ECO rounds of the flow ran on the routed database. The first
swapped 4,332 cells to faster flavors, which took setup to -38.1 ps by the
round's own estimate, upsized 21 cells, moved 3 clock leaf drivers and added
1 slew and 10 hold buffers. The reroute of its 435 nets ended with no router
violation::

    eco_after core_clk  setup wns    -40.4 tns     -191.9  hold wns      5.2 tns        0.0

The worst path after the first round ran from the map_ready port into the
enable of the clock gate of FIFO prefetch slot 0, a port path under the
map link's input budget of 380 ps. The port sits at x = 156 um on the south
edge, the FIFO logic that combines map_ready at x = 273 to 280 um, and the
clock gate at x = 216 um, and the gate's clock arrives about 186 ps before
the register clock that the input budget follows. After the first round
the BUFx12f behind the port drove 122 um of wire into an AO21x2, which took
115.9 ps. The second round swapped 199 cells to faster flavors, put a
repeater halfway along that wire and 4 buffers beside gates that drive
long wires, upsized one cell and added one hold buffer::

    eco_after core_clk  setup wns     -7.3 tns      -13.4  hold wns      5.2 tns        0.0

Both rounds routed their changes with no router violation. The worst path
is still the one into the clock gate, now at -7.3 ps, ahead of the window
column compares of lane (-1, -1).

.. table:: Stages of the fourteenth and fifteenth passes (flow's timing, SS)

   ==================  ==================  ==================
   Stage               Fourteenth          Fifteenth
   ==================  ==================  ==================
   placement           -39.5 ps            -19.0 ps
   clock tree          -40.0 ps            -27.6 ps
   global route        -11.0 ps            -28.6 ps
   detailed route      -80.6 ps            -68.6 ps
   first ECO round     -49.4 ps            -40.4 ps
   second ECO round    -9.2 ps             -7.3 ps
   TNS, final          -0.053 ns           -0.013 ns
   ==================  ==================  ==================

The fourteenth pass took its placement and tree from the thirteenth.

6 First sign-off and the third round
====================================

``make signoff`` on the second round's database ran ``signoff run
signoff/kmb.toml`` with every check::

    SIGNOFF FAIL kmb (not signed off): 25 passed; failed: clocks; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup missed at SS by 5.9 ps in func and capture on 4 endpoints (TNS
-0.012 ns), on the path from map_ready into the FIFO prefetch clock gate;
hold passed in every mode and corner (worst +5.2 ps at FF). The clocks check
failed on one pin: the clock pin of ``u_fifo.out_data[28]``, a FIFO output
register at x = 164 um beside its map_data pin, took 96.5 ps of slew at TT
against 60 ps. The tree had put it on a leaf of the FIFO head's gated clock
whose five other flops lie at x = 276 to 281 um. Both ECO rounds had found
the leaf over their clock-pin slew limit of 50 ps at SS and moved its driver
to the middle of its six flops, at x = 259 um, which left the one flop
123 um away. The run's other figures: power 103.4 mW at TT, IR drop 1.48% on
VDD and 1.51% on VSS, no pin over its Liberty slew or capacitance limit,
and the goals open on the alternating bins only (0.7107).

The flow gains a third ECO round (flow/eco.tcl with ECO_CLOCK_OUTLIER_UM at
40 um, all setup edits off): a flop of a slow leaf that lies farther than
40 um from the median of the leaf's flops moves to the nearest other leaf
under the same clock gate or root, when that leaf's driver is nearer, before
the leaf drivers move to the middle of their flops; hold buffers follow as
in the other rounds. On the second round's database it moved the one flop
to a leaf of the same gated clock whose driver stands 4.7 um from it, and
rerouted 3 nets.

7 Sign-off
==========

``make signoff`` on the third round's database ran ``signoff run
signoff/kmb.toml`` with every check, then the project's own scripts::

    SIGNOFF OPEN kmb (not signed off): 26 passed; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup misses at SS by 5.9 ps in func on 4 of 32,261 endpoints and in
capture on 4 of 32,259 (TNS -0.012 ns in each), from the map_ready port
into the enable of FIFO prefetch slot 0's clock gate, the path that the
flow's timing reads at -7.3 ps. At TT setup passes by 136.7 ps and at FF by
215.9 ps. Hold passes in every mode and corner, worst +5.1 ps at FF. The
clocks check passes, with the worst clock-pin slew at 37.2 ps at TT, and
the core port registers lie within 18.8 ps of the core_clk mean at SS,
against 29.1 ps in the first run, where the worst was the register that the
third round moved. The one open goal is the alternating bins (0.7107);
the first thin ends-aligned tile meets its goal at 0.8126.

.. table:: Sign-off runs of the fourteenth and fifteenth passes

   ==============================  ====================  ====================
   Figure                          Fourteenth (321e03e)  Fifteenth (94e9b54)
   ==============================  ====================  ====================
   setup at SS, func               -9.2 ps (21)          -5.9 ps (4)
   setup at SS, capture            -4.1 ps (13)          -5.9 ps (4)
   setup at TT, FF                 +146.1, +224.8 ps     +136.7, +215.9 ps
   hold, worst (FF)                +5.3 ps               +5.1 ps
   clock-pin slew at TT            46.4 ps               37.2 ps
   power at TT                     101.6 mW              103.4 mW
   IR drop, VDD and VSS            1.48%, 1.40%          1.48%, 1.51%
   placed standard cells           148,531               150,789
   ==============================  ====================  ====================

Of the project's own checks, the scan shift simulation (15,738 scan_out
samples through all eight chains, no mismatch), the four-state reset
simulation, the floorplan check, the cell statistics (150,789 standard
cells, SLVT 14.5%, within the plan's corrected 154,000) and the
withdrawn-macro check pass. The clock report fails on core_clk skew, 83.3
ps at SS and 70.5 ps at FF against 30 ps, so ``make signoff`` ends with an
error::

    clock_report corner=ss clock=core_clk sinks=15580 insertion_min_ps=329.7 insertion_mean_ps=350.0 insertion_max_ps=413.0 skew_ps=83.3 target_ps=30 status=fail

``make crossing-timing`` and ``make views`` ran on the final database after
the sign-off run; the crossing window is 43.2 ps early to 11.5 ps late
(integration notes, section 3.1), and the views run's checks are given in
the README.

8 Bench and mutants
===================

``signoff run signoff/kmb.toml --only lock,design,bench,coverage,mutants`` on
the tree of 94e9b54, in a folder of its own beside the layout, passed every
check: bench 16 of 16, lines covered to 100% and branches to 99.6%, and the
testbench caught 29 of 30 mutants (96.7%) and 20 of 20 control mutants. One
more mutant (18, bit 1 of the compactor's total held at 1 in the beat mask)
was proved equivalent by the command. Survivor 4 is the one recorded as
equivalent in the run record "RTL revision trial". tests/run_queue_depths.sh,
tests/cycle_account.sh (workload at 0.838 or above over seeds 1 to 16, mean
0.861) and the four-state reset simulation passed on the same tree.

9 Not done
==========

* Setup is not met. The worst path, from the map_ready port into the
  enable of FIFO prefetch slot 0's clock gate, was not mended: the gate's
  clock arrives about 186 ps before the register clock that the input
  budget follows, and the port, the logic that combines map_ready and the
  gate lie up to 124 um apart.
* The core_clk skew was not improved; the tree stage's leaf balance still
  puts delay buffers on early leaves, and the worst path at global routing
  lost 61 ps to skew.
* Four thin aligned tiles with more than six entries per voxel, outside the
  envelope of the requirements, run up to 0.015 slower than on the RTL of
  321e03e (section 2). The family sweep ran on a scratch copy of the bench
  and is not part of the repository's bench.
* Stage times were measured with other jobs on the machine.
