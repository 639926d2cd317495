#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fault.sh  -  co-simulation must catch a narrowed gate enable
# ----------------------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/gating/engine_fault
mkdir -p "$build/rtl"

cp "$root/rtl/duc_engine.sv" "$root/rtl/duc_engine_output.sv" "$build/rtl/"

# The entry registers then miss every second-half entry
sed -i 's/^  assign entry_enable = gain_valid;$/  assign entry_enable = gain_valid \&\& gain_new;/' "$build/rtl/duc_engine.sv"
changed=$(diff "$root/rtl/duc_engine.sv" "$build/rtl/duc_engine.sv" | grep -c '^>')
if [[ $changed -ne 1 ]]; then
  echo "FAIL: fault not applied ($changed lines changed)"
  exit 1
fi

GATING_RTL=$build/rtl GATING_BUILD=$build GATING_CYCLES=${GATING_CYCLES:-200000} GATING_SEEDS=1 \
  "$root/tests/gating/engine/run.sh" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"

if [[ $status -ne 0 ]] && grep -q "^MISMATCH cycle" "$build/run.log"; then
  echo "PASS: the co-simulation rejects the faulty copy"
else
  echo "FAIL: the faulty copy was not rejected (exit status $status)"
  exit 1
fi
