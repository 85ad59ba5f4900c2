# Partition dpu, compact outline: timing ECO on a placed stage (ECO_FROM, by default 4_cts), in every mode at both
# corners. Cells that stand stay where they are, and only new and resized ones are legalized.

source flow/dpu_compact/setup.tcl
source flow/lib/kit.tcl
source flow/lib/flow.tcl

set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "4_cts"}]
set modes {func shift capture bist}
flow_read_views
read_db $build_dir/$from.odb
set ::clock_tree_built [expr {[string compare $from 4_cts] >= 0}]
flow_read_modes constraints/dpu_compact $modes
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# The port budgets take their reference registers from the timed tree, as sign-off does, so the
# constraints are read again once the wires are estimated.
flow_reread_modes constraints/dpu_compact $modes

set eco_setup_margin 15
set eco_hold_margin 20
set standing {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}
repair_timing -setup -skip_cell_moves -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}
check_placement

estimate_parasitics -placement
flow_scene_summary 5_eco
flow_report 5_eco
flow_save 5_eco
