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

The picture shows the routed database of the first complete pass in
`runs/runs.rst` (commit f3439d1), coloured by unit: plane banks (dark) in
the north band, FIFO pairs in the south east with the FIFO logic (green)
below, writer (orange) behind the voxel pins in the south west, pointers
(blue), lanes (purple), match queues (red) and the compactor (dark orange).
Grey cells are logic that flat synthesis left without a unit name, taps and
fill.

## Status

The block is **not signed off**. `make signoff` has run once from the
placed database through scan stitching, the clock trees, routing and GDS,
then the signoff command with every check and the project's own scripts
(runs/first_full_pass.rst). Its verdict is SIGNOFF FAIL, with the open
items listed in `signoff/pending`: core_clk setup after routing, the
unbuffered scan enable, the scan ports' budgets, the gate-level bench runs
and the power and IR checks that depend on them. The ECO stage
(`flow/eco.tcl`) is written but has not run on this database. RTL freeze is
not declared. The table below gives each target of the specification
against the latest measurement, with the run and commit that made it.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock at SS, placed | 943 ps, WNS no worse than -47 ps at placement | WNS -5.8 ps, TNS -0.07 ns | placement with setup repair, f6d1386 | met |
| Core clock at SS, routed | WNS 0 | WNS -62.8 ps, TNS -2.3 ns, 159 endpoints | first full pass, f3439d1 | open |
| AXI clock at SS, routed | 1886 ps | WNS +409 ps | first full pass, f3439d1 | met |
| Hold, routed | 0 at SS and FF | +0.6 ps (FF) | first full pass, f3439d1 | met |
| Workload rate | at least 0.8 voxels per cycle | 0.800 at seed 1, 0.778 to 0.815 over seeds 1 to 16 | bench workload, fdff04e | met at seed 1, no margin |
| Dense band rate (R2) | at least 0.8 | 0.571 | bench dense, fdff04e | open |
| Alternating 8/64 bins (R9) | at least 0.8 | 0.634 | bench alternating, fdff04e | open, characterized |
| Three-bin 8/64/8 tile (S1) | at least 0.8 | 0.485 | bench alternating, fdff04e | open, characterized |
| Clustered entries (R11) | at least 0.8 | 0.653 | bench clustered, fdff04e | open |
| Placed instances | about 50,000 | 102,795 standard cells after routing | first full pass, f3439d1 | open |
| Macros | twelve fakeram_256x64, no fakeram_256x128 | 12, none in either netlist | first full pass, f3439d1 | met |
| Starting utilization | 54% | 54.0% | first full pass, f3439d1 | met |
| Outline | about 2:1, long edge south | die 279.2 x 140.4 um | first full pass, f3439d1 | met |
| SLVT share | at most 25% | 12.0% | first full pass, f3439d1 | met |
| Pins | streams south in gather order, the rest west | as specified | first full pass, f3439d1 | met |
| Routing | no router marker, signals on M1 to M7 | 0 markers; layers, antennas, DRC and LVS checks pass | first full pass, f3439d1 | met |
| Clock skew | 30 ps per clock and between the trees | core 40.7 ps (SS) and 36.0 ps (FF), AXI 2.6 ps, between 21.2 ps | first full pass, f3439d1 | open |
| Scan | eight chains, every flop but the synchronizers | eight chains of 1,358 to 1,359 flops, one lockup latch, shift simulation passes | first full pass, f3439d1 | met |
| Slew | Liberty limits | 11,042 pins over, all on the scan enable net | first full pass, f3439d1 | open |
| Static IR drop | at most 3% per rail | not measured, the workload on the final netlist fails | first full pass, f3439d1 | open |
| Bench, coverage, mutants | BENCH PASS, 90%, 26/30 and 14/20 | pass, pass, pass (the lane idle survivor is now caught by the bursts run; the mutants check has not rerun since) | first full pass, f3439d1 | met |
| Gate-level bench | BENCH PASS on both netlists | every run fails at cycle 4 | first full pass, f3439d1 | open |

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
check, four-state reset simulation and withdrawn-macro check. It takes about
six hours on eight threads and runs outside CI. Routing layers, antennas, DRC
and LVS are judged by the signoff command, so the project has no script of
its own for them.

`build/` holds every result and is never committed. Stages depend on content
stamps, so a checkout with an old build folder redoes only the stages whose
inputs changed.
