#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_queue_depths.sh: bench runs at match queue depths 4 and 16
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

period_ns=${PERIOD_NS:-0.943}
build_root=build/work-verif
mkdir -p "$build_root"
failures=0

for depth in 4 16; do
  obj=$build_root/depth_$depth
  mkdir -p "$obj"
  echo "MATCH_QUEUE_DEPTH=$depth: building in $obj"

  # The bench may not override the block's parameters, so a copy of the top
  # with another default stands in for rtl/kmb.sv here.
  sed -E "s/(parameter int MATCH_QUEUE_DEPTH *= *)[0-9]+/\1$depth/" rtl/kmb.sv > "$obj/kmb.sv"
  if ! grep -q "MATCH_QUEUE_DEPTH *= *$depth" "$obj/kmb.sv"; then
    echo "MATCH_QUEUE_DEPTH=$depth: could not set the default in the copy of rtl/kmb.sv"
    failures=$((failures + 1))
    continue
  fi
  others=$(ls rtl/*.sv | grep -v '^rtl/kmb.sv$')
  # The C++ is compiled without optimization: it builds in about a minute
  # instead of a quarter hour, and the four runs still take under a minute.
  if ! verilator --binary --timing -j 4 --top-module kmb_tb \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       -Mdir "$obj" $others "$obj/kmb.sv" tb/fakeram_256x64.sv tb/ICGx1_ASAP7_75t_R.sv tb/DFFHQNx1_ASAP7_75t_R.sv tb/kmb_tb.sv \
       > "$obj.build.log" 2>&1; then
    echo "MATCH_QUEUE_DEPTH=$depth: build failed, see $obj.build.log"
    failures=$((failures + 1))
    continue
  fi

  for run in bursts workload resets envelope dense alternating clustered; do
    log=$obj/$run.log
    # The bench's rate floors hold at the default depth of 8 only
    "$obj/Vkmb_tb" +test=$run +period_ns=$period_ns +seed=1 +no_rate_floors > "$log" 2>&1
    code=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    grep -h '^FIGURE' "$log" | sed "s/^/  depth $depth: /"
    if [[ $code -ne 0 || "$last" != "BENCH PASS" ]] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
      echo "MATCH_QUEUE_DEPTH=$depth $run: FAIL, see $log"
      failures=$((failures + 1))
    else
      echo "MATCH_QUEUE_DEPTH=$depth $run: pass"
    fi
  done
done

if [[ $failures -ne 0 ]]; then
  echo "run_queue_depths: $failures failures"
  exit 1
fi
echo "run_queue_depths: all runs pass"
