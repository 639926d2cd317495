#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fault.sh  -  equivalence bench must catch a faulty context manager
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/gating/context_fault
mkdir -p "$build"

# Decode only two carrier bits in the profile gates, so that a profile of
# carrier c also loads into carrier c + 4 or c - 4
faulty=$build/duc_context.sv
sed 's/(applied_carrier == 3.(c))/(applied_carrier[1:0] == 2'"'"'(c))/' \
  "$root/rtl/duc_context.sv" > "$faulty"
changed=$(diff "$root/rtl/duc_context.sv" "$faulty" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "FAIL gating context fault: expected one changed line, got $changed"
  exit 1
fi

GATING_BUILD=$build CONTEXT_RTL=$faulty SEEDS=1 "$root/tests/gating/context/run.sh" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
if [ $status -ne 0 ] && grep -q '^MISMATCH' "$build/run.log"; then
  echo "PASS gating context fault: caught"
  exit 0
fi
echo "FAIL gating context fault: not caught (exit $status)"
exit 1
