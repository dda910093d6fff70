# ----------------------------------------------------------------------------
# common.tcl: views, settings and checks common to the stages
# ----------------------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)

# Library lists, LEFs and dont-use list as ORFS synthesis saw them
source $::env(ORFS_VARS)
source [file join [file dirname [info script]] settings.tcl]

proc read_libraries {} {
    source $::env(PLATFORM_TCL)
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

proc stage_error {message} {
    puts "ERROR: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Read the SDC with every object query watched, so that a name that matches
# nothing stops the flow instead of leaving a silent warning.
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::constraint_misses {}
    foreach query $queries {
        set origin [namespace origin ::$query]
        rename ::$query ::watched_$query
        proc ::$query {args} [string map [list ORIGIN $origin QUERY $query] {
            set found [ORIGIN {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::constraint_misses "QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::watched_$query ::$query
    }
    if {$failed} {
        stage_error "reading $sdc: $message"
    }
    if {[llength $::constraint_misses]} {
        foreach miss $::constraint_misses {
            puts "ERROR: constraint matches nothing: $miss"
        }
        stage_error "[llength $::constraint_misses] constraint queries match nothing"
    }
}

# Unconstrained endpoints, inputs without delays, loops and the other
# findings of check_setup each count as a fault
proc check_constrained {} {
    set report [file join $::flow_dir reports check_setup.rpt]
    file mkdir [file dirname $report]
    check_setup -verbose > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    set faults [regexp -all -line {^Warning:} $text]
    if {$faults} {
        puts "ERROR: check_setup findings:"
        puts [string trimright $text]
    }
    puts "check: $faults check_setup findings"
    return $faults
}

# Worst setup and hold slack for each clock, and total negative slack
proc report_slack_summary {stage} {
    foreach clock {core_clk axi_clk} {
        foreach delay {max min} {
            set ends [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
            set slack [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "none"}]
            puts [format "%s: worst %-5s slack %-9s %9.1f ps" $stage \
                [expr {$delay eq "max" ? "setup" : "hold"}] $clock $slack]
        }
    }
    puts [format "%s: total negative setup slack %.1f ps" $stage \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# ----------------------------------------------------------------------------
# Macros and supplies
# ----------------------------------------------------------------------------

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults 0
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
            puts "ERROR: macro $name is [$macro getPlacementStatus], not fixed"
            incr faults
        }
        if {[$macro getOrient] ni $::macro_orientations} {
            puts "ERROR: macro $name has orientation [$macro getOrient]"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "ERROR: macro $name lies outside the core"
            incr faults
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                puts "ERROR: macros [$first getName] and [$second getName] overlap"
                incr faults
            }
        }
    }
    puts "check: [llength $macros] macros, $faults macro faults"
    return $faults
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set faults 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$faults < 20} {
                    puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
                }
                incr faults
            }
        }
    }
    puts "check: $faults unconnected supply pins"
    return $faults
}
