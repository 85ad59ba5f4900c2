#!/usr/bin/env bash
# make signoff: release 1.0, ECO 1, the 900 MHz grade and the compact outline from their sources to
# sign-off, or with SIGNOFF_SET=grade (make signoff-900) the grade alone and with SIGNOFF_SET=compact
# (make signoff-compact) the compact outline alone. Whole sign-off runs go one at a time, and the
# next level's flow and the own scripts run beside them. Every step runs; the exit status is 1 if any
# step failed, and a level passes only on the verdict SIGNOFF PASS.
# The spare cells come next, and SIGNOFF_SET=spare (make signoff-spare) runs them alone. ECO 2 comes
# last, and SIGNOFF_SET=eco2 (make signoff-eco2) runs it alone.
set -uo pipefail
cd "$(dirname "$0")/.."

run=${SIGNOFF_RUN:-build/signoff-run}
scripts=${SIGNOFF_SCRIPTS:?}
failed=$run/failed
mkdir -p "$run"
rm -f "$failed"
touch "$failed"

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$run/$name.log" 2>&1; then
        echo "signoff: $name done ($((SECONDS - started)) s)"
    else
        echo "$name" >> "$failed"
        echo "signoff: $name FAIL ($run/$name.log)"
    fi
}

level() {
    make "signoff-level-$1" || echo "signoff-level-$1" >> "$failed"
}

scripts_on() {
    local prefix=$1
    for script in $scripts; do
        [ "$script" = scan-chains ] && [ -n "$prefix" ] && continue
        step "$prefix$script" make "$prefix$script"
    done
}

# The spare cells once the partition's flow has run: its sign-off run beside the top's flows given as
# arguments, then the top's run beside the spare checks, then the own scripts on the spare layouts
spare() {
    ( for flow in "$@"; do step "$flow" make "$flow"; done ) &
    local top_flow=$!
    level dpu_spare
    wait $top_flow
    step spare-check-dpu make spare-check-dpu &
    local partition_check=$!
    step spare-check-dpu_cluster make spare-check-dpu_cluster &
    local top_check=$!
    level dpu_cluster_spare
    wait $partition_check $top_check
    scripts_on spare-
    step spare-scan-chains make spare-scan-chains
    step spare-flat-ports make spare-flat-ports
}

# ECO 2 once its partition's flow has run, as for the spare cells: the top's flows given as arguments
# beside the partition's sign-off run, then the top's run beside the spare checks, then the own scripts
eco2() {
    ( for flow in "$@"; do step "$flow" make "$flow"; done; step eco2-power-sources make eco2-power-sources ) &
    local top_flow=$!
    level dpu_eco2
    wait $top_flow
    step eco2-spare-check-dpu make eco2-spare-check-dpu &
    local partition_check=$!
    step eco2-spare-check-dpu_cluster make eco2-spare-check-dpu_cluster &
    local top_check=$!
    level dpu_cluster_eco2
    wait $partition_check $top_check
    scripts_on eco2-
    step eco2-scan-chains make eco2-scan-chains
    step eco2-flat-ports make eco2-flat-ports
}

# The grade alone: the 1.0 layouts only give its footprint, and are not signed off here
if [ "${SIGNOFF_SET:-all}" = grade ]; then
    step final-dpu make final-dpu
    step final-dpu_900 make final-dpu_900
    ( step final-dpu_cluster make final-dpu_cluster; step final-dpu_cluster_900 make final-dpu_cluster_900 ) &
    top_flow=$!
    level dpu_900
    wait $top_flow
    level dpu_cluster_900
    scripts_on g900-
    step g900-scan-chains make g900-scan-chains
    if [ ! -f "$failed" ] || [ -s "$failed" ]; then
        echo "signoff: steps failed: $(tr '\n' ' ' < "$failed" 2>/dev/null || echo "$failed is gone")"
        exit 1
    fi
    echo "signoff: every step passed"
    exit 0
fi

# The compact outline alone: the 1.0 layouts only give its pin order and [frozen] start, and are not
# signed off here
if [ "${SIGNOFF_SET:-all}" = compact ]; then
    step final-dpu make final-dpu
    step final-dpu_compact make final-dpu_compact
    ( step final-dpu_cluster make final-dpu_cluster; step final-dpu_cluster_compact make final-dpu_cluster_compact ) &
    top_flow=$!
    level dpu_compact
    wait $top_flow
    level dpu_cluster_compact
    scripts_on compact-
    step compact-scan-chains make compact-scan-chains
    step compact-flat-ports make compact-flat-ports
    if [ ! -f "$failed" ] || [ -s "$failed" ]; then
        echo "signoff: steps failed: $(tr '\n' ' ' < "$failed" 2>/dev/null || echo "$failed is gone")"
        exit 1
    fi
    echo "signoff: every step passed"
    exit 0
fi

# The spare cells alone, with the compact layouts that are their [frozen] start. These are not signed
# off here, and the 1.0 layouts are not needed. The tops wait for both partitions: every flow on the
# patched copies of ECO 1 checks their stamp, and two makes at once would race on it.
if [ "${SIGNOFF_SET:-all}" = spare ]; then
    step final-dpu_compact make final-dpu_compact
    step final-dpu_spare make final-dpu_spare
    spare final-dpu_cluster_compact final-dpu_cluster_spare
    if [ ! -f "$failed" ] || [ -s "$failed" ]; then
        echo "signoff: steps failed: $(tr '\n' ' ' < "$failed" 2>/dev/null || echo "$failed is gone")"
        exit 1
    fi
    echo "signoff: every step passed"
    exit 0
fi

# ECO 2 alone, with release 1.4's layouts that are its [frozen] start. These are not signed off here,
# and the compact layouts are not needed.
if [ "${SIGNOFF_SET:-all}" = eco2 ]; then
    step final-dpu_spare make final-dpu_spare
    step final-dpu_eco2 make final-dpu_eco2
    eco2 final-dpu_cluster_spare final-dpu_cluster_eco2
    if [ ! -f "$failed" ] || [ -s "$failed" ]; then
        echo "signoff: steps failed: $(tr '\n' ' ' < "$failed" 2>/dev/null || echo "$failed is gone")"
        exit 1
    fi
    echo "signoff: every step passed"
    exit 0
fi

# Partition 1.0, then its ECO, whose stage starts from the routed 1.0 database, then the grade's
# partition, whose floorplan takes the 1.0 pins
step final-dpu make final-dpu
step final-dpu_eco1 make final-dpu_eco1
step final-dpu_900 make final-dpu_900
step final-dpu_compact make final-dpu_compact

# The tops' flows beside the partitions' sign-off runs. The grade's top keeps the 1.0 top's pins, so
# it comes last.
( step final-dpu_cluster make final-dpu_cluster; step final-dpu_cluster_eco1 make final-dpu_cluster_eco1
  step final-dpu_cluster_900 make final-dpu_cluster_900; step final-dpu_cluster_compact make final-dpu_cluster_compact ) &
top_flow=$!
level dpu
level dpu_eco1
level dpu_900
level dpu_compact
wait $top_flow

# The tops one at a time, each release's scripts beside the next run. The ECO's chains are held
# against 1.0's descriptions once 1.0's scripts have written them.
level dpu_cluster_eco1
scripts_on eco1- &
eco_scripts=$!
level dpu_cluster
wait $eco_scripts
scripts_on "" &
release_scripts=$!
level dpu_cluster_900
wait $release_scripts
step eco1-scan-chains make eco1-scan-chains
scripts_on g900-
step g900-scan-chains make g900-scan-chains
level dpu_cluster_compact
scripts_on compact-
step compact-scan-chains make compact-scan-chains
step compact-flat-ports make compact-flat-ports

# The spare cells, on the compact layouts above
step final-dpu_spare make final-dpu_spare
spare final-dpu_cluster_spare

# ECO 2, on the spare layouts above
step final-dpu_eco2 make final-dpu_eco2
eco2 final-dpu_cluster_eco2

if [ ! -f "$failed" ] || [ -s "$failed" ]; then
    echo "signoff: steps failed: $(tr '\n' ' ' < "$failed" 2>/dev/null || echo "$failed is gone")"
    exit 1
fi
echo "signoff: every step passed"
