# ----------------------------------------------------------------------------
# settings.tcl: physical settings of kmb by flow stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

set scan_plain_pattern  {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$}
set scan_flop_template  {SDFH%s_ASAP7_75t_%s}
set scan_keep_pattern   {(^|\.)sync_(first|second)(\$|$)}
set scan_tie_master     TIELOx1_ASAP7_75t_L
set scan_tie_share      8
set scan_ready_pattern  {^(SDFH|ICG)}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline from measured area: standard cells (scan flops included) plus
# macros over the core area
set core_utilization    0.54
set core_aspect         0.5
set core_margin         1.08

set macro_master        fakeram_256x64
set macro_orientations  {R0 MY}
set macro_halo          1.08
set pair_channel        14.0
set fifo_lift           16.0

set tap_distance        25

# Pins: streams on the south edge, everything else on the west edge
set pin_layer_south     M5
set pin_layer_west      M4
set pin_depth           0.5
set south_pins {
    vox_valid vox_ready vox_last vox_keep vox_data
    map_valid map_ready map_data
}
set west_pins {
    scan_in scan_out test_mode scan_en
    axil_araddr axil_arvalid axil_arready axil_rdata axil_rresp axil_rvalid axil_rready
    rst_n clk aclk aresetn
    axil_awaddr axil_awvalid axil_awready axil_wdata axil_wstrb axil_wvalid axil_wready
    axil_bresp axil_bvalid axil_bready
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_pitch          0.54
set strap_pitch         5.4
set mesh_pitch          21.6
set mesh_width          1.6
set m7_strap_width      0.544
set supply_pin_layer    M9

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_bottom_layer M1
set signal_top_layer    M7
set route_bottom_layer  M2
set clock_bottom_layer  M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.62
set sdc_mode            flow
