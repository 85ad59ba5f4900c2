#!/bin/sh
# Copies a DEF with the scan input (SI) of one flop cut from its net.
# Usage: scan_chains_cut_si.sh IN.def OUT.def [N], N counting SI connections in NETS (default 1000)
set -eu

test -f "$1" || { echo "scan_chains_cut_si: no DEF at $1"; exit 1; }
awk -v target="${3:-1000}" '
    /^NETS / { nets = 1 }
    /^END NETS/ { nets = 0 }
    nets && !done && /\( [^ ]+ SI \)/ {
        line = $0
        while (match(line, /\( [^ ]+ SI \)/)) {
            count++
            if (count == target) {
                cut = substr(line, RSTART, RLENGTH)
                $0 = substr($0, 1, length($0) - length(line) + RSTART - 1) substr(line, RSTART + RLENGTH)
                done = 1
                break
            }
            line = substr(line, RSTART + RLENGTH)
        }
    }
    { print }
    END {
        if (!done) { print "scan_chains_cut_si: fewer than " target " SI connections" > "/dev/stderr"; exit 1 }
        print "scan_chains_cut_si: cut " cut > "/dev/stderr"
    }
' "$1" > "$2"
