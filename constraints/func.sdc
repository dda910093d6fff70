# ----------------------------------------------------------------------------
# func.sdc: functional mode settings for kmb.sdc
# ----------------------------------------------------------------------------

set core_period 943
set axi_period  1886

# Outside delay at each interface. The tester uses the scan ports only in
# shift, so here they leave the whole period to the block.
array set budget {
    vox   360
    map   380
    axil  900
    scan  0
    reset 0
}

# Test inputs are held low in functional operation
set_case_analysis 0 [get_ports test_mode]
# Scan shift off, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
