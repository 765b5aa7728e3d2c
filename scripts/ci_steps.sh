#!/bin/sh
# ----------------------------------------------------------------------------
# ci_steps.sh
# One CI branch: make steps in order
# ----------------------------------------------------------------------------

# Usage: scripts/ci_steps.sh CI_FOLDER BRANCH THREADS STEP...
#
# Every step runs, whatever failed before it. Each writes build/ci/STEP.log
# and one result line to BRANCH.result.

set -u

folder=$1
branch=$2
threads=$3
shift 3

: > "$folder/$branch.result"

for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" THREADS="$threads" > "$folder/$step.log" 2>&1; then
        result=pass
    else
        result=FAIL
    fi
    printf '%-6s %-22s %6d s\n' $result "$step" $(($(date +%s) - start)) | tee -a "$folder/$branch.result"
    if [ $result = FAIL ]; then
        tail -15 "$folder/$step.log" | sed 's/^/       /'
    fi
done
