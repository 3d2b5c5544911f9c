#!/usr/bin/env bash
# Landing checks: function on RTL, the rake through global placement, early sign-off of every level, floorplan targets.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# FUNCTION
step top-function signoff run signoff/yser_fld.toml -j "$THREADS" --only lock,design,bench,mutants,coverage --out build/ci/top-function
step rake-function signoff run signoff/rake.toml -j "$THREADS" --only lock,design,bench --out build/ci/rake-function

# TIME BASE AT THE WRAP, AND ITS FAILING INPUT
step time-base make own-time-base own-time-base-bad

# RESET BYPASS IN TEST MODE, AND ITS FAILING INPUT
step reset-bypass make own-reset-bypass own-reset-bypass-bad

# DEFECT RUNS ON THE RTL BEFORE THEIR MENDS
step bench-bad make bench-bad

# RAKE THROUGH GLOBAL PLACEMENT
# ci-flow also runs the constraint gate, the floorplan check and its failing example.
step rake-flow make ci-flow NUM_CORES="$THREADS"
step rake-early signoff run signoff/rake.toml -j "$THREADS" --early build/rake/ci/placed.odb --out build/ci/rake-early

# TOP LEVEL ON ITS SYNTHESIZED NETLIST
# The top reads the rake's views, written here from its detailed placement.
step top-synth make synth-yser_fld NUM_CORES="$THREADS" VIEW_STAGE=dplace
step top-early signoff run signoff/yser_fld.toml -j "$THREADS" --early build/yser_fld/ci/synth.v --out build/ci/top-early

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
