<!-- ------------------------------------------------------------------------
     README.md: Sibillini-KMB kernel-map builder, implementation repository
     ------------------------------------------------------------------------ -->

# Sibillini-KMB

Sibillini-KMB is the sparse-convolution kernel-map builder of a lidar
perception accelerator. It takes the voxels of a range-image tile as a sorted
stream on a 128-bit link and returns the submanifold 3x3x3 kernel map (one
40-bit entry per neighbor pair and offset) on a 256-bit link, with control
and status on AXI4-Lite. The block `kmb` is built on ASAP7 for the SS corner
(0.63 V, 100 C) with the core clock at 943 ps, around twelve fakeram_256x64
macros: four plane banks and a 256-beat output FIFO.

![Routed layout of kmb](runs/kmb_routed.png)

The picture shows the final database of the tenth complete pass in the
run table (RTL of 936cd94, flow of 51d6a65; `make picture`),
coloured by unit:
plane banks (dark) in
the north band, FIFO pairs in the south east with the FIFO logic (green)
below, writer (orange) behind the voxel pins in the south west, pointers
(blue), lanes (purple), match queues (red) and the compactor (dark orange).
Synthesis flattens the design, so mostly registers keep a unit name. Grey cells are logic without one, taps and fill.

## Status

The block is **not signed off**. `make signoff` has run to GDS, then
`signoff run signoff/kmb.toml` with every check in func, shift and capture
at SS and FF (power and IR at TT), then the project's own scripts. The last
verdict, on the tenth complete pass's final database (RTL of commit
936cd94, flow of 51d6a65; run record "Tenth complete pass", section 7), is
SIGNOFF OPEN: 25 checks pass, and core_clk setup (-177.3 ps at SS in
func and capture, 1,551 of 28,050 endpoints, TNS -53.61 ns), clock-pin slew
(65.0 ps at TT on 3 of 13,544 clock pins, against 60 ps) and the rates of
the clustered and alternating tiles are open. All stand in
`signoff/pending` with their figures. The gate-level bench passes on both
netlists, and no pin is over its Liberty slew limit. Hold passes in every
mode and corner (worst +5.0 ps at FF), the rtl and equiv checks pass,
routing, DRC and LVS are clean, and the IR drop is 1.40% on VDD and 1.30% on
VSS. Of the project's own scripts, the scan shift simulation through all
eight chains, the four-state reset simulation, the floorplan check, the cell
statistics (140,182 placed standard cells, within the plan's 150,000) and
the withdrawn-macro check pass; the clock report fails (core_clk skew 65.7
ps at SS against 30 ps). The scan target is missed, because no scan flop
observes a macro output (0 of 768 macro outputs observed in test mode). The
earlier verdicts (SIGNOFF OPEN at 43954f1 on the frozen RTL, SIGNOFF FAIL at
5df88f1 on the fifth pass, SIGNOFF OPEN at 8db654d and b541e34 with -69.9
and -45.4 ps on the sixth pass, SIGNOFF FAIL on the seventh pass before the
ECO fixes of 84d42e7, SIGNOFF OPEN at 84d42e7 with -26.9 ps on the seventh
pass and at 52ea98b with -47.7 ps on the eighth pass, SIGNOFF FAIL on the
ninth pass with -127.9 ps and the gate-level bench failing) are kept in the
run records.

The ninth and tenth passes lay out the rate mend of the row pointers: output bins
overlap in the pointers, and a row index per plane bank lets a pointer pass
the rows below its target without reading them (doc/plan.rst, section 3.3).
Every tile shape at the edges of the required envelope now runs at 0.8 or
above (thin bins, dense bands in neighbouring bins, clustered pairs, tall
bins: 0.841 to 1.172), the dense band at 0.907 and the workload at 0.827 or
above at every seed from 1 to 16. The project's own clustered tile (0.787),
the alternating bins (0.708) and the three-bin tile (0.527) stay below 0.8.
The mend costs area and timing: synthesis grew from 108,393 to 122,478
cells, the fixed outline starts at 61.4% instead of 56.4% utilization, and
the routed setup slack is -177.3 ps against -47.7 ps on the eighth pass.
The lanes' pushes into the match queues, logic that did not change, lose
most of it (run records "Ninth complete pass" and "Tenth complete pass").
Three mutants of the mend survived the sign-off mutant run: a row-compare
bit of pointer (+1, 0) for the next target, a bin-number bit of the shown
flag of pointer (-1, 0) that delays it by a cycle, and the row index's
write condition stuck at 1. The testbench now catches all three: a sweep in
the tiles run lands the first word of the upper bin as the lower bin's
first window loads, and two envelope tiles hold rates of their own (rising
rows 2.054 against a floor of 1.8, thin groups 0.760 against 0.752; plan,
section 10). At 72da534 the mutant run leaves only the survivor recorded as
equivalent in the run record "RTL revision trial" (29 of 30).

**RTL freeze** is declared at the RTL of commit 265a3e4. With the
registers mapped before synthesis (third pass), the measured areas are
12,934 um2 of standard cells (scan flops and ties included) and 8,427 um2 of
macros. At 54% starting utilization they gave a core of 281.18 x 140.67 um
(2.00:1) and a die of 283.34 x 142.83 um, long edge south, which the
floorplan stage now holds as constants (doc/plan.rst, section 8.1). Later
RTL changes need a reason from a report, a review or a failing test.

**Since that sign-off** the flow has changed as follows, each judged at the
stage that shows it (run records "Fourth complete pass" and "Incremental
ECO reroute"). Placement repair bounds fanout at 48 with slew and load
margins, which placed the frozen RTL at -46.5 ps (TNS -27.8 ns), within the
specification's -47 ps. The ECO round now reroutes only the nets that it
changed (684 on the third pass's database, routed clean, -60.2 ps), since
the cause of its pin-access stops (DRT-1231) was found: flavor swaps inside
the incremental route stripped 16,781 nets, and the router cannot reach a
scan-flop pin whose old wire ends on a GCell line inside it. Global route
delays the input port side of every voxel-input path with less than 25 ps
of hold slack. The fourth complete pass on the frozen RTL stopped at global
route with GRT-0116 (congestion at the end of the incremental route after
repair). A leaf rebalance of the clock at
global route did not converge and is off, so core_clk skew stays open.
`make views` writes the hand-off views (section "Hand-off views").

**The RTL revision after RTL freeze** is on main since commit ab2aea9 (run
records "RTL revision trial", "Cycle account" and "Fifth complete pass"). It
splits the row compare of a bank word, forms the pointers' read requests
from registers, gives the writer a skid of two entries, lets the lanes of a
row offset lend each other their queues, and lets the compactor choose its
queues a cycle ahead. Its design review (doc/design_review.rst, rows T1 to
T6) found three faults in its first version, which were fixed, and one miss
of the requirements that the frozen RTL already had: the output window of
pointer (0, 0) reaches the lanes five cycles after its read address, against
three (T4, listed in `signoff/pending`). `signoff run --only
lock,design,bench,coverage,mutants` passes on it (lines 100%, mutants 29 of
30 and 20 of 20). Every workload seed from 1 to 16 runs at 0.812 or above
and the dense band at 0.824, while the clustered tile (0.673), the
alternating bins (0.685) and the three-bin tile (0.510) stay below 0.8. The
fifth complete pass builds the revision (run record "Fifth complete pass").
It placed at -17.5 ps. The tree builder had given the 78 clock gates a
sparse tree of their own, clocked about 200 ps ahead of the registers, and
the tree stage now puts that delay ahead of each gate (tree setup -151.7 ps
to -92.2 ps before repair, -49.5 ps after, skew 30.3 ps on the placement
estimate). On the stock global routes the pass read -391.5 ps before repair
and ended the stage at -149.1 ps with hold -26.0 ps at FF, after setup
repair of the worst 20% of the endpoints and hold repair, without the
congestion stop of the fourth pass. The router's resistance-aware mode read
-85.2 ps before repair, with the core leaves within 43 ps, but the
resizer's routing of its changes then stopped with GRT-0183, so the mode is
off; a third attempt, with the mode set back for every later route, stopped
the same way, so the stage keeps the stock router. The pass was then routed
with no router violation (-141.1 ps, hold -5.9 ps at FF) and taken through
one ECO round to -109.7 ps with hold met, and `make signoff` ran on that
database. Its routed core_clk tree spreads 145.6 ps at SS (clock report),
against 30.3 ps on the placement estimate: the branches behind the clock
gates come out up to 100 ps late on real wires.

The sixth complete pass (run record "Sixth complete pass") builds the RTL
of 7c693dc, in which no register holds only a constant or copies another
(design review T5), so that the rtl check pairs every register. Its flow
routes the clock trunks on M6 and M7, above the SRAMs' obstructions, where
they had gone round the macros on M4. It placed at -15.2 ps, ended global
routing at -67.3 ps with hold met (fifth pass: -149.1 ps), routed with no
violation at -85.6 ps and reached -69.9 ps after one ECO round. The routed
core_clk tree spreads 63.4 ps at SS, against 145.6 ps in the fifth pass.

The ECO stage was then changed on that routed database (run record "Repair
of the routed sixth pass"). OpenROAD's resizer judges the nets that it
changes without their extraction; it now estimates them from placement and
repairs by sizing and pin swaps only, and the stage first puts a repeater
halfway along each long wire of the failing paths (29 loads with at least
20 ps of extracted wire over 40 um). One round took the routed -85.6 ps to
-45.4 ps (TNS -1.50 ns), against -69.9 ps before. A full repair on the
global routes, a resistance-aware last global route and second ECO rounds
made setup worse and are kept off. The remaining misses lay on one loop
(window copy, lane column compares, window advance, pointer row relation)
whose cells are SLVT already.

The seventh complete pass (run record "Seventh complete pass") builds the
RTL of 6a2ea56, which splits that loop's fanout without a change of
function: the window advance and load are formed once for each of five load
groups, each from a kept copy of the window's valid flag, and every lane
has its own copy of the window's last column (plan, section 3.3; design
review T8 to T11). It placed at -1.6 ps (sixth pass: -15.2 ps), ended the
tree stage at -4.7 ps (-29.3 ps) and routed at -117.1 ps with TNS -49.4 ns
(-85.6 ps, -98.1 ns). Its first sign-off after the ECO round (-34.6 ps)
failed on one slew pin behind a 132 um single-load wire and on the
clock-pin slew of two gated leaves whose drivers stood 25 to 30 um from
their flops. The ECO stage now buffers such a wire halfway and moves such a
leaf's driver to the middle of its flops (84d42e7), and the round gives
-26.9 ps with TNS -0.48 ns. The worst path now starts at a bank macro.

The eighth complete pass (run record "Eighth complete pass") builds the RTL
of 380838d, in which axil_bvalid and axil_rvalid are also gated by the
aresetn pin, so that both are low while the pin is low (AMBA AXI protocol
specification, section A3.1.2), with the flow of 84d42e7 from an empty
build folder. It placed at +3.5 ps, ended the tree stage at -1.0 ps and
routed at -109.9 ps with TNS -33.2 ns. The ECO round gave -47.7 ps with TNS
-0.39 ns: its worst path loses 55 ps to a late launch leaf and 85 ps in a
weak gate that drives a long single-load wire, which the ECO stage's
repeater rule does not see. A new rule of the stage puts a buffer beside
such a gate; it is off by default (ECO_DRIVER_FF), and a trial of the round
with it gave -35.1 ps with TNS -0.44 ns, without a sign-off run.

The ninth complete pass (run record "Ninth complete pass") builds the RTL
of 0e8640b, with overlapping output bins and the row index of the pointers,
with the flow of ed61a34 from synthesis. Synthesis gave 123,748 cells
against 108,393, and the fixed outline starts at 61.1% (the flow's limit
went from 58% to 62%). A first version of the mend placed at -46.0 ps,
since three new paths started from late signals; with those started from
registers it placed at -3.8 ps. It ended the tree stage at -26.6 ps (TNS
-16.0 ns), global routing at -124.3 ps (TNS -219.7 ns, layer adjustment
0.15, since 0.25 did not converge) and detailed routing at -152.0 ps (TNS
-282.8 ns). The ECO round with its cell edits (repeaters, buffers beside weak
drivers, resizing) rerouted 2,264 nets, whose detours through the congested
layout read -641.9 ps; the round now makes only threshold-flavor swaps,
which need no new wire (ECO_CELL_EDITS 0), and gave -127.9 ps (TNS -36.8
ns). The worst paths are the lanes' pushes into the match queues, logic
that the mend did not change, which the denser placement lengthened.

The tenth complete pass (run record "Tenth complete pass") builds the RTL of
936cd94, which adds the reset of the row-index lookup registers, with the
flow of 51d6a65 from synthesis. Synthesis gave 122,478 cells, and the
outline starts at 61.4%. The same push logic came out deeper from the
mapper (25 cells on the worst path at placement, against 21), so the pass
placed at -57.2 ps (TNS -89.9 ns), ended the tree stage at -75.2 ps, global
routing at -178.2 ps and detailed routing at -194.0 ps (TNS -439.1 ns). The
ECO round makes its slew, clock-pin and hold edits again and no setup edit
beyond flavor swaps, and gave -177.3 ps (TNS -53.6 ns) with hold +5.0 ps.
The worst path is about 900 ps of cell delay in one 943 ps cycle, so it
needs a register stage between a lane's push and its queue, with the push
allowance counting the pushes in flight. That change is not made yet. Per-layer
global-route adjustments, tried on the ninth pass's tree, did not help the
worst path and are not used.

Each row pointer has a four-word row buffer, not the two words of the
requirements' description, because with two words a pointer's four-cycle
loop from a read to the release of its word delivers at most half a word per
cycle and the workload ran at 0.68 voxels per cycle (doc/plan.rst, section
9.4). This is a deviation from the description, not from a target.

The table below gives each target of the specification against the latest
measurement, with the run and commit that made it. "Third pass" is the
third complete pass (placement at fb2295d, clock tree to routing at 32df3c0).
Its routed database was repaired by the resizer's ECO round and signed off
at 43954f1 (run record "Placement trials and the ECO round"). Rows that
name the tenth pass come from its final database, routed, taken through
the ECO round and run through `make signoff` (RTL of 936cd94, flow of
51d6a65; run record "Tenth complete pass", section 7).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock at SS, placed | 943 ps, WNS no worse than -47 ps at placement | WNS -57.2 ps (TNS -89.9 ns) | tenth pass placement, 936cd94 | open |
| Core clock at SS, routed | WNS 0 in func and capture | -177.3 ps on 1,551 of 28,050 endpoints in func and capture, TNS -53.61 ns; shift passes; TT +80.7 ps, FF +215.9 ps | tenth pass, make signoff | open |
| AXI clock at SS, routed | 1886 ps | WNS +233.9 ps (the ECO round's own timing on its extraction) | tenth pass, ECO round | met |
| Hold, routed | 0 at SS and FF, every mode | met in every mode and corner (worst +5.0 ps at FF) | tenth pass, make signoff | met |
| Workload rate | at least 0.8 voxels per cycle at every seed | 0.8500 at seed 1, minimum 0.8272 (seed 3), mean 0.8490 over seeds 1 to 16 | tests/cycle_account.sh, 0e8640b | met |
| Dense band rate (R2) | at least 0.8 | 0.9065 on the bench's dense tile (bands in every other bin); bands in neighbouring bins 0.9387 and 0.8587 (below) | bench dense, tenth pass, make signoff | met |
| Alternating 8/64 bins (R9) | at least 0.8 | 0.7075 (bound 0.75) | bench alternating, tenth pass, make signoff | open, characterized |
| Three-bin 8/64/8 tile (S1) | at least 0.8 | 0.5267 (bound 0.56) | bench alternating (RATE stripes), tenth pass, make signoff | open, characterized |
| Clustered entries (R11) | at least 0.8 | 0.7868 (sparse voxels on the band's middle row, far from the band; a column walk of one pointer, plan section 10) | bench clustered, tenth pass, make signoff | open |
| Thin bins | at least 0.8 | 1.1723 (64 bins of one row of 8 to 64 voxels), 0.9497 (32 bins of two rows), 0.8414 (64 bins of 8 voxels 20 columns apart) | bench envelope, tenth pass, make signoff | met |
| Dense bands in neighbouring bins | at least 0.8 | 0.9387 (16 bins of one 3 x 64 band, rows apart), 0.8587 (two bins of five interleaved bands); 0.9433 with every other bin empty | bench envelope, tenth pass, make signoff | met |
| Clustered pairs (plan, section 10) | at least 0.8 | 0.8438 (six pairs of bins, a band and a sparse row of its own in each bin) | bench envelope, tenth pass, make signoff | met |
| Tall bins | at least 0.8 | 1.0196 (six bins of 64 rows, more rows than the row index lists) | bench envelope, tenth pass, make signoff | met |
| Bank read to comparator array | within 3 cycles of the address | 5 cycles for the output window of pointer (0, 0), 3 for the neighbor pointers | design review T4, ab2aea9 | open |
| Placed instances | about 130,000 as corrected for the rate mend (plan, section 9.3), at most 150,000 | 140,182 standard cells after the ECO round (131,074 at global placement) | tenth pass, make signoff (cell statistics) | met |
| Macros | twelve fakeram_256x64, no fakeram_256x128 | 12, none in either netlist | tenth pass, make signoff | met |
| Starting utilization | 54% at RTL freeze, moving with later RTL under the fixed outline | 61.4% (flow limit 62%) | tenth pass floorplan, 936cd94 | met |
| Outline | fixed at RTL freeze: die 283.338 x 142.830 um, long edge south | die 283.338 x 142.830 um | fourth pass floorplan, 1dc8957 | met |
| SLVT share | at most 25% | 17.9% | tenth pass, make signoff (cell statistics) | met |
| Pins | streams south in gather order, the rest west | as specified | third pass, fb2295d | met |
| Routing | no router marker, signals on M1 to M7 | 0 markers; routing, DRC and LVS checks pass | tenth pass, make signoff | met |
| Clock skew | 30 ps per clock and between the trees | core 65.7 ps (SS) and 51.2 ps (FF), AXI 2.6 ps, between 25.0 ps (SS); core port registers within 25.4 ps (SS) | tenth pass, make signoff (clock report) | open |
| Clock-pin slew | at most 60 ps at TT | 65.0 ps on 3 of 13,544 clock pins (clocks check open) | tenth pass, make signoff | open |
| Scan | Macros are bypassed in test, with scan flops on every macro input and output. Eight chains, every flop but the synchronizers | 0 of 768 macro outputs observed in test mode (plan, section 9.4); eight chains of 1,692 to 1,693 flops (13,538), two lockup latches, shift simulation passes | tenth pass, make signoff (scan shift simulation) | missed |
| Slew | Liberty limits | no pin over its limit in any mode or corner | tenth pass, make signoff | met |
| Power and static IR drop | IR at most 3% per rail | 95.3 mW; IR drop 1.40% (VDD) and 1.30% (VSS) | tenth pass, make signoff | met |
| Bench, coverage, mutants | BENCH PASS, 90%, 26/30 and 14/20 | pass: lines 100%, branches 99.6%, mutants 29/30 and 20/20 | tenth pass, make signoff | met |
| Gate-level bench | BENCH PASS on both netlists | passes on both netlists | tenth pass, make signoff | met |
| Netlist against RTL | rtl check | pass: every register of the RTL paired; equiv check passes | tenth pass, make signoff | met |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | The plan (specification, floorplan, clocking), the interface specification, the design review table, integration notes |
| `rtl/` | SystemVerilog of `kmb`, one module per file |
| `tb/` | Self-checking testbench, simulation models of the macro and two kit cells |
| `model/` | Reference model of the kernel map and its tests; generator of `tests/cases/` |
| `constraints/` | SDC by mode (func, shift, capture) |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | Kit set-up, own checks, pictures |
| `tests/` | Own tests: queue depths, four-state reset simulation, withdrawn macro, flow checks |
| `signoff/` | Sign-off configuration, locked limits, `signoff/pending` |
| `runs/` | Run table and run records |

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off, version 1.6), OpenROAD-flow-scripts in `$FLOW_HOME` with
its asap7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus
Verilog 13, KLayout with its Python module (`$PYTHON_EXE`) and Python 3.11.
Nothing is fetched from a registry.

## Building and testing

The test command, which CI runs on a clean clone, is:

    make ci

It runs the model's unit tests, `signoff run signoff/kmb.toml --only
lock,design,bench,coverage,mutants`, the bench at MATCH_QUEUE_DEPTH 4 and 16,
the four-state reset simulation, the withdrawn-macro test, the flow through
global placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, and the floorplan, flow and cell-statistics
checks with their failing cases. Other targets: `make synth`, `make place`,
`make picture`, the backend stages `stitch`, `cts`, `route`, `final`, `gds`
and `eco`, the own checks `scan-sim` and `clock-report`, `crossing-timing` (the worst
paths between the two clocks and from and to the ports on the final
database, for the integration notes), and `make signoff`,
which builds to GDS, runs `signoff run signoff/kmb.toml` with every check,
then the scan shift simulation, clock report, cell statistics, floorplan
check, four-state reset simulation and withdrawn-macro check. From
synthesis to its end the tenth pass took about five hours on eight threads,
an hour each in the tree stage, detailed routing and the sign-off run.
It runs outside CI, and writes the sign-off
figures to `runs/signoff.csv` (`signoff run --record`). Routing layers, DRC
and LVS are judged by the signoff command, so the project has no script of
its own for them. The antenna check has nothing to judge on ASAP7, whose kit
has no antenna rules; the flow still runs the router's antenna repair.

`tests/cycle_account.sh` builds the bench with its cycle account
(KMB_CYCLE_ACCOUNT) and prints, for the workload at seeds 1 to 16 and for the
dense, clustered and alternating tiles, the map-link cycles that carry a beat
and the idle ones by cause (run record "Cycle account").

`build/` holds every result and is never committed. Stages depend on content
stamps, so a checkout with an old build folder redoes only the stages whose
inputs changed.

## Hand-off views

`make views` writes the views that the chip team reads into `build/views/`.
It reads the final database (`build/flow/6_final.odb`, `.def` and `.gds`)
and the extraction of the sign-off run in `build/signoff/kmb/parasitics`.
It stops with a list of what is missing if an input is absent, and it stops
if the database or the GDS is not the one whose SHA-256 the sign-off run
recorded in `report.json`. The folders are make variables: `VIEWS_DB_DIR`
(default `build/flow`), `VIEWS_SIGNOFF` (`build/signoff/kmb`) and
`VIEWS_OUT` (`build/views`). `VIEWS_THREADS` (2) sets the OpenROAD threads
and `VIEWS_TOLERANCE_PS` (1) the tolerance of the timing comparison.
`make views-check` runs the checks alone on views already built, and
`make test-views` runs `tests/views_bad.sh`. Tool logs go to
`build/views/logs/`.

The figures below come from `make views` on the final database of the
tenth pass (RTL of 936cd94, flow of 51d6a65) on two threads in about 10
minutes; every check of the views passed. No release is built from it,
since the database is not signed off.

### Views

The views are listed in the next table.

| File | Contents | Size |
|---|---|---|
| `kmb.gds` | The final GDS with fill, a copy of `6_final.gds` | 208 MB |
| `kmb.lef` | Abstract with the outline (283.338 x 142.83 um), the 521 signal pins, VDD and VSS, and obstructions on M1 to M9 | 99 kB |
| `kmb_func_ss.lib`, `kmb_func_tt.lib`, `kmb_func_ff.lib` | Timing model of the func mode at each corner | 0.44 MB each |
| `kmb.v` | Netlist for simulation and timing, 140,194 cells, without fill, decap and tap cells | 16.8 MB |
| `kmb_lvs.v` | Netlist of all 285,824 cells with their VDD and VSS pins, for LVS at the top | 30.8 MB |
| `kmb_ss.spef`, `kmb_tt.spef`, `kmb_ff.spef` | Parasitics of the sign-off run at each corner | 281 MB each |
| `kmb_func.sdc`, `kmb_shift.sdc`, `kmb_capture.sdc` | Constraints of each mode for the level above | 4 kB each |

The kit has no layout of fakeram_256x64, so the twelve macros appear in the
GDS as instances of an empty cell, and only their abstract exists.

The abstract is written by OpenROAD (`write_abstract_lef
-bloat_occupied_layers`) and corrected by `scripts/views/fix_lef.py`. The
tool gave VDD and VSS correctly as the 26 M9 straps, and every signal pin on
its edge, layer and track as placed. Its obstructions ended at the last
shape (282.258 x 142.691 um), which left strips along the east and north
edges open, and they covered every signal pin and both supply pins. The
corrected abstract covers M1 to M9 over the whole outline and keeps each pin
clear by the widest spacing of its layer (0.072 um on M4 and M5, 1.0 um on
M9). It drops the tool's obstructions on the implant layers and marks clk
and aclk as clock pins. The LEF carries no antenna data, because the kit has
no antenna rules.

The Liberty models are written by OpenROAD (`write_timing_model`) from the
final database, the sign-off extraction and `kmb_func.sdc`, in one session
per corner. In one session with SS and FF loaded, the FF model took the SS
clock-to-output (vox_ready 691 ps instead of 399 ps). The project's SDC is
not used, because its BUFx4 driver on the clock ports would enter every arc.
The tool writes VDD and VSS as plain inputs, so they are rewritten as supply
pins with the corner's voltage. Arcs count from the clk and aclk pins and
include the clock trees. The port budgets count instead from the mean clock
arrival at the block's registers (the plan, section 9.2), which each
Liberty header states and the next table lists (without derates).

| Corner | core_clk | axi_clk |
|---|---|---|
| SS | 304.6 ps | 344.9 ps |
| TT | 232.2 ps | 255.2 ps |
| FF | 191.2 ps | 201.9 ps |

The sign-off run extracts SS with maximum RC, FF with minimum RC and TT.
ASAP7 has one RC set, so the three SPEF files hold the same extraction and
equal `6_final.spef` apart from the date line. The views are copies of the
sign-off run's files.

The SDC views are generated from `constraints/kmb.sdc` by
`scripts/views/write_sdc.tcl`. Each holds core_clk on clk and axi_clk on
aclk with their rising edges at time zero, the uncertainty, the mode's case
analysis, the port budgets and the reset bounds. The level above derives
axi_clk from clk by its divider, and a comment states this relation.
Drivers, loads, derates and clock propagation are left out.

### Checks

Each view has its own check, which `make views` runs after writing the views.
`tests/views_bad.sh` runs every check on the views and on a bad copy, and
fails unless each check passes the views and rejects its copy. The checks
and the bad copies are listed in the next table.

| Check | Views | Judged | Bad copy |
|---|---|---|---|
| `check_inputs.py` | inputs | Every input exists, and `6_final.odb` and `6_final.gds` match the sign-off record | another GDS |
| `check_pins.py` | LEF, Liberty, both netlists | Pins equal the RTL ports (from Yosys) bit for bit with their directions. In the LEF, the stream pins are south on M5 in the gather unit's order and the rest west on M4, each on a routing track; VDD and VSS are on M9 only; M1 to M9 are obstructed, with no pin under an obstruction and nothing open farther than 1 um from a pin. VDD and VSS are supply pins in the Liberty and ports of `kmb_lvs.v` only | vox_data[5] on M4, LEF open on M8, map_data[7] renamed in the Liberty, scan_en an output in `kmb.v` |
| `check_netlist.py` | both netlists | `kmb.v` holds every logic cell of the DEF and no fill, decap or tap cell. `kmb_lvs.v` holds every cell of the DEF, each with VDD and VSS on the supply nets | a filler in `kmb.v` |
| `check_spef.py` | SPEF | Every net of `kmb.v` with two or more pins has a parasitic entry (316 nets with one pin, unread inputs and macro outputs, have none) | first net removed |
| `check_gds.py` | GDS | One top cell kmb with the LEF's outline, twelve macro instances, and a label of each LEF pin on one of its shapes | vox_ready label renamed |
| `check_sdc.tcl` | SDC | Read on `kmb.v` without a warning, clocks on their ports at the mode's periods, test_mode and scan_en held as in the plan, section 7, a budget on every port, and no driver, load, derate or propagation | scan_en left free in func |
| `check_timing.py` | Liberty | At the same corner and under the same SDC, the worst slack from 12 inputs (setup and hold) and to 12 outputs (late arrival) agrees within 1 ps between the model and the final database with its SPEF | vox_valid setup 40 ps later |

All 36 judged figures agreed exactly at every corner (to 0.1 ps). The slacks
in the check's table are taken with the budgets counted from the clock pin,
so they are no sign-off figures, and only the difference is judged. None of
these checks repeats a check of the sign-off command.

### Limits of the views

* The Liberty arcs carry no on-chip variation derate, because
  `write_timing_model` sets derates aside. The level above must apply the
  block's derates to the model itself (sign-off uses 5% on cells and nets
  and 10% on the macro).
* The clock-to-output tables hold the late arrival only, so the model shows
  more hold slack at the outputs than the block has. On the compared outputs
  the excess reaches 145.7 ps at SS, 100.6 ps at TT and 76.2 ps at FF on the
  views of the tenth pass (the split by port was measured on the views of
  the eighth pass, where it was 49 to 168 ps on vox_ready, map_valid,
  axil_awready, axil_wready and axil_arready, 21 to 88 ps on axil_bvalid and
  axil_rvalid, and 7 to 24 ps on the data and scan outputs). Hold at the
  outputs must be checked on the netlist and SPEF views.
* rst_n and aresetn are bounded inside the block without clock latency. The
  model's arcs subtract the clock insertion delay, so the reset bound of the
  SDC view applied to the model is optimistic by 321.1 ps on rst_n and
  371.2 ps on aresetn at SS (views of 43954f1; not measured again).
* A Liberty model exists for func only, and it carries no power data. Shift
  and capture have their SDC only.
* The timing check compares the model with the same timer on the same
  extraction and SDC, so it catches a wrong, mixed or edited model, but not
  an error that both share.
