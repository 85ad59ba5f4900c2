#!/bin/sh
# TAP instructions on the cluster netlist, with the partition's netlist in every DPU.
# Usage: run.sh OUT DPU_NETLIST CLUSTER_NETLIST
# Environment: CHECKS_CELLS (cell model list), SIM and SIM_THREADS for tools/sim_netlist.sh,
# CHECKS_TIMEOUT in seconds.
set -u

out=$1
dpu_netlist=$2
cluster_netlist=$3
here=$(dirname "$0")
root=$(cd "$here/../.." && pwd)

fail() {
    echo "tap-sim: FAIL: $*"
    exit 1
}

# Inputs
test -f "${CHECKS_CELLS:-}" || fail "no cell model list (CHECKS_CELLS)"
for netlist in "$dpu_netlist" "$cluster_netlist"; do
    test -f "$netlist" || fail "no netlist $netlist"
done
mkdir -p "$out"
echo "tap-sim: $dpu_netlist in every DPU under $cluster_netlist"

{
    cat "$CHECKS_CELLS"
    echo "$root/tb/models/fakeram_256x128.v"
    echo "$root/tb/models/fakeregfile_128x64.v"
    echo "$dpu_netlist"
    echo "$cluster_netlist"
    echo "+incdir+$root/scripts/scan_shift"
    echo "$root/scripts/tap_sim/tap_sim_tb.sv"
} > "$out/files.f"

# Simulation
start=$(date +%s.%N)
timeout "${CHECKS_TIMEOUT:-1800}" "$root/tools/sim_netlist.sh" "$out/files.f" tap_sim_tb > "$out/sim.log" 2>&1
status=$?
seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
grep -E '^TAP (PASS|FAIL)' "$out/sim.log"
test $status -ne 124 || fail "timed out after ${CHECKS_TIMEOUT:-1800} s ($out/sim.log)"
if grep -q '^TAP FAIL' "$out/sim.log"; then
    fail "$(grep -c '^TAP FAIL ' "$out/sim.log") checks failed ($out/sim.log)"
fi
test $status -eq 0 || { tail -5 "$out/sim.log"; fail "the simulation ended with status $status after $seconds s ($out/sim.log)"; }
grep -q '^TAP PASS, ' "$out/sim.log" || fail "no verdict ($out/sim.log)"
echo "tap-sim: PASS in $seconds s"
