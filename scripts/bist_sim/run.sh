#!/bin/sh
# Memory BIST from the TAP on the cluster netlist, with the partition's netlist in every DPU.
# Usage: run.sh OUT DPU_NETLIST CLUSTER_NETLIST
# Environment: CHECKS_CELLS (cell model list), SIM and SIM_THREADS for tools/sim_netlist.sh,
# CHECKS_TIMEOUT in seconds, BIST_FAULT_RUNS (+runs list of the fault runs; every macro in turn if empty),
# BIST_RESET_RUNS (D:M,... for a third simulation: rst_n at the status capture after a fault in each macro named).
set -u

out=$1
dpu_netlist=$2
cluster_netlist=$3
here=$(dirname "$0")
root=$(cd "$here/../.." && pwd)
faults=$root/tests/cases/bist_fault

fail() {
    echo "bist-sim: FAIL: $*"
    exit 1
}

# Inputs
test -f "${CHECKS_CELLS:-}" || fail "no cell model list (CHECKS_CELLS)"
for netlist in "$dpu_netlist" "$cluster_netlist"; do
    test -f "$netlist" || fail "no netlist $netlist"
done
mkdir -p "$out"
echo "bist-sim: $dpu_netlist in every DPU under $cluster_netlist"

# $1: folder, then the macro model files and defines
file_list() {
    folder=$1
    shift
    mkdir -p "$folder"
    {
        cat "$CHECKS_CELLS"
        printf '%s\n' "$@"
        echo "$dpu_netlist"
        echo "$cluster_netlist"
        echo "+incdir+$root/scripts/scan_shift"
        echo "$root/scripts/bist_sim/bist_sim_tb.sv"
    } > "$folder/files.f"
}

# $1: name, $2: folder, then plusargs
simulate() {
    name=$1
    folder=$2
    shift 2
    start=$(date +%s.%N)
    timeout "${CHECKS_TIMEOUT:-1800}" "$root/tools/sim_netlist.sh" "$folder/files.f" bist_sim_tb "$@" \
        > "$folder/sim.log" 2>&1
    status=$?
    seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
    grep -E '^BIST (run with|PASS|FAIL)' "$folder/sim.log" | tail -3
    grep -E '^BIST rst_n sweep' "$folder/sim.log"
    grep -E '^(ERROR|BIST   bit)' "$folder/sim.log" | head -40
    test $status -ne 124 || fail "$name timed out after ${CHECKS_TIMEOUT:-1800} s ($folder/sim.log)"
    test $status -eq 0 || fail "$name ended with status $status after $seconds s ($folder/sim.log)"
    grep -q '^BIST PASS' "$folder/sim.log" || fail "$name gave no verdict ($folder/sim.log)"
    echo "bist-sim: $name PASS in $seconds s"
}

# Clean run with the project's macro models
file_list "$out/clean" "$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeregfile_128x64.v"
simulate "run without a fault" "$out/clean" +runs=none

# Fault runs: a stuck-at cell in one macro at a time must set exactly that macro's fail bit
file_list "$out/faults" "$faults/bist_fault_pkg.sv" "$faults/fakeram_256x128.sv" "$faults/fakeregfile_128x64.sv" \
    "+define+FAULT_MODELS"
if [ -n "${BIST_FAULT_RUNS:-}" ]; then
    simulate "fault runs $BIST_FAULT_RUNS" "$out/faults" +runs="$BIST_FAULT_RUNS"
else
    simulate "fault runs in each of the 96 macros" "$out/faults" +sweep
fi

# rst_n while the TAP captures a failed run's status, on request, because releases up to 1.4 fail it
if [ -n "${BIST_RESET_RUNS:-}" ]; then
    file_list "$out/reset" "$faults/bist_fault_pkg.sv" "$faults/fakeram_256x128.sv" \
        "$faults/fakeregfile_128x64.sv" "+define+FAULT_MODELS"
    simulate "rst_n at the status capture after fault runs $BIST_RESET_RUNS" "$out/reset" \
        +reset_runs="$BIST_RESET_RUNS"
fi
echo "bist-sim: PASS"
