# Global route, repair on the routes, fill, detailed route to M7 and antennas

set out $::env(OUT)
set build_dir $out
set start $out/clock.odb
source [file join [file dirname [info script]] setup.tcl]
source flow/lib/flow.tcl
source [file join [file dirname [info script]] modes.tcl]
set ::clock_tree_built 1
cluster_read_modes
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $out/reports
file mkdir $reports

# Global route
# The router writes a congestion report only where a gcell is over its capacity, so an empty one
# stands for none, and no report of an earlier run is left behind.
set congestion_reports [list $reports/route_congestion.rpt $reports/route_congestion_repair.rpt]
file delete {*}$congestion_reports
# M6 and M7 carry no cell pins and, in the central channel, only the through wires and a third of
# the grid's stacks, so the router reserves a tenth of their tracks there instead of a quarter.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
cluster_reread_modes
flow_scene_summary groute

# Repair on the routes, every mode at both corners
set route_setup_margin 10
set route_hold_margin 20
flow_repair_held_nets constraints/dpu_cluster_compact $cluster_modes {scan_en scan_mode} -case_ports -slew_margin 10
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin

# The legalizer moves cells, whose nets are routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
foreach report $congestion_reports {
    if {![file exists $report]} {
        close [open $report w]
    }
}
check_placement
estimate_parasitics -global_routing
flow_scene_summary groute_repair
source [file join [file dirname [info script]] channel.tcl]
cluster_channel_report $reports/route_channel.rpt

# Fill
# Decaps first, in every flavour, so that each gap takes the implant of its neighbours
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $fill_cells
global_connect
check_placement

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
flow_route_markers $reports/route_drc.rpt

# Antennas
# The kit's LEF gives no antenna rules and no diode, so the check should find nothing; anything that
# it finds stops the stage.
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
if {$antennas > 0} {
    error "route: $antennas nets break the antenna rules"
}

# Saved before extraction, which drops the router's patches
write_db $out/route.odb
write_def $out/route.def
