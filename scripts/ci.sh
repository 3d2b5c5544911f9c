#!/usr/bin/env bash
# Landing checks: function on RTL, the rake through global placement, early sign-off of every level, floorplan targets.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-$(nproc)}
log_dir=build/ci/logs
results=$log_dir/results.txt
mkdir -p "$log_dir"
: > "$results"

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        echo "$name pass" >> "$results"
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        echo "$name FAIL" >> "$results"
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# THREADS
# Three groups run side by side: the top's mutants are the longest step, and the flow group
# and the small checks fit beside it.
top_threads=$(( THREADS / 2 > 1 ? THREADS / 2 : 1 ))
side_threads=$(( THREADS / 4 > 1 ? THREADS / 4 : 1 ))

# FUNCTION OF THE TOP
top_function() {
    step top-function signoff run signoff/yser_fld.toml -j "$top_threads" --only lock,design,bench,mutants,coverage --out build/ci/top-function
}

# RAKE BENCH, OWN SIMULATIONS AND THEIR FAILING INPUTS, DEFECT RUNS ON THE RTL BEFORE THEIR MENDS
checks() {
    step rake-function signoff run signoff/rake.toml -j "$side_threads" --only lock,design,bench --out build/ci/rake-function
    step time-base make own-time-base own-time-base-bad
    step reset-bypass make own-reset-bypass own-reset-bypass-bad
    step bench-bad make bench-bad NUM_CORES="$side_threads"
}

# RAKE THROUGH GLOBAL PLACEMENT, TOP ON ITS SYNTHESIZED NETLIST
# ci-flow also runs the constraint gate, the floorplan check and its failing example. The top
# reads the rake's views, written here from its detailed placement.
flow() {
    step rake-flow make ci-flow NUM_CORES="$side_threads"
    step rake-early signoff run signoff/rake.toml -j "$side_threads" --early build/rake/ci/placed.odb --out build/ci/rake-early
    step top-synth make synth-yser_fld NUM_CORES="$side_threads" VIEW_STAGE=dplace
    step top-early signoff run signoff/yser_fld.toml -j "$side_threads" --early build/yser_fld/ci/synth.v --out build/ci/top-early
}

groups=(top_function checks flow)
for group in "${groups[@]}"; do
    "$group" > "$log_dir/$group.log" 2>&1 &
done
wait

for group in "${groups[@]}"; do
    cat "$log_dir/$group.log"
done

# SUMMARY
# A step that never reported, because its group stopped, counts as failed.
expected=(top-function rake-function time-base reset-bypass bench-bad rake-flow rake-early top-synth top-early)
passed=0
failed=0
echo
for name in "${expected[@]}"; do
    if grep -qx "$name pass" "$results"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "failed: $name"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
