# ----------------------------------------------------------------------------
# scan_swap.tcl: replace plain flops by ASAP7 scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_libraries
read_verilog $flow_dir/1_synth.v
link_design kmb

set db    [ord::get_db]
set block [ord::get_db_block]

# Synthesis leaves one tie cell for each constant, which would become a long
# net to every load: give each load its own.
foreach {tie_cell tie_pin} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    repair_tie_fanout [lindex [get_lib_pins */$tie_cell/$tie_pin] 0]
}

# The repair puts each new tie beside its load, which has no place yet, so
# the ties are left to global placement.
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# scan_replace fails on ASAP7, so each DFFHQN is rebuilt as the SDFH of the
# same drive and Vt, on the same nets. SDFH has QN as well, so the logic
# around it is unchanged. SE and SI are tied low until the chains are
# stitched, with one tie cell for every few bits of a register, which are
# placed together.
set tie_master [$db findMaster $scan_tie_master]
set swapped 0
set kept {}
set unknown {}
set tie_loads {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {![regexp $scan_plain_pattern [$master getName] -> drive vt]} {
        if {![regexp $scan_ready_pattern [$master getName]]} {
            lappend unknown "$name ([$master getName])"
        }
        continue
    }
    if {[regexp $scan_keep_pattern $name]} {
        lappend kept $name
        continue
    }

    set scan_master [$db findMaster [format $scan_flop_template $drive $vt]]
    if {$scan_master eq "NULL"} {
        stage_error "no scan flop for [$master getName]"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    regsub -all {\\?\[[0-9]+\\?\]|\$.*$} $name {} register
    dict lappend tie_loads $register $flop
    incr swapped
}

set ties 0
dict for {register flops} $tie_loads {
    for {set first 0} {$first < [llength $flops]} {incr first $scan_tie_share} {
        set tie     [odb::dbInst_create $block $tie_master scan_tie_$ties]
        set tie_net [odb::dbNet_create $block scan_tie_$ties]
        [$tie findITerm L] connect $tie_net
        foreach flop [lrange $flops $first [expr {$first + $scan_tie_share - 1}]] {
            [$flop findITerm SE] connect $tie_net
            [$flop findITerm SI] connect $tie_net
        }
        incr ties
    }
}

puts "scan_swap: $swapped flops swapped to SDFH, $ties tie cells, [llength $kept] synchronizer flops kept"
foreach name $kept {
    puts "scan_swap:   kept $name"
}
if {[llength $unknown]} {
    foreach name $unknown {
        puts "ERROR: sequential cell without a scan twin: $name"
    }
    stage_error "[llength $unknown] sequential cells cannot join a chain"
}
if {[llength $kept] != 4} {
    stage_error "expected the four synchronizer flops, found [llength $kept]"
}

write_db $flow_dir/1_scan.odb
write_verilog $flow_dir/1_scan.v
