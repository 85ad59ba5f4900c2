# Partition dpu, compact outline: final database and netlist, and timing on extracted parasitics

source flow/dpu_compact/setup.tcl
source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/dpu_compact/pin_buffers.tcl

set modes {func shift capture bist}
flow_read_views
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
flow_read_modes constraints/dpu_compact $modes
set reports $build_dir/reports
file mkdir $reports

# Checks of the routed and filled layout
check_placement
detailed_route -check_only -output_drc $reports/6_final.drc.rpt -verbose 0
flow_route_markers $reports/6_final.drc.rpt
flow_checks

# The DRAM inputs' buffers stay next to their pins, which the timing views rely on. Pins over a
# bank's edge have theirs just past its halo, about 6 um away.
pin_buffers_check $north_pins 10.0

# Final database
# Saved before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/6_final.v

# Timing on extracted parasitics
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
flow_reread_modes constraints/dpu_compact $modes
file delete $reports/6_final.tree.txt
clock_report $reports/6_final.tree.txt extracted {clk ring_clk}
clock_slew_report $reports/6_final.clock_slew.txt
flow_scene_summary 6_final
flow_report 6_final
