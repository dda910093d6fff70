# ----------------------------------------------------------------------------
# flow.sdc: implementation mode settings for kmb.sdc
# ----------------------------------------------------------------------------

# Functional periods and budgets. Unlike the sign-off modes, this one leaves
# test_mode and scan_en free, so that repair buffers their nets and the
# capture paths through the SRAM and reset bypasses are timed as well.
set core_period 943
set axi_period  1886

array set budget {
    vox   360
    map   380
    axil  900
    scan  300
    reset 0
}

# Reset pins bounded as in func
array set reset_bound [list core $core_period axi $axi_period]

# test_mode is held by case analysis in every sign-off mode, so no path from
# it is ever timed there. It stays free here only so that repair buffers its
# net, and its port-to-port paths through the reset bypass are dropped.
set_false_path -from [get_ports test_mode]
