#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  -  build and run the control unit testbench
# ----------------------------------------------------------------------------
#
# Usage: tests/control/run.sh [SEED ...]   (from the repository root)

set -euo pipefail

build=build/control/sim
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4 5)
fi

mkdir -p "$build"

# The bench runs for seconds, so its C++ is built without optimization
verilator --binary --timing -j 1 --timescale 1ps/1ps \
  -Wno-fatal -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module control_tb --Mdir "$build" -o control_tb \
  -f tests/control/control.f > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  exit 1
}

failed=0
for seed in "${seeds[@]}"; do
  log="$build/seed_$seed.log"
  if "$build/control_tb" +seed="$seed" > "$log" 2>&1 && grep -q "^BENCH PASS" "$log"; then
    echo "seed $seed: $(grep -E '^control:' "$log")"
  else
    echo "seed $seed: FAILED"
    grep -E "FAIL|Error|error" "$log" | head -n 20
    failed=$((failed + 1))
  fi
done

echo "control: $(( ${#seeds[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
