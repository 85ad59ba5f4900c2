# Worst flat slack of each DRAM and host port in one mode at one corner

# The flat session of flat timing, with its own reports
source scripts/targets/flat_timing.tcl

set check $::env(CHECK)
set side [dict get {setup max hold min} $check]

# Endpoints that the top's table names for each input, as a partition pin or a top register pin
set named [dict create]
set stream [open [target_input ENDPOINTS]]
foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] port endpoint
    dict lappend named $port $endpoint
}
close $stream

proc worst_of {ends} {
    set worst {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_property $end startpoint] [get_property $end endpoint]]
        }
    }
    return $worst
}

# Pins where the paths of an input leave the top's buffers and inverters: partition pins, other cells'
# inputs and output ports
proc fanout_pins {port} {
    set seen [dict create]
    set found {}
    set nets [list [get_nets [get_full_name $port]]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set cell [get_cells -of_objects $pin]
            if {[partition_of $name] eq "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend nets {*}[get_nets -quiet -of_objects $output]
                }
            } else {
                lappend found $name
            }
        }
        foreach output [get_ports -quiet -of_objects $net -filter "direction == output"] {
            lappend found [get_full_name $output]
        }
    }
    return $found
}

proc ns {slack} {
    return [format %.6f [expr {$slack / 1000.0}]]
}

# DRAM and host link ports
set ports {}
foreach port [get_ports {dram* host_req_* host_rsp_*}] {
    if {[regexp {^(dram\d+|host_req|host_rsp)_} [get_full_name $port]]} {
        lappend ports $port
    }
}

# Worst path of an input to the endpoints that the top's table names for it, as slack and endpoint
proc named_path {port endpoints} {
    global side unknown
    set registers {}
    set boundary {}
    foreach endpoint $endpoints {
        set pin [get_pins -quiet $endpoint]
        if {$pin eq ""} {
            puts "UNKNOWN [get_full_name $port] $endpoint"
            incr unknown
        } elseif {[partition_of $endpoint] ne ""} {
            lappend boundary $pin
        } else {
            lappend registers $pin
        }
    }

    # Each search frees the path ends of the last one, so the worst is taken from each in turn.
    set paths {}
    if {[llength $registers]} {
        lappend paths [worst_of [find_timing_paths -path_delay $side -from $port -to $registers \
            -group_path_count 1 -endpoint_path_count 1]]
    }
    if {[llength $boundary]} {
        lappend paths [worst_of [find_timing_paths -path_delay $side -from $port -through $boundary \
            -group_path_count 1 -endpoint_path_count 1]]
    }
    set path [lindex [lsort -real -index 0 [lsearch -all -inline -not -exact $paths {}]] 0]
    if {[llength $path] == 0} {
        return {}
    }
    return [list [lindex $path 0] [get_full_name [lindex $path 2]]]
}

# The port's own slack is that of its worst path. An input is also timed to the endpoints that the
# top's table names for it alone, because the table keeps one path per endpoint and hides an input
# whose path to a shared endpoint is not the worst there. A search from one input takes about a
# second, so it is left out where every path of the input crosses a named partition pin or ends at
# a named register, since the port's own slack is then the same figure.
set count 0
set unknown 0
foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set slack [get_property $port slack_$side]
    set worst -
    if {abs($slack) < 1e6} {
        set worst [ns $slack]
    }
    set path {}
    if {$direction ne "input"} {
        set end [worst_of [find_timing_paths -path_delay $side -to $port -group_path_count 1 -endpoint_path_count 1]]
        if {[llength $end]} {
            set path [list [lindex $end 0] [get_full_name [lindex $end 1]]]
        }
    } else {
        set endpoints {}
        if {[dict exists $named $name]} {
            set endpoints [dict get $named $name]
        }
        set covered [expr {[llength $endpoints] > 0}]
        foreach pin [fanout_pins $port] {
            if {$pin ni $endpoints} {
                set covered 0
            }
        }
        if {$covered && $worst ne "-"} {
            set path [list $slack -]
        } else {
            set path [named_path $port $endpoints]
        }
    }
    if {[llength $path]} {
        puts "PORT $name $direction $check $worst [ns [lindex $path 0]] [lindex $path 1]"
    } else {
        puts "PORT $name $direction $check $worst - -"
    }
    incr count
}

puts "PORTS DONE $check $count $unknown"
