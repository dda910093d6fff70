#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flow_checks.sh: placement stops on bad constraints, macros or supplies
# ----------------------------------------------------------------------------
#
# Usage: tests/flow_checks.sh [flow folder]   (default build/flow, after make floorplan)
# Each case breaks one thing in a copy of the floorplan database or of the
# constraints, runs flow/place.tcl up to global placement, and expects it to
# stop with the matching error.
set -uo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
flow="${1:-build/flow}"
flow=$(cd "$flow" 2>/dev/null && pwd)
work="$root/build/tests/flow_checks"
failures=0
cases=0

if [[ -z "$flow" || ! -f "$flow/2_floorplan.odb" ]]; then
    echo "flow_checks: FAIL, no floorplan database in ${1:-build/flow}"
    exit 1
fi
vars=$(find "$flow/orfs/objects" -name vars.tcl | head -1)
if [[ ! -f "$vars" ]]; then
    echo "flow_checks: FAIL, no ORFS settings under $flow/orfs"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# One case: a folder with its own floorplan database and settings
prepare() {
    local name=$1
    mkdir -p "$work/$name"
    cp "$flow/2_floorplan.odb" "$work/$name/2_floorplan.odb"
    sed "s|^set env(SDC_FILE) .*|set env(SDC_FILE) \"$work/$name/constraints/kmb.sdc\"|" "$vars" \
        > "$work/$name/vars.tcl"
    cp -r constraints "$work/$name/constraints"
}

edit_database() {
    local name=$1 edit=$2
    cat > "$work/$name/edit.tcl" <<TCL
read_db $work/$name/2_floorplan.odb
set block [ord::get_db_block]
set macros [lsort [lmap inst [\$block getInsts] {expr {[[\$inst getMaster] isBlock] ? \$inst : [continue]}}]]
$edit
write_db $work/$name/2_floorplan.odb
TCL
    openroad -no_init -no_splash -exit "$work/$name/edit.tcl" > "$work/$name/edit.log" 2>&1
}

expect_stop() {
    local name=$1 message=$2
    cases=$((cases + 1))
    FLOW_DIR="$work/$name" ORFS_VARS="$work/$name/vars.tcl" PLACE_UNTIL=global \
        openroad -no_init -no_splash -threads 4 -exit flow/place.tcl > "$work/$name/place.log" 2>&1
    local status=$?
    if ((status == 0)); then
        echo "flow_checks: FAIL  $name: placement ran through"
        failures=$((failures + 1))
    elif grep -q "$message" "$work/$name/place.log"; then
        echo "flow_checks: pass  $name: $(grep -m1 "$message" "$work/$name/place.log")"
    else
        echo "flow_checks: FAIL  $name: stopped without '$message' (see $work/$name/place.log)"
        failures=$((failures + 1))
    fi
}

# A constraint that names a pin the design lacks
prepare sdc_matches_nothing
printf '\nset_false_path -to [get_pins u_no_such_block/D]\n' >> "$work/sdc_matches_nothing/constraints/kmb.sdc"
expect_stop sdc_matches_nothing "constraint matches nothing"

# Map outputs left without output delays
prepare sdc_unconstrained
sed -i '/set_output_delay.*map_outputs/d' "$work/sdc_unconstrained/constraints/kmb.sdc"
expect_stop sdc_unconstrained "unconstrained endpoints"

# Macro turned R180
prepare macro_r180
edit_database macro_r180 '
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setOrient R180
[lindex $macros 0] setPlacementStatus LOCKED'
expect_stop macro_r180 "has orientation R180"

# Macro placed on top of another
prepare macro_overlap
edit_database macro_overlap '
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation {*}[[lindex $macros 0] getLocation]
[lindex $macros 1] setPlacementStatus LOCKED'
expect_stop macro_overlap "overlap"

# Macro pushed past the core's east edge
prepare macro_outside
edit_database macro_outside '
set core [$block getCoreArea]
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation [expr {[$core xMax] - 4000}] [[[lindex $macros 0] getBBox] yMin]
[lindex $macros 0] setPlacementStatus LOCKED'
expect_stop macro_outside "lies outside the core"

# One standard cell cut off from VDD
prepare supply_open
edit_database supply_open '
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    [$inst findITerm VDD] disconnect
    puts "disconnected [$inst getName]/VDD"
    break
}'
expect_stop supply_open "has no POWER net"

if ((failures)); then
    echo "flow_checks: FAIL, $failures of $cases"
    exit 1
fi
echo "flow_checks: pass, $cases of $cases"
