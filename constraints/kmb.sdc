# ----------------------------------------------------------------------------
# kmb.sdc: kmb constraints common to every mode
# ----------------------------------------------------------------------------

set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {[info exists ::env(SIGNOFF_MODE)]} {
    set kmb_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(KMB_MODE)]} {
    set kmb_mode $::env(KMB_MODE)
} else {
    set kmb_mode func
}
if {$kmb_mode ni {func shift capture flow repair}} {
    error "kmb.sdc: unknown mode '$kmb_mode'"
}
source [file join [file dirname [file normalize [info script]]] $kmb_mode.sdc]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# axi_clk is divided by two from core_clk outside the block, with its rising
# edges on every second core rising edge at the pins. Both are timed together
# without clock groups, so paths between them get one core period.
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name axi_clk  -period $axi_period  [get_ports aclk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 55 [get_clocks axi_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk axi_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 4 [all_inputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set axi_edge  [at_mean_arrival axi_clk]

# Voxel link
set vox_inputs  [get_ports {vox_valid vox_data[*] vox_keep[*] vox_last}]
set vox_outputs [get_ports vox_ready]
set_input_delay  {*}$core_edge -max $budget(vox) $vox_inputs
set_input_delay  {*}$core_edge -min 0            $vox_inputs
set_output_delay {*}$core_edge -max $budget(vox) $vox_outputs
set_output_delay {*}$core_edge -min 0            $vox_outputs

# Map link
set map_inputs  [get_ports map_ready]
set map_outputs [get_ports {map_valid map_data[*]}]
set_input_delay  {*}$core_edge -max $budget(map) $map_inputs
set_input_delay  {*}$core_edge -min 0            $map_inputs
set_output_delay {*}$core_edge -max $budget(map) $map_outputs
set_output_delay {*}$core_edge -min 0            $map_outputs

# AXI4-Lite slave
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*]
                            axil_wvalid axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid
                             axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_input_delay  {*}$axi_edge -max $budget(axil) $axil_inputs
set_input_delay  {*}$axi_edge -min 0             $axil_inputs
set_output_delay {*}$axi_edge -max $budget(axil) $axil_outputs
set_output_delay {*}$axi_edge -min 0             $axil_outputs

# Scan and test ports, timed on the core clock because both clocks share one
# waveform in shift
set scan_inputs  [get_ports {scan_in[*] test_mode scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_edge -max $budget(scan) $scan_inputs
set_input_delay  {*}$core_edge -min 0             $scan_inputs
set_output_delay {*}$core_edge -max $budget(scan) $scan_outputs
set_output_delay {*}$core_edge -min 0             $scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay {*}$core_edge -max $budget(reset) [get_ports rst_n]
set_input_delay {*}$core_edge -min 0              [get_ports rst_n]
set_input_delay {*}$axi_edge  -max $budget(reset) [get_ports aresetn]
set_input_delay {*}$axi_edge  -min 0              [get_ports aresetn]

# Bound rst_n without clock latency, and drop its hold check, because the pin
# is asynchronous. In func it reaches only the first synchronizer stage and
# gets one core period. In the test modes the bypass takes it to every core
# register and handshake output, and the tester changes it only in shift, one
# shift period or more ahead of a capture pulse, so the bound is that period.
set_max_delay -ignore_clock_latency $reset_bound(core) -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# aresetn likewise, with one AXI period in func, where it reaches the first
# synchronizer stage and, through one gate each, the axil_bvalid and
# axil_rvalid pins, which are low while the pin is low (AMBA AXI protocol
# specification, section A3.1.2). The bound keeps the pin-to-pin path within
# the period less the pins' output budget.
set_max_delay -ignore_clock_latency $reset_bound(axi) -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
