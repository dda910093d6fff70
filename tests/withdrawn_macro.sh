#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# withdrawn_macro.sh: the withdrawn SRAM must not build
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
platform="$root/build/platform/asap7"
work="$root/build/tests/withdrawn"
withdrawn="fakeram_256x128"
failures=0

if [[ ! -f "$platform/GENERATED" ]]; then
    echo "withdrawn_macro: FAIL, no run-time platform (make platform)"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

verdict() {
    if [[ "$1" == pass ]]; then
        echo "withdrawn_macro: pass  $2"
    else
        echo "withdrawn_macro: FAIL  $2"
        failures=$((failures + 1))
    fi
}

# ----------------------------------------------------------------------------
# Synthesis through the project's own settings
# ----------------------------------------------------------------------------

synthesize() {
    local design=$1
    make --no-print-directory synth DESIGN_NAME="$design" \
        VERILOG_FILES="$root/tests/cases/$design.v" FLOW_DIR="$work/$design" \
        > "$work/$design.synth.log" 2>&1
}

# The flow's yosys stops at elaboration without slang's own message, so the
# reason is read from a second elaboration with the platform's SRAM views.
elaborate() {
    local design=$1
    local libs=""
    for lib in "$platform"/lib/NLDM/fakeram*.lib; do
        libs+="read_liberty -lib $lib; "
    done
    yosys -p "$libs read_slang --top $design $root/tests/cases/$design.v" \
        > "$work/$design.elaborate.log" 2>&1
}

if synthesize withdrawn_macro; then
    verdict fail "synthesis of withdrawn_macro.v succeeded"
elif ! grep -q "Design elaboration failed" "$work/withdrawn_macro.synth.log"; then
    verdict fail "synthesis of withdrawn_macro.v failed outside elaboration (see $work/withdrawn_macro.synth.log)"
elif elaborate withdrawn_macro; then
    verdict fail "withdrawn_macro.v elaborates on its own"
elif grep -q "unknown module '$withdrawn'" "$work/withdrawn_macro.elaborate.log"; then
    verdict pass "synthesis of withdrawn_macro.v fails: unknown module '$withdrawn'"
else
    verdict fail "withdrawn_macro.v fails elaboration for another reason (see $work/withdrawn_macro.elaborate.log)"
fi

if synthesize kept_macro; then
    verdict pass "synthesis of kept_macro.v (fakeram_256x64) succeeds"
else
    verdict fail "synthesis of kept_macro.v failed (see $work/kept_macro.synth.log)"
fi

# ----------------------------------------------------------------------------
# Link against every SRAM view the run-time platform holds
# ----------------------------------------------------------------------------

link_case() {
    local design=$1
    cat > "$work/$design.link.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/fakeram*.lef] { read_lef \$lef }
foreach lib [glob $platform/lib/NLDM/fakeram*.lib] { read_liberty \$lib }
read_verilog $root/tests/cases/$design.v
link_design $design
puts "linked $design"
TCL
    openroad -no_init -no_splash -exit "$work/$design.link.tcl" > "$work/$design.link.log" 2>&1 &&
        grep -q "linked $design" "$work/$design.link.log"
}

if link_case withdrawn_macro; then
    verdict fail "withdrawn_macro.v links against the run-time platform"
elif grep -q "ERROR.*$withdrawn" "$work/withdrawn_macro.link.log"; then
    verdict pass "withdrawn_macro.v does not link: $(grep -m1 "ERROR.*$withdrawn" "$work/withdrawn_macro.link.log")"
else
    verdict fail "withdrawn_macro.v failed to link for another reason (see $work/withdrawn_macro.link.log)"
fi

if link_case kept_macro; then
    verdict pass "kept_macro.v links against the run-time platform"
else
    verdict fail "kept_macro.v does not link (see $work/kept_macro.link.log)"
fi

# ----------------------------------------------------------------------------
# Netlist scan
# ----------------------------------------------------------------------------

if scripts/check_no_withdrawn.sh tests/cases/withdrawn_macro.v > "$work/scan.log" 2>&1; then
    verdict fail "check_no_withdrawn.sh passes a netlist with $withdrawn"
else
    verdict pass "check_no_withdrawn.sh rejects withdrawn_macro.v"
fi
if scripts/check_no_withdrawn.sh tests/cases/kept_macro.v >> "$work/scan.log" 2>&1; then
    verdict pass "check_no_withdrawn.sh accepts kept_macro.v"
else
    verdict fail "check_no_withdrawn.sh rejects kept_macro.v"
fi

if ((failures)); then
    echo "withdrawn_macro: FAIL, $failures of 6"
    exit 1
fi
echo "withdrawn_macro: pass"
