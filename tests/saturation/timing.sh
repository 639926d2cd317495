#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# timing.sh  -  release 1.2 bench runs with the saturation timing monitor
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TIMING_BUILD:-$root/build/saturation_timing}
threads=${TIMING_THREADS:-4}
source=$root
rtl_folder=${TIMING_RTL:-$source/rtl}

cd "$root"

# Case of each bench run (top testbench, section 4)
declare -A case_of=(
  [workload]=workload [mixed]=mixed [reprime]=reprime [errors]=errors [markers]=workload
  [symbols]=symbols [latency]=workload [resets]=workload [settle]=workload [swap]=workload
  [registers]=saturation [bridge]=none
)
bench_runs="workload mixed reprime errors markers symbols latency resets settle swap registers bridge"

# Outputs of a case in which any antenna clips, or -1 without the file
clipped_outputs() {
  local file=$root/tests/cases/$1/saturation.hex
  if [ ! -f "$file" ]; then
    echo -1
    return
  fi
  grep -cv '^0*$' "$file"
}

failed=0

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

if [ -n "${TIMING_RUNS:-}" ]; then
  runs=$TIMING_RUNS
else
  runs=""
  for run in $bench_runs; do
    name=${case_of[$run]}
    if [ "$name" = none ]; then
      echo "left out: $run loads no case"
      continue
    fi
    count=$(clipped_outputs "$name")
    if [ "$count" -lt 0 ]; then
      echo "FAIL tests/cases/$name/saturation.hex missing (run $run)"
      failed=1
    elif [ "$count" -eq 0 ]; then
      echo "left out: $run, case $name has no clipped output"
    else
      echo "run: $run, case $name has $count clipped outputs"
      runs="$runs $run"
    fi
  done
fi
if [ -z "$runs" ]; then
  echo "FAIL no run to check"
  exit 1
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

for file in "$rtl_folder/duc_pkg.sv" "$root/tests/saturation/timing_monitor.sv" \
            "$source/tb/delavan_duc_tb.sv" "$source/tb/duc_tb_output_monitor.sv"; do
  if [ ! -f "$file" ]; then
    echo "FAIL $file missing"
    exit 1
  fi
done

rtl="$rtl_folder/duc_pkg.sv $(ls "$rtl_folder"/*.sv | grep -v '/duc_pkg.sv$')"
models="$(ls "$root"/macros/*.sv) $root/tests/cells/ICGx1_ASAP7_75t_R.sv"
bench="$source/tb/duc_tb_ahb_master.sv $source/tb/duc_tb_lane_driver.sv $source/tb/duc_tb_output_monitor.sv $source/tb/delavan_duc_tb.sv"
monitor=$root/tests/saturation/timing_monitor.sv

mkdir -p "$build"
rm -rf "$build/obj"
start=$(date +%s%N)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module delavan_duc_tb --build-jobs "$threads" -Mdir "$build/obj" \
     $rtl $models $bench "$monitor" > "$build/build.log" 2>&1; then
  echo "FAIL build, see $build/build.log"
  tail -20 "$build/build.log"
  exit 1
fi
elapsed=$(( ($(date +%s%N) - start) / 100000000 ))
echo "build: $((elapsed / 10)).$((elapsed % 10)) s on $threads threads"

# ----------------------------------------------------------------------------
# Each run must end with the bench's pass line and the monitor's summary
# ----------------------------------------------------------------------------

for run in $runs; do
  log=$build/$run.log
  rm -f "$log"
  start=$(date +%s%N)
  "$build/obj/Vdelavan_duc_tb" +test="$run" +period_ns=0.904 > "$log" 2>&1
  status=$?
  elapsed=$(( ($(date +%s%N) - start) / 100000000 ))
  summary=$(grep -E "^SATURATION TIMING (PASS|FAIL):" "$log" | tail -n 1)
  bench_line=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
  printf "%-10s %5s s  %s\n" "$run" "$((elapsed / 10)).$((elapsed % 10))" "${bench_line:-no bench result}"
  echo "  ${summary:-no monitor summary}"
  grep -E "^SATURATION TIMING (MISMATCH|stop)" "$log" | head -20 | sed 's/^/  /'
  if [ "$status" -ne 0 ] || [ "$bench_line" != "BENCH PASS" ] ||
     [ "${summary%%:*}" != "SATURATION TIMING PASS" ]; then
    echo "FAIL $run (exit status $status), see $log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "SATURATION TIMING CHECK FAIL"
  exit 1
fi
echo "SATURATION TIMING CHECK PASS"
