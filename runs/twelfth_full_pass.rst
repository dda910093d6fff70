.. ----------------------------------------------------------------------------
.. twelfth_full_pass.rst: twelfth complete pass of kmb, vacant pointers
.. ----------------------------------------------------------------------------

=================================
Twelfth complete pass
=================================

1 Run
=====

The twelfth pass builds the RTL of 53d4f61 with the flow of 6fe91cd and
the second ECO round of bacfbc9 (section 9), on eight threads in an empty
build folder. ``make signoff`` ran from synthesis to the routes. Its make
process was then stopped while the router ran on, so that the pending list
could follow the ECO figures before the sign-off command read it.
``make gds`` ran the ECO rounds and the GDS, and a second ``make signoff``
found every stage up to date and ran the sign-off command and the project's
own checks. Timing is core_clk at SS with the 5% derates and the SDC's
uncertainties. Up to placement the clocks are ideal and the parasitics are
the placement estimate.

A first start of the same flow on the RTL of the eleventh pass (text of
dce4faa) was stopped during the tree stage, when the RTL change of section
2 was ready. It had placed at +11.3 ps.

2 Neighbor pointers with nothing to read
========================================

Two thin tiles ran below 0.8 at depth 8: 16 voxels at random columns in
every fourth bin (thin scattered, 0.7759 lowest of four draws) and 16
voxels from column 100 in every second bin (thin halves, 0.7960). The cycle
account of the worst thin scattered draw gave 951 of 4,949 cycles to the
start of output bins. Every bin holds one row, so the neighbor pointers of
dr = -1 and +1 aim at rows that no bin holds, yet they still read. Pointer
(db, +1) read its whole source bank, because its row-index jump arrives
three cycles after the bin's first window, and pointer (db, -1) read one to
three words before its limit stopped it. The three pointers of a group share
one port, so a group issued about 2W + 2 reads for a source bin of W words,
and the next bin's group waited for the bank. In the thin halves, pointer
(-1, 0) still held two words of the previous bin at the first window of each
16-voxel bin, and they left one per cycle only after that bin completed.

Both causes are mended in the pointers (plan, section 3.3):

* The row index keeps each bank's first row beside its last. When a group
  moves to a new output bin, a neighbor pointer whose closed source bank
  holds no row within the output bin's rows moved by dr is done from its
  move, and a cycle later its next read jumps past the bank's last word, so
  its lane sees the source end without a read.
* A neighbor pointer drops the words of the bin before the window's bin as
  soon as the windows have moved on, instead of when that bin completes.

The change adds 35 flops (the banks' first rows and the slot's first row),
two 9-bit compares with a constant offset for each neighbor pointer, a
select on group_switch at the jump registers, and one gate level on the
stale flag of the row buffers.

.. table:: Rates of the bench at depth 8 (depth 16 in parentheses)

   ================  ===================  ===================
   Tile              RTL of dce4faa       RTL of 53d4f61
   ================  ===================  ===================
   thin_scattered    0.7759 (0.7764)      0.9586 (0.9844)
   thin_halves       0.7960 (0.9161)      0.8236 (0.9948)
   thin_groups       0.8853 (0.976)       0.9372 (1.1007)
   thin_fourths      0.8087 (0.885)       0.8106 (1.0327)
   thin_one_row      1.1741               1.3620
   thin_spread       0.8414               0.9284
   clustered_pairs   0.8438               0.8435
   clustered         0.7950               0.7950
   workload, lowest  0.8278 (seed 3)      0.8278 (seed 3)
   dense             0.9065               0.9065
   alternating       0.7079               0.7079
   ================  ===================  ===================

Clustered pairs lose 4 cycles, from one cycle in which the bank
arbiter's rotation differs. The clustered tile is unchanged. Its pointer
(-1, 0) still walks the lower bin's 56 sparse words at one per cycle, and a
column skip within a row is not built. Giving pointer (0, 0) priority at
the bank port was tried and raised it only to 0.7965 while four other
figures fell, so it was dropped.

3 Bench and mutants
===================

The bench holds both thin tiles to the target of 0.8 (each of the four
scattered draws). A run of the sign-off command's bench, coverage and mutant
checks on the RTL of 53d4f61 passed, with two survivors noted. Survivor 4 is
the one recorded as equivalent in the run record "RTL revision trial".
Survivor 25 holds bit 1 of a pointer's sequence number at 0 where a word
lands in the empty row buffer of pointer (-1, 0), so the head is shown a
cycle late in output bins 2 and 3 modulo four. It only delays a window, and
it took the thin groups tile to 0.9116, which passed the tile's floor of
0.91. The floor is now 0.92 (the measured rate is 0.9372), and a copy of
the RTL with the mutant in that one pointer fails the envelope run::

    ERROR [envelope] thin_groups: 0.9116 voxels per cycle, below its floor of 0.9200
    BENCH FAIL: 1 errors in run envelope

4 Repair mode
=============

Until the eleventh pass the tree, route and ECO stages read the func mode,
so the capture paths through the banks' test-mode read bypass were first
timed by the sign-off run (-42.2 ps at SS). These stages now read a mode of
their own (constraints/repair.sdc) with test_mode free and scan_en held
low, so that the func paths and the capture paths are repaired in one
session. With test_mode free, the reset bypass takes rst_n to every core
register. The func mode's bound of one core period on rst_n then read
-335.9 ps on the eleventh pass's routes, for a path that exists only in
test mode, where the tester changes the pin in shift. rst_n is therefore
bounded as in capture. aresetn keeps the func bound, which holds its paths
to the AXI response valids.

Read on the eleventh pass's final database with its router extraction, the
three modes gave the figures below. The repair mode reads the worse of the
two sign-off modes at every endpoint.

.. table:: Eleventh pass's final database read in three modes (SS)

   =======  ==========  ==========
   Mode     WNS (ps)    TNS (ps)
   =======  ==========  ==========
   func     -18.0       -153.4
   capture  -42.2       -877.7
   repair   -42.2       -877.7
   =======  ==========  ==========

An ECO round in the repair mode, run from the eleventh pass's routed
database in a folder of its own, swapped 6,274 cells to faster flavors
against 6,223 in func, and its result read -18.0 ps in both func and capture
with the same extraction (TNS -153.4 ps in each).

5 Synthesis and placement
=========================

Synthesis gave 131,153 cells (24,230 um2) against 129,217 (24,063 um2) on
the same line of the eleventh pass's statistics. The fixed outline starts
at 64.8%, within the floorplan stage's limit of 65%. Global placement read
-171.3 ps (eleventh pass: -126.3 ps), and placement ended at -7.0 ps with
12.9 ps of TNS and hold +24.9 ps (eleventh pass: -6.6 ps). The worst
placed paths run from the compactor's partial fill into its partial beat
(-7.0 ps) and from the writer's index into its write data (-4.1 ps).

6 Clock tree
============

The tree stage started its repair in the repair mode at -174.0 ps (hold
-36.8 ps) and ended at -13.9 ps with 31.4 ps of TNS and hold +9.0 ps, on
147,251 cells (SLVT 9.0%). The eleventh pass's tree, repaired in func only,
ended at -2.0 ps on 143,729 cells. The worst path runs from a window column
into the pending count of lane (-1, 0)::

    u_pointers.window_column[0]
    u_comparators.g_block[0].g_row[1].u_lane.pending_count[3]/D   -13.90 (VIOLATED)

7 Global route
==============

On the global routes setup read -279.1 ps before repair (TNS -218.2 ns,
5,452 failing endpoints after the design repair), against -185.8 ps and
131.9 ns on the eleventh pass. The worst endpoint before the timing repair
was the word count of pointer (+1, +1). The stage ended at -36.3 ps with
TNS -10.9 ns and hold +9.0 ps (eleventh pass: -51.8 ps, -15.3 ns). The
routes used 34.0% of the tracks with no overflow, M2 the most (58.1%). The
worst path at the end of the stage runs from the writer's write data into
the row list of the row index, through the compare of the landed word's
rows against the rows listed so far::

    u_writer.write_data[63]
    u_pointers.u_index.entry_row[274]/D   -36.33 (VIOLATED)

8 Routes
========

Detailed routing started from 67,206 markers and ended with none in 53
minutes. The routed database reads -86.4 ps with 34.9 ns of TNS and hold
+2.7 ps at FF (eleventh pass: -76.1 ps, 28.7 ns, hold -1.3 ps). The worst
routed paths::

    u_queue_5.write_bank[1]  ->  u_compactor.stage[3][30]/D                    -86.35
    u_pointers.g_block[0].g_row[1].u_pointer.head_valid
                             ->  u_comparators.g_block[0].g_row[1].u_lane.pending_count[2]/D   -77.11
    g_bank[3].u_bank.u_pair.u_low (macro read data)
                             ->  u_pointers.g_block[1].g_row[0].u_pointer.entry_record[86]/D   -66.48

9 ECO rounds
============

The first round, in the repair mode from the router's extraction, swapped
6,711 cells to faster flavors (SLVT 12.9% of 148,207 cells), which took
setup from -86.4 ps to -52.8 ps (TNS -180.9 ps) on the estimate. It moved
the drivers of three clock leaves, put 4 buffers on 3 nets over the slew
limit, kept 18 of the cells that its sizing passes tried, and put 11 hold
buffers on the failing hold endpoints. 86 nets changed and 350 more were
stripped by the incremental global route, and the detailed route ended
without a violation::

    eco_after core_clk  setup wns    -54.3 tns     -151.6  hold wns      5.0 tns        0.0

Its worst path ran from a window column into the pending count of lane
(-1, 0). A BUFx24 drove one OA222 input over 133 um of wire (38.0 fF), and
the OA222 output arrived 148 ps after the buffer's::

    place26703/Y (BUFx24_ASAP7_75t_SL)   37.97 fF   1164.3 ^
    _209878_/Y (OA222x2_ASAP7_75t_SL)               1312.6 ^
    u_comparators.g_block[0].g_row[1].u_lane.pending_count[2]/D   -54.29 (VIOLATED)

A second round now follows the first as a stage of its own
(6_eco1 to 6_final). It reads the first round's extraction and puts a
repeater halfway along every wire of 50 ps or more on the failing paths.
The first round's database was copied to the new stage's name, since it
is the output of the same command, and the second round ran from it. It
found two such wires, both into OA222 inputs of lane (-1, 0), of 83.0 and
69.9 ps over 133 um, and swapped 85 more cells. The reroute of 80 nets ended
without a violation::

    eco_after core_clk  setup wns    -35.3 tns      -42.0  hold wns      5.0 tns        0.0

Read on the round's extraction, func and capture both give -35.3 ps on 4
endpoints (TNS -42.0 ps). The worst path runs from a window column into the
pending count of lane (-1, -1) and ends in an XNOR2x2 that drives 12.9 fF
of wire with a 76 ps edge into an OA222::

    u_pointers.window_column[0]                           (launch clock 416.2 ps)
    _211737_/Y (XNOR2x2_ASAP7_75t_SL)   12.89 fF  slew 76.2 ps   1233.1 ^
    _211750_/Y (OA222x2_ASAP7_75t_SL)                            1288.5 ^
    u_comparators.g_block[0].g_row[0].u_lane.pending_count[2]/D   -35.31 (VIOLATED)

.. table:: Stages of the eleventh and twelfth passes (core_clk at SS)

   ======================  =========  =========  =========  =========  =========
   Stage                   Eleventh   Eleventh   Twelfth    Twelfth    Twelfth
                           setup WNS  TNS (ns)   setup WNS  TNS (ns)   hold WNS
                           (ps)                  (ps)                  (ps)
   ======================  =========  =========  =========  =========  =========
   placement               -6.6       -0.017     -7.0       -0.013     +24.9
   clock tree              -2.0       -0.015     -13.9      -0.031     +9.0
   global route            -51.8      -15.33     -36.3      -10.94     +9.0
   detailed route          -76.1      -28.74     -86.4      -34.91     +2.7
   first ECO round         -18.0      -0.15      -54.3      -0.152     +5.0
   second ECO round        not run               -35.3      -0.042     +5.0
   ======================  =========  =========  =========  =========  =========

The eleventh pass's rounds timed func only, and its capture figure was
-42.2 ps. From the tree on, the twelfth pass's figures are those of the
repair mode, the worse of func and capture at each endpoint.

10 Sign-off
===========

The sign-off command read the RTL of 53d4f61 and the netlists and database
of this pass, with the pending list of c267d22, and gave::

    SIGNOFF OPEN kmb (not signed off): 26 passed; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup misses at SS by 35.3 ps in func and in capture on the same path
(section 9), and the alternating and clustered goals stay open. The four
thin tiles meet their goals of 0.8. The two surviving mutants of the first
bench run on the new RTL are down to one, survivor 4, which is recorded as
equivalent.

.. table:: Sign-off figures of the eleventh and twelfth passes

   ==============================  ===================  ===================
   Figure                          Eleventh pass        Twelfth pass
   ==============================  ===================  ===================
   core_clk setup at SS, func      -18.0 ps             -35.3 ps
   failing endpoints, TNS, func    22, -0.15 ns         4, -0.04 ns
   core_clk setup at SS, capture   -42.2 ps             -35.3 ps
   failing endpoints, TNS, capt.   59, -0.88 ns         4, -0.04 ns
   setup at TT, FF (func)          +163.2, +241.9 ps    +143.3, +217.0 ps
   hold, worst (FF)                +2.4 ps              +5.0 ps
   worst clock-pin slew at TT      44.2 ps              58.3 ps
   mutants                         29 of 30             29 of 30
   placed cells (sign-off)         144,562              148,224
   power at TT                     101.7 mW             101.8 mW
   IR drop VDD, VSS                1.68%, 1.52%         1.59%, 1.42%
   rate goals open                 4                    2
   ==============================  ===================  ===================

The crossing timing run (make crossing-timing) on the sign-off run's
extractions narrows the window in which aclk may stand against clk at the
pins to 16.6 ps early and 8.4 ps late (from 25.4 and 10.3 ps). The late
limit comes from the hold of u_control.sticky[2] into u_control.axil_rdata[2]
at FF, and the early one from the clear request's hold at FF.

11 Project's own checks
=======================

``make signoff`` ran the project's own checks after the sign-off command,
on the same final database. It ends with an error, because the clock
report fails.

.. table:: Own checks of the twelfth pass

   ========================  ======  ===================================================
   Check                     Result  Figures
   ========================  ======  ===================================================
   scan shift simulation     pass    8 chains of 1,927 to 1,928 flops (15,423), one
                                     lockup latch (chain 6), 10 ns shift period,
                                     15,513 scan_out samples without a mismatch
   clock report              fail    core_clk skew 71.9 ps at SS and 49.3 ps at FF
                                     against 30 ps, insertion 340.6 to 412.5 ps at SS
                                     (mean 379.6 ps); axi_clk 3.7 ps; tree means
                                     16.0 ps apart at SS; port registers within
                                     18.3 ps at SS
   cell statistics           pass    148,224 standard cells (plan's ceiling 150,000),
                                     SLVT 12.9%
   floorplan check           pass    placed database, start utilization 64.8%
   four-state reset          pass    65 samples
   withdrawn macro           pass    synthesized and final netlists
   ========================  ======  ===================================================

``make views`` then built every view from this database and the sign-off
run's extractions in about 10 minutes on two threads, and every check of
the views passed.

12 Not done
===========

Setup misses by 35.3 ps at SS in func and in capture. Func is worse than
the -26.9 ps and capture worse than the -23.1 ps that the seventh pass had
before the rate mend, although the placement is within -47 ps (-7.0 ps).
The remaining path ends in an XNOR2x2 that drives 12.9 fF of wire. The ECO
stage's rule for a buffer beside a weak driver of a long single-load wire
(ECO_DRIVER_FF) exists but was not tried on it, and no third round was run.
The core_clk skew (71.9 ps) is not balanced after the tree. The chunked
limit compare of the pointers is not in the RTL. The clustered tile (0.795)
stays below 0.8, since the column skip that it needs is not built, and the
alternating and stripes tiles stay below their bank bounds (plan, section
10). The worst clock-pin slew at TT rose to 58.3 ps against the limit of
60 ps.
