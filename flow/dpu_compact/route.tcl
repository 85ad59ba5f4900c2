# Partition dpu, compact outline: global route, repair on routed estimates, fill, detailed route and antenna check

source flow/dpu_compact/setup.tcl
source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl

set modes {func shift capture bist}
flow_read_views
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
flow_read_modes constraints/dpu_compact $modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports

# Global route
# The stage stops on overflow: global_route fails without -allow_congestion.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_route.congestion.rpt -verbose
estimate_parasitics -global_routing

# The port budgets take their reference registers from the timed tree, as sign-off does, so the
# constraints are read again whenever the wires are valued anew.
flow_reread_modes constraints/dpu_compact $modes
flow_scene_summary 5_groute

# Repair on the routes, every mode at both corners
set route_setup_margin 10
set route_hold_margin 20
flow_repair_held_nets constraints/dpu_compact $modes {scan_en scan_mode} -case_ports -slew_margin 10
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin

# The legalizer moves cells, whose nets are routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route.congestion_repair.rpt
check_placement
estimate_parasitics -global_routing
flow_scene_summary 5_groute_repair

# Fill
# Every gap in the rows is filled ahead of detailed routing, so the router sees the decap cells'
# metal. Decaps first, in every flavour so that each gap takes the implant of its neighbours.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $fill_cells
global_connect
check_placement

# Detailed route
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $reports/5_route.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
flow_route_markers $reports/5_route.drc.rpt

# Antennas
# The kit's LEF gives no antenna rules and no diode, so this check is expected to find nothing;
# anything that it finds stops the stage.
proc route_antennas {report} {
    set antennas [check_antennas -report_file $report]
    if {$antennas > 0} {
        error "route: $antennas nets break the antenna rules"
    }
}
route_antennas $reports/5_route.antenna.rpt

# Saved before extraction, which drops the router's patches
flow_checks
flow_save 5_route

# Hold on extracted wires
# The estimates gave long wires, such as those from the scan inputs to their first flops, up to
# 20 ps more at the fast corner than extraction does, which hid hold misses there. Hold is
# repaired once more on the extracted wires, with the standing cells locked, and the nets of the
# new cells are routed again.
set extracted_hold_margin 10
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
flow_reread_modes constraints/dpu_compact $modes
flow_scene_summary 5_route_extracted
if {[flow_worst_slack -min] < $extracted_hold_margin} {
    remove_fillers
    set masters [flow_masters]
    set locked [flow_lock_placed]
    global_route -start_incremental
    repair_timing -hold -hold_margin $extracted_hold_margin
    detailed_placement
    flow_unlock $locked
    global_route -end_incremental
    puts "route: [flow_unroute_changed $masters] nets to route again"
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $reports/5_route.eco_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    flow_route_markers $reports/5_route.eco_drc.rpt
    route_antennas $reports/5_route.eco_antenna.rpt
    flow_checks
    flow_save 5_route
}
