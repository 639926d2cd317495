#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  -  re-release run on the patched top bench
# ----------------------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
threads=${REARM_THREADS:-2}
release=56fcd82

fail() {
  echo "FAIL: $*"
  exit 1
}

usage() {
  echo "usage: run.sh [--before] [prepare | judge LOG STATUS]"
  exit 2
}

# --before takes release 1.4's RTL, on which the run must fail with a drop
before=0
if [[ ${1:-} == --before ]]; then
  before=1
  shift
fi
step=${1:-all}

if [[ $before -eq 1 ]]; then
  build=$root/build/rearm/before
else
  build=$root/build/rearm/current
fi

prepare() {
  rm -rf "$build"
  mkdir -p "$build/tb" "$build/rtl" || fail "cannot make $build"
  cd "$root" || fail "cannot enter $root"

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

  # One source a line, package first, for any simulator
  {
    echo "$build/rtl/duc_pkg.sv"
    for file in "$build"/rtl/*.sv; do
      [[ $file == */duc_pkg.sv ]] || echo "$file"
    done
    for file in macros/*.sv tests/cells/ICGx1_ASAP7_75t_R.sv; do
      echo "$root/$file"
    done
    for file in "$build"/tb/duc_tb_*.sv; do
      echo "$file"
    done
    echo "$build/tb/delavan_duc_tb.sv"
  } > "$build/files.f"
}

# A run on the current RTL passes with BENCH PASS; one on release 1.4's must
# end in BENCH FAIL with ERROR.DROP set
judge() {
  local log=$1
  local status=$2
  [[ -s $log ]] || fail "no log $log"
  local last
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
}

case $step in
  prepare)
    prepare
    ;;
  judge)
    [[ $# -eq 3 ]] || usage
    judge "$2" "$3"
    ;;
  all)
    # Verilator build and run, from the project root as the sign-off runs
    # the bench
    prepare
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module delavan_duc_tb --build-jobs "$threads" -Mdir "$build/obj" \
      -f "$build/files.f" > "$build/build.log" 2>&1 \
      || fail "build failed, see $build/build.log"
    "$build/obj/Vdelavan_duc_tb" +test=rearm +period_ns=0.904 > "$build/rearm.log" 2>&1
    judge "$build/rearm.log" $?
    ;;
  *)
    usage
    ;;
esac
