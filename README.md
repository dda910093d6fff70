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

The picture shows the final database of the third complete pass after the
resizer's ECO round in the run table (commit 43954f1), coloured by unit:
plane banks (dark) in
the north band, FIFO pairs in the south east with the FIFO logic (green)
below, writer (orange) behind the voxel pins in the south west, pointers
(blue), lanes (purple), match queues (red) and the compactor (dark orange).
Since registers are mapped before synthesis, mostly registers keep a unit
name. Grey cells are logic without one, taps and fill.

## Status

The block is **not signed off**. `make signoff` has run to GDS, then
`signoff run signoff/kmb.toml` with every check in func, shift and capture
at SS and FF (power and IR at TT), then the project's own scripts. The last
verdict, at commit 43954f1 on the final database of the third complete pass
after the resizer's ECO round (run record "Placement trials and the ECO
round"), is SIGNOFF OPEN:
25 checks pass, and every miss stands in `signoff/pending` with its figure
and cause: core_clk setup (-59.8 ps) and hold (-3.5 ps on seven voxel-data
inputs), slew on three high-fanout nets, the three shape rates, the placed
timing (-49.6 ps against -47 ps), the placed instance count and core_clk
skew. Mapping every register before synthesis
closed the rtl check but made the placed netlist 19% longer in wire, so
setup fell from -6.5 ps in the second pass to -69.1 ps in the third; the
ECO round's setup repair and reroute of every net took it to -59.8 ps. Of
the project's own scripts only the clock report fails, on that skew.

**RTL freeze** is declared at the RTL of commit 265a3e4. With the
registers mapped before synthesis (third pass), the measured areas are
12,934 um2 of standard cells (scan flops and ties included) and 8,427 um2 of
macros. At 54% starting utilization they give a core of 281.18 x 140.67 um
(2.00:1) and a die of 283.34 x 142.83 um, long edge south (doc/plan.rst,
section 8.1). Later RTL changes need a reason from a report, a review or a
failing test.

The table below gives each target of the specification against the latest
measurement, with the run and commit that made it. "Third pass" is the
third complete pass (placement at fb2295d, clock tree to routing at 32df3c0).
Its routed database was repaired by the resizer's ECO round and signed off
at 43954f1 (run record "Placement trials and the ECO round").

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock at SS, placed | 943 ps, WNS no worse than -47 ps at placement | WNS -49.6 ps, TNS -38.9 ns | third pass, fb2295d | open (-7.8 ps in the second pass) |
| Core clock at SS, routed | WNS 0 in func and capture | -59.8 ps on 784 endpoints in func, TNS -12.1 ns; capture -44.1 ps; shift passes | third pass with the resizer ECO round, 43954f1 | open |
| AXI clock at SS, routed | 1886 ps | WNS +223 ps | third pass with the resizer ECO round, 43954f1 | met |
| Hold, routed | 0 at SS and FF, every mode | -3.5 ps at FF on 7 endpoints (voxel data inputs into the writer) | third pass with the resizer ECO round, 43954f1 | open |
| Workload rate | at least 0.8 voxels per cycle | 0.800 at seed 1, 0.778 to 0.815 over seeds 1 to 16 | bench workload, fdff04e | met at seed 1, no margin |
| Dense band rate (R2) | at least 0.8 | 0.571 | bench dense, third pass | open |
| Alternating 8/64 bins (R9) | at least 0.8 | 0.634 | bench alternating, third pass | open, characterized |
| Three-bin 8/64/8 tile (S1) | at least 0.8 | 0.485 | bench alternating, fdff04e | open, characterized |
| Clustered entries (R11) | at least 0.8 | 0.653 | bench clustered, third pass | open |
| Placed instances | about 50,000 | 113,742 standard cells after routing | third pass with the resizer ECO round, 43954f1 | open |
| Macros | twelve fakeram_256x64, no fakeram_256x128 | 12, none in either netlist | third pass with the resizer ECO round, 43954f1 | met |
| Starting utilization | 54% | 54.0% | third pass, fb2295d | met |
| Outline | about 2:1, long edge south | die 283.34 x 142.83 um | third pass, fb2295d | met |
| SLVT share | at most 25% | 17.5% | third pass with the resizer ECO round, 43954f1 | met |
| Pins | streams south in gather order, the rest west | as specified | third pass, fb2295d | met |
| Routing | no router marker, signals on M1 to M7 | 0 markers; routing, DRC and LVS checks pass | third pass with the resizer ECO round, 43954f1 | met |
| Clock skew | 30 ps per clock and between the trees | core 62.2 ps (SS) and 47.7 ps (FF), AXI 2.5 ps, between 14.3 ps | third pass with the resizer ECO round, 43954f1 | open |
| Clock-pin slew | at most 60 ps at TT | every item of the clock check passes | third pass with the resizer ECO round, 43954f1 | met |
| Scan | eight chains, every flop but the synchronizers | eight chains of 1,409 to 1,410 flops, one lockup latch, shift simulation passes | third pass with the resizer ECO round, 43954f1 | met |
| Slew | Liberty limits | 93 pins over at FF and 15 at TT (353 ps) on three nets | third pass with the resizer ECO round, 43954f1 | open |
| Power and static IR drop | IR at most 3% per rail | 88.0 mW; the IR check passes | third pass with the resizer ECO round, 43954f1 | met |
| Bench, coverage, mutants | BENCH PASS, 90%, 26/30 and 14/20 | pass | sign-off run at 43954f1 | met |
| Gate-level bench | BENCH PASS on both netlists | pass, from three random starts and all ones | third pass with the resizer ECO round, 43954f1 | met |
| Netlist against RTL | rtl check | every item passes | third pass with the resizer ECO round, 43954f1 | met |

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
and `eco`, the own checks `scan-sim` and `clock-report`, and `make signoff`,
which builds to GDS, runs `signoff run signoff/kmb.toml` with every check,
then the scan shift simulation, clock report, cell statistics, floorplan
check, four-state reset simulation and withdrawn-macro check. It takes
about five hours on eight threads, runs outside CI, and writes the sign-off
figures to `runs/signoff.csv` (`signoff run --record`). Routing layers, DRC
and LVS are judged by the signoff command, so the project has no script of
its own for them. The antenna check has nothing to judge on ASAP7, whose kit
has no antenna rules; the flow still runs the router's antenna repair.

`build/` holds every result and is never committed. Stages depend on content
stamps, so a checkout with an old build folder redoes only the stages whose
inputs changed.
