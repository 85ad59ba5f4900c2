# Partition dpu, ECO 1: the counter clear patched into the routed 1.0 database.
# The patch's cells come from its synthesized netlist. Standing cells keep their places and sizes,
# the new cells go into the gaps next to the registers that they serve, and only the nets that they
# touch are routed again.

source flow/dpu/setup.tcl
source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl

set start_dir $build_dir
set build_dir build/dpu_eco1
set patch_netlist build/eco1/patch/eco1_counter_clear.v
set reports $build_dir/reports
file mkdir $reports

set modes {func shift capture bist}
flow_read_views
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
flow_read_modes constraints/dpu $modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Slack of the 1.0 layout on its own extraction
read_spef $start_dir/6_final.spef
flow_reread_modes constraints/dpu $modes
flow_scene_summary eco1_start
set counter_pins [get_pins -hierarchical {u_csr.*/D}]
report_checks -path_delay max -scenes slow -to $counter_pins -group_path_count 5 -digits 1 \
    > $reports/eco1_start.counters.rpt
report_checks -path_delay min -scenes fast -to $counter_pins -group_path_count 5 -digits 1 \
    >> $reports/eco1_start.counters.rpt

# Registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
        dict set registers $register $inst
    }
}

proc eco_register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco1: the start database has no register $name"
    }
    return [dict get $registers $name]
}

# Patch inputs: the request registers' outputs and the counters' next-state nets
set port_nets {}
foreach {port register} {csr_req_valid_n u_ring_stop.csr_req_valid csr_req_write_n u_ring_stop.csr_req_write} {
    set flop [eco_register $register]
    dict set port_nets $port [[$flop findITerm QN] getNet]
}
for {set bit 0} {$bit < 8} {incr bit} {
    set flop [eco_register "u_ring_stop.csr_req_addr\[$bit\]"]
    dict set port_nets "csr_req_addr_n\[$bit\]" [[$flop findITerm QN] getNet]
}

# Fill comes out where the new cells may go, and is put back around them later
set fillers {}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
foreach filler $fillers {
    odb::dbInst_destroy [$block findInst [lindex $filler 0]]
}
puts "eco1: [llength $fillers] fill cells taken out"

# Standing cells are locked, so that the legalizer moves only new ones. The global routes follow
# every edit from here on.
set masters [flow_masters]
set standing_nets [lmap net [$block getNets] {$net getName}]
set locked [flow_lock_placed]
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

# Patch outputs: each counter flop's D pin moves to a net of its own, which the patch drives
set index 0
foreach counter {u_csr.cycles u_csr.retired_count u_csr.replay_count u_csr.dma_words} {
    for {set bit 0} {$bit < 32} {incr bit} {
        set d [[eco_register "$counter\[$bit\]"] findITerm D]
        dict set port_nets "count_next\[$index\]" [$d getNet]
        set cleared [odb::dbNet_create $block "eco1_count_next_cleared_$index"]
        $d disconnect
        $d connect $cleared
        dict set port_nets "count_next_cleared\[$index\]" $cleared
        incr index
    }
}

# Patch cells from the synthesized netlist
set patch_text [read [set channel [open $patch_netlist]]]
close $channel
set patch_nets {}
set patch_insts {}
set cell_pattern {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(((?:\s*\.\w+\([^()]*\),?)+)\s*\);}
foreach {whole master_name name pins} [regexp -all -inline $cell_pattern $patch_text] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco1: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "eco1_[string trim $name _]"]
    foreach {pin_whole pin net_name} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } elseif {[dict exists $patch_nets $net_name]} {
            set net [dict get $patch_nets $net_name]
        } else {
            set net [odb::dbNet_create $block "eco1_net_[string trim $net_name _]"]
            dict set patch_nets $net_name $net
        }
        [$inst findITerm $pin] connect $net
    }
    lappend patch_insts $inst
}
if {[llength $patch_insts] == 0} {
    error "eco1: $patch_netlist holds no cells"
}
foreach {net_name net} $port_nets {
    if {[llength [$net getITerms]] < 2} {
        error "eco1: patch port $net_name is not joined to the layout"
    }
}
global_connect
puts "eco1: [llength $patch_insts] patch cells, [dict size $patch_nets] patch nets"

# Each patch cell starts at the middle of the standing cells on its nets, or, for the gates inside
# the decoder, of the patch cells already placed next to them.
proc eco_neighbours {inst} {
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[$other_inst getName] ne [$inst getName]} {
                lappend neighbours $other_inst
            }
        }
    }
    return $neighbours
}

set placed {}
foreach round {1 2 3 4 5 6} {
    foreach inst $patch_insts {
        if {[dict exists $placed [$inst getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach neighbour [eco_neighbours $inst] {
            set name [$neighbour getName]
            if {[dict exists $masters $name] || [dict exists $placed $name]} {
                lappend xs [lindex [$neighbour getLocation] 0]
                lappend ys [lindex [$neighbour getLocation] 1]
            }
        }
        if {[llength $xs]} {
            set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
            set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] [list $x $y]
        }
    }
}
if {[dict size $placed] != [llength $patch_insts]} {
    error "eco1: [expr {[llength $patch_insts] - [dict size $placed]}] patch cells have no placed neighbour"
}

# Limits and timing of the patch on placement estimates. Standing cells and nets are held, so that
# repair sizes and buffers only the patch.
proc eco_hold_standing {value} {
    global block masters standing_nets
    dict for {name master} $masters {
        [$block findInst $name] setDoNotTouch $value
    }
    foreach name $standing_nets {
        [$block findNet $name] setDoNotTouch $value
    }
}
eco_hold_standing 1
estimate_parasitics -placement
repair_design
set eco_setup_margin 20
set eco_hold_margin 20
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
flow_unlock $locked
eco_hold_standing 0
check_placement

# Displacement from the starting points
set worst 0
foreach inst $patch_insts {
    lassign [dict get $placed [$inst getName]] x y
    lassign [$inst getLocation] final_x final_y
    set worst [expr {max($worst, abs($final_x - $x) + abs($final_y - $y))}]
}
puts "eco1: patch cells moved at most [expr {$worst / 1000.0}] um from their starting points"

# Fill back, except where a new cell now stands
set new_boxes {}
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set clash 0
    if {[dict exists $new_boxes $y]} {
        foreach span [dict get $new_boxes $y] {
            if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
                set clash 1
                break
            }
        }
    }
    if {!$clash} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
}
puts "eco1: [expr {[llength $fillers] - $restored}] fill cells give way to the patch"
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement -prefix ECO1_FILLER_ $fill_cells
global_connect
check_placement

# Routes of the touched nets
global_route -end_incremental -congestion_report_file $reports/eco1.congestion.rpt
puts "eco1: [flow_unroute_changed $masters] nets to route again"
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $reports/eco1.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
flow_route_markers $reports/eco1.drc.rpt
set antennas [check_antennas -report_file $reports/eco1.antenna.rpt]
if {$antennas > 0} {
    error "eco1: $antennas nets break the antenna rules"
}

# Checks of the patched layout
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
flow_reread_modes constraints/dpu $modes
report_checks -path_delay max -scenes slow -to $counter_pins -group_path_count 5 -digits 1 \
    > $reports/eco1_final.counters.rpt
report_checks -path_delay min -scenes fast -to $counter_pins -group_path_count 5 -digits 1 \
    >> $reports/eco1_final.counters.rpt
file delete $reports/6_final.tree.txt
clock_report $reports/6_final.tree.txt extracted {clk ring_clk}
clock_slew_report $reports/6_final.clock_slew.txt
flow_scene_summary 6_final
flow_report 6_final
