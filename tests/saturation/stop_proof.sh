#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stop_proof.sh  -  prove the combiner's saturation flags, STOP included
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${STOP_PROOF_BUILD:-$root/build/saturation_stop_proof}
threads=${STOP_PROOF_THREADS:-4}
rtl_folder=${STOP_PROOF_RTL:-$root/rtl}
tasks=${STOP_PROOF_TASKS:-stop power_up reach}
proof=$root/tests/saturation/stop_proof

# Properties in the wrapper, counted so that none drops out unseen
asserts_expected=18
covers_expected=10

cd "$root"

for file in "$rtl_folder/duc_pkg.sv" "$rtl_folder/duc_combiner.sv" \
            "$proof/stop_proof.sv" "$proof/stop_proof.sby"; do
  if [ ! -f "$file" ]; then
    echo "FAIL $file missing"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

rm -rf "$build" && mkdir -p "$build"
cp "$rtl_folder/duc_pkg.sv" "$rtl_folder/duc_combiner.sv" "$proof/stop_proof.sv" "$proof/stop_proof.sby" "$build/"

start=$(date +%s%N)
( cd "$build" && sby -f -j "$threads" stop_proof.sby $tasks > sby.log 2>&1 )
elapsed=$(( ($(date +%s%N) - start) / 100000000 ))
echo "sby: $((elapsed / 10)).$((elapsed % 10)) s on $threads threads, tasks $tasks"

# ----------------------------------------------------------------------------
# Every task must end in PASS, every assertion proved and every cover reached
# ----------------------------------------------------------------------------

failed=0

for task in $tasks; do
  folder=$build/stop_proof_$task
  log=$folder/logfile.txt
  if [ ! -f "$log" ]; then
    echo "FAIL $task: no log, see $build/sby.log"
    failed=1
    continue
  fi

  done_line=$(grep -E "\] DONE \(" "$log" | tail -n 1)
  verdict=$(sed -nE 's/.*\] DONE \(([A-Z]+), rc=[0-9]+\).*/\1/p' <<< "$done_line")
  echo "$task: ${verdict:-no status line}"
  if [ "$verdict" != PASS ]; then
    grep -E "summary: +(failed assertion|counterexample)" "$log" | sed 's/^.*summary: */  /'
    echo "FAIL $task ended ${verdict:-without a status line}, see $log"
    failed=1
    continue
  fi

  # Kind, status, name and depth of each property of this task. The status
  # database is shared by the tasks of one folder.
  if ! sby --statusfmt csv "$folder" > "$folder/status.csv" 2>&1; then
    echo "FAIL $task: no property status, see $folder/status.csv"
    failed=1
    continue
  fi
  rows=$(python3 - "$folder/status.csv" "$task" <<'PY'
import csv
import sys
for row in csv.DictReader(open(sys.argv[1])):
    if row["task_name"] != sys.argv[2]:
        continue
    name = row["name"].replace("saturation_stop_proof.", "").replace("\\", "")
    print(row["kind"], row["status"], name, row["depth"] or "-")
PY
  )
  if grep -q "mode prove" "$folder/config.sby"; then
    kind=ASSERT
    count=$asserts_expected
    word=PROVED
    if ! grep -q "summary: successful proof by k-induction" "$log"; then
      echo "FAIL $task: no k-induction proof in $log"
      failed=1
    fi
  else
    kind=COVER
    count=$covers_expected
    word=REACHED
  fi

  seen=0
  while read -r row_kind row_status row_name row_depth; do
    [ "$row_kind" = "$kind" ] || continue
    seen=$((seen + 1))
    if [ "$row_status" = PASS ]; then
      printf "  %-8s %-30s depth %s\n" "$word" "$row_name" "$row_depth"
    else
      printf "  %-8s %-30s depth %s\n" "$row_status" "$row_name" "$row_depth"
      failed=1
    fi
  done <<< "$rows"
  if [ "$seen" -ne "$count" ]; then
    echo "FAIL $task: $seen properties of kind $kind, $count expected"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "SATURATION STOP PROOF FAIL"
  exit 1
fi
echo "SATURATION STOP PROOF PASS"
