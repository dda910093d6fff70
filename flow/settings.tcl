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

# Outline fixed at RTL freeze: core 281.178 x 140.670 um, die 283.338 x
# 142.830 um (the plan, section 8.1)
set core_sites          5207
set core_rows           521
set core_margin         1.08
# Cells and macros may fill at most 66% of the core at the floorplan. The
# trees, hold buffers and repair add several points before routing. The
# outline is fixed, so the limit follows the RTL: the overlapping output
# bins and the row index of the pointers (plan, section 3.3) took the
# netlist from 56% to 61%, the push stage of the match queues to 64%, and
# the queues' room that counts the pop of the same cycle to 65.02%.
set core_utilization_limit 0.66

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

# Repair bounds fanout and keeps slew and load headroom for routing. With
# neither, three repair trees drove 73 to 130 loads from one buffer and broke
# the slew limit once routed (third pass, up to 353 ps). A bound of 24 also
# split the window registers' nets to the lanes, and placed setup fell from
# -46.5 ps to -90.3 ps.
set place_max_fanout    48
set place_slew_margin   20
set place_cap_margin    20

# Setup repair aims above zero, because legalization after it moved the
# revised RTL's worst path from +0.1 ps to -6.0 ps (trial placement)
set place_setup_margin  15
set sdc_mode            flow
