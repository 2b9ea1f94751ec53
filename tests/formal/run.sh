#!/usr/bin/env bash
# ============================================================================
# run.sh
# Formal proofs and their expected outcomes
# ============================================================================
set -u
cd "$(dirname "$0")"
work=${FORMAL_WORK:-../../build/formal}
mkdir -p "$work"

# Each proof, task and the status that sby must end with. The tasks that
# drop an assumption or a reset must fail, which shows that the proof leans
# on it.
cases=(
  "lane_servo_step prove PASS"
  "lane_servo_step cover PASS"
  "playout_odd_write_mutant odd PASS"
  "playout_odd_write_mutant even FAIL"
  "playout_odd_write_mutant reach PASS"
  "underrun_sync_mutant q PASS"
  "underrun_sync_mutant d PASS"
  "underrun_sync_mutant unreset FAIL"
  "unpack_continue_mutant prove PASS"
  "unpack_continue_mutant free FAIL"
  "unpack_continue_mutant reach PASS"
)

missed=0
for entry in "${cases[@]}"; do
  read -r proof task expected <<< "$entry"
  folder=$work/${proof}_$task
  rm -rf "$folder"
  timeout 600 sby -f -d "$folder" "$proof.sby" "$task" > "$folder.log" 2>&1
  status=$(cat "$folder/status" 2>/dev/null | awk '{print $1}')
  if [[ "$status" == "$expected" ]]; then
    echo "ok    $proof $task: $status"
  else
    echo "MISS  $proof $task: ${status:-no status} (expected $expected, log $folder.log)"
    missed=$((missed + 1))
  fi
done
echo "$((${#cases[@]} - missed)) of ${#cases[@]} as expected"
[ "$missed" -eq 0 ]
