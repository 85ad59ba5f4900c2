# Die and signal pins of a released layout, for a derivative that keeps its footprint.
# footprint_read returns the die's {width height} in microns and each pin as {name layer status box},
# with the box in database units. Every signal pin of our layouts is one rectangle on one layer in
# orientation N; any other entry stops the stage.

proc footprint_read {def_file} {
    set file [open $def_file]
    set text [read $file]
    close $file
    if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> width height]} {
        error "footprint: no DIEAREA in $def_file"
    }
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
    set scale [expr {[[ord::get_db_block] getDbUnitsPerMicron] / $units}]
    if {$scale * $units != [[ord::get_db_block] getDbUnitsPerMicron]} {
        error "footprint: $def_file counts $units units a micron, the database a number that is no multiple of it"
    }
    set pins {}
    regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section
    foreach entry [regexp -all -inline {\n    - [^;]*;} $section] {
        if {[string match "*+ SPECIAL*" $entry]} {
            continue
        }
        if {![regexp {^\s*- (\S+) .*LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*(PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} \
                $entry -> name layer x1 y1 x2 y2 status x y]} {
            error "footprint: pin entry not read: [string trim $entry]"
        }
        lappend pins [list $name $layer $status [lmap value [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] {
            expr {$value * $scale}
        }]]
    }
    return [list [expr {$width / double($units)}] [expr {$height / double($units)}] $pins]
}

# Pins are drawn as the DEF has them, box for box. place_pin centres a pin on a point, which moves
# a shape of odd width by one database unit.
proc footprint_place_pins {pins} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    foreach pin $pins {
        lassign $pin name layer status box
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "footprint: the design has no port $name"
        }
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
        # The database calls DEF's FIXED firm
        $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    }
    set placed 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            error "footprint: pin [$bterm getName] has no place in the footprint"
        }
        incr placed
    }
    return $placed
}
