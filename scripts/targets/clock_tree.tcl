# Utilization of one level's core, and clock skew and insertion delay at one corner after the tree

source scripts/targets/views.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set database [target_input DATABASE]
set spef [target_input SPEF]
set partition_lib [target_input PARTITION_LIB]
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
set block [ord::get_db_block]

# Utilization of the core by cells, taps and macros, without fill and decap
if {[info exists ::env(UTILIZATION)] && $::env(UTILIZATION)} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
    set area [dict create cells 0.0 taps 0.0 macros 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {^(FILLER|DECAP)} $name]} {
            continue
        }
        set kind [expr {[$master isBlock] ? "macros" : [string match TAPCELL* $name] ? "taps" : "cells"}]
        dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
    set utilization [expr {100.0 * $used / $core_area}]
    puts [format "TARGET utilization/%s %.1f - PASS" $level $utilization]
    puts [format "  cells %.0f, taps %.0f and macros %.0f um2 in a core of %.0f um2" \
        [dict get $area cells] [dict get $area taps] [dict get $area macros] $core_area]
    if {[info exists ::env(START_UTILIZATION)] && $::env(START_UTILIZATION) ne ""} {
        puts [format "  %+.1f points from the %s%% of the floorplan" \
            [expr {$utilization - $::env(START_UTILIZATION)}] $::env(START_UTILIZATION)]
    }
}

# Timing in the functional mode with propagated clocks and nominal delays
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
if {$spef ne ""} {
    read_spef $spef
} else {
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "note: $level $corner: no extracted parasitics, so wires are estimated from the placement"
}

# A pin's latency is that of the clock's rising edge, which reaches an inverted clock pin as a fall.
# The partitions' clock pins at the top are left out: their registers belong to the partition.
proc latency_range {values} {
    format "%d at %.1f to %.1f" [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies [dict create]
    set unreached 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell eq "dpu"} {
            continue
        }
        set known {}
        foreach value [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] {
            if {[string is double -strict $value] && abs($value) < 1e9} {
                lappend known $value
            }
        }
        if {$known eq ""} {
            incr unreached
            continue
        }
        set kind [expr {[string match {fake*} $cell] ? "macros" : [regexp {^(DLL|DHL)} $cell] ? "latches" : "flops"}]
        dict lappend latencies $kind [tcl::mathfunc::min {*}$known]
    }
    set all [concat {*}[dict values $latencies]]
    if {$all eq ""} {
        puts "TARGET clock_skew/$level/$name/$corner - - FAIL"
        puts "  no register clock pin is reached by $name"
        continue
    }
    set least [tcl::mathfunc::min {*}$all]
    set most [tcl::mathfunc::max {*}$all]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set kinds [join [lmap kind [lsort [dict keys $latencies]] {
        format "%s %s" $kind [latency_range [dict get $latencies $kind]]
    }] ", "]
    puts [format "TARGET clock_skew/%s/%s/%s %.1f - PASS" $level $name $corner [expr {$most - $least}]]
    puts "  latency in ps: $kinds"
    puts [format "TARGET insertion_delay/%s/%s/%s %.1f - PASS" $level $name $corner $mean]
    puts [format "  mean of %d clock pins, largest %.1f ps" [llength $all] $most]
    if {$unreached} {
        puts "note: $level $name $corner: $unreached register clock pins have no arrival"
    }
}
