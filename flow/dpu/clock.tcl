# Partition dpu: clock trees, port budgets against the built tree, and setup and hold repair

source flow/dpu/setup.tcl
source flow/lib/kit.tcl
source flow/lib/flow.tcl

flow_read_views
read_db $build_dir/3_place.odb
flow_read_constraints $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew
detailed_placement

# Port delays count from the mean arrival at the registers once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
flow_checks
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
flow_report 4_cts
flow_save 4_cts
