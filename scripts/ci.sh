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
# carry ECO 1's and ECO 2's patches
step eco1-sources make eco1-sources eco1-configs-check grade900-sources eco2-sources eco2-configs-check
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
function_checks dpu_eco2 &
dpu_eco2_function=$!
signoff run signoff/dpu_cluster_eco2.toml --only design,bench --out build/signoff/ci-dpu_cluster_eco2 \
    > build/ci/function-dpu_cluster_eco2.out 2>&1 &
cluster_eco2_function=$!

step flow-dpu make place-dpu

# ECO 2 beside 1.0's lane, from the point where 1.0's placement stands, which one of the bad inputs
# reads: the ECO's partition flow through placement with 1.4's spare groups, the floorplan check with
# the compact figures, the spare check on the placed partition and on its bad input, equivalence with
# the patched RTL and early sign-off, then its views from the sign-off extraction, the top's synthesis
# and floorplan against them, the top's floorplan check and early sign-off, and the compact floorplan
# checks on their bad inputs. The inputs of the 900 MHz grade, the compact outline and release 1.4 are
# unchanged, so their layout lanes run in make signoff only.
(
    step flow-dpu_eco2 make place-dpu_eco2
    step check-floorplan-dpu_eco2 make check-floorplan-dpu_eco2
    step spare-check-place-dpu_eco2 make spare-check-dpu SPARE_CHECK_DPU_DEF=build/dpu_eco2/3_place.def \
        SPARE_CHECK_BUILD=build/spare_check/place
    step spare-check-bad make spare-check-bad SPARE_CHECK_BAD_DEF=build/dpu_eco2/3_place.def
    step equiv-dpu_eco2 make equiv-dpu_eco2
    step early-dpu_eco2 signoff run signoff/dpu_eco2.toml --early build/dpu_eco2/3_place.def \
        --out build/signoff/early-dpu_eco2 &
    eco2_early=$!
    step views-dpu_eco2 make final-dpu_eco2
    step flow-dpu_cluster_eco2 make synth-dpu_cluster_eco2 floorplan-dpu_cluster_eco2
    step check-floorplan-dpu_cluster_eco2 make check-floorplan-dpu_cluster_eco2
    step early-dpu_cluster_eco2 make early-dpu_cluster_eco2
    # The bad inputs start from the ECO's layouts, which share the compact floorplan. The compact
    # settings name the compact partition's synthesized netlist, which takes seconds to write.
    step check-floorplan-compact-bad-input make synth-dpu_compact check-floorplan-compact-bad-input \
        FLOORPLAN_COMPACT_DEF=build/dpu_eco2/3_place.def FLOORPLAN_CLUSTER_COMPACT_DEF=build/dpu_cluster_eco2/floorplan.def \
        FLOORPLAN_CLUSTER_COMPACT_BUMPS=build/dpu_cluster_eco2/bumps.csv FLOORPLAN_CLUSTER_COMPACT_LEF=build/dpu_eco2/dpu.lef
    wait $eco2_early
) &
eco2=$!

step check-floorplan-dpu make check-floorplan-dpu
step equiv-dpu make equiv-dpu
# The early runs read the placed layout only, so each runs beside its partition's flow to the views.
# They call the sign-off command as make early-dpu and early-dpu_eco2 do, because a second make
# on the same stages would race on their stamps.
step early-dpu signoff run signoff/dpu.toml --early build/dpu/3_place.def &
dpu_early=$!
# The top is synthesized against the partition's own views, so the partition goes on to them
step views-dpu make final-dpu

step flow-dpu_cluster make synth-dpu_cluster
step early-dpu_cluster make early-dpu_cluster
wait $eco2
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
step function-dpu_eco2 wait_function $dpu_eco2_function dpu_eco2
step function-dpu_cluster_eco2 wait_function $cluster_eco2_function dpu_cluster_eco2

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "ci: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
