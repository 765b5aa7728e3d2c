#!/bin/sh
# ============================================================================
# run_models.sh
# Build and check the Murphi protocol models
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../../build/model}
threads=4
limit=300
status=0

command -v rumur >/dev/null || { echo "FAIL rumur not found"; exit 1; }
mkdir -p "$out"

for model in l2tlb_message l2tlb_pipeline; do
  log=$out/$model.log

  # Generate and compile the checker
  if ! rumur --threads $threads --pack-state off \
       --deadlock-detection stuttering \
       --output "$out/$model.c" "$here/$model.m" >"$log" 2>&1; then
    echo "FAIL $model: rumur"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -pthread -o "$out/$model" "$out/$model.c" >>"$log" 2>&1; then
    echo "FAIL $model: compile"
    status=1
    continue
  fi

  # Check, with a hard time limit
  start=$(date +%s)
  timeout $limit "$out/$model" >>"$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

  if [ $code -eq 124 ]; then
    echo "FAIL $model: time-out after $limit s"
    status=1
  elif [ $code -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "FAIL $model: exit $code, see $log"
    status=1
  else
    echo "PASS $model: ${states:-?} states in $seconds s"
  fi
done

exit $status
