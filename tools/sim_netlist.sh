#!/bin/sh
# Runs a netlist testbench in the simulator: four states from X, cell timing checks and paths off.
# Usage: SIM=poppy [SIM_THREADS=N] tools/sim_netlist.sh FILES.f TOP [+plusarg ...]
set -eu

files=$1
top=$2
shift 2

threads=${SIM_THREADS:-4}
exec ${SIM:-poppy} sim -nospecify --threads "$threads" --build-threads "$threads" -f "$files" --top "$top" "$@"
