#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_no_withdrawn.sh: no withdrawn macro in any netlist
# ----------------------------------------------------------------------------
set -euo pipefail

withdrawn="fakeram_256x128"

if [[ $# -eq 0 ]]; then
    echo "check_no_withdrawn: no netlist given" >&2
    exit 2
fi

status=0
for netlist in "$@"; do
    if [[ ! -s "$netlist" ]]; then
        echo "check_no_withdrawn: $netlist is missing or empty" >&2
        status=2
        continue
    fi
    hits=$(grep -nw -e "$withdrawn" "$netlist" || true)
    if [[ -n "$hits" ]]; then
        echo "check_no_withdrawn: FAIL $netlist instantiates $withdrawn" >&2
        echo "$hits" | head -20 >&2
        status=1
    else
        echo "check_no_withdrawn: pass $netlist"
    fi
done
exit $status
