# ----------------------------------------------------------------------------
# func.sdc: functional mode settings for kmb.sdc
# ----------------------------------------------------------------------------

set core_period 943
set axi_period  1886

# Outside delay at each interface. The tester uses the scan ports only in
# shift. Here they get a budget like the streams', so that a path from
# scan_in or to scan_out is still held to one.
array set budget {
    vox   360
    map   380
    axil  900
    scan  300
    reset 0
}

# Reset pins bounded by one period of their own clock
array set reset_bound [list core $core_period axi $axi_period]

# Test inputs are held low in functional operation
set_case_analysis 0 [get_ports test_mode]
# Scan shift off, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
