# Kit views for the target sessions, in the timer's units (ps, fF)

source flow/lib/kit.tcl

set target_kit_corner [dict create slow SS fast FF typical TT]

# The kit's clock gates give their CLK to GCLK arc a condition that no rising edge meets once ENA or SE
# is held at 1, so the registers behind a gate forced open would go untimed. The sessions read copies of
# the SEQ libraries without that condition.
proc target_liberty {corner} {
    global target_kit_corner
    set folder [expr {[info exists ::env(TARGETS_BUILD)] ? $::env(TARGETS_BUILD) : "build/targets"}]/liberty
    file mkdir $folder
    set libs {}
    foreach lib [kit_liberty [dict get $target_kit_corner $corner]] {
        if {![string match *_SEQ_* [file tail $lib]]} {
            lappend libs $lib
            continue
        }
        set copy $folder/[file tail $lib]
        if {![file exists $copy] || [file mtime $copy] < [file mtime $lib]} {
            set stream [open $lib]
            set text [read $stream]
            close $stream
            set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
            if {$count == 0 && [string match "*cell (ICG*" $text]} {
                error "target_liberty: the clock gates of $lib no longer have the expected condition"
            }
            # Sessions may start together, so each writes its own file and renames it into place.
            set partial $copy.[pid]
            set stream [open $partial w]
            puts -nonewline $stream $text
            close $stream
            file rename -force $partial $copy
        }
        lappend libs $copy
    }
    return $libs
}

# Optional inputs are given as empty strings; a path that is given must exist.
proc target_input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        return ""
    }
    if {![file readable $::env($name)]} {
        error "$name: cannot read $::env($name)"
    }
    return $::env($name)
}
