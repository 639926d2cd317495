#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  -  build and run the input-path unit testbenches
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FRONT_BUILD:-$root/build/front/sim}
mkdir -p "$build"

sources=(
  rtl/duc_pkg.sv
  rtl/duc_sync.sv
  rtl/duc_reset_sync.sv
  tests/cells/ICGx1_ASAP7_75t_R.sv
  rtl/duc_clock_gate.sv
  rtl/duc_regfile_64x64.sv
  rtl/duc_regfile_128x64.sv
  rtl/duc_ram_256x32.sv
  macros/fakeregfile_64x64.sv
  macros/fakeregfile_128x64.sv
  macros/fakeram7_256x32.sv
  rtl/duc_lane_writer.sv
  rtl/duc_lane_reader.sv
  rtl/duc_lane.sv
  rtl/duc_release.sv
  rtl/duc_deframer.sv
  rtl/duc_context.sv
  rtl/duc_gain_ramp.sv
)

# Bench and its runs, one plusarg set per run. The lane scenarios run at
# eight phases of the lane clocks against the core clock.
runs=("tb_front_gain:")
for shift in 0 1357 2714 4071 5428 6785 8142 9499; do
  runs+=("tb_front_lanes:+scenario=0 +shift=$shift")
  runs+=("tb_front_lanes:+scenario=1 +shift=$shift")
done
runs+=("tb_front_lanes:+scenario=2")
runs+=("tb_front_context:")

passed=0
failed=0
built=""

cd "$root"
for entry in "${runs[@]}"; do
  bench=${entry%%:*}
  args=${entry#*:}

  if [[ " $built " != *" $bench "* ]]; then
    if ! verilator --binary --timing -j 1 --timescale 1ps/1ps -Wno-ZERODLY \
         --top-module "$bench" -Mdir "$build/$bench" \
         "${sources[@]}" "tests/front/$bench.sv" > "$build/$bench.build.log" 2>&1; then
      echo "FAIL $bench: build failed, see $build/$bench.build.log"
      failed=$((failed + 1))
      continue
    fi
    built="$built $bench"
  fi

  log="$build/$bench$(echo "$args" | tr -d '+ ' | sed 's/^./_&/').log"
  "$build/$bench/V$bench" $args > "$log" 2>&1
  if grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then
    grep "^PASS" "$log"
    passed=$((passed + 1))
  else
    grep -E "^(FAIL|ERROR)" "$log" | head -5
    [ -s "$log" ] || echo "FAIL $bench $args: no output"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
