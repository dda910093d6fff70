# ----------------------------------------------------------------------------
# crossing_timing.tcl: worst paths between the two clocks
# ----------------------------------------------------------------------------

# Run one corner a session, since a second corner's delays leak into the
# first one's clock latencies:
#   CROSSING_DB=... CROSSING_SPEF=... CROSSING_CORNER=SS CROSSING_PLATFORM=...
#   openroad -no_init -exit scripts/crossing_timing.tcl
# The integration notes take the aclk alignment window from its hold slacks.

foreach name {CROSSING_DB CROSSING_SPEF CROSSING_CORNER CROSSING_PLATFORM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "crossing_timing: $name is not set"
        exit 2
    }
}
foreach name {CROSSING_DB CROSSING_SPEF} {
    if {![file exists $::env($name)]} {
        puts "crossing_timing: no file $::env($name)"
        exit 2
    }
}
set corner [string toupper $::env(CROSSING_CORNER)]

read_db $::env(CROSSING_DB)
source [file join [file dirname [file normalize [info script]]] views read_corner.tcl]
read_corner $::env(CROSSING_PLATFORM) $corner
read_spef $::env(CROSSING_SPEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file join [file dirname [file normalize [info script]]] .. constraints kmb.sdc]

# ----------------------------------------------------------------------------
# Worst setup and hold path each way
# ----------------------------------------------------------------------------

set missing 0
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                     -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            puts "crossing: $launch to $capture $corner $check: no path"
            incr missing
            continue
        }
        set path [lindex $paths 0]
        set start [get_full_name [[[$path path] start_path] pin]]
        set end [get_full_name [$path pin]]
        puts [format "crossing: %s to %s %s %s %.1f ps from %s to %s" $launch $capture $corner $check \
                [sta::time_sta_ui [$path slack]] $start $end]
    }
}
# Worst paths from the input ports and to the output ports, in both checks,
# over every path group, for the port budgets of the integration notes
# (section 5). The reset pins' paths are bounded by set_max_delay.
foreach {side pins} [list from [all_inputs -no_clocks] to [all_outputs]] {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -$side $pins -path_delay $delay -group_path_count 100 \
                     -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            puts "port: $side ports $corner $check: no path"
            incr missing
            continue
        }
        set path [lindex $paths 0]
        set start [get_full_name [[[$path path] start_path] pin]]
        set end [get_full_name [$path pin]]
        puts [format "port: %s ports %s %s %.1f ps from %s to %s" $side $corner $check \
                [sta::time_sta_ui [$path slack]] $start $end]
    }
}
if {$missing} { exit 1 }
