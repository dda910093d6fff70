# ----------------------------------------------------------------------------
# shift.sdc: scan shift settings for kmb.sdc
# ----------------------------------------------------------------------------

# The tester drives both clock pins at 100 MHz
set core_period 10000
set axi_period  10000

# The tester's 3 ns on every port
array set budget {
    vox   3000
    map   3000
    axil  3000
    scan  3000
    reset 3000
}

# Reset pins bounded by the shift period
array set reset_bound [list core $core_period axi $axi_period]

# Test mode bypasses the SRAMs and the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# Shift: every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
