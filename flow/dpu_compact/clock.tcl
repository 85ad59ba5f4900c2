# Partition dpu, compact outline: clock trees, port budgets against the built tree, and setup and hold repair

source flow/dpu_compact/setup.tcl
source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl

set modes {func shift capture bist}
flow_read_views
read_db $build_dir/3_place.odb
flow_read_modes constraints/dpu_compact $modes
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
file mkdir $build_dir/reports
set tree_report $build_dir/reports/4_cts.tree.txt
file delete $tree_report

# Clock gates at the clock entry
# The five gates stand in a column just inside the core above the clk pin and stay there, so every
# gated branch starts at the root.
set gates [clock_gates $block]
clock_place_at_pin $block clk $gates
detailed_placement
clock_fix $gates
estimate_parasitics -placement

# Trees
# Built at the slow corner for the clock pin slew limit. The macros stay on their gated nets: this
# tree builder gives each macro pin a leaf buffer of its own branch, balanced with the registers.
set clock_max_slew 55
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew
detailed_placement
estimate_parasitics -placement

# ring_clk against clk
# In shift, clk and ring_clk are one tester clock, and data crosses between them at the ring stop
# and through the lockup latches. The ring_clk tree is delayed at its port to just short of clk's.
# It stays early rather than late because the ring flops that take a scan input straight from its
# port cannot get hold buffers there: in func that path has little setup slack.
clock_match_latency ring_clk clk [lindex $clock_buffers 0]
detailed_placement
estimate_parasitics -placement
clock_report $tree_report tree {clk ring_clk}

# Port budgets
# Port delays count from the mean arrival at the registers once the tree stands, so every mode's
# constraints are read again.
set ::clock_tree_built 1
flow_reread_modes constraints/dpu_compact $modes
estimate_parasitics -placement

# Repair in every mode at both corners
# The margins cover the step from estimated to extracted wires. Every mode holds scan_en by case
# analysis, so its buffer tree is repaired with that lifted. Slews are kept a tenth short of each
# limit.
set cts_setup_margin 15
set cts_hold_margin 20
flow_repair_held_nets constraints/dpu_compact $modes {scan_en scan_mode} -case_ports -slew_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
flow_checks
clock_report $tree_report repaired {clk ring_clk}
flow_scene_summary 4_cts
flow_report 4_cts
flow_save 4_cts
