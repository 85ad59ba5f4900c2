#!/usr/bin/env bash
# The checks of every landing, each one a line PASS or FAIL, then a count.
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/ci
mkdir -p "$log"
results=$log/results
rm -f "$results"

# Each step writes one line to the results file, so that steps in a background lane count too.
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$log/$name.log" 2>&1; then
        echo "PASS $name" >> "$results"
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        echo "FAIL $name" >> "$results"
        echo "FAIL $name ($((SECONDS - started)) s), log $log/$name.log"
        tail -20 "$log/$name.log" | sed 's/^/    /'
    fi
}

# The sign-off command's own exit status decides: FAIL is 1, and OPEN or PARTIAL with nothing failed is 0.
function_checks() {
    local level=$1
    signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-$level > build/ci/function-$level.out 2>&1
}

step lock signoff lock

# Bench and mutants of both levels run beside the layout flow, on 1.0's RTL and on the copies that
# carry ECO 1's patches
step eco1-sources make eco1-sources eco1-configs-check grade900-sources
function_checks dpu &
dpu_function=$!
function_checks dpu_cluster &
cluster_function=$!
function_checks dpu_eco1 &
dpu_eco1_function=$!
signoff run signoff/dpu_cluster_eco1.toml --only design,bench --out build/signoff/ci-dpu_cluster_eco1 \
    > build/ci/function-dpu_cluster_eco1.out 2>&1 &
cluster_eco1_function=$!
# The grade's bench differs from ECO 1's by its own patch
signoff run signoff/dpu_900.toml --only design,bench --out build/signoff/ci-dpu_900 \
    > build/ci/function-dpu_900.out 2>&1 &
dpu_900_function=$!

step flow-dpu make place-dpu

# The compact outline beside 1.0's lane, from the point where 1.0's placement stands, which one of
# the bad inputs reads: its partition's flow through placement, the floorplan check with the compact
# figures, equivalence with the patched RTL and early sign-off, then its views from the sign-off
# extraction, the top's synthesis and floorplan against them, the top's floorplan check and early
# sign-off, and both floorplan checks on their bad inputs. The 900 MHz grade's inputs are locked, so
# its layout lane runs in make signoff only.
(
    step flow-dpu_compact make place-dpu_compact
    step check-floorplan-dpu_compact make check-floorplan-dpu_compact
    step equiv-dpu_compact make equiv-dpu_compact
    step early-dpu_compact signoff run signoff/dpu_compact.toml --early build/dpu_compact/3_place.def \
        --out build/signoff/early-dpu_compact &
    compact_early=$!
    step views-dpu_compact make final-dpu_compact
    step flow-dpu_cluster_compact make synth-dpu_cluster_compact floorplan-dpu_cluster_compact
    step check-floorplan-dpu_cluster_compact make check-floorplan-dpu_cluster_compact
    step early-dpu_cluster_compact make early-dpu_cluster_compact
    step check-floorplan-compact-bad-input make check-floorplan-compact-bad-input
    wait $compact_early
) &
compact=$!

step check-floorplan-dpu make check-floorplan-dpu
step equiv-dpu make equiv-dpu
# The early runs read the placed layout only, so each runs beside its partition's flow to the views.
# They call the sign-off command as make early-dpu and early-dpu_compact do, because a second make
# on the same stages would race on their stamps.
step early-dpu signoff run signoff/dpu.toml --early build/dpu/3_place.def &
dpu_early=$!
# The top is synthesized against the partition's own views, so the partition goes on to them
step views-dpu make final-dpu

step flow-dpu_cluster make synth-dpu_cluster
step early-dpu_cluster make early-dpu_cluster
wait $compact
wait $dpu_early

wait_function() {
    local status=0
    wait "$1" || status=$?
    cat "build/ci/function-$2.out"
    return $status
}
step function-dpu wait_function $dpu_function dpu
step function-dpu_cluster wait_function $cluster_function dpu_cluster
step function-dpu_eco1 wait_function $dpu_eco1_function dpu_eco1
step function-dpu_cluster_eco1 wait_function $cluster_eco1_function dpu_cluster_eco1
step function-dpu_900 wait_function $dpu_900_function dpu_900

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "ci: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
