# The top's own timing at its ports in one mode and corner, one row a port

source flow/lib/kit.tcl
source flow/lib/flow.tcl

foreach lib [kit_liberty $::env(CORNER)] {
    read_liberty $lib
}
read_liberty $::env(VIEW_LIB)
read_db $::env(LAYOUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
flow_read_mode_sdc $::env(SDC)

set fields {}
foreach kind {arrival required slew} {
    foreach side {max min} {
        foreach edge {rise fall} {
            lappend fields ${kind}_${side}_$edge
        }
    }
}

# Transitions at the inputs
# With SLEWS, each input gets the slews of that earlier table in place of its driving cell. A driver
# puts its own delay between the input delay and the pin, where a Liberty arc starts.
if {[info exists ::env(SLEWS)]} {
    set file [open $::env(SLEWS)]
    set columns {}
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        set row [split $line \t]
        if {$columns eq {}} {
            set columns $row
            continue
        }
        if {[lindex $row 1] ne "input"} {
            continue
        }
        set port [get_ports [lindex $row 0]]
        foreach side {max min} {
            foreach edge {rise fall} {
                set slew [lindex $row [lsearch $columns slew_${side}_$edge]]
                set_input_transition -$side -$edge $slew $port
            }
        }
    }
    close $file
}

set file [open $::env(OUT) w]
puts $file "# setup_slack\t[worst_slack -max]"
puts $file "# hold_slack\t[worst_slack -min]"
puts $file [join [concat port direction $fields] \t]
foreach port [get_ports $::env(PORTS)] {
    set row [list [get_full_name $port] [get_property $port direction]]
    foreach field $fields {
        lappend row [get_property $port $field]
    }
    puts $file [join $row \t]
}
close $file
