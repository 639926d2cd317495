#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fault.sh  -  show that the release 1.2 bench catches bad saturation flags
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FAULT_BUILD:-$root/build/saturation_faults}
threads=${FAULT_THREADS:-4}
source=$root

cd "$root"

# Each fault: its name, the file, the line as written, the faulty line, and
# a line that the bench must print
names=(never_sets write_wins no_enable exact_value antenna_order)
files=(duc_registers.sv duc_registers.sv duc_registers.sv duc_combiner.sv duc_combiner.sv)
lines=(
  "      saturation_events <= err_saturation;"
  "      saturation_bits   <= (saturation_bits & ~({4{write_error}} & reg_wdata[26:23])) | saturation_events;"
  "      irq_level <= |{error_bits & error_enable, saturation_bits & saturation_enable,"
  "    return (rounded[18:15] != 4'b0000) && (rounded[18:15] != 4'b1111);"
  "      ant_saturated <= fire ? {sample_clipped, recent_clipped[1], recent_clipped[3], recent_clipped[5]} : '0;"
)
faulty_lines=(
  "      saturation_events <= err_saturation & 4'b1011;"
  "      saturation_bits   <= (saturation_bits | saturation_events) & ~({4{write_error}} & reg_wdata[26:23]);"
  "      irq_level <= |{error_bits & error_enable, saturation_bits,"
  "    return (rounded[18:15] != 4'b0000 || rounded[14:0] == 15'h7FFF) && (rounded[18:15] != 4'b1111 || rounded[14:0] == 15'h0000);"
  "      ant_saturated <= fire ? {recent_clipped[1], sample_clipped, recent_clipped[3], recent_clipped[5]} : '0;"
)
messages=(
  "ERROR reads 05800000, required 07800000"
  "in the cycle of a new saturation"
  "irq high with no enabled source"
  "ERROR reads 07800000, required 00000000"
  "ERROR reads 04000000, required 02000000"
)

models="$(ls "$root"/macros/*.sv) $root/tests/cells/ICGx1_ASAP7_75t_R.sv"
bench="$source/tb/duc_tb_ahb_master.sv $source/tb/duc_tb_lane_driver.sv $source/tb/duc_tb_output_monitor.sv $source/tb/delavan_duc_tb.sv"

# Builds the bench on the RTL in folder $1 and runs the registers test
run_bench() {
  local folder=$1
  local rtl
  rtl="$folder/rtl/duc_pkg.sv $(ls "$folder"/rtl/*.sv | grep -v '/duc_pkg.sv$')"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module delavan_duc_tb --build-jobs "$threads" -Mdir "$folder/obj" \
       $rtl $models $bench > "$folder/build.log" 2>&1; then
    echo "FAIL build in $folder"
    return 2
  fi
  "$folder/obj/Vdelavan_duc_tb" +test=registers +period_ns=0.904 > "$folder/registers.log" 2>&1
  grep -q "^BENCH PASS" "$folder/registers.log"
}

passed=0
failed=0

# The clean copy must pass
rm -rf "$build/clean" && mkdir -p "$build/clean" && cp -r "$source/rtl" "$build/clean/rtl"
if run_bench "$build/clean"; then
  echo "PASS clean RTL passes the registers run"
  passed=$((passed + 1))
else
  echo "FAIL clean RTL fails the registers run, see $build/clean/registers.log"
  failed=$((failed + 1))
fi

for k in "${!names[@]}"; do
  name=${names[$k]}
  file=${files[$k]}
  says=${messages[$k]}
  folder=$build/$name
  rm -rf "$folder" && mkdir -p "$folder" && cp -r "$source/rtl" "$folder/rtl"
  FAULT_LINE=${lines[$k]} FAULT_TEXT=${faulty_lines[$k]} python3 - "$folder/rtl/$file" <<'PY'
import os
import sys
path = sys.argv[1]
lines = open(path).read().split("\n")
hits = [k for k, text in enumerate(lines) if text == os.environ["FAULT_LINE"]]
if len(hits) == 1:
    lines[hits[0]] = os.environ["FAULT_TEXT"]
    open(path, "w").write("\n".join(lines))
PY
  changed=$(diff "$source/rtl/$file" "$folder/rtl/$file" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "FAIL $name: fault not inserted ($changed lines changed)"
    failed=$((failed + 1))
    continue
  fi
  run_bench "$folder"
  status=$?
  if [ "$status" -eq 1 ] && grep -q "^BENCH FAIL" "$folder/registers.log" &&
     grep -qF "$says" "$folder/registers.log"; then
    echo "PASS $name caught: $(grep -m1 -F "$says" "$folder/registers.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name not caught as expected, see $folder/registers.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
