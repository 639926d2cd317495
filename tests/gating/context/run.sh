#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  -  gated context manager against release 1.0
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${GATING_BUILD:-$root/build/gating/context}
context=${CONTEXT_RTL:-$root/rtl/duc_context.sv}
seeds=${SEEDS:-1 2 3}
cycles=${CYCLES:-2000000}
threads=${THREADS:-2}
release=6297aa5

mkdir -p "$build"
cd "$root"

# Release 1.0 module under its own name, with the profile bank wrapper of
# that release, which has no scan enable
reference=$build/duc_context_release10.sv
bank=$build/duc_regfile_128x64_release10.sv
if ! git show "$release:rtl/duc_context.sv" \
     | sed -e 's/^module duc_context\b/module duc_context_release10/' \
           -e 's/^\( *\)duc_regfile_128x64 /\1duc_regfile_128x64_release10 /' > "$reference" \
   || ! git show "$release:rtl/duc_regfile_128x64.sv" \
     | sed 's/^module duc_regfile_128x64\b/module duc_regfile_128x64_release10/' > "$bank"; then
  echo "FAIL gating context: no release $release text"
  exit 1
fi
if ! grep -q '^module duc_context_release10' "$reference" \
   || [ "$(grep -c '^ *duc_regfile_128x64_release10 ' "$reference")" -ne 2 ] \
   || ! grep -q '^module duc_regfile_128x64_release10' "$bank"; then
  echo "FAIL gating context: modules not renamed in $build"
  exit 1
fi

sources=(
  rtl/duc_pkg.sv
  tests/cells/ICGx1_ASAP7_75t_R.sv
  rtl/duc_clock_gate.sv
  macros/fakeregfile_128x64.sv
  rtl/duc_regfile_128x64.sv
  rtl/duc_deframer.sv
  "$bank"
  "$reference"
  "$context"
  tests/gating/context/tb_gating_context.sv
)

if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ps/1ps --x-assign unique --x-initial unique --top-module tb_gating_context \
     -Mdir "$build/obj" -o sim "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "FAIL gating context: build, see $build/build.log"
  exit 1
fi

for seed in $seeds; do
  log=$build/seed_$seed.log
  timeout 1200 "$build/obj/sim" +seed="$seed" +cycles="$cycles" +verilator+rand+reset+2 \
    +verilator+seed+"$seed" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q '^GATING PASS' "$log"; then
    grep -m 1 '^MISMATCH' "$log" || tail -n 5 "$log"
    echo "FAIL gating context seed $seed (exit $status), see $log"
    exit 1
  fi
  echo "PASS gating context seed $seed: $(grep '^seed' "$log")"
done
