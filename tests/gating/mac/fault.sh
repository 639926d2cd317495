#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fault.sh  -  show that the MAC co-simulation catches a bad gate
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/gating/mac/fault
mkdir -p "$build"

# Drop the parity term of the history_high enable in a copy of the RTL
faulty=$build/duc_mac.sv
sed 's/^  assign history_high_enable = tap_active && !tap_count\[0\];$/  assign history_high_enable = tap_active;/' \
  "$root/rtl/duc_mac.sv" > "$faulty"
changed=$(diff "$root/rtl/duc_mac.sv" "$faulty" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "FAIL fault not inserted ($changed lines changed)"
  exit 1
fi

GATING_BUILD=$build GATING_RTL=$faulty GATING_SLOTS=0 GATING_SEEDS=1 \
  "$root/tests/gating/mac/run.sh" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"

if [ "$status" -ne 0 ] && grep -q "^MISMATCH cycle" "$build/run.log"; then
  echo "PASS fault caught"
  exit 0
fi
echo "FAIL fault not caught (exit status $status)"
exit 1
