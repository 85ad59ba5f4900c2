# Final database, netlist and parasitics of the top, and timing on them

set out $::env(OUT)
set build_dir $out
set start $out/route.odb
source [file join [file dirname [info script]] setup.tcl]
source flow/lib/flow.tcl
source flow/lib/clock.tcl
source [file join [file dirname [info script]] modes.tcl]
set ::clock_tree_built 1
cluster_read_modes
set reports $out/reports
file mkdir $reports

# Checks of the routed and filled layout
check_placement
detailed_route -check_only -output_drc $reports/6_final.drc.rpt -verbose 0
flow_route_markers $reports/6_final.drc.rpt

# Final database
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/6_final.v

# Timing on extracted parasitics
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
cluster_reread_modes
file delete $reports/6_final.tree.txt
clock_report $reports/6_final.tree.txt extracted {clk ring_clk}
clock_shift_pins $reports/6_final.shift_pins.txt
clock_slew_report $reports/6_final.clock_slew.txt
flow_scene_summary 6_final
report_design_area > $reports/6_final.area.rpt
report_checks -path_delay max -group_path_count 10 > $reports/6_final.setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/6_final.hold.rpt
