# ----------------------------------------------------------------------------
# capture.sdc: scan capture settings for kmb.sdc
# ----------------------------------------------------------------------------

# Capture runs at the functional periods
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

# Reset pins bounded by the shift period, in which alone the tester
# changes them
array set reset_bound {
    core 10000
    axi  10000
}

# Test mode bypasses the SRAMs and the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# Capture pulses: flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]
