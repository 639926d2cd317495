#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stop_proof_fault.sh  -  show that the flag proof fails on faulty combiners
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${STOP_PROOF_FAULT_BUILD:-$root/build/saturation_stop_proof_faults}
threads=${STOP_PROOF_THREADS:-4}
source=$root
proof=$root/tests/saturation/stop_proof.sh

cd "$root"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each fault: its name, the line of duc_combiner.sv as written, the faulty
# line, and the assertions of which the counterexample must break one
names=(unmasked_flag antenna_order stop_ignored exact_value)
lines=(
  "      ant_saturated <= fire ? {sample_clipped, recent_clipped[1], recent_clipped[3], recent_clipped[5]} : '0;"
  "      ant_saturated <= fire ? {sample_clipped, recent_clipped[1], recent_clipped[3], recent_clipped[5]} : '0;"
  "  assign fire = scaled_valid & scaled_last & enabled & running;"
  "    return (rounded[18:15] != 4'b0000) && (rounded[18:15] != 4'b1111);"
)
faulty_lines=(
  "      ant_saturated <= {sample_clipped, recent_clipped[1], recent_clipped[3], recent_clipped[5]};"
  "      ant_saturated <= fire ? {sample_clipped, recent_clipped[1], recent_clipped[5], recent_clipped[3]} : '0;"
  "  assign fire = scaled_valid & scaled_last & enabled;"
  "    return (rounded[18:15] != 4'b0000 || rounded[14:0] == 15'h7FFF) && (rounded[18:15] != 4'b1111 || rounded[14:0] == 15'h0000);"
)
breaks=(
  "flag_needs_valid idle_outputs_zero"
  "antenna[0].flag_full_scale antenna[1].flag_full_scale antenna[0].flag_is_clip antenna[1].flag_is_clip"
  "stop_outputs_zero"
  "antenna[0].flag_is_clip antenna[1].flag_is_clip antenna[2].flag_is_clip antenna[3].flag_is_clip"
)

passed=0
failed=0

# Runs the proof's task $2 on the RTL in folder $1. It must end in FAIL with
# a counterexample from reset that breaks one of the assertions in $3.
expect_counterexample() {
  local folder=$1
  local task=$2
  local wanted=$3
  local log=$folder/proof/stop_proof_$task/logfile.txt
  STOP_PROOF_BUILD=$folder/proof STOP_PROOF_RTL=$folder/rtl STOP_PROOF_TASKS=$task \
    STOP_PROOF_THREADS=$threads bash "$proof" > "$folder/proof.txt" 2>&1
  local status=$?
  if [ ! -f "$log" ]; then
    echo "no log, see $folder/proof.txt"
    return 1
  fi
  local verdict
  verdict=$(sed -nE 's/.*\] DONE \(([A-Z]+), rc=[0-9]+\).*/\1/p' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] || [ "$verdict" != FAIL ]; then
    echo "ended ${verdict:-without a status line}, exit status $status, see $log"
    return 1
  fi
  # Assertions that the counterexample from reset breaks, with its step
  local broken
  broken=$(awk '/summary: counterexample trace/ { base = /\[basecase\]/; next }
                base && /failed assertion/ { print }' "$log" |
           sed -nE 's/.*failed assertion saturation_stop_proof\.\\?([^ ]+) at .* step ([0-9]+).*/\1 \2/p')
  if [ -z "$broken" ]; then
    echo "FAIL without a counterexample from reset, see $log"
    return 1
  fi
  local step
  step=$(head -n 1 <<< "$broken" | cut -d' ' -f2)
  local names
  names=$(cut -d' ' -f1 <<< "$broken" | tr '\n' ' ')
  local assertion
  for assertion in $wanted; do
    if grep -qxF "$assertion" <<< "$(cut -d' ' -f1 <<< "$broken")"; then
      echo "counterexample at step $step breaks ${names% }"
      return 0
    fi
  done
  echo "counterexample at step $step breaks ${names% }, none of: $wanted"
  return 1
}

# Copies the patched combiner to folder $1 with line $2 replaced by $3, and
# fails unless exactly one line changed
insert_fault() {
  local folder=$1
  rm -rf "$folder" && mkdir -p "$folder/rtl"
  cp "$source/rtl/duc_pkg.sv" "$source/rtl/duc_combiner.sv" "$folder/rtl/"
  FAULT_LINE=$2 FAULT_TEXT=$3 python3 - "$folder/rtl/duc_combiner.sv" <<'PY'
import os
import sys
path = sys.argv[1]
lines = open(path).read().split("\n")
hits = [k for k, text in enumerate(lines) if text == os.environ["FAULT_LINE"]]
if len(hits) == 1:
    lines[hits[0]] = os.environ["FAULT_TEXT"]
    open(path, "w").write("\n".join(lines))
PY
  [ "$(diff "$source/rtl/duc_combiner.sv" "$folder/rtl/duc_combiner.sv" | grep -c '^>')" -eq 1 ]
}

for k in "${!names[@]}"; do
  name=${names[$k]}
  folder=$build/$name
  if ! insert_fault "$folder" "${lines[$k]}" "${faulty_lines[$k]}"; then
    echo "FAIL $name: fault not inserted"
    failed=$((failed + 1))
    continue
  fi
  if result=$(expect_counterexample "$folder" stop "${breaks[$k]}"); then
    echo "PASS $name caught: $result"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $result"
    failed=$((failed + 1))
  fi
done

# ----------------------------------------------------------------------------
# Power-up history after a one-cycle reset
# ----------------------------------------------------------------------------

# The clean combiner without the history guard: the unreset history must
# reach an output after a one-cycle reset, which is why the proof guards it.
folder=$build/short_reset
rm -rf "$folder" && mkdir -p "$folder/rtl"
cp "$source/rtl/duc_pkg.sv" "$source/rtl/duc_combiner.sv" "$folder/rtl/"
history="antenna[0].flag_full_scale antenna[0].flag_is_clip antenna[0].sample_matches"
history="$history antenna[1].flag_full_scale antenna[1].flag_is_clip antenna[1].sample_matches"
if result=$(expect_counterexample "$folder" short_reset "$history"); then
  echo "PASS short_reset unguarded: $result"
  passed=$((passed + 1))
else
  echo "FAIL short_reset: $result"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
