#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  -  gated NCO mixer against release 1.0
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${GATING_BUILD:-$root/build/gating/nco}
mixer=${MIXER_RTL:-$root/rtl/duc_nco_mixer.sv}
seeds=${SEEDS:-1 2 3}
cycles=${CYCLES:-2000000}
threads=${THREADS:-2}
release=6297aa5

mkdir -p "$build"
cd "$root"

# Release 1.0 module under its own name
reference=$build/duc_nco_mixer_release10.sv
if ! git show "$release:rtl/duc_nco_mixer.sv" \
     | sed 's/^module duc_nco_mixer\b/module duc_nco_mixer_release10/' > "$reference"; then
  echo "FAIL gating nco: no release $release text"
  exit 1
fi
if ! grep -q '^module duc_nco_mixer_release10' "$reference"; then
  echo "FAIL gating nco: module not renamed in $reference"
  exit 1
fi

sources=(
  rtl/duc_pkg.sv
  tests/cells/ICGx1_ASAP7_75t_R.sv
  rtl/duc_clock_gate.sv
  rtl/duc_cordic.sv
  "$reference"
  "$mixer"
  tests/gating/nco/tb_gating_nco.sv
)

if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ps/1ps --x-assign unique --x-initial unique --top-module tb_gating_nco \
     -Mdir "$build/obj" -o sim "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "FAIL gating nco: build, see $build/build.log"
  exit 1
fi

for seed in $seeds; do
  log=$build/seed_$seed.log
  timeout 1200 "$build/obj/sim" +seed="$seed" +cycles="$cycles" +verilator+rand+reset+2 \
    +verilator+seed+"$seed" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q '^GATING PASS' "$log"; then
    grep -m 1 '^MISMATCH' "$log" || tail -n 5 "$log"
    echo "FAIL gating nco seed $seed (exit $status), see $log"
    exit 1
  fi
  echo "PASS gating nco seed $seed: $(grep '^seed' "$log")"
done
