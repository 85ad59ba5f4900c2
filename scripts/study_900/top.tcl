# Top dpu_cluster against the 900 MHz grade's constraints, with the partition's views, one mode at one corner (openroad)

source scripts/targets/views.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set tag ${mode}_$corner
file mkdir $out

# Layout, partition view and parasitics
suppress_message STA 1212
foreach lib [target_liberty $corner] {
    read_liberty $lib
}
read_liberty $::env(PARTITION_LIB)
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Constraints, timed as sign-off does
set ::clock_tree_built 1
source constraints/dpu_cluster_900/$mode.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(SPEF)

source scripts/study_900/paths.tcl

study_slacks $tag
study_endpoints $out/$tag.endpoints.tsv 30
study_worst_by_class $out/$tag
if {$corner eq "slow"} {
    study_path_cells $out/$tag.path_cells.tsv 30
}

# Port groups
set groups [dict create \
    host_in [list -from [get_ports -filter "direction == input" host_*]] \
    host_out [list -to [get_ports -filter "direction == output" host_*]] \
    dram_in [list -from [get_ports -filter "direction == input" dram*]] \
    dram_out [list -to [get_ports -filter "direction == output" dram*]] \
    to_partitions [list -to [get_pins -of_objects [get_cells -filter "ref_name == dpu" *] -filter "direction == input"]] \
    from_partitions [list -from [get_pins -of_objects [get_cells -filter "ref_name == dpu" *] -filter "direction == output"]]]
dict for {name selection} $groups {
    study_port_group $out/$tag $name $selection
}

# Clock arrivals, midway between early and late, and the arrival and required time at every partition pin
proc study_clock_arrival {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk]} {
        return ""
    }
    return [sta::time_sta_ui [lindex [dict get $found clk] 1]]
}

if {$mode ne "shift"} {
    set stream [open $out/$tag.clock.tsv w]
    puts $stream "pin\tarrival"
    foreach pin [all_registers -clock_pins] {
        set arrival [study_clock_arrival $pin]
        if {$arrival ne ""} {
            puts $stream [format "%s\t%.1f" [get_full_name $pin] $arrival]
        }
    }
    puts $stream [format "MEAN\t%.1f" [mean_clock_arrival clk]]
    close $stream

    set stream [open $out/$tag.pins.tsv w]
    puts $stream "pin\tdirection\tarrival_rise\tarrival_fall\tslack_rise\tslack_fall"
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == dpu" *]] {
        set values {}
        foreach property {arrival_max_rise arrival_max_fall slack_max_rise slack_max_fall} {
            set value [get_property $pin $property]
            lappend values [expr {$value eq "" || abs($value) > 1e6 ? "-" : [format %.1f $value]}]
        }
        puts $stream [join [list [get_full_name $pin] [get_property $pin direction] {*}$values] \t]
    }
    close $stream

    # Arrivals along the worst path through each DRAM port and each BIST status hop, at the ports and
    # the partitions' pins
    set stream [open $out/$tag.wires.tsv w]
    puts $stream "through\tpin\tarrival"
    set hops [get_pins -of_objects [get_cells -filter "ref_name == dpu" *] -filter "name == bist_status_in"]
    foreach object [concat [get_ports dram*] $hops] {
        set ends [find_timing_paths -through $object -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            continue
        }
        foreach point [get_property [lindex $ends 0] points] {
            set name [get_full_name [get_property $point pin]]
            if {[string first / $name] < 0 || [string match {g_dpu*/dram_*} $name] || [string match {g_dpu*/bist_status_*} $name]} {
                puts $stream [format "%s\t%s\t%.1f" [get_full_name $object] $name [get_property $point arrival]]
            }
        }
    }
    close $stream
}
puts "DONE $tag"
