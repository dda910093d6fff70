# ----------------------------------------------------------------------------
# cell_stats.tcl: placed instance count and SLVT share
# ----------------------------------------------------------------------------

# Run as: CHECK_ODB=build/flow/3_place.odb openroad -exit scripts/cell_stats.tcl

set slvt_limit 0.25

# The plan's size is about 134,000 placed standard cells at
# MATCH_QUEUE_DEPTH 8 (the plan, section 9.3). More than 15% over it means
# the netlist grew without a reason.
set planned_cells 134000
set cell_ceiling  154000

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "cell_stats: no database (set CHECK_ODB)"
    exit 2
}
read_db $::env(CHECK_ODB)

set counts [dict create macro 0 physical 0 tie 0 logic 0]
set flavors [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        dict incr counts macro
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER} ||
        [string match FILLER* $name] || [string match DECAP* $name]} {
        dict incr counts physical
        continue
    }
    if {[string match TIE* $name]} {
        dict incr counts tie
    } else {
        dict incr counts logic
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        dict incr flavors $flavor
    }
}

set total  [tcl::mathop::+ {*}[dict values $counts]]
set cells  [tcl::mathop::+ {*}[dict values $flavors]]
set share  [expr {$cells ? double([dict get $flavors SL]) / $cells : 0.0}]

puts "cell_stats: $::env(CHECK_ODB)"
puts [format "  %-28s %8d" "instances" $total]
puts [format "  %-28s %8d" "  macros" [dict get $counts macro]]
puts [format "  %-28s %8d" "  taps, endcaps, fill" [dict get $counts physical]]
puts [format "  %-28s %8d" "  tie cells" [dict get $counts tie]]
puts [format "  %-28s %8d" "  logic" [dict get $counts logic]]
puts [format "  %-28s %8d" "standard cells (ties, logic)" $cells]
foreach flavor {L R SL} {
    puts [format "  %-28s %8d  %5.1f%%" "  ${flavor}VT" [dict get $flavors $flavor] \
        [expr {$cells ? 100.0 * [dict get $flavors $flavor] / $cells : 0}]]
}
puts [format "  %-28s %8d  planned about %d, at most %d" "standard cells against plan" $cells \
    $planned_cells $cell_ceiling]

set failed 0
if {$share > $slvt_limit} {
    puts [format "cell_stats: FAIL, SLVT share %.1f%% over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
    set failed 1
}
if {$cells > $cell_ceiling} {
    puts [format "cell_stats: FAIL, %d standard cells over %d" $cells $cell_ceiling]
    set failed 1
}
if {$failed} {
    exit 1
}
puts [format "cell_stats: pass, SLVT share %.1f%%, %d standard cells" [expr {100 * $share}] $cells]
exit 0
