# Clock trees of the top, then timing repair against the built trees

set out $::env(OUT)
set start $out/place.odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

# Trees
# The clk tree feeds the partitions through their root gates in the central channel. The skew
# limit keeps the tree builder from spending skew on timing, which the port budgets would pay.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30
set_propagated_clock [all_clocks]

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Repair
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Timing at both corners
set reports $out/reports
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt
report_worst_slack -max > $reports/clock_summary.rpt
report_worst_slack -min >> $reports/clock_summary.rpt
report_tns >> $reports/clock_summary.rpt
report_checks -path_delay max -group_path_count 10 > $reports/clock_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/clock_hold.rpt
report_cell_usage > $reports/clock_cells.rpt

# Save
write_db $out/clock.odb
write_def $out/clock.def
