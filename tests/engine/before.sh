#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# before.sh  -  release-while-running mode on release 1.4's engine
# ----------------------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
release=56fcd82
engine=build/engine/release14

fail() {
  echo "FAIL: $*"
  exit 1
}

usage() {
  echo "usage: before.sh [prepare | judge LOG STATUS]"
  exit 2
}

# Release 1.4's four engine files, with a release_pulse input that nothing
# reads, so that the bench can drive it, and the bench's file list with them
prepare() {
  mkdir -p "$root/$engine" || fail "cannot make $engine"
  for file in duc_engine.sv duc_mac.sv duc_engine_output.sv duc_engine_select.sv; do
    git -C "$root" show "$release:rtl/$file" > "$root/$engine/$file" \
      || fail "cannot read rtl/$file of $release"
  done
  sed -i '0,/^  input  logic        rst_n,$/s//  input  logic        rst_n,\n  input  logic        release_pulse,/' \
    "$root/$engine/duc_engine.sv"
  grep -q "^  input  logic        release_pulse,$" "$root/$engine/duc_engine.sv" \
    || fail "release_pulse input not added"
  while read -r file; do
    case $(basename "$file") in
      duc_engine.sv | duc_mac.sv | duc_engine_output.sv | duc_engine_select.sv)
        echo "$root/$engine/$(basename "$file")" ;;
      *)
        echo "$root/$file" ;;
    esac
  done < "$root/tests/engine/files.f" > "$root/$engine/files.f"
}

# MAC_COUNT 10 must fail with dropped samples
judge() {
  local log=$1
  local status=$2
  [[ -s $log ]] || fail "no log $log"
  local dropped
  dropped=$(sed -n 's/^  dropped samples \([0-9]*\) .*/\1/p' "$log" | head -n 1)
  if [[ $status -ne 0 && -n $dropped && $dropped -gt 0 ]]; then
    echo "PASS: release $release drops $dropped samples at MAC_COUNT 10, as the mode must show"
    exit 0
  fi
  fail "release $release was not caught (exit status $status, dropped '${dropped:-none}'), see $log"
}

case ${1:-all} in
  prepare)
    prepare
    ;;
  judge)
    [[ $# -eq 3 ]] || usage
    judge "$2" "$3"
    ;;
  all)
    # Verilator build through the bench's makefile
    prepare
    log=$root/build/engine/release14-mac10-10/rerelease_seed1.log
    rm -f "$log"
    make --no-print-directory -C "$root/tests/engine" rerelease ENGINE=$engine MAC_FIRST=10 MAC_LAST=10
    judge "$log" $?
    ;;
  *)
    usage
    ;;
esac
