#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  -  co-simulate the gated MAC against release 1.0
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${GATING_BUILD:-$root/build/gating/mac}
rtl=${GATING_RTL:-$root/rtl/duc_mac.sv}
release=${GATING_RELEASE:-6297aa5}
slots=${GATING_SLOTS:-0 1 2 3}
seeds=${GATING_SEEDS:-1 2 3}
cycles=${GATING_CYCLES:-2000000}
threads=${GATING_THREADS:-2}

mkdir -p "$build"
cd "$root"

# Release 1.0 module under its own name,
reference=$build/duc_mac_release10.sv
if ! git show "$release:rtl/duc_mac.sv" > "$reference.full"; then
  echo "FAIL cannot read rtl/duc_mac.sv of $release"
  exit 1
fi
# with the change of function of release 1.5 (release15_cancel.patch)
if ! patch -s -o "$reference.cancel" "$reference.full" < tests/gating/mac/release15_cancel.patch; then
  echo "FAIL cannot apply tests/gating/mac/release15_cancel.patch"
  exit 1
fi
sed 's/^module duc_mac #(/module duc_mac_release10 #(/' "$reference.cancel" > "$reference"
if [ "$(grep -c '^module duc_mac_release10 #(' "$reference")" -ne 1 ]; then
  echo "FAIL module of $release not renamed"
  exit 1
fi

if [ ! -f "$rtl" ]; then
  echo "FAIL $rtl not found"
  exit 1
fi

for slot in $slots; do
  mdir=$build/slot$slot
  if ! verilator --binary --timing -j "$threads" --timescale 1ps/1ps \
       --top-module tb_gating_mac -GCOEF_SLOT="$slot" -Mdir "$mdir" \
       tests/cells/ICGx1_ASAP7_75t_R.sv rtl/duc_clock_gate.sv "$rtl" "$reference" \
       tests/gating/mac/tb_gating_mac.sv > "$build/slot$slot.build.log" 2>&1; then
    echo "FAIL COEF_SLOT $slot: build failed, see $build/slot$slot.build.log"
    exit 1
  fi

  for seed in $seeds; do
    log=$build/slot${slot}_seed$seed.log
    "$mdir/Vtb_gating_mac" +seed="$seed" +cycles="$cycles" > "$log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] || ! grep -q "^PASS" "$log"; then
      grep -E "^(MISMATCH|group)|Error|Fatal" "$log" | head -10
      [ -s "$log" ] || echo "no output in $log"
      echo "FAIL COEF_SLOT $slot seed $seed: exit status $status, see $log"
      exit 1
    fi
    grep "^PASS" "$log"
  done
done

echo "all runs passed"
