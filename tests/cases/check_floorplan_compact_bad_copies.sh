#!/bin/sh
# Writes a damaged copy of a floorplan DEF or bump file, on which a compact floorplan check must fail.
# Usage: check_floorplan_compact_bad_copies.sh CASE IN OUT
set -eu

case_name=$1
in=$2
out=$3

test -f "$in" || { echo "check_floorplan_compact_bad_copies: no file $in" >&2; exit 1; }
mkdir -p "$(dirname "$out")"

case $case_name in

    # Partition: the first register file in the file is mirrored in place, so its pins face the macro at its back
    regfile-facing)
        awk '
            /^COMPONENTS / { inside = 1 }
            /^END COMPONENTS/ { inside = 0 }
            inside && !done && $3 == "fakeregfile_128x64" && match($0, / (N|FN|S|FS) ;$/) {
                split("N FN FN N S FS FS S", swap, " ")
                orient = substr($0, RSTART + 1, RLENGTH - 3)
                for (i = 1; i < 8; i += 2) if (swap[i] == orient) flipped = swap[i + 1]
                $0 = substr($0, 1, RSTART) flipped " ;"
                done = 1
            }
            { print }
            END { if (!done) { print "check_floorplan_compact_bad_copies: no placed register file" > "/dev/stderr"; exit 1 } }' "$in" > "$out"
        echo "check_floorplan_compact_bad_copies: the first register file mirrored" >&2
        ;;

    # Partition: bank 1 of pair 0 and bank 0 of pair 1 trade places, so neither pair faces its logic
    split-pair)
        awk '
            function bank(line) {
                split(line, field, " ")
                if (field[3] != "fakeram_256x128") return 0
                if (index(line, "u_wmem.g_pair\\[0\\].u_pair.g_bank\\[1\\].")) return 1
                if (index(line, "u_wmem.g_pair\\[1\\].u_pair.g_bank\\[0\\].")) return 2
                return 0
            }
            /^COMPONENTS / { inside = 1 }
            /^END COMPONENTS/ { inside = 0 }
            FNR == 1 { pass++ }
            pass == 1 && inside && bank($0) && match($0, /\+ (FIXED|PLACED|FIRM) .*$/) { place[bank($0)] = substr($0, RSTART) }
            pass == 1 { next }
            inside && bank($0) && match($0, /\+ (FIXED|PLACED|FIRM) .*$/) { $0 = substr($0, 1, RSTART - 1) place[3 - bank($0)]; done++ }
            { print }
            END { if (done != 2) { print "check_floorplan_compact_bad_copies: the two banks were not found" > "/dev/stderr"; exit 1 } }' "$in" "$in" > "$out"
        echo "check_floorplan_compact_bad_copies: banks of pairs 0 and 1 swapped" >&2
        ;;

    # Top: the die is widened to release 1.0's 786.078 um, which breaks the cluster's area goal
    wide-die)
        awk '
            /^UNITS DISTANCE MICRONS/ { units = $4 }
            !done && /^DIEAREA \( 0 0 \) \( [0-9]+ [0-9]+ \) ;$/ { $0 = "DIEAREA ( 0 0 ) ( " 786.078 * units " " $8 " ) ;"; done = 1 }
            { print }
            END { if (!done) { print "check_floorplan_compact_bad_copies: no DIEAREA" > "/dev/stderr"; exit 1 } }' "$in" > "$out"
        echo "check_floorplan_compact_bad_copies: the die widened to 786.078 um" >&2
        ;;

    # Top: DPU 0 moves 13 um west, which widens its channel to DPU 1 past 12 um
    wide-channel)
        awk '
            /^UNITS DISTANCE MICRONS/ { units = $4 }
            /^COMPONENTS / { inside = 1 }
            /^END COMPONENTS/ { inside = 0 }
            inside && !done && index($0, "g_dpu\\[0\\].u_dpu dpu ") && match($0, /\( -?[0-9]+ -?[0-9]+ \)/) {
                split(substr($0, RSTART + 2, RLENGTH - 4), at, " ")
                $0 = substr($0, 1, RSTART - 1) "( " at[1] - 13 * units " " at[2] " )" substr($0, RSTART + RLENGTH)
                done = 1
            }
            { print }
            END { if (!done || !units) { print "check_floorplan_compact_bad_copies: no placed g_dpu[0]" > "/dev/stderr"; exit 1 } }' "$in" > "$out"
        echo "check_floorplan_compact_bad_copies: DPU 0 moved 13 um west" >&2
        ;;

    # Top: the VDD bumps inside the tile from 100 to 150 um in x and y are left out
    bump-hole)
        awk -F, '
            NR > 1 && $1 == "VDD" && $2 > 100 && $2 < 150 && $3 > 100 && $3 < 150 { dropped++; next }
            { print }
            END { if (!dropped) { print "check_floorplan_compact_bad_copies: no VDD bump in the tile" > "/dev/stderr"; exit 1 } }' "$in" > "$out"
        echo "check_floorplan_compact_bad_copies: VDD bumps of one tile left out" >&2
        ;;

    *)
        echo "check_floorplan_compact_bad_copies: no case $case_name" >&2
        exit 1
        ;;
esac
