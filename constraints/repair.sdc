# ----------------------------------------------------------------------------
# repair.sdc: func and capture timed together, for the stages after scan
# stitching (tree, routes and ECO round)
# ----------------------------------------------------------------------------

# Both sign-off modes run at the functional periods. test_mode is left free,
# so that the paths of func (test_mode low) and of capture (test_mode high,
# through the SRAM read bypass and the reset bypass) are repaired in one
# session. scan_en is held low as in both modes: shift is timed in a session
# of its own, and with scan_en free the shift paths would be held to the
# functional period, which no sign-off mode asks.
set core_period 943
set axi_period  1886

array set budget {
    vox   360
    map   380
    axil  900
    scan  300
    reset 0
}

# rst_n is bounded as in capture. With test_mode free, the reset bypass
# takes rst_n to every core register, a path that exists only in the test
# modes, where the tester changes the pin one shift period or more ahead of
# a capture pulse; one core period on it read -335.9 ps on the eleventh
# pass's routes. In func the pin reaches only the first synchronizer stage,
# which the sign-off run's func mode bounds by one core period. aresetn
# keeps the func bound, which holds its pin-to-pin paths to the AXI
# response valids.
array set reset_bound [list core 10000 axi $axi_period]

# test_mode is held by case analysis in every sign-off mode, so no path from
# the pin itself is ever timed there; only the paths that it selects are
set_false_path -from [get_ports test_mode]
# Capture pulses and functional operation both hold scan_en low
set_case_analysis 0 [get_ports scan_en]
