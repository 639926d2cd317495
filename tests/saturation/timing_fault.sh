#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# timing_fault.sh  -  show that the saturation timing monitor catches faults
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TIMING_FAULT_BUILD:-$root/build/saturation_timing_faults}
threads=${TIMING_THREADS:-4}
source=$root
timing=$root/tests/saturation/timing.sh

cd "$root"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each fault: its name, the file, the line as written, the faulty line, the
# text of the monitor's mismatch that must appear, and the bench's verdict
# that must be seen (any for either).
names=(extra_stage write_wins clear_enable no_enable exact_value antenna_order irq_reset enable_read)
files=(duc_registers.sv duc_registers.sv duc_registers.sv duc_registers.sv duc_combiner.sv
       duc_combiner.sv duc_ahb_slave.sv duc_registers.sv)
lines=(
  "      saturation_events <= err_saturation;"
  "      saturation_bits   <= (saturation_bits & ~({4{write_error}} & reg_wdata[26:23])) | saturation_events;"
  "      saturation_bits   <= (saturation_bits & ~({4{write_error}} & reg_wdata[26:23])) | saturation_events;"
  "      irq_level <= |{error_bits & error_enable, saturation_bits & saturation_enable,"
  "    return (rounded[18:15] != 4'b0000) && (rounded[18:15] != 4'b1111);"
  "      ant_saturated <= fire ? {sample_clipped, recent_clipped[1], recent_clipped[3], recent_clipped[5]} : '0;"
  "    .rst_n    (hresetn),"
  "      OFFSET_IRQ_ENABLE:  reg_rdata = {2'd0, saturation_enable, status_enable, 1'b0, error_enable};"
)
faulty_lines=(
  "      begin : extra_stage logic [3:0] held; held <= err_saturation; saturation_events <= held; end"
  "      saturation_bits   <= (saturation_bits | saturation_events) & ~({4{write_error}} & reg_wdata[26:23]);"
  "      saturation_bits   <= (saturation_bits & ~({4{write_error}} & reg_wdata[26:23])) | saturation_events; if (write_error) saturation_enable <= saturation_enable & ~reg_wdata[26:23];"
  "      irq_level <= |{error_bits & error_enable, saturation_bits,"
  "    return (rounded[18:15] != 4'b0000 || rounded[14:0] == 15'h7FFF) && (rounded[18:15] != 4'b1111 || rounded[14:0] == 15'h0000);"
  "      ant_saturated <= fire ? {recent_clipped[1], sample_clipped, recent_clipped[3], recent_clipped[5]} : '0;"
  "    .rst_n    (hresetn && core_reset_n),"
  "      OFFSET_IRQ_ENABLE:  reg_rdata = {2'd0, saturation_enable & 4'b0111, status_enable, 1'b0, error_enable};"
)
messages=(
  ": ERROR read "
  ": ERROR read "
  ": SATURATION enables "
  ": interrupt level "
  "flag expected 0 read 1"
  ": flag with I "
  "): irq "
  ": IRQ_ENABLE read "
)
bench_verdicts=(PASS any PASS any any any any any)

passed=0
failed=0
rows=()

# Runs timing.sh in folder $1 on the RTL in folder $3 with the run $2, and
# leaves the bench's and the monitor's verdicts in bench and monitor
check_folder() {
  local folder=$1
  local runs=$2
  local rtl=$3
  TIMING_BUILD=$folder TIMING_RTL=$rtl TIMING_RUNS=$runs TIMING_THREADS=$threads \
    bash "$timing" > "$folder/timing.txt" 2>&1
  bench=$(grep -hE "^BENCH (PASS|FAIL)" "$folder/$runs.log" 2>/dev/null | tail -n 1)
  monitor=$(grep -hE "^SATURATION TIMING (PASS|FAIL):" "$folder/$runs.log" 2>/dev/null | tail -n 1)
  bench=${bench#BENCH }
  monitor=${monitor#SATURATION TIMING }
  monitor=${monitor%%:*}
}

# ----------------------------------------------------------------------------
# The clean copy passes, and a run without clipping fails the monitor
# ----------------------------------------------------------------------------

folder=$build/clean
rm -rf "$folder" && mkdir -p "$folder"
check_folder "$folder" registers "$source/rtl"
echo "clean registers: bench ${bench:-none}, monitor ${monitor:-none}"
rows+=("clean registers|${bench:-none}|${monitor:-none}")
if [ "$bench" = PASS ] && [ "$monitor" = PASS ]; then
  passed=$((passed + 1))
else
  echo "FAIL clean RTL, see $folder"
  failed=$((failed + 1))
fi

# Same binary, workload run: no SATURATION bit is ever read set
log=$folder/workload.log
"$folder/obj/Vdelavan_duc_tb" +test=workload +period_ns=0.904 > "$log" 2>&1
bench=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
bench=${bench#BENCH }
monitor=$(grep -E "^SATURATION TIMING (PASS|FAIL):" "$log" | tail -n 1)
monitor=${monitor#SATURATION TIMING }
monitor=${monitor%%:*}
echo "clean workload: bench ${bench:-none}, monitor ${monitor:-none}"
rows+=("clean workload|${bench:-none}|${monitor:-none}")
if [ "$monitor" = FAIL ] && grep -q "MISMATCH: no ERROR read with a SATURATION bit set" "$log"; then
  passed=$((passed + 1))
else
  echo "FAIL workload run not failed for lack of a set bit, see $log"
  failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# Faulty copies
# ----------------------------------------------------------------------------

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

  check_folder "$folder" registers "$folder/rtl"
  rows+=("$name|${bench:-none}|${monitor:-none}")
  first=$(grep -m1 -F "MISMATCH" "$folder/registers.log" 2>/dev/null)
  if [ -z "$bench" ] || [ -z "$monitor" ]; then
    echo "FAIL $name: run incomplete, see $folder/timing.txt"
    failed=$((failed + 1))
  elif [ "$monitor" != FAIL ] || ! grep -qF "$says" "$folder/registers.log"; then
    echo "FAIL $name: monitor $monitor, \"$says\" not found, see $folder/registers.log"
    failed=$((failed + 1))
  elif [ "${bench_verdicts[$k]}" != any ] && [ "$bench" != "${bench_verdicts[$k]}" ]; then
    echo "FAIL $name: bench $bench, expected ${bench_verdicts[$k]}"
    failed=$((failed + 1))
  else
    echo "PASS $name: bench $bench, monitor $monitor"
    echo "  $(grep -m1 -F "$says" "$folder/registers.log")"
    [ "$first" != "$(grep -m1 -F "$says" "$folder/registers.log")" ] && echo "  first: $first"
    passed=$((passed + 1))
  fi
done

echo
printf "%-16s %-6s %s\n" "Copy" "Bench" "Monitor"
for row in "${rows[@]}"; do
  IFS='|' read -r copy bench_verdict monitor_verdict <<< "$row"
  printf "%-16s %-6s %s\n" "$copy" "$bench_verdict" "$monitor_verdict"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
