# Fill of the central channel on the global routes
# Only M2, M4 and M6 run east-west between the rows. At every 10 um along the channel we count
# the nets that cross on each of them and compare with the layer's tracks in the channel. A net
# counts once a layer, because its guides overlap wherever it has a pin or changes layer.
proc cluster_channel_report {file} {
    set block [ord::get_db_block]
    set south_top 0
    set north_bottom ""
    set west ""
    set east 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set south_top [expr {max($south_top, [$box yMax])}]
        } else {
            set north_bottom [expr {$north_bottom eq "" ? [$box yMin] : min($north_bottom, [$box yMin])}]
        }
        set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
        set east [expr {max($east, [$box xMax])}]
    }
    set dbu [$block getDefUnits]
    set tech [[ord::get_db] getTech]

    set tracks [dict create]
    foreach layer {M2 M4 M6} {
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        set count 0
        foreach y [$grid getGridY] {
            if {$y > $south_top && $y < $north_bottom} {
                incr count
            }
        }
        dict set tracks $layer $count
    }

    set cuts {}
    for {set x [expr {$west + 5 * $dbu}]} {$x < $east} {incr x [expr {10 * $dbu}]} {
        lappend cuts $x
    }
    set crossing [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
        set crossed [dict create]
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni {M2 M4 M6}} continue
            set box [$guide getBox]
            if {[$box yMax] <= $south_top || [$box yMin] >= $north_bottom} continue
            foreach x $cuts {
                if {[$box xMin] < $x && [$box xMax] > $x} {
                    dict set crossed "$layer,$x" 1
                }
            }
        }
        foreach key [dict keys $crossed] {
            dict incr crossing $key
        }
    }

    set report [open $file w]
    set capacity [tcl::mathop::+ {*}[dict values $tracks]]
    puts $report [format "central channel %.2f um high, tracks M2 %d, M4 %d, M6 %d, together %d" \
        [expr {($north_bottom - $south_top) / double($dbu)}] \
        [dict get $tracks M2] [dict get $tracks M4] [dict get $tracks M6] $capacity]
    puts $report "x_um M2 M4 M6 total fill_pct"
    set worst 0.0
    set sum 0.0
    foreach x $cuts {
        set line [format "%.1f" [expr {$x / double($dbu)}]]
        set total 0
        foreach layer {M2 M4 M6} {
            set count [expr {[dict exists $crossing "$layer,$x"] ? [dict get $crossing "$layer,$x"] : 0}]
            append line " $count"
            incr total $count
        }
        set fill [expr {100.0 * $total / $capacity}]
        set worst [expr {max($worst, $fill)}]
        set sum [expr {$sum + $fill}]
        puts $report "$line $total [format %.1f $fill]"
    }
    puts $report [format "fill: worst %.1f%%, mean %.1f%%" $worst [expr {$sum / [llength $cuts]}]]
    close $report
    return $worst
}
