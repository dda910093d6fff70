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

![Placed layout of kmb](runs/kmb_placed.png)

The picture shows the placed database of the latest run in `runs/runs.rst`
(placement with ABC at 700 ps), coloured by unit: plane banks (dark) in the
north band, FIFO pairs in the south east with the FIFO logic (green) below,
writer (orange) behind the voxel pins in the south west, pointers (blue),
lanes (purple), match queues (red) and the compactor (dark orange). Grey
cells are logic that flat synthesis left without a unit name, and taps.

## Status

The block is **not signed off**. RTL, testbench, constraints and the flow
through placement are in place, and `make ci` passes on a clean clone in
about an hour. The scan chains and the clock tree have only been tried on
an earlier placement, and routing and the complete sign-off run have not run.
The table below gives each target of the specification against the latest
measurement, with the run and commit that made it. Open items stand in
`signoff/pending` with their figures.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock at SS, placed | 943 ps, WNS no worse than -47 ps at placement | WNS -157 ps, TNS -71 ns | placement with ABC at 700 ps, c1b89db | open |
| AXI clock at SS, placed | 1886 ps, WNS no worse than -94 ps | WNS +424 ps | placement with ABC at 700 ps, c1b89db | met |
| Workload rate | at least 0.8 voxels per cycle | 0.800 at seed 1, 0.778 to 0.815 over seeds 1 to 16 | bench workload, fdff04e | met at seed 1, no margin |
| Dense band rate (R2) | at least 0.8 | 0.571 | bench dense, fdff04e | open |
| Alternating 8/64 bins (R9) | at least 0.8 | 0.634 | bench alternating, fdff04e | open, characterized |
| Three-bin 8/64/8 tile (S1) | at least 0.8 | 0.485 | bench alternating, fdff04e | open, characterized |
| Clustered entries (R11) | at least 0.8 | 0.653 | bench clustered, fdff04e | open |
| Placed instances | about 50,000 | 101,368 (94,994 standard cells) | placement with ABC at 700 ps, c1b89db | open |
| Macros | twelve fakeram_256x64, no fakeram_256x128 | 12, none | placement with ABC at 700 ps, c1b89db | met |
| Starting utilization | 54% | 54.0% | placement with ABC at 700 ps, c1b89db | met |
| Outline | about 2:1, long edge south | die 279.2 x 140.4 um | placement with ABC at 700 ps, c1b89db | met |
| SLVT share | at most 25% | 8.6% | placement with ABC at 700 ps, c1b89db | met |
| Pins | streams south in gather order, the rest west | as specified | placement with ABC at 700 ps, c1b89db | met |
| Signal layers | M1 to M7, M8 and M9 for power | not routed | | not run |
| Clock skew | 30 ps per clock and between the trees | core 76.9 ps, AXI 2.1 ps, between 15.7 ps | clock tree trial, dde69c2 | open |
| Scan | eight chains, every flop but the synchronizers | eight chains of 1,350 to 1,351 flops, shift simulation passes (trial, not in the committed flow) | scan_and_clock_trial, dde69c2 | open |
| Static IR drop | at most 3% per rail | not run | | not run |
| Bench, coverage, mutants | BENCH PASS, 90%, 26/30 and 14/20 | pass, pass, pass (one survivor) | signoff --only, fdff04e | met |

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
`make picture`, and in flow/backend.mk the trial stages `stitch`, `cts`,
`route`, `eco`, `scan-sim` and `clock-report`, which the main Makefile does
not include yet.

`build/` holds every result and is never committed. Stages depend on content
stamps, so a checkout with an old build folder redoes only the stages whose
inputs changed.
