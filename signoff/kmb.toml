# ------------------------------------------------------------------------------
# kmb.toml: sign-off configuration of the kernel-map builder
# ------------------------------------------------------------------------------

include = "signoff/kmb.limits.toml"
design  = "design.json"
patience = 4

# Both clocks come from one source, aclk at half the core rate with aligned edges
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes: one SDC, which takes the mode from SIGNOFF_MODE
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kmb.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kmb.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/kmb.sdc"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asynchronous at the pin, sampled by the two-flop synchronizer u_core_reset"

[[crossing]]
scheme = "synchroniser"
from   = ["aresetn"]
modes  = ["func"]
reason = "AXI reset pin, asynchronous at the pin, sampled by the two-flop synchronizer u_axi_reset"

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses both synchronizers, and the tester changes a reset pin only with the clocks stopped"

# ------------------------------------------------------------------------------
# Scan, added in the layout
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, so scan_in and scan_out are wired only in the layout"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Throughput of the shape runs
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_dense_voxels_per_cycle"
min    = 0.8

[[goal]]
figure = "bench_alternating_voxels_per_cycle"
min    = 0.8

[[goal]]
figure = "bench_clustered_voxels_per_cycle"
min    = 0.8
