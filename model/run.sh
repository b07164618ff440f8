#!/usr/bin/env bash
# ============================================================================
# run.sh  Generate, compile and check the Murphi models
# ============================================================================
set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
work_dir=${MODEL_WORK:-$model_dir/../build/model}
mkdir -p "$work_dir"
failures=0

command -v rumur >/dev/null || { echo "FAIL rumur not installed (apt-get install rumur)"; exit 1; }

# Run one configuration. The sed script sets its constants, and the expected
# verdict is pass or deadlock.
check() {
  local name=$1 source=$2 settings=$3 expect=$4 deadlock=$5
  local model=$work_dir/$name.m
  local log=$work_dir/$name.log
  local status=0 verdict start seconds states

  sed -e "$settings" "$model_dir/$source" > "$model"
  rumur --quiet --threads 4 --symmetry-reduction heuristic \
    --deadlock-detection "$deadlock" --output "$work_dir/$name.c" "$model"
  cc -O2 -mcx16 -o "$work_dir/$name" "$work_dir/$name.c" -lpthread

  start=$(date +%s)
  timeout 300 "$work_dir/$name" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | cut -d' ' -f1)

  if [ "$status" -eq 124 ]; then
    verdict="timeout"
  elif [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    verdict="pass"
  elif grep -Eq '^[[:space:]]*deadlock$' "$log" && grep -q '1 error(s) found' "$log"; then
    verdict="deadlock"
  else
    verdict="error"
  fi

  if [ "$verdict" = "$expect" ]; then
    printf 'PASS %-24s %-9s %10s states %4d s\n' "$name" "$verdict" "${states:-?}" "$seconds"
  else
    printf 'FAIL %-24s %-9s expected %s, see %s\n' "$name" "$verdict" "$expect" "$log"
    failures=$((failures + 1))
  fi
}

# ============================================================================
# Message model of one link
# ============================================================================
check link_frequency_changes link_protocol.m '' pass off
check link_resets link_protocol.m \
  's/^  WINDOW_LOW : 1;/  WINDOW_LOW : 2;/; s/^  RESETS     : false;/  RESETS     : true;/' pass off

# ============================================================================
# Read pipeline of one input buffer
# ============================================================================
check read_pipeline_stream read_pipeline.m '' pass off
check read_pipeline_drain read_pipeline.m \
  's/^  CHECK_STREAM : true;/  CHECK_STREAM : false;/' pass off

# ============================================================================
# Three regions in a row
# ============================================================================
check region_row_one_change region_row.m '' pass stuck
check region_row_two_changes region_row.m \
  's/^  ONE_AT_A_TIME : true;/  ONE_AT_A_TIME : false;/' deadlock stuck

if [ "$failures" -ne 0 ]; then
  echo "model: $failures run(s) failed"
  exit 1
fi
echo "model: all runs gave their expected verdict"
