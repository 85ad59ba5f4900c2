#!/bin/sh
# Scan shift check of one level on its netlist.
# Usage: run.sh dpu|dpu_cluster OUT DPU_NETLIST [CLUSTER_NETLIST]
# Environment: CHECKS_CELLS (cell model list), SIM and SIM_THREADS for tools/sim_netlist.sh,
# CHECKS_TIMEOUT in seconds, SCAN_TOP_SEGMENT (report or required).
set -u

level=$1
out=$2
dpu_netlist=$3
cluster_netlist=${4:-}
here=$(dirname "$0")
root=$(cd "$here/../.." && pwd)
chains=16

fail() {
    echo "scan-shift-$level: FAIL: $*"
    exit 1
}

# Instances of cells whose name starts with the given prefix
count_cells() {
    grep -cE "^ *$1[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ " "$2"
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

# Scan flops that the chains must hold
dpu_scan=$(count_cells SDFH "$dpu_netlist")
test "$dpu_scan" -gt 0 || fail "$dpu_netlist has no scan flops (chains not stitched)"
echo "scan-shift-$level: partition $dpu_netlist, $dpu_scan scan flops, $(count_cells DLL "$dpu_netlist") lockup latches"
expected=$dpu_scan

# Spare flops count like any other scan flop. Those whose SI is tied to their group's tie net are on
# no chain by design (the top's spares on tck, as the TAP's own flops) and are left out.
spare_flops() {
    grep -cE "^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ +spare_g[0-9]+_" "$1"
}
spare_unchained() {
    grep -cE '\.SI\(spare_g[0-9]+_low[01]\)' "$1"
}
dpu_spares=$(spare_flops "$dpu_netlist")
dpu_unchained=$(spare_unchained "$dpu_netlist")
if [ "$dpu_spares" -gt 0 ]; then
    echo "scan-shift-$level: partition spare flops: $((dpu_spares - dpu_unchained)) counted on the chains, $dpu_unchained left out"
fi
expected=$((dpu_scan - dpu_unchained))
defines=
if [ "$level" = dpu_cluster ]; then
    top_scan=$(count_cells SDFH "$cluster_netlist")
    # The TAP's and the reset block's plain flops stay off the chains by design
    top_kept=$(grep -cE '^ *DFFHQN[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ +\\?u_(tap|reset)\.' "$cluster_netlist")
    top_plain=$(( $(count_cells DFFHQN "$cluster_netlist") - top_kept ))
    top_async=$(count_cells DFFASRHQN "$cluster_netlist")
    top_spares=$(spare_flops "$cluster_netlist")
    top_unchained=$(spare_unchained "$cluster_netlist")
    expected=$((8 * (dpu_scan - dpu_unchained) + top_scan - top_unchained))
    if [ "$top_spares" -gt 0 ]; then
        echo "scan-shift-$level: top spare flops: $((top_spares - top_unchained)) counted on the chains," \
            "$top_unchained left out (SI tied, on no chain)"
    fi
    defines=+define+CLUSTER
    echo "scan-shift-$level: top $cluster_netlist, $top_scan scan flops, $top_plain flops without scan," \
        "$top_kept TAP and reset flops and $top_async asynchronous flops (TAP and reset synchronizers), not scanned"
    if [ "$top_scan" -gt 0 ] && [ "$top_plain" -eq 0 ]; then
        echo "scan-shift-$level: top segments stitched"
    else
        echo "scan-shift-$level: top segments NOT stitched: $top_plain flops of the top are on no chain," \
            "the chains run through the eight partitions only"
        if [ "${SCAN_TOP_SEGMENT:-report}" = required ]; then
            fail "top segments are required (SCAN_TOP_SEGMENT=required)"
        fi
    fi
fi

# The bench flushes and then reads back a pattern as long as the longest chain it allows
max_length=$((expected * 5 / 4 / chains + 16))

{
    cat "$CHECKS_CELLS"
    echo "$root/tb/models/fakeram_256x128.v"
    echo "$root/tb/models/fakeregfile_128x64.v"
    echo "$dpu_netlist"
    test -z "$cluster_netlist" || echo "$cluster_netlist"
    test -z "$defines" || echo "$defines"
    echo "+incdir+$root/scripts/scan_shift"
    echo "$root/scripts/scan_shift/scan_shift_tb.sv"
} > "$out/files.f"

# Simulation
start=$(date +%s.%N)
timeout "${CHECKS_TIMEOUT:-1800}" "$root/tools/sim_netlist.sh" "$out/files.f" scan_shift_tb \
    +max_length=$max_length +expected_total=$expected > "$out/sim.log" 2>&1
status=$?
seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')

grep -E '^SCAN' "$out/sim.log"
grep -E '^ERROR' "$out/sim.log" | head -20
test $status -ne 124 || fail "simulation timed out after ${CHECKS_TIMEOUT:-1800} s ($out/sim.log)"
test $status -eq 0 || fail "simulation ended with status $status after $seconds s ($out/sim.log)"
grep -q '^SCAN PASS' "$out/sim.log" || fail "no verdict in $out/sim.log"
echo "scan-shift-$level: PASS in $seconds s"
