# ----------------------------------------------------------------------------
# capture.sdc: scan capture settings for kmb.sdc
# ----------------------------------------------------------------------------

# Capture runs at the functional periods
set core_period 943
set axi_period  1886

# Outside delay at each interface. The tester strobes the scan ports only in
# shift, so here they leave the whole period to the block.
array set budget {
    vox   360
    map   380
    axil  900
    scan  0
    reset 0
}

# Test mode bypasses the SRAMs and the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# Capture pulses: flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]
