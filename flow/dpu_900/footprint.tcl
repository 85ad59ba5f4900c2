# Die and signal pins of a released layout, for a derivative that keeps its footprint.
# footprint_read returns {width height pins}, in microns, with each pin as {name layer x y width height}.
# Every signal pin of our layouts is one rectangle on one layer, centred on its placed point, in
# orientation N; any other entry stops the stage.

proc footprint_read {def_file} {
    set file [open $def_file]
    set text [read $file]
    close $file
    if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> width height]} {
        error "footprint: no DIEAREA in $def_file"
    }
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
    set pins {}
    regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section
    foreach entry [regexp -all -inline {\n    - [^;]*;} $section] {
        if {[string match "*+ SPECIAL*" $entry]} {
            continue
        }
        if {![regexp {^\s*- (\S+) .*LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} \
                $entry -> name layer x1 y1 x2 y2 x y]} {
            error "footprint: pin entry not read: [string trim $entry]"
        }
        lappend pins [list $name $layer [expr {$x / double($units)}] [expr {$y / double($units)}] \
            [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
    }
    return [list [expr {$width / double($units)}] [expr {$height / double($units)}] $pins]
}

proc footprint_place_pins {pins} {
    foreach pin $pins {
        lassign $pin name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    }
    set placed 0
    foreach bterm [[ord::get_db_block] getBTerms] {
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
