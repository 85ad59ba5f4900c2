# One mode's constraints written out flat, as sign-off reads them on the final layout at one corner

source flow/lib/kit.tcl
source flow/lib/flow.tcl

foreach lib [kit_liberty $::env(CORNER)] {
    read_liberty $lib
}
set extra_libs {}
if {[info exists ::env(EXTRA_LIBS)]} {
    set extra_libs $::env(EXTRA_LIBS)
}
foreach lib $extra_libs {
    read_liberty $lib
}
read_db $::env(LAYOUT)
read_spef $::env(SPEF)

# at_mean_arrival picks each clock's reference register from the extracted tree, so the SPEF is
# read before the constraints.
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
    flow_read_mode_sdc $sdc
}
write_sdc $::env(OUT)

# Reference registers against sign-off's
# Registers whose latencies lie equally near the mean can be picked in another order by another
# timer. A pick other than sign-off's stands only where the two registers' clock arrivals here
# differ by 1 ps at most, so that every budget moves by no more than that.
proc mode_sdc_latency {clock pin} {
    with_output_to_variable text {report_arrival [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

if {[info exists ::env(SIGNOFF_STA)]} {
    set file [open $::env(OUT)]
    set ours {}
    foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $file]] {
        dict lappend ours $clock $pin
    }
    close $file
    set file [open $::env(SIGNOFF_STA)]
    set theirs {}
    foreach line [split [read $file] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "reference"} {
            dict set theirs [lindex $fields 1] [lindex $fields 2]
        }
    }
    close $file
    dict for {clock pin} $theirs {
        if {![dict exists $ours $clock]} {
            error "reference: sign-off refers $clock to $pin, the written constraints to no register"
        }
        foreach mine [lsort -unique [dict get $ours $clock]] {
            set gap [expr {[mode_sdc_latency $clock $mine] - [mode_sdc_latency $clock $pin]}]
            puts [format "reference: %s %s, sign-off %s, %+.2f ps" $clock $mine $pin $gap]
            if {abs($gap) > 1.0} {
                error "reference: $mine is [format %.2f $gap] ps from sign-off's $pin"
            }
        }
    }
}
