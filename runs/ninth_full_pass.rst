.. ----------------------------------------------------------------------------
.. ninth_full_pass.rst: ninth complete pass of kmb, overlapping output bins
.. and the row index
.. ----------------------------------------------------------------------------

=================================
Ninth complete pass
=================================

1 Run
=====

The ninth pass builds the RTL of 0e8640b, in which output bins overlap in the
row pointers and a row index per plane bank lets a pointer pass the rows
below its target without reading them (plan, section 3.3), with the flow of
ed61a34 (the global route ran on four threads in a folder of its own,
section 4). It ran from synthesis to the sign-off on eight threads. Timing is
core_clk at SS with the 5% derates and the SDC's uncertainties. Up to
placement the clocks are ideal and the parasitics are the placement estimate.

2 RTL change and tests
======================

Tiles inside the envelope of the requirements ran below the target of 0.8
voxels per cycle on the RTL of 6a2ea56 (and 380838d): thin bins at 0.711,
0.792 and 0.554, dense bands in neighbouring bins at 0.675 and 0.562, and
clustered pairs at 0.513 (bench run envelope, eighth pass). Output bins were
taken one after another, with the pipeline empty between them, and every
pointer walked its bank from word 0 for each output bin, passing the rows
below its target one word per cycle through the port of its group.

The change has three parts. Output bins overlap: at most two are open, each
pointer group moves to the newest once it has read what the oldest needs of
it, and buffered words and windows carry their bin's number. A row index per
bank, built from the bank write port, gives the first word of a row, and a
pointer moves its next read there. A pointer stops reading after a word
beyond the output bin's last row plus its row offset, so that a group can
move before the bin completes.

The envelope run now checks each of its shapes at 0.8. On the RTL of 6a2ea56
it fails on thin_one_row (0.7107), thin_two_rows (0.7920), thin_spread
(0.5541), bands (0.6747), interleaved (0.5624) and clustered_pairs (0.5130);
bands_apart (0.8460) and the new shape tall_bins pass there too. The other
rate runs check the floors stated for them (workload 0.8, dense 0.824,
alternating 0.6848, stripes 0.5103, clustered 0.6729) at the default queue
depth.

A first version held a full index of 128 rows per bank (4,096 flops).
Synthesis rose from 108,393 cells (21,303 um2) to 139,342 (25,140 um2), and
the floorplan stage stopped: cells and macros would fill 67.2% of the fixed
core. The index became a list of the first 16 words per bank that add rows,
with their last row. The rates were the same to four decimals, and synthesis
gave 121,623 cells (22,975 um2), 61.1% of the core. The flow's starting
utilization limit went from 58% to 62% (9b79fbc); the requirements let the
starting utilization move with the RTL under the fixed outline.

The first version with the list also had its jumps wrong: a subtraction of
two 2-bit values inside a 9-bit cast was evaluated at 9 bits, so the index
read the wrong part for some rows and the bench run tiles lost 132 entries
from tile 46 on. With the jumps turned off in a private copy the run passed;
with the subtraction formed as a 2-bit value first it passed too. The same
private copy without jumps gave the contribution of the index: bands 0.698,
interleaved 0.564, clustered pairs 0.520 and clustered 0.674, against 0.950,
0.860, 0.846 and 0.795 with it.

3 Placement
===========

.. table:: Placement trials (core_clk at SS, ideal clocks)

   ============================  ========  ==========  =========  ==============
   RTL and setting               Commit    Setup WNS   Setup TNS  Cells after
                                           (ps)        (ns)       synthesis
   ============================  ========  ==========  =========  ==============
   eighth pass (reference)       380838d   +3.5        0.000      108,393
   list index, density 0.62      f44e324   -46.0       -32.38     121,623
   three paths from registers,   0e8640b   -3.8        -0.037     123,748
   density 0.62
   three paths from registers,   0e8640b   -7.0        -0.025     123,748
   density 0.68 (private)
   ============================  ========  ==========  =========  ==============

On the RTL of f44e324 placement ended at -46.0 ps with 2,415 failing
endpoints. Before repair the worst were new paths: limit_reached of pointer
(+1, -1) at -175.6 ps, from the macro's read data through the limit compare,
and after repair words_left of pointer (0, 0) at -46.0 ps, from a bank's
closed flag through the group move into the select of the new bank's count,
and the row-index lookup into jump_word at -40.5 ps. About 1,500 of the
endpoints were the lanes' pushes into the match queues (-41.2 ps), logic
that did not change. The RTL of 0e8640b starts all three new paths from
registers: the move selects the new bank's word-present flag last, the
lookup result is registered with its bin's number, and the limit is compared
a cycle after the word lands. A registered move decision was tried first and
dropped, since thin_spread fell to 0.737.

The target density of the global placer stayed at 0.62. A private placement
at 0.68, to keep the density about 10% above the starting utilization as in
the eighth pass, gave -7.0 ps against -3.8 ps, with 0.025 against 0.037 ns
of TNS, so it was not taken.

4 Clock tree and routes
=======================

.. table:: Stages of the eighth and ninth passes (core_clk at SS)

   ======================  =========  =========  =========  =========  =========  =========
   Stage                   Eighth     Eighth     Ninth      Ninth      Ninth      Ninth
                           setup WNS  TNS (ns)   setup WNS  TNS (ns)   hold WNS   area
                           (ps)                  (ps)                  (ps)       (um2)
   ======================  =========  =========  =========  =========  =========  =========
   placement               +3.5       0.000      -3.8       -0.037     +25.0
   clock tree              -1.0       -0.008     -26.6      -15.99     +8.6
   global route            -68.8      -26.42     -124.3     -219.65    +0.7       26,407
   detailed route          -109.9     -33.19     -152.0     -282.79    +3.3
   ECO round               -47.7      -0.39      -127.9     -36.82     +3.3       26,407
   ======================  =========  =========  =========  =========  =========  =========

The tree stage started its repair at -118.4 ps (hold -38.4 ps) and ended at
-26.6 ps with 1,896 failing endpoints, against -1.0 ps on the eighth pass.
The worst endpoints were entries of the match queues behind the lanes'
pushes.

The first global route, with the flow's layer adjustment of 0.25, was still
in its 40th extra iteration against overflow after 35 minutes. A second one
with an adjustment of 0.15, from the same tree database on four threads in
a folder of its own, converged in 7 minutes with 32.7% of the tracks used
and no overflow, and the pass went on from it; the flow now sets 0.15
(9a94949). On the global routes setup read -282.1 ps before repair, -218.5
ps after the design repair and -124.3 ps after the timing repair of the
worst 20% of the failing endpoints, with 219.7 ns of TNS. The eighth pass
ended the stage at -68.8 ps with 26.4 ns.

Detailed routing started from 69,887 markers, took 18 minutes for its first
repair iteration (16,242 left) and ended with none, in about 55 minutes
against about 35 on the eighth pass. The routed database reads -152.0 ps
with 282.8 ns of TNS and hold +3.3 ps at FF.

5 ECO round
===========

The first ECO round ran with the flow's cell edits on. It swapped 10,999
cells to faster flavors (SLVT 18.6% of 139,188 cells), moved 4 clock-leaf
drivers, buffered 4 slew nets, put 185 repeaters on long wires and 39
buffers beside weak single-load drivers, and resized 412 cells in the
resizer's repair, which estimated -58.3 ps with 2.9 ns of TNS. The
incremental route then reran 2,264 nets (2,070 changed, 182 stripped by the
global router, 12 split on a pin) with no router violation, but the final
extraction read -641.9 ps with 801.7 ns of TNS and hold -1.0 ps at FF::

    eco_estimate_source core_clk  setup wns   -127.9 tns   -36822.2  hold wns      3.3 tns        0.0
    eco_after core_clk  setup wns   -641.9 tns  -801673.8  hold wns     -1.0 tns       -1.0

The worst path, from a push-buffer flag of lane (0, 0) into an entry of
match queue 7, carries four nets of 31 to 64 fF whose drivers take 119 to
297 ps each, among them the new repeater eco_repeater50118 (41 fF, 211 ps):
the rerouted nets detoured through the congested layout. The eighth pass's
round had rerouted 684 nets. The round was run again with the cell edits
off (ECO_CELL_EDITS 0, ed61a34), in which it makes only the
flavor swaps, which need no new wire.

With the cell edits off the round swapped the same 10,999 cells, changed no
net and kept the routed wires. It gave -127.9 ps with 36.8 ns of TNS, hold
+3.3 ps at FF, and this database is the pass's final one::

    eco: no net changed, placement and routing unchanged
    eco_after core_clk  setup wns   -127.9 tns   -36822.2  hold wns      3.3 tns        0.0

6 Sign-off
==========

``make signoff`` on the final database gave SIGNOFF FAIL with 23 checks
passed::

    SIGNOFF FAIL kmb (not signed off): 23 passed; failed: gatesim, clocks, electrical; open: slack, goals

* slack: -127.9 ps at SS in func and capture on 1,132 of 28,050 endpoints,
  36.82 ns in all, from u_comparators.g_block[1].g_row[1].u_lane's push
  buffer into u_queue_7; TT +115.9 ps, FF +211.9 ps; hold +3.3 ps at FF.
* gatesim: the bench lost entries early in tile 0 of every run on both the
  synthesized and the final netlist (for example run workload: missing entry
  p=31 q=4 k=9 at cycle 3,243). The RTL bench passes. The row-index lookup
  registers (lookup_row, lookup_sequence) had no reset, so in a four-state
  simulation the registered lookup was unknown before the first window
  load, and a group that was present could take an unknown jump; in silicon
  it would be a random jump at power-up. Bin numbers also repeat modulo
  four, so a lookup could alias a bin four starts back. The RTL of 67a4d62
  resets the registers and counts a lookup only while its bin is open; the
  RTL bench passes on it with the same figures. It is not laid out.
* clocks: clock-pin slew 105.1 ps at TT on 23 of 13,544 pins, against 60
  ps; electrical: 90 pins over their slew limit at SS (worst 463.4 ps). The
  ECO round that moves leaf drivers and buffers such nets ran with its cell
  edits off (section 5).
* goals: the clustered tile (0.7868) and the alternating bins (0.7075) stay
  below 0.8; the other twelve rate goals pass.
* Passed: lock, design, bench, coverage (lines 100%, branches 99.6%),
  mutants (27 of 30 and 20 of 20), size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, power (96.3 mW), ir (1.41% on VDD,
  1.28% on VSS), drc, lvs, corners, parasitics, sdc, constrained,
  exceptions.

Three mutants survive: 3 (a row-compare equal bit of pointer (+1, 0) for
the next target stuck at 0) and 25 (bit 1 of the bin number in the shown
flag of pointer (-1, 0) stuck at 0, which delays the flag by a cycle) are
new; 4 is the one recorded as equivalent in the run record "RTL revision
trial". Assertions that each registered head flag equals its definition
fired on both new mutants in an RTL simulation of a private copy, but the
sign-off mutant run works on a netlist without assertions, where they
survived, so the assertions were not added.

The project's own checks ran after the sign-off command. make signoff
re-synthesized once the RTL of 67a4d62 had changed the synthesis stamp, and
was stopped before it wrote over the pass's databases; the remaining checks
ran by hand on the same files (make -o for the clock report). The scan shift
simulation passed through all eight chains (1,692 to 1,693 flops, 13,538 in
all, two lockup latches; 13,638 scan_out samples, no mismatch). The clock
report failed on core_clk skew: 86.1 ps at SS and 75.6 ps at FF, insertion
337.5 to 423.5 ps at SS; axi_clk 4.2 ps, the tree means 0.6 ps apart, the
504 core port registers within 29.2 ps. The cell statistics failed: 139,188
placed standard cells against the ceiling of 131,000, SLVT 18.6%. The
floorplan check and the withdrawn-macro check passed. The four-state reset
simulation could not build the RTL of 0e8640b under Icarus (82 errors, from
procedural loops that index packed arrays twice and from declarations after
their use); the RTL of 936cd94 rewrites them and passes (65 samples).

7 Not done
==========

* The RTL of 67a4d62 is not laid out, and the gate-level bench was not run
  on a netlist of it in a full sign-off run. The sign-off command's
  gate-level bench alone (signoff run --only gatesim, in a folder of its
  own) passed all twelve runs on a synthesized netlist of the RTL of
  67a4d62; its final-netlist item could not run without a layout.
* At 936cd94, signoff run --only lock,design,bench,coverage,mutants passes:
  lines 100%, branches 99.6%, mutants 26 of 30 (bar 85%) and 20 of 20. The
  survivors there are 4, 25 and a new one, 7: the write condition of
  adds_rows in the row index stuck at 1, which no bench run detects.
* No second ECO round with the slew and clock-leaf edits alone was run, so
  the clock-pin slew and pin slew fail on this database.
* ``make views`` was not run on this database, so the hand-off views in
  build/views are those of the eighth pass.
* The timing regression from the denser placement was not worked on: the
  next layout must win back area or the wire length of the lanes' pushes.
