# Power of every instance of the flat cluster at the typical corner, with the activity of a simulation

source scripts/targets/views.tcl

set top_spef [target_input TOP_SPEF]
set partition_spef [target_input PARTITION_SPEF]

# Views and netlists
foreach lib [target_liberty typical] {
    read_liberty $lib
}
read_verilog [target_input PARTITION_NETLIST]
read_verilog [target_input TOP_NETLIST]
link_design dpu_cluster

# Parasitics
if {$top_spef ne ""} {
    read_spef $top_spef
}
if {$partition_spef ne ""} {
    foreach partition [get_cells -filter "ref_name == dpu" *] {
        read_spef -path [get_full_name $partition] $partition_spef
    }
}
if {$top_spef eq "" || $partition_spef eq ""} {
    puts "note: no parasitics for [expr {$top_spef eq "" ? "the top" : "the partition"}], so only pin loads count"
}

# Activity. The timer reads a VCD only with a clock defined. The clock is virtual, so that no clock
# network takes its activity from a period and the stopped clocks behind the root gates keep the
# simulation's.
create_clock -name activity -period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 1250}]
read_vcd -scope $::env(SCOPE) [target_input VCD]

# Every leaf instance, as the sign-off command lists them
set table [open $::env(OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [get_full_name $inst] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "WROTE $::env(OUT)"
