# Holds the compact cluster top's floorplan, before placement, to the compact outline's figures.
# Run from the project's root with CHECK_DEF, CHECK_LEF (the partition abstract) and optionally CHECK_BUMPS and CHECK_ROUTING.

# Figures of the compact outline
set target_channel 12.0
set target_signal_layer M7
set bump_pitch 50.0
set limits_file signoff/dpu_cluster_compact.limits.toml

set failures 0

proc verdict {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "check_floorplan_cluster_compact: $failures checks failed"
        exit 1
    }
    puts "check_floorplan_cluster_compact: all checks passed"
    exit 0
}

# A section that stops on an error counts as failed, so that a floorplan it cannot read never passes.
proc section {name body} {
    if {[catch {uplevel #0 $body} message]} {
        verdict 0 $name "could not be checked: [lindex [split $message \n] 0]"
    }
}

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

proc plain {name} {
    string map {\\ ""} $name
}

# Inputs
# The bumps are read from beside the floorplan and the routing setting from the floorplan script,
# unless named otherwise.
set missing {}
foreach variable {CHECK_DEF CHECK_LEF FLOW_HOME} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        lappend missing "$variable is not set"
    } elseif {$variable ne "FLOW_HOME" && ![file isfile $::env($variable)]} {
        lappend missing "no file $::env($variable)"
    }
}
if {[llength $missing]} {
    verdict 0 inputs [join $missing "; "]
    finish
}
set bumps_file [file join [file dirname $::env(CHECK_DEF)] bumps.csv]
if {[info exists ::env(CHECK_BUMPS)] && $::env(CHECK_BUMPS) ne ""} {
    set bumps_file $::env(CHECK_BUMPS)
}
set routing_file flow/dpu_cluster_compact/floorplan.tcl
if {[info exists ::env(CHECK_ROUTING)] && $::env(CHECK_ROUTING) ne ""} {
    set routing_file $::env(CHECK_ROUTING)
}
if {[catch {
    source flow/lib/kit.tcl
    foreach lef [kit_lefs] {
        read_lef $lef
    }
    read_lef $::env(CHECK_LEF)
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
} message] || $block eq "NULL"} {
    verdict 0 inputs "$::env(CHECK_DEF) with $::env(CHECK_LEF) could not be read: [lindex [split $message \n] 0]"
    finish
}
verdict 1 inputs "$::env(CHECK_DEF) with the partition $::env(CHECK_LEF)"
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Die area
section "die area" {
    set limits [open $limits_file]
    set text [read $limits]
    close $limits
    if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $text -> area_goal]} {
        error "$limits_file has no die_area_um2 goal"
    }
    set area [expr {[um [$die dx]] * [um [$die dy]]}]
    verdict [expr {$area <= $area_goal}] "die area" \
        [format "%.3f x %.3f um = %.0f um2, goal at most %.0f um2 ($limits_file)" [um [$die dx]] [um [$die dy]] $area $area_goal]
}

# Partitions
# DPUs 0 to 3 form the north row in R0, so that their DRAM edge faces the die's north edge, and DPUs
# 4 to 7 the south row, mirrored about the x axis (MX).
section partitions {
    set partitions {}
    set problems {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "dpu"} {
            continue
        }
        if {![regexp {^g_dpu\[(\d+)\]\.u_dpu$} [plain [$inst getName]] -> index] || [dict exists $partitions $index]} {
            lappend problems "unexpected instance [plain [$inst getName]]"
            continue
        }
        dict set partitions $index $inst
    }
    set north {}
    set south {}
    for {set index 0} {$index < 8} {incr index} {
        if {![dict exists $partitions $index]} {
            lappend problems "no g_dpu\[$index\].u_dpu"
            continue
        }
        set inst [dict get $partitions $index]
        set want [expr {$index < 4 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $want} {
            lappend problems "DPU $index is [$inst getOrient], not $want"
        }
        if {$index < 4} {
            lappend north $inst
        } else {
            lappend south $inst
        }
    }
    foreach row [list $north $south] label {north south} {
        set bottoms [lsort -unique [lmap inst $row {[$inst getBBox] yMin}]]
        if {[llength $bottoms] > 1} {
            lappend problems "the $label row is not in line ([join [lmap value $bottoms {um $value}] {, }] um)"
        }
    }
    set north_bottom [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]
    set north_top [tcl::mathfunc::max {*}[lmap inst $north {[$inst getBBox] yMax}]]
    set south_top [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
    set south_bottom [tcl::mathfunc::min {*}[lmap inst $south {[$inst getBBox] yMin}]]
    foreach inst [concat $north $south] {
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
            lappend problems "[plain [$inst getName]] is outside the die"
        }
    }
    verdict [expr {[llength $problems] == 0 && [dict size $partitions] == 8}] partitions \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : [format \
        "DPUs 0 to 3 in R0 %.3f um below the north edge, DPUs 4 to 7 in MX %.3f um above the south edge" \
        [um [expr {[$die yMax] - $north_top}]] [um [expr {$south_bottom - [$die yMin]}]]]}]
}

# Channels: each row west to east, and between the rows
proc by_x {insts} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [[$inst getBBox] xMin] $inst]
    }
    return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}
section channels {
    set limit [expr {round($target_channel * $dbu)}]
    set widths {}
    set problems {}
    foreach row [list $north $south] label {north south} {
        set row [by_x $row]
        for {set index 1} {$index < [llength $row]} {incr index} {
            set west [lindex $row [expr {$index - 1}]]
            set east [lindex $row $index]
            set width [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
            lappend widths [format %.3f [um $width]]
            if {$width <= 0 || $width > $limit} {
                lappend problems [format "%.3f um between %s and %s" [um $width] [plain [$west getName]] [plain [$east getName]]]
            }
        }
    }
    set between_rows [expr {$north_bottom - $south_top}]
    if {$between_rows <= 0 || $between_rows > $limit} {
        lappend problems [format "%.3f um between the rows" [um $between_rows]]
    }
    verdict [expr {[llength $problems] == 0}] channels [format "columns %s um, rows %.3f um (at most %.1f um)%s" \
        [join $widths { }] [um $between_rows] $target_channel [expr {[llength $problems] ? "; [join $problems {; }]" : ""}]]
}

# Pins: each DRAM port on its partition's edge of the die, within the partition's span, all others west
section "DRAM pins" {
    set misplaced {}
    set counts [dict create]
    foreach bterm [$block getBTerms] {
        set name [plain [$bterm getName]]
        if {![string match dram* $name]} {
            continue
        }
        if {![regexp {^dram(\d+)_} $name -> index] || ![dict exists $partitions $index]} {
            lappend misplaced "$name (no partition)"
            continue
        }
        dict incr counts $index
        set box [[dict get $partitions $index] getBBox]
        if {[llength [$bterm getBPins]] == 0} {
            lappend misplaced "$name (not placed)"
        }
        foreach pin [$bterm getBPins] {
            set pin_box [$pin getBBox]
            set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set on_edge [expr {$index < 4 ? [$pin_box yMax] == [$die yMax] : [$pin_box yMin] == [$die yMin]}]
            if {!$on_edge || $center < [$box xMin] || $center > [$box xMax]} {
                lappend misplaced $name
            }
        }
    }
    set empty {}
    for {set index 0} {$index < 8} {incr index} {
        if {![dict exists $counts $index]} {
            lappend empty $index
        }
    }
    verdict [expr {[llength $misplaced] == 0 && [llength $empty] == 0}] "DRAM pins" \
        "[tcl::mathop::+ 0 {*}[dict values $counts]] pins, [llength $misplaced] off their partition's edge (dram0 to dram3 north, dram4 to dram7 south) [lrange $misplaced 0 4][expr {[llength $empty] ? "; no pins for DRAM [join $empty {, }]" : ""}]"
}
section "west pins" {
    set misplaced {}
    set counted 0
    foreach bterm [$block getBTerms] {
        set name [plain [$bterm getName]]
        if {[string match dram* $name] || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr counted
        if {[llength [$bterm getBPins]] == 0} {
            lappend misplaced "$name (not placed)"
        }
        foreach pin [$bterm getBPins] {
            if {[[$pin getBBox] xMin] != [$die xMin]} {
                lappend misplaced $name
            }
        }
    }
    verdict [expr {$counted > 0 && [llength $misplaced] == 0}] "west pins" \
        "[llength $misplaced] of $counted other signal pins off the west edge [lrange $misplaced 0 4]"
}

# Routing layers
# The top's setup defines no routing variable, so the setting is read from the floorplan script's
# set_routing_layers line. Signals must reach M7 and nothing above it, as M8 and M9 carry only the grid.
section "routing layers" {
    set script [open $routing_file]
    set text [read $script]
    close $script
    set lines [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text]
    if {[llength $lines] != 1} {
        error "$routing_file has [llength $lines] set_routing_layers lines"
    }
    set line [lindex $lines 0]
    if {![regexp -- {-signal\s+(\S+)} $line -> signal_layers]} {
        error "$routing_file sets no signal layers"
    }
    set clock_layers ""
    regexp -- {-clock\s+(\S+)} $line -> clock_layers
    set tech [ord::get_db_tech]
    set target_level [[$tech findLayer $target_signal_layer] getRoutingLevel]
    set signal_top [$tech findLayer [lindex [split $signal_layers -] end]]
    set clock_ok 1
    if {$clock_layers ne ""} {
        set clock_top [$tech findLayer [lindex [split $clock_layers -] end]]
        set clock_ok [expr {$clock_top ne "NULL" && [$clock_top getRoutingLevel] <= $target_level}]
    }
    verdict [expr {$signal_top ne "NULL" && [$signal_top getRoutingLevel] == $target_level && $clock_ok}] "routing layers" \
        "set_routing_layers in $routing_file routes signals on $signal_layers and clocks on [expr {$clock_layers eq "" ? "the signal layers" : $clock_layers}]; signals up to $target_signal_layer"
}
section "pin layers" {
    set high {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $target_level} {
                    lappend high [plain [$bterm getName]]
                }
            }
        }
    }
    set high [lsort -unique $high]
    verdict [expr {[llength $high] == 0}] "pin layers" "[llength $high] signal pins above $target_signal_layer [lrange $high 0 4]"
}

# Supply bumps
# The die is cut into 50 um tiles from its south-west corner, and each whole tile must hold a bump of
# each net of its own. A bump on a border may serve either tile but only one, so that a row of bumps
# left out along a border is not hidden by the row beyond it. The strip narrower than a tile along the
# east and north edges is not held to it, because a bump's pad there may overhang the die.
proc take_tile {tile} {
    global candidates owner visited
    foreach bump [dict get $candidates $tile] {
        if {[dict exists $visited $bump]} {
            continue
        }
        dict set visited $bump 1
        if {![dict exists $owner $bump] || [take_tile [dict get $owner $bump]]} {
            dict set owner $bump $tile
            return 1
        }
    }
    return 0
}
section "supply bumps" {
    if {![file isfile $bumps_file]} {
        error "no file $bumps_file"
    }
    set csv [open $bumps_file]
    set rows [split [string trim [read $csv]] \n]
    close $csv
    if {[string trim [lindex $rows 0]] ne "net,x_um,y_um"} {
        error "$bumps_file does not start with net,x_um,y_um"
    }
    set width [um [$die dx]]
    set height [um [$die dy]]
    set columns [expr {int(floor($width / $bump_pitch + 1e-9))}]
    set tile_rows [expr {int(floor($height / $bump_pitch + 1e-9))}]
    if {$columns == 0 || $tile_rows == 0} {
        error "the die holds no whole tile"
    }
    set candidates [dict create]
    foreach net {VDD VSS} {
        for {set column 0} {$column < $columns} {incr column} {
            for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
                dict set candidates "$net $column $tile_row" {}
            }
        }
    }
    set bad_rows {}
    set counts {VDD 0 VSS 0}
    set index 0
    foreach row [lrange $rows 1 end] {
        lassign [split [string trim $row] ,] net x y
        if {$net ni {VDD VSS} || ![string is double -strict $x] || ![string is double -strict $y]
            || $x < 0 || $y < 0 || $x > $width || $y > $height} {
            lappend bad_rows $row
            continue
        }
        dict incr counts $net
        incr index
        foreach column [lsort -unique [list [expr {int(floor($x / $bump_pitch))}] [expr {int(ceil($x / $bump_pitch)) - 1}]]] {
            foreach tile_row [lsort -unique [list [expr {int(floor($y / $bump_pitch))}] [expr {int(ceil($y / $bump_pitch)) - 1}]]] {
                if {[dict exists $candidates "$net $column $tile_row"]} {
                    dict lappend candidates "$net $column $tile_row" $index
                }
            }
        }
    }
    set empty {}
    set owner [dict create]
    dict for {tile bumps} $candidates {
        set visited [dict create]
        if {![take_tile $tile]} {
            lassign $tile net column tile_row
            lappend empty [format "%s at %.0f,%.0f um" $net [expr {$column * $bump_pitch}] [expr {$tile_row * $bump_pitch}]]
        }
    }
    verdict [expr {[llength $empty] == 0 && [llength $bad_rows] == 0}] "supply bumps" \
        [format "%d VDD and %d VSS bumps in %s; %d of %d tiles of %.0f um lack a bump of a net%s%s" [dict get $counts VDD] [dict get $counts VSS] \
        $bumps_file [llength $empty] [dict size $candidates] $bump_pitch \
        [expr {[llength $empty] ? " ([join [lrange $empty 0 3] {, }])" : ""}] \
        [expr {[llength $bad_rows] ? "; [llength $bad_rows] rows off the die or unreadable ([lrange $bad_rows 0 1])" : ""}]]
}

finish
