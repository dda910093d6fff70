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
