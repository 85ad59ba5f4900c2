# Partition dpu: timing ECO on a saved stage (ECO_FROM, by default 4_cts). Cells that stand stay where
# they are, and only new and resized ones are legalized.

source flow/dpu/setup.tcl
source flow/lib/kit.tcl
source flow/lib/flow.tcl

set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "4_cts"}]
flow_read_views
read_db $build_dir/$from.odb
flow_read_constraints $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[string compare $from 4_cts] >= 0} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
}
estimate_parasitics -placement

set standing {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}
repair_timing -setup -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}
check_placement

estimate_parasitics -placement
flow_report 5_eco
flow_save 5_eco
