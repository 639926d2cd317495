#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fault.sh  -  equivalence bench must catch a faulty mixer
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/gating/nco_fault
mkdir -p "$build"

# Drop the reset term from the frequency gates, so that a reset no longer
# clears a frequency unless its carrier loads in the same cycle
faulty=$build/duc_nco_mixer.sv
sed 's/assign frequency_enable = !rst_n || (/assign frequency_enable = (/' \
  "$root/rtl/duc_nco_mixer.sv" > "$faulty"
changed=$(diff "$root/rtl/duc_nco_mixer.sv" "$faulty" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "FAIL gating nco fault: expected one changed line, got $changed"
  exit 1
fi

GATING_BUILD=$build MIXER_RTL=$faulty SEEDS=1 "$root/tests/gating/nco/run.sh" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
if [ $status -ne 0 ] && grep -q '^MISMATCH' "$build/run.log"; then
  echo "PASS gating nco fault: caught"
  exit 0
fi
echo "FAIL gating nco fault: not caught (exit $status)"
exit 1
