#!/bin/sh
# ----------------------------------------------------------------------------
# collision.sh
# Set collision figures of a reference model's hash
# ----------------------------------------------------------------------------

# Usage: scripts/collision.sh MODEL_FILE [WORK_FOLDER]
#
# COLLISION_BUILD holds the simulator command that, run in the work folder,
# builds the files given after it into the program ./collision_figures there.

set -u

fail() {
    echo "$1"
    echo "COLLISION FAIL"
    exit 1
}

model=${1:-}
work=${2:-build/collision}

[ -f "$model" ] || fail "model file not found: '$model'"
[ -n "${COLLISION_BUILD:-}" ] || fail "COLLISION_BUILD is not set"

root=$(cd "$(dirname "$0")/.." && pwd)
model=$(cd "$(dirname "$model")" && pwd)/$(basename "$model")

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
cd "$work" || fail "cannot enter $work"

# Build
echo "model $model"
if ! $COLLISION_BUILD "$model" "$root/scripts/collision_figures.sv" > build.log 2>&1; then
    tail -n 20 build.log
    fail "build failed, see $work/build.log"
fi
[ -x ./collision_figures ] || fail "the build left no ./collision_figures in $work"

# Run
./collision_figures > run.log 2>&1
status=$?
sed -n '/^Figure 1/,/^COLLISION /p' run.log
[ "$status" -eq 0 ] || fail "the run ended with exit code $status, see $work/run.log"
grep -qx 'COLLISION PASS' run.log || {
    grep -qx 'COLLISION FAIL' run.log || fail "the run printed no verdict, see $work/run.log"
    exit 1
}
