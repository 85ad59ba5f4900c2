#!/bin/sh
# Writes a damaged copy of a netlist, on which one of the simulation checks must fail.
# Usage: bad_netlists.sh CASE IN OUT [ARG]
set -eu

case_name=$1
in=$2
out=$3
arg=${4:-}

test -f "$in" || { echo "bad_netlists: no netlist $in" >&2; exit 1; }
mkdir -p "$(dirname "$out")"

case $case_name in

    # Scan: the SI pin of the Nth scan flop in the file is left open
    scan-open-si)
        awk -v target="${arg:-1000}" '
            /^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ / { count++; if (count == target) { inside = 1; name = $2 } }
            inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI()"); inside = 0; done = 1 }
            { print }
            END {
                if (!done) { print "bad_netlists: no scan flop number " target > "/dev/stderr"; exit 1 }
                print "bad_netlists: SI of " name " left open" > "/dev/stderr"
            }' "$in" > "$out"
        ;;

    # Reset: the partition's ring_rst_n input reaches no logic, so the ring stop's ring_clk side is never reset
    reset-cut-ring)
        grep -q '(ring_rst_n)' "$in" || { echo "bad_netlists: ring_rst_n drives no pin in $in" >&2; exit 1; }
        sed -E "s/\(ring_rst_n\)/(1'b1)/" "$in" > "$out"
        echo "bad_netlists: ring_rst_n cut from its loads" >&2
        ;;

    # Reset: one DPU's rst_n pin is tied inactive in the top, so that DPU is never reset
    reset-cut-dpu)
        dpu=${arg:-3}
        awk -v dpu="$dpu" '
            BEGIN { instance = "dpu \\g_dpu[" dpu "].u_dpu " }
            index($0, instance) { inside = 1 }
            inside && /\.rst_n\(/ { sub(/\.rst_n\([^)]*\)/, ".rst_n(1'"'"'b1)"); done = 1 }
            inside && /\);/ { inside = 0 }
            { print }
            END { if (!done) { print "bad_netlists: no rst_n pin found" > "/dev/stderr"; exit 1 } }' "$in" > "$out"
        echo "bad_netlists: rst_n of DPU $dpu tied high" >&2
        ;;

    # BIST: one DPU's collar is taken out of the status chain, so its fail bits never reach the TAP
    bist-status-bypass)
        dpu=${arg:-5}
        awk -v dpu="$dpu" '
            BEGIN { instance = "dpu \\g_dpu[" dpu "].u_dpu " }
            index($0, instance) { inside = 1 }
            inside && match($0, /\.bist_status_in\([^)]*\)/) { status_in = substr($0, RSTART + 16, RLENGTH - 17) }
            inside && match($0, /\.bist_status_out\([^)]*\)/) {
                status_out = substr($0, RSTART + 17, RLENGTH - 18)
                sub(/\.bist_status_out\([^)]*\)/, ".bist_status_out()")
            }
            inside && /\);/ { inside = 0 }
            /^endmodule/ && status_in != "" && status_out != "" && !done {
                print "  assign " status_out " = " status_in ";"
                done = 1
            }
            { print }
            END { if (!done) { print "bad_netlists: status chain pins not found" > "/dev/stderr"; exit 1 } }' "$in" > "$out"
        echo "bad_netlists: DPU $dpu bypassed in the BIST status chain" >&2
        ;;

    *)
        echo "bad_netlists: unknown case $case_name" >&2
        exit 1
        ;;
esac
