#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_xsim.sh: four-state reset check of kmb in Icarus Verilog
# ----------------------------------------------------------------------------
# Extra arguments go to iverilog, e.g. -DSKIP_RESET to see the check fail.
set -u
cd "$(dirname "$0")/.."

out=build/work-verif/reset_xsim
mkdir -p "$out"

for model in tb/fakeram_256x64.sv tb/ICGx1_ASAP7_75t_R.sv tb/DFFHQNx1_ASAP7_75t_R.sv; do
  if [[ ! -f $model ]]; then
    echo "RESET XSIM FAIL: simulation model $model missing"
    exit 1
  fi
done

if ! iverilog -g2012 -gsupported-assertions -o "$out/kmb_reset.vvp" -s kmb_reset_xsim_tb "$@" \
     rtl/*.sv tb/fakeram_256x64.sv tb/ICGx1_ASAP7_75t_R.sv tb/DFFHQNx1_ASAP7_75t_R.sv tests/kmb_reset_xsim_tb.sv \
     > "$out/iverilog.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/iverilog.log" | head -n 40
  echo "RESET XSIM FAIL: iverilog could not build the design, full log in $out/iverilog.log"
  exit 1
fi

vvp -n "$out/kmb_reset.vvp" > "$out/vvp.log" 2>&1
cat "$out/vvp.log"
if ! grep -q '^RESET XSIM PASS' "$out/vvp.log" || grep -q -e 'RESET XSIM FAIL' -e '^ERROR' "$out/vvp.log"; then
  exit 1
fi
