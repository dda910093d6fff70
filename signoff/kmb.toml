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
reason = "test_mode bypasses both synchronizers, and the tester changes a reset pin only in shift, with both clocks running at 10 ns. This is safe because with scan_en high every flop takes its scan input and every clock gate is open, and the pin settles at least one shift period before the next capture pulse, which the 10 ns bound of shift and capture covers"

# ------------------------------------------------------------------------------
# Scan, added in the layout
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, so scan_in and scan_out are wired only in the layout"

# ------------------------------------------------------------------------------
# Structure of the final netlist
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other; transparent while the launching clock is low, so a bit crosses the two trees' skew in shift"

[[allow]]
what   = "constant_output"
names  = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response is OKAY (Sibillini-KMB ports and registers, section 6.1)"

[[allow]]
what   = "constant_output"
names  = ["map_data[247]", "map_data[248]", "map_data[249]", "map_data[250]", "map_data[251]",
          "map_data[252]", "map_data[253]", "map_data[254]", "map_data[255]"]
reason = "bits 255:247 of every map beat are zero (Sibillini-KMB ports and registers, section 3.3)"

[[allow]]
what   = "unread_input"
names  = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32 bits wide and bits 1:0 of the address are ignored (Sibillini-KMB ports and registers, section 6.1)"

[[allow]]
what   = "unread_input"
names  = ["vox_data[27]", "vox_data[28]", "vox_data[29]", "vox_data[30]", "vox_data[31]", "vox_data[59]", "vox_data[60]", "vox_data[61]", "vox_data[62]", "vox_data[63]", "vox_data[91]", "vox_data[92]", "vox_data[93]", "vox_data[94]", "vox_data[95]", "vox_data[123]", "vox_data[124]", "vox_data[125]", "vox_data[126]", "vox_data[127]"]
reason = "bits 31:27 of each voxel record are reserved and ignored (Sibillini-KMB ports and registers, section 3.1)"

# ------------------------------------------------------------------------------
# Port budgets that the specification leaves open
# ------------------------------------------------------------------------------

# The scan ports are used only in shift, yet scan_in reaches every chain's
# first flop and scan_out leaves its last in func and capture too. They are
# held to the SDC's budget there.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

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

# Tiles at the edges of the envelope of the requirements: thin bins, dense
# bands in neighbouring bins, clustered pairs and tall bins (bench envelope)

[[goal]]
figure = "bench_thin_one_row_voxels_per_cycle"
min    = 0.8

[[goal]]
figure = "bench_thin_two_rows_voxels_per_cycle"
min    = 0.8

[[goal]]
figure = "bench_thin_spread_voxels_per_cycle"
min    = 0.8

[[goal]]
figure = "bench_bands_voxels_per_cycle"
min    = 0.8

[[goal]]
figure = "bench_interleaved_voxels_per_cycle"
min    = 0.8

[[goal]]
figure = "bench_bands_apart_voxels_per_cycle"
min    = 0.8

[[goal]]
figure = "bench_clustered_pairs_voxels_per_cycle"
min    = 0.8

[[goal]]
figure = "bench_tall_bins_voxels_per_cycle"
min    = 0.8

[[goal]]
figure = "bench_thin_groups_voxels_per_cycle"
min    = 0.8

[[goal]]
figure = "bench_thin_fourths_voxels_per_cycle"
min    = 0.8

[[goal]]
figure = "bench_thin_scattered_voxels_per_cycle"
min    = 0.8

[[goal]]
figure = "bench_thin_halves_voxels_per_cycle"
min    = 0.8

[[goal]]
figure = "bench_thin_aligned_voxels_per_cycle"
min    = 0.8

[[goal]]
figure = "bench_thin_ends_aligned_voxels_per_cycle"
min    = 0.8
