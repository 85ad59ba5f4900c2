# Slew at every pin of the clock trees against the constraints' clock-path limit, in one mode at one corner

source scripts/targets/views.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set database [target_input DATABASE]
set spef [target_input SPEF]
set partition_lib [target_input PARTITION_LIB]
set name clock_slew/$level/$mode/$corner
if {$database eq ""} {
    error "no database was given"
}

# Views and layout
foreach lib [target_liberty $corner] {
    read_liberty $lib
}
if {$partition_lib ne ""} {
    read_liberty $partition_lib
}
read_db $database

# Every clock-path limit that the constraints set is noted on its way to the timer.
set clock_path_limits {}
rename set_max_transition target_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -regexp $args {^-}]
        lappend ::clock_path_limits [list [lindex $words 0] [lmap clock [lindex $words end] {get_name $clock}] \
            [expr {"-rise" in $args ? "rise" : "-fall" in $args ? "fall" : "both"}]]
    }
    uplevel 1 [list target_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$clock_path_limits eq ""} {
    puts "TARGET $name - - PASS"
    puts "  the constraints of this mode set no clock-path limit"
    exit 0
}
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
} else {
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "note: $level $mode $corner: no extracted parasitics, so wires are estimated from the placement"
}

# Every pin on a clock net: buffers, gates, muxes and the registers' clock pins
set pins {}
foreach net [sta::find_all_clk_nets] {
    lappend pins {*}[get_pins -of_objects $net] {*}[get_ports -quiet -of_objects $net]
}

foreach entry $clock_path_limits {
    lassign $entry limit clocks edges
    set worst 0.0
    set worst_pin ""
    set checked 0
    set over 0
    foreach pin $pins {
        set reached [lmap clock [get_property $pin clocks] {get_name $clock}]
        set limited 0
        foreach clock $clocks {
            if {$clock in $reached} {
                set limited 1
            }
        }
        if {!$limited} {
            continue
        }
        set slews {}
        foreach edge [expr {$edges eq "both" ? {rise fall} : $edges}] {
            set value [get_property $pin slew_max_$edge]
            if {[string is double -strict $value]} {
                lappend slews $value
            }
        }
        if {$slews eq ""} {
            continue
        }
        set slew [tcl::mathfunc::max {*}$slews]
        incr checked
        if {$slew > $limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set verdict [expr {$checked > 0 && $over == 0 ? "PASS" : "FAIL"}]
    puts [format "TARGET %s/%s %.1f %s %s" $name [join $clocks +] $worst $limit $verdict]
    puts "  $over of $checked clock pins over; the worst is $worst_pin"
}
