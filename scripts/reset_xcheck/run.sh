#!/bin/sh
# Four-state reset check of one level on its netlist.
# Usage: run.sh dpu|dpu_cluster OUT DPU_NETLIST [CLUSTER_NETLIST]
# Environment: CHECKS_CELLS (cell model list), SIM and SIM_THREADS for tools/sim_netlist.sh,
# CHECKS_TIMEOUT in seconds, RESET_CHECK_CYCLES (clk cycles checked after the resets).
set -u

level=$1
out=$2
dpu_netlist=$3
cluster_netlist=${4:-}
here=$(dirname "$0")
root=$(cd "$here/../.." && pwd)

fail() {
    echo "reset-xcheck-$level: FAIL: $*"
    exit 1
}

# Inputs
test -f "${CHECKS_CELLS:-}" || fail "no cell model list (CHECKS_CELLS)"
for netlist in $dpu_netlist $cluster_netlist; do
    test -f "$netlist" || fail "no netlist $netlist"
done
if [ "$level" = dpu_cluster ] && [ -z "$cluster_netlist" ]; then
    fail "the cluster check needs the top's netlist"
fi
mkdir -p "$out"
echo "reset-xcheck-$level: $dpu_netlist${cluster_netlist:+ under $cluster_netlist}"

{
    cat "$CHECKS_CELLS"
    echo "$root/tb/models/fakeram_256x128.v"
    echo "$root/tb/models/fakeregfile_128x64.v"
    echo "$dpu_netlist"
    if [ -n "$cluster_netlist" ]; then
        echo "$cluster_netlist"
        echo "+define+CLUSTER"
    fi
    echo "+incdir+$root/scripts/reset_xcheck"
    echo "$root/scripts/reset_xcheck/reset_xcheck_tb.sv"
} > "$out/files.f"

# Simulation
start=$(date +%s.%N)
timeout "${CHECKS_TIMEOUT:-1800}" "$root/tools/sim_netlist.sh" "$out/files.f" reset_xcheck_tb \
    +check_cycles=${RESET_CHECK_CYCLES:-1000} > "$out/sim.log" 2>&1
status=$?
seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')

grep -E '^RESET' "$out/sim.log"
grep -E '^ERROR' "$out/sim.log" | head -40
test $status -ne 124 || fail "simulation timed out after ${CHECKS_TIMEOUT:-1800} s ($out/sim.log)"
test $status -eq 0 || fail "simulation ended with status $status after $seconds s ($out/sim.log)"
grep -q '^RESET PASS' "$out/sim.log" || fail "no verdict in $out/sim.log"
echo "reset-xcheck-$level: PASS in $seconds s"
