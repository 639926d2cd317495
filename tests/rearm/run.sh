#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  -  re-release run on the patched top bench
# ----------------------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
threads=${REARM_THREADS:-2}

fail() {
  echo "FAIL: $*"
  exit 1
}

# With --before the run uses release 1.4's RTL and must fail with a drop
before=0
release=56fcd82
if [[ ${1:-} == --before ]]; then
  before=1
fi

if [[ $before -eq 1 ]]; then
  build=$root/build/rearm/before
else
  build=$root/build/rearm/current
fi
rm -rf "$build"
mkdir -p "$build/tb" "$build/rtl" || fail "cannot make $build"
cd "$root"

# Bench copy with the run
for file in tb/*.sv; do
  cp "$file" "$build/tb/" || fail "cannot copy $file"
done
patch -s -o "$build/tb/delavan_duc_tb.patched" tb/delavan_duc_tb.sv < tests/rearm/rearm.patch \
  || fail "cannot apply tests/rearm/rearm.patch to tb/delavan_duc_tb.sv"
mv "$build/tb/delavan_duc_tb.patched" "$build/tb/delavan_duc_tb.sv"
grep -q '"rearm":' "$build/tb/delavan_duc_tb.sv" || fail "the patched bench has no rearm run"

# RTL, the current one or release 1.4's
if [[ $before -eq 1 ]]; then
  for file in $(git ls-tree --name-only "$release" rtl/); do
    git show "$release:$file" > "$build/rtl/$(basename "$file")" || fail "cannot read $file of $release"
  done
else
  cp rtl/*.sv "$build/rtl/" || fail "cannot copy rtl"
fi
rtl=("$build/rtl/duc_pkg.sv")
for file in "$build"/rtl/*.sv; do
  [[ $file == */duc_pkg.sv ]] || rtl+=("$file")
done

bench=("$build"/tb/duc_tb_*.sv "$build/tb/delavan_duc_tb.sv")
models=(macros/*.sv tests/cells/ICGx1_ASAP7_75t_R.sv)

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module delavan_duc_tb --build-jobs "$threads" -Mdir "$build/obj" \
  "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1 \
  || fail "build failed, see $build/build.log"

# Run from the project root, as the sign-off runs the bench
log=$build/rearm.log
"$build/obj/Vdelavan_duc_tb" +test=rearm +period_ns=0.904 > "$log" 2>&1
status=$?
last=$(grep -v '^- ' "$log" | tail -n 1)
grep -E '^(REARM|SUMMARY|FAIL)' "$log" | head -40

if [[ $before -eq 1 ]]; then
  if [[ $last == "BENCH FAIL" ]] && grep -q "ERROR.DROP after release" "$log"; then
    echo "PASS: release $release drops a job at a re-release, as the run must show"
    exit 0
  fi
  fail "release $release was not caught (exit status $status, last line '$last'), see $log"
fi

if [[ $status -ne 0 || $last != "BENCH PASS" ]]; then
  fail "exit status $status, last line '$last', see $log"
fi
echo "PASS: rearm run on the current RTL"
