# Path listings shared by the study's timing sessions; times in ps

proc study_name {object} {
    if {$object eq "" || $object eq "NULL"} {
        return -
    }
    get_full_name $object
}

proc study_slacks {tag} {
    foreach {check side} {setup max hold min} {
        puts [format "SLACK %s %s %.1f" $check $tag [worst_slack -$side]]
    }
}

# Every endpoint under the limit, with its worst path's start and clocks
proc study_endpoints {file limit} {
    set stream [open $file w]
    puts $stream "check\tslack\tstart\tend\tlaunch\tcapture"
    foreach {check side} {setup max hold min} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $limit -sort_by_slack] {
            puts $stream [format "%s\t%.1f\t%s\t%s\t%s\t%s" $check [get_property $end slack] \
                [study_name [get_property $end startpoint]] [study_name [get_property $end endpoint]] \
                [study_name [get_property $end startpoint_clock]] [study_name [get_property $end endpoint_clock]]]
        }
    }
    close $stream
}

# The unit of a pin: a port's name without its index, or the first level of an instance's name
proc study_unit {pin} {
    set name [study_name $pin]
    if {[string first / $name] < 0} {
        return port:[regsub {\[\d+\]$} $name {}]
    }
    set instance [regsub {/[^/]+$} $name {}]
    set first [lindex [split [string map {\\ {}} [lindex [split $instance /] end]] .] 0]
    return [regsub -all {\[\d+\]} $first {}]
}

# The worst path of every pair of units among the paths under 30 ps, reported in full
proc study_worst_by_class {prefix} {
    foreach {check side} {setup max hold min} {
        set worst [dict create]
        set counts [dict create]
        foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max 30 -sort_by_slack] {
            set key "[study_unit [get_property $end startpoint]] -> [study_unit [get_property $end endpoint]]"
            if {![dict exists $worst $key]} {
                dict set worst $key [list [get_property $end startpoint] [get_property $end endpoint]]
            }
            dict incr counts $key
        }
        set stream [open $prefix.$check.classes.txt w]
        dict for {key entry} $worst {
            lassign $entry start end
            puts $stream "CLASS $key ENDPOINTS [dict get $counts $key]"
            sta::redirect_string_begin
            report_checks -path_delay $side -from $start -to $end -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1
            puts $stream [sta::redirect_string_end]
        }
        close $stream
    }
}

proc study_port_group {prefix name selection} {
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
            -sort_by_slack]
        if {[llength $ends] == 0} {
            puts "PORT $name $check none"
            continue
        }
        set end [lindex $ends 0]
        puts [format "PORT %s %s %.1f %s %s" $name $check [get_property $end slack] \
            [study_name [get_property $end startpoint]] [study_name [get_property $end endpoint]]]
        report_checks {*}$selection -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
            > $prefix.port_$name.$check.rpt
    }
}

# Cells on the worst path of every setup endpoint under the limit, once each, with their library cell
proc study_path_cells {file limit} {
    set cells [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $limit] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[string first / [get_full_name $pin]] < 0} {
                continue
            }
            set instance [get_cells -of_objects $pin]
            dict set cells [get_full_name $instance] [get_property $instance ref_name]
        }
    }
    set stream [open $file w]
    dict for {name cell} $cells {
        puts $stream "$name\t$cell"
    }
    close $stream
}
