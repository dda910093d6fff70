# ----------------------------------------------------------------------------
# mode_slack.tcl: worst slack per clock in one sign-off mode
# ----------------------------------------------------------------------------

# Run as: CHECK_ODB=build/flow/3_place.odb KMB_MODE=func openroad -exit scripts/mode_slack.tcl
# with FLOW_DIR and ORFS_VARS set as the Makefile sets them. Placement-based
# parasitics and ideal clocks: an estimate until the tree and routing exist.

source [file join [file dirname [info script]] .. flow common.tcl]

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "mode_slack: no database (set CHECK_ODB)"
    exit 2
}
set mode [expr {[info exists ::env(KMB_MODE)] ? $::env(KMB_MODE) : "func"}]

read_db $::env(CHECK_ODB)
read_libraries
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

report_slack_summary "$mode"
