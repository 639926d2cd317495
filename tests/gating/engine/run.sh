#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  -  gated engine against release 1.0 in co-simulation
# ----------------------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${GATING_BUILD:-$root/build/gating/engine}
rtl=${GATING_RTL:-$root/rtl}
cycles=${GATING_CYCLES:-2000000}
seeds=${GATING_SEEDS:-1 2 3}
jobs=${GATING_JOBS:-2}
release=6297aa5

fail() {
  echo "FAIL: $*"
  exit 1
}

mkdir -p "$build/release10" || fail "cannot make $build"

# Both copies share the package and the macro models, so these must not have
# changed since release 1.0.
git -C "$root" diff --quiet "$release" -- rtl/duc_pkg.sv macros/fakeregfile_128x64.sv \
  macros/fakeregfile_64x64.sv || fail "package or macro models differ from $release"

# ----------------------------------------------------------------------------
# Release 1.0 engine, every module renamed
# ----------------------------------------------------------------------------

modules=(duc_engine duc_engine_select duc_engine_output duc_mac duc_regfile_128x64 duc_regfile_64x64)
rename=""
for module in "${modules[@]}"; do
  rename+="s/\\b${module}\\b/${module}_release10/g;"
done

# The change of function of release 1.5 (release15_cancel.patch) is applied
# to the copy before the renaming.
mkdir -p "$build/release10/rtl" || fail "cannot make $build/release10/rtl"
for module in "${modules[@]}"; do
  git -C "$root" show "$release:rtl/$module.sv" > "$build/release10/rtl/$module.sv" \
    || fail "cannot read rtl/$module.sv of $release"
done
patch -s -d "$build/release10" -p1 < "$root/tests/gating/engine/release15_cancel.patch" \
  || fail "cannot apply tests/gating/engine/release15_cancel.patch"

old_sources=()
for module in "${modules[@]}"; do
  target=$build/release10/${module}_release10.sv
  sed -e "$rename" "$build/release10/rtl/$module.sv" > "$target" \
    || fail "cannot rename rtl/$module.sv of $release"
  grep -q "^module ${module}_release10\\b" "$target" || fail "module $module not renamed"
  old_sources+=("$target")
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

new_sources=(
  "$root/rtl/duc_pkg.sv"
  "$root/tests/cells/ICGx1_ASAP7_75t_R.sv"
  "$root/rtl/duc_clock_gate.sv"
  "$root/macros/fakeregfile_128x64.sv"
  "$root/macros/fakeregfile_64x64.sv"
  "$root/rtl/duc_regfile_128x64.sv"
  "$root/rtl/duc_regfile_64x64.sv"
  "$root/rtl/duc_mac.sv"
  "$root/rtl/duc_engine_select.sv"
  "$rtl/duc_engine_output.sv"
  "$rtl/duc_engine.sv"
)

verilator --binary --timing -j "$jobs" --top-module tb_gating_engine --timescale 1ps/1ps \
  -Wno-fatal -Wno-lint -Wno-style -GMAC_COUNT=10 --Mdir "$build/obj" -o Vtb_gating_engine \
  "${new_sources[@]}" "${old_sources[@]}" "$root/tests/gating/engine/tb_gating_engine.sv" \
  > "$build/build.log" 2>&1 || fail "build failed, see $build/build.log"

# ----------------------------------------------------------------------------
# Runs, one a seed
# ----------------------------------------------------------------------------

for seed in $seeds; do
  log=$build/seed$seed.log
  "$build/obj/Vtb_gating_engine" +seed="$seed" +cycles="$cycles" > "$log" 2>&1
  status=$?
  grep -E "^(seed|  |MISMATCH|FAIL|PASS)" "$log"
  if [[ $status -ne 0 ]] || ! grep -q "^PASS seed $seed:" "$log"; then
    fail "seed $seed, exit status $status, see $log"
  fi
done

echo "PASS: gated engine equals release 1.0 for seeds $seeds, $cycles cycles each"
