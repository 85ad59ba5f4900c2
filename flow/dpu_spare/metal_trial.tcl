# Partition dpu, spare cells: a metal-only change on a copy of the routed database

source flow/dpu_spare/setup.tcl
source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/spare/spare.tcl

set start_dir build/spare_trial/start
set build_dir build/spare_trial
set reports $build_dir/reports
file mkdir $reports

# Change
# An inverter pair of one group goes between a net's driver and the listed loads, or every load if
# none is listed. A spare flop takes the D net of a register on its own clock branch and drives the
# listed loads of that register's QN in its place.
set pair_group g13
set pair_net _06293_
set pair_loads {}
set clone_spare spare_g53_flop0
set clone_register {u_host_if.queue_count[0]$_SDFF_PP0_}
set clone_loads {_29910_/A _29911_/B3}

set modes {func shift capture bist}
flow_read_views
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
flow_read_modes constraints/dpu_compact $modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc trial_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "metal_trial: no instance $name"
    }
    return $inst
}

proc trial_pin {name} {
    if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
        error "metal_trial: $name is not INSTANCE/PIN"
    }
    set iterm [[trial_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "metal_trial: $inst_name has no pin $pin_name"
    }
    return $iterm
}

proc trial_pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Moves a pin to another net, and marks both nets for routing
set touched {}
proc trial_move {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

# Master, place, orientation and status of every instance
proc trial_placement {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

# Worst setup and hold path through the pair's loads, the clone's loads and into both flops
proc trial_paths {file} {
    global pair_sink_names clone_sink_names flop_d_names
    file delete $file
    foreach {through to} [list $pair_sink_names {} $clone_sink_names {} {} $flop_d_names] {
        set pins [expr {$through ne "" ? [list -through [get_pins $through]] : [list -to [get_pins $to]]}]
        foreach side {max min} {
            report_checks -path_delay $side -scenes [flow_scene_names] {*}$pins -group_path_count 1 \
                -fields {slew capacitance fanout} -digits 1 >> $file
        }
    }
}

# Pins of the change, checked before anything is edited
set pair_driver_net [$block findNet $pair_net]
if {$pair_driver_net eq "NULL"} {
    error "metal_trial: no net $pair_net"
}
if {$pair_loads eq ""} {
    set pair_sinks {}
    foreach iterm [$pair_driver_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pair_sinks $iterm
        }
    }
} else {
    set pair_sinks [lmap name $pair_loads {trial_pin $name}]
}
foreach iterm $pair_sinks {
    if {[$iterm getNet] ne $pair_driver_net} {
        error "metal_trial: [trial_pin_name $iterm] is not on $pair_net"
    }
}
set pair_sink_names [lmap iterm $pair_sinks {trial_pin_name $iterm}]

# A spare is free while its inputs are on its group's tie net, which is found by the tie cell's pin
set inv0 [trial_inst spare_${pair_group}_inv0]
set inv1 [trial_inst spare_${pair_group}_inv1]
set pair_tie [[[trial_inst spare_${pair_group}_tie0] findITerm L] getNet]
foreach inst [list $inv0 $inv1] {
    if {[[$inst findITerm A] getNet] ne $pair_tie} {
        error "metal_trial: [$inst getName] is in use already"
    }
}

set spare [trial_inst $clone_spare]
set register [trial_inst $clone_register]
if {![regexp {^spare_(g\d+)_flop([01])$} $clone_spare -> clone_group tie_index]} {
    error "metal_trial: $clone_spare is not a spare flop"
}
set clone_tie [[[trial_inst spare_${clone_group}_tie$tie_index] findITerm L] getNet]
if {[[$spare findITerm D] getNet] ne $clone_tie} {
    error "metal_trial: $clone_spare is in use already"
}
if {[spare_branch $spare] ne [spare_branch $register]} {
    error "metal_trial: $clone_spare and $clone_register are on different clock branches"
}
set flavour {_ASAP7_75t_[A-Z]+$}
if {[regsub $flavour [[$spare getMaster] getName] ""] ne [regsub $flavour [[$register getMaster] getName] ""]} {
    error "metal_trial: $clone_register is not a [[$spare getMaster] getName]"
}
set register_qn [[$register findITerm QN] getNet]
set spare_qn [[$spare findITerm QN] getNet]
set clone_sinks [lmap name $clone_loads {trial_pin $name}]
foreach iterm $clone_sinks {
    if {[$iterm getNet] ne $register_qn || [[$iterm getMTerm] getName] eq "SI"} {
        error "metal_trial: [trial_pin_name $iterm] is not a functional load of $clone_register"
    }
}
set clone_sink_names [lmap iterm $clone_sinks {trial_pin_name $iterm}]
set flop_d_names [list [trial_pin_name [$register findITerm D]] [trial_pin_name [$spare findITerm D]]]

# Slack before the change
read_spef $start_dir/6_final.spef
flow_reread_modes constraints/dpu_compact $modes
flow_scene_summary trial_start
trial_paths $reports/trial_start.paths.rpt
set start_places [trial_placement]

# Edit
# The gates and tie nets are dont_touch from insertion, which refuses any reconnection of their pins,
# so the flag is lifted for the edit and set again after routing.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set held_insts [list $inv0 $inv1]
set held_nets [lsort -unique [list $pair_tie $clone_tie]]
foreach object [concat $held_insts $held_nets] {
    $object setDoNotTouch 0
}

set inv0_out [odb::dbNet_create $block spare_${pair_group}_inv0_y]
set inv1_out [odb::dbNet_create $block spare_${pair_group}_inv1_y]
trial_move [$inv0 findITerm A] $pair_driver_net
trial_move [$inv0 findITerm Y] $inv0_out
trial_move [$inv1 findITerm A] $inv0_out
trial_move [$inv1 findITerm Y] $inv1_out
foreach iterm $pair_sinks {
    trial_move $iterm $inv1_out
}

trial_move [$spare findITerm D] [[$register findITerm D] getNet]
foreach iterm $clone_sinks {
    trial_move $iterm $spare_qn
}
puts "metal_trial: [llength $pair_sinks] loads behind [$inv1 getName], [llength $clone_sinks] behind $clone_spare"

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal_trial: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental

set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $reports/trial.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
flow_route_markers $reports/trial.drc.rpt
foreach object [concat $held_insts $held_nets] {
    $object setDoNotTouch 1
}

# Checks of the changed layout
dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
        error "metal_trial: net $name has no wires"
    }
}
set end_places [trial_placement]
set changed {}
foreach name [lsort -unique [concat [dict keys $start_places] [dict keys $end_places]]] {
    if {![dict exists $start_places $name] || ![dict exists $end_places $name] ||
        [dict get $start_places $name] ne [dict get $end_places $name]} {
        lappend changed $name
    }
}
if {[llength $changed] > 0} {
    error "metal_trial: [llength $changed] cells were added, removed, moved or resized: [lrange $changed 0 9]"
}
puts "metal_trial: [dict size $end_places] instances, every one as in the start database"
check_placement
detailed_route -check_only -output_drc $reports/6_final.drc.rpt -verbose 0
flow_route_markers $reports/6_final.drc.rpt
flow_checks

# Final database, saved before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/6_final.v

# Timing on extracted parasitics
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
flow_reread_modes constraints/dpu_compact $modes
trial_paths $reports/6_final.paths.rpt
flow_scene_summary 6_final
flow_report 6_final
