# Timing ECO round on a saved stage: optional edits, repair, legalization of the new cells only

set out $::env(OUT)
set start $::env(ECO_FROM)
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

# Parasitics: sign-off's extraction where there is one, else the placement estimate
if {[info exists ::env(ECO_SPEF)]} {
    read_spef -corner slow $::env(ECO_SPEF)
} else {
    estimate_parasitics -placement
}

# Edits and repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
if {[info exists ::env(ECO_EDITS)]} {
    source $::env(ECO_EDITS)
}
repair_timing -setup
repair_timing -hold -hold_margin 10

# Legalize
# Cells that the round left as they were are locked, so that only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Timing and save
set reports $out/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max > $reports/eco_summary.rpt
report_worst_slack -min >> $reports/eco_summary.rpt
report_tns >> $reports/eco_summary.rpt
report_checks -path_delay max -group_path_count 10 > $reports/eco_setup.rpt
write_db $out/eco.odb
write_def $out/eco.def
