#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# cell_stats_bad.sh: cell statistics reject an SLVT share over 25%
# ----------------------------------------------------------------------------
#
# Usage: tests/cell_stats_bad.sh [placed.odb]   (default build/flow/3_1_global_place_legal.odb)
# A copy of a passing database gets every third RVT cell swapped for its SLVT
# twin, which takes the share past 25%. scripts/cell_stats.tcl must pass the
# original and fail the copy.
set -uo pipefail

cd "$(dirname "$0")/.."
good="${1:-build/flow/3_1_global_place_legal.odb}"
work="build/tests/cell_stats"

if [[ ! -f "$good" ]]; then
    echo "cell_stats_bad: FAIL, no database $good"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

cat > "$work/swap.tcl" <<TCL
read_db $good
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[\$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R\$} \$name -> stem]} {
        continue
    }
    incr index
    if {\$index % 3 != 0} {
        continue
    }
    set twin [\$db findMaster \${stem}_ASAP7_75t_SL]
    if {\$twin ne "NULL"} {
        \$inst swapMaster \$twin
        incr swapped
    }
}
puts "swapped \$swapped cells to SLVT"
write_db $work/slvt.odb
TCL

openroad -no_init -no_splash -exit "$work/swap.tcl" > "$work/swap.log" 2>&1
if [[ ! -f "$work/slvt.odb" ]]; then
    echo "cell_stats_bad: FAIL, the SLVT copy was not written (see $work/swap.log)"
    exit 1
fi

CHECK_ODB="$good" openroad -no_init -no_splash -exit scripts/cell_stats.tcl > "$work/good.log" 2>&1
good_status=$?
CHECK_ODB="$work/slvt.odb" openroad -no_init -no_splash -exit scripts/cell_stats.tcl > "$work/slvt.log" 2>&1
bad_status=$?

if [[ $good_status -ne 0 ]]; then
    echo "cell_stats_bad: FAIL, the original database does not pass (see $work/good.log)"
    exit 1
fi
if [[ $bad_status -ne 1 ]]; then
    echo "cell_stats_bad: FAIL, a share over 25% was not rejected (status $bad_status, see $work/slvt.log)"
    exit 1
fi
echo "cell_stats_bad: pass, $(grep -h 'SLVT share' "$work/slvt.log" | tail -1)"
