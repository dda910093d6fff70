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

The picture shows the final database of the fifteenth complete pass in the
run table (RTL of 94e9b54, flow of 43ff711; `make picture`), coloured by
unit: plane banks (dark) in the north band, FIFO pairs in the south east
with the FIFO logic (green) below them, the writer (orange) at the west end,
pointers (blue) below the banks, lanes (purple) below the pointers, match
queues (red) in the south west and the compactor (dark orange) between the
queues and the FIFO. Synthesis flattens the design, so mostly registers keep
a unit name. Grey cells are logic without one, taps and fill.

## Status

The block is **not signed off**. The fifteenth complete pass lays out the
RTL on main (94e9b54), which adds the neighbor pointers' start word (plan,
section 3.3), from synthesis with the flow of 2ba4969 and a third ECO round
for clock pins (43ff711), so the layout and the RTL agree again (run record
"Fifteenth complete pass"). Placement ended at -19.0 ps, global routing at
-28.6 ps, detailed routing at -68.6 ps, and the ECO rounds at -7.3 ps.

The sign-off run on its final database (`make signoff`, RTL of 94e9b54,
flow of 43ff711; run record "Fifteenth complete pass", section 7) ran
`signoff run signoff/kmb.toml` with every check in func, shift and capture
at SS and FF (power and IR at TT), then the project's own scripts. Its
verdict is SIGNOFF OPEN with 26 checks passed: core_clk setup at SS (-5.9 ps on 4 of 32,261
endpoints in func and on 4 of 32,259 in capture, TNS -0.012 ns in each) and
one rate goal (the alternating bins) are open. Hold passes in every mode and
corner (worst +5.1 ps at FF), no pin is over its Liberty slew limit and no
clock pin over 60 ps at TT (worst 37.2 ps), the gate-level bench passes on
both netlists, the rtl and equiv checks pass, routing, DRC and LVS are
clean, and the IR drop is 1.48% on VDD and 1.51% on VSS. Every open item
stands in `signoff/pending` with its figure. Of the project's own scripts, the scan shift
simulation through all eight chains, the four-state reset simulation, the
floorplan check, the cell statistics (150,789 placed standard cells, within
the plan's 154,000) and the withdrawn-macro check pass, and the clock report
fails (core_clk skew 83.3 ps at SS against 30 ps), so `make signoff` ends
with an error. The scan target is missed, because no scan flop observes a
macro output (0 of 768 macro outputs observed in test mode).

The rate target of 0.8 output voxels per cycle holds on the workload at
every seed from 1 to 16 (0.838 or above), on the dense band (0.932), on the
clustered tile (0.806) and on every tile shape at the edges of the required
envelope (0.812 to 1.407, RTL of 94e9b54). Two shapes stay below it, each
with its figure and cause in the plan, section 10: the alternating 8/64 bins
(0.711, within their bound of 0.75) and the three-bin 8/64/8 tile (0.528,
bound 0.56).

The fifteenth pass placed at -19.0 ps, within the specification's -47 ps.
The tree, route and ECO stages time func and capture together (plan,
section 7), so the capture paths through the banks' read bypass are
repaired with the others. Setup at sign-off is better than the -26.9 ps
(func) and -23.1 ps (capture) of the seventh pass. The worst path in both
modes runs from the map_ready port into the enable of the clock gate of
FIFO prefetch slot 0, whose clock arrives about 186 ps before the register
clock that the map link's input budget of 380 ps follows. The ECO rounds
took setup from -68.6 ps to -7.3 ps by the flow's timing, by swapping cells
to faster flavors, sizing, and putting a repeater and four driver buffers
on the failing paths' long wires; the third round moved one FIFO output
register, which the tree had put 123 um from the other flops of its leaf,
to a nearer leaf of the same gated clock (run record "Fifteenth complete
pass", sections 5 and 6).

On the tree of 94e9b54, `signoff run --only
lock,design,bench,coverage,mutants` passes every bench run (16 of 16) and
the coverage check, and the testbench fails on 29 of the 30 mutants and on
all 20 control mutants. The command proved one more mutant equivalent.
Survivor 4 is the one recorded as equivalent in the run record "RTL revision
trial". Lines are covered to 100% and branches to 99.6%. The sign-off run
repeats these checks with the same result.


**RTL freeze** is declared at the RTL of commit 265a3e4. With the
registers mapped before synthesis, the measured areas were 12,934 um2 of
standard cells (scan flops and ties included) and 8,427 um2 of macros. At
54% starting utilization they gave a core of 281.18 x 140.67 um (2.00:1)
and a die of 283.34 x 142.83 um, long edge south, which the floorplan stage
holds as constants (plan, section 8.1). Later RTL changes need a
reason from a report, a review or a failing test. Each is listed in the run
table (`runs/runs.rst`) with the record of the pass that laid it out: the
revision after RTL freeze (design review, rows T1 to T6), the constant and
repeated registers removed (T5), the window advance formed once for each
load group (T8 to T11), the AXI response valids gated by the aresetn pin,
the overlapping output bins and the row index of the pointers, the column
limit of the neighbor pointers, the push stage of the match queues, and the
queues' room that credits the next cycle's pop, and the neighbor pointers'
start word (plan, sections 3.3 and 3.4).

Each row pointer has a four-word row buffer, not the two words of the
requirements' description, because with two words a pointer's four-cycle
loop from a read to the release of its word delivers at most half a word per
cycle and the workload ran at 0.68 voxels per cycle (plan, section
9.4). This is a deviation from the description, not from a target.

The table below gives each target of the specification against the latest
measurement, with the run and commit that made it. "Third pass" is the
third complete pass (placement at fb2295d, clock tree to routing at 32df3c0).
Rows that name the fifteenth pass come from its final database, routed,
taken through the three ECO rounds and run through `make signoff` (RTL of
94e9b54, flow of 43ff711; run record "Fifteenth complete pass", section 7). Rate rows
that name 94e9b54 come from the bench check of `signoff run --only
lock,design,bench,coverage,mutants` on the RTL on main.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock at SS, placed | 943 ps, WNS no worse than -47 ps at placement | WNS -19.0 ps (TNS -0.40 ns); thirteenth pass -39.5 ps | fifteenth pass placement, 94e9b54 | met |
| Core clock at SS, routed (no ECO) | (the routed target follows) | -68.6 ps (TNS -13.5 ns), 0 router violations, hold +2.1 ps at FF; -28.6 ps at global routing; fourteenth pass -80.6 ps and -11.0 ps | fifteenth pass detailed route, 94e9b54 | open |
| Core clock at SS, routed | WNS 0 in func and capture | func -5.9 ps on 4 of 32,261 endpoints (TNS -0.012 ns), capture -5.9 ps on 4 of 32,259 (TNS -0.012 ns), both from map_ready into a FIFO prefetch clock gate; shift passes; TT +136.7 ps, FF +215.9 ps | fifteenth pass, sign-off run | open |
| AXI clock at SS, routed | 1886 ps | WNS +311.2 ps (the third ECO round's own timing on its extraction) | fifteenth pass, third ECO round | met |
| Hold, routed | 0 at SS and FF, every mode | met in every mode and corner (worst +5.1 ps at FF) | fifteenth pass, sign-off run | met |
| Workload rate | at least 0.8 voxels per cycle at every seed | 0.8619 at seed 1, minimum 0.8381 (seed 3), mean 0.8607 over seeds 1 to 16 | tests/cycle_account.sh, 94e9b54 | met |
| Dense band rate (R2) | at least 0.8 | 0.9323 on the bench's dense tile (bands in every other bin); bands in neighbouring bins 0.9692 and 0.8819 (below) | bench dense, 94e9b54 | met |
| Alternating 8/64 bins (R9) | at least 0.8 | 0.7107 (bound 0.75) | bench alternating, 94e9b54 | open, characterized |
| Three-bin 8/64/8 tile (S1) | at least 0.8 | 0.5283 (bound 0.56) | bench alternating (RATE stripes), 94e9b54 | open, characterized |
| Clustered entries (R11) | at least 0.8 | 0.8062 (sparse voxels on the band's middle row, far from the band) | bench clustered, 94e9b54 | met |
| Thin bins | at least 0.8 | 1.4068 (64 bins of one row of 8 to 64 voxels), 0.9774 (32 bins of two rows), 0.9284 (64 bins of 8 voxels 20 columns apart) | bench envelope, 94e9b54 | met |
| Dense bands in neighbouring bins | at least 0.8 | 0.9692 (16 bins of one 3 x 64 band, rows apart), 0.8819 (two bins of five interleaved bands); 0.9826 with every other bin empty | bench envelope, 94e9b54 | met |
| Clustered pairs (plan, section 10) | at least 0.8 | 0.8510 (six pairs of bins, a band and a sparse row of its own in each bin) | bench envelope, 94e9b54 | met |
| Tall bins | at least 0.8 | 1.0208 (six bins of 64 rows, more rows than the row index lists) | bench envelope, 94e9b54 | met |
| Thin neighbouring bins of two lengths | at least 0.8 | 1.0293 (192 bins of one row, 32 voxels in every third bin and 8 in the others, 1.0293 to 1.0297 whatever the cycle of its first voxel), 0.9535 (32 voxels in every fourth bin) | bench envelope, 94e9b54 | met |
| Thin bins, 16 voxels in every second bin | at least 0.8 | 0.9366 (0.9952 at MATCH_QUEUE_DEPTH 16) | bench envelope, 94e9b54 | met |
| Thin bins, 16 voxels at random columns in every fourth bin | at least 0.8 | 0.9829, lowest of four draws | bench envelope, 94e9b54 | met |
| Thin aligned bins (plan, section 10) | at least 0.8 | 0.8493 (24 voxels in every sixth bin, 8 in the others, from column 100); 0.8115 to 0.8858 on four more such tiles | bench envelope, 94e9b54 | met |
| Thin ends-aligned bins (plan, section 10) | at least 0.8 | 0.8126 (20 voxels in every fourth bin, 8-voxel rows ending with them); 0.8742 with 12-voxel rows beside 40 | bench envelope, 94e9b54 | met |
| Bank read to comparator array | within 3 cycles of the address | 5 cycles for the output window of pointer (0, 0), 3 for the neighbor pointers | design review T4, ab2aea9 | open |
| Placed instances | about 134,000 as corrected for the rate mends (plan, section 9.3), at most 154,000 | 150,789 standard cells after the ECO rounds (150,772 at global routing) | fifteenth pass, cell statistics | met |
| Macros | twelve fakeram_256x64, no fakeram_256x128 | 12, none in either netlist | fifteenth pass, sign-off run | met |
| Starting utilization | 54% at RTL freeze, moving with later RTL under the fixed outline | 65.6% (flow limit 66%) | fifteenth pass floorplan, 94e9b54 | met |
| Outline | fixed at RTL freeze: die 283.338 x 142.830 um, long edge south | die 283.338 x 142.830 um | fourth pass floorplan, 1dc8957 | met |
| SLVT share | at most 25% | 14.5% | fifteenth pass, cell statistics | met |
| Pins | streams south in gather order, the rest west | as specified | third pass, fb2295d | met |
| Routing | no router marker, signals on M1 to M7 | 0 markers; routing, DRC and LVS checks pass | fifteenth pass, sign-off run | met |
| Clock skew | 30 ps per clock and between the trees | core 83.3 ps (SS) and 70.5 ps (FF), AXI 3.3 ps, between 12.1 ps (SS); core port registers within 18.8 ps (SS) | fifteenth pass, clock report | open |
| Clock-pin slew | at most 60 ps at TT | worst 37.2 ps (clocks check passes) | fifteenth pass, sign-off run | met |
| Scan | Macros are bypassed in test, with scan flops on every macro input and output. Eight chains, every flop but the synchronizers | 0 of 768 macro outputs observed in test mode (plan, section 9.4); eight chains of 1,955 to 1,956 flops (15,646), one lockup latch, shift simulation passes | fifteenth pass, scan shift simulation | missed |
| Slew | Liberty limits | no pin over its limit in any mode or corner | fifteenth pass, sign-off run | met |
| Power and static IR drop | IR at most 3% per rail | 103.4 mW; IR drop 1.48% (VDD) and 1.51% (VSS) | fifteenth pass, sign-off run | met |
| Bench, coverage, mutants | BENCH PASS, 90%, 26/30 and 14/20 | pass: lines 100%, branches 99.6%, mutants 29/30 and 20/20 (one more proved equivalent; survivor 4 recorded as equivalent) | signoff run --only lock,design,bench,coverage,mutants, 94e9b54 | met |
| Gate-level bench | BENCH PASS on both netlists | passes on both netlists | fifteenth pass, sign-off run | met |
| Netlist against RTL | rtl check | pass: every register of the RTL paired; equiv check passes | fifteenth pass, sign-off run | met |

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

It builds the kit, then runs two sequences side by side: the model's unit
tests, `signoff run signoff/kmb.toml --only
lock,design,bench,coverage,mutants`, the bench at MATCH_QUEUE_DEPTH 4 and 16,
the four-state reset simulation and the withdrawn-macro test in one, and the
flow through global placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, and the floorplan, flow and cell-statistics
checks with their failing cases in the other. A clean-clone run of
`.ci/run` at d56c9d3 took 41 minutes on this machine beside other jobs. Other targets: `make synth`, `make place`,
`make picture`, the backend stages `stitch`, `cts`, `route`, `final`, `gds`
and `eco`, the own checks `scan-sim` and `clock-report`, `crossing-timing` (the worst
paths between the two clocks and from and to the ports on the final
database, for the integration notes), and `make signoff`,
which builds to GDS, runs `signoff run signoff/kmb.toml` with every check,
then the scan shift simulation, clock report, cell statistics, floorplan
check, four-state reset simulation and withdrawn-macro check. From
synthesis to the end of the second ECO round the fifteenth pass took about
3 hours 50 minutes of stage time on eight threads, partly beside the RTL
checks: 18 minutes to placement, 44 for the clock trees, 20 at global
routing, 80 in detailed routing, and 44 and 26 in the first two ECO rounds;
the third round took 25 minutes and the sign-off run about an hour more.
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
fifteenth pass (RTL of 94e9b54, flow of 43ff711) on two threads in about 15
minutes; every check of the views passed. No release is built from it,
since the database is not signed off.

### Views

The views are listed in the next table.

| File | Contents | Size |
|---|---|---|
| `kmb.gds` | The final GDS with fill, a copy of `6_final.gds` | 220 MB |
| `kmb.lef` | Abstract with the outline (283.338 x 142.83 um), the 521 signal pins, VDD and VSS, and obstructions on M1 to M9 | 99 kB |
| `kmb_func_ss.lib`, `kmb_func_tt.lib`, `kmb_func_ff.lib` | Timing model of the func mode at each corner | 0.44 MB each |
| `kmb.v` | Netlist for simulation and timing, 150,801 cells, without fill, decap and tap cells | 18.3 MB |
| `kmb_lvs.v` | Netlist of all 297,708 cells with their VDD and VSS pins, for LVS at the top | 32.7 MB |
| `kmb_ss.spef`, `kmb_tt.spef`, `kmb_ff.spef` | Parasitics of the sign-off run at each corner | 293 MB each |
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
| SS | 313.0 ps | 354.5 ps |
| TT | 240.9 ps | 262.1 ps |
| FF | 199.7 ps | 207.5 ps |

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
| `check_spef.py` | SPEF | Every net of `kmb.v` with two or more pins has a parasitic entry (240 nets with fewer than two pins, unread inputs and macro outputs, have none) | first net removed |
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
  the excess reaches 188.6 ps at SS, 156.8 ps at TT and 136.3 ps at FF on the
  views of the fifteenth pass (the split by port was measured on the views of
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
