#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  -  builds and runs the output-path unit benches
# ----------------------------------------------------------------------------

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"

THREADS=${THREADS:-2}
SEEDS=${*:-1 2 3}
RTL="rtl/duc_pkg.sv tests/cells/ICGx1_ASAP7_75t_R.sv rtl/duc_clock_gate.sv
     rtl/duc_back_line.sv rtl/duc_halfband1.sv rtl/duc_halfband2.sv
     rtl/duc_cordic.sv rtl/duc_nco_mixer.sv rtl/duc_combiner.sv"

passed=0
failed=0

for bench in tb_cordic tb_back_chain; do
  out=build/back/$bench
  mkdir -p "$out"
  if ! verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
       -Wno-TIMESCALEMOD --unroll-count 4 \
       --x-assign unique --x-initial unique --top-module "$bench" $RTL "tests/back/$bench.sv" \
       -Mdir "$out" -o sim > "$out/build.log" 2>&1; then
    echo "FAIL $bench: build, see $out/build.log"
    failed=$((failed + 1))
    continue
  fi
  for seed in $SEEDS; do
    log=$out/seed_$seed.log
    timeout 120 "$out/sim" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
      > "$log" 2>&1
    if [ $? -eq 0 ] && tail -n 5 "$log" | grep -q "^BENCH PASS" \
       && ! grep -q "BENCH FAIL" "$log"; then
      echo "PASS $bench seed $seed: $(grep -E '^(checked|FIGURE)' "$log" | tr '\n' ' ')"
      passed=$((passed + 1))
    else
      echo "FAIL $bench seed $seed, see $log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
