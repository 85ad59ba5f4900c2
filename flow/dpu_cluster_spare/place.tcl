# Placement of the top's own cells among the eight placed partitions, with the top's spare groups

set out $::env(OUT)
set start $out/floorplan.odb
source flow/dpu_cluster_compact/setup.tcl
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# Port buffers
buffer_ports -inputs -outputs

# Column logic padding
# The channel is limited by its wires, not by its area: the column logic fills about a tenth of
# it. Free sites on each side of every movable cell of a column spread the logic, and so the pins
# that compete with the through wires for M2. Column 0 holds three stages of the BIST command
# delay besides its order FIFO, both drawn to the partitions' middle pins, so its cells get eight
# sites and the other columns' five. With three sites everywhere, 99 gcell edges there were one or
# two tracks over capacity at global route, and with five, 62.
foreach group [$block getGroups] {
    if {![string match channel_column* [$group getName]]} continue
    set padded {}
    foreach inst [$group getInsts] {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend padded [$inst getName]
        }
    }
    set sites [expr {[$group getName] eq "channel_column0" ? 8 : 5}]
    set_placement_padding -instances [get_cells $padded] -left $sites -right $sites
}

# Port buffers
# A port's buffer joins the group of the cells that it serves, so that the host link's buffers
# start and stay in the west strip beside their pins. Left free, they start in the middle of the
# die and timing-driven placement buffers the long wires that this seems to give. The DRAM ports'
# buffers serve partitions only and stay free.
foreach inst [$block getInsts] {
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
        foreach other [$net getITerms] {
            set served [$other getInst]
            if {$served eq $inst || [[$served getMaster] isBlock]} continue
            set group [$served getGroup]
            if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
                $group addInst $inst
            }
        }
    }
}

# Global placement
# The rows are mostly empty, so a modest density keeps each stage's cells near its partitions.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# Spare groups
# They go in after global placement, legal and firm where the sites put them, so that the scan
# segments, the tree and the router take them as they take every other cell. The TAP's registers are
# on no chain, since tck keeps its own 40 ns period in shift, so a spare flop on tck joins none
# either: it goes in after the segments, with SI tied low.
source flow/spare/spare.tcl
spare_insert flow/dpu_cluster_spare/spare_sites.txt clk scan_en tck

# Scan segments, by place
source flow/lib/scan.tcl
source flow/dpu_cluster_compact/scan.tcl
set reports $out/reports
file mkdir $reports
cluster_scan_stitch 16 SDFHx1 DLLx1 scan_out $reports/scan_segments.txt
spare_insert_unscanned

# The channel regions have served. Repair and clock buffers join no group, and the legalizer
# would push them out of every region, so the regions go before repair.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# The bit slice registers held their places through global placement; repair may now size them and
# the legalizer may nudge them.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
estimate_parasitics -placement

# Repair and legalize
# scan_en and scan_mode are held by case analysis, so their buffer trees are built on request.
repair_design -case_ports
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# Timing, func at the slow corner with OCV
report_design_area > $reports/place_area.rpt
report_cell_usage > $reports/place_cells.rpt
report_worst_slack -max > $reports/place_summary.rpt
report_worst_slack -min >> $reports/place_summary.rpt
report_wns >> $reports/place_summary.rpt
report_tns >> $reports/place_summary.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count 5 > $reports/place_inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 > $reports/place_outputs.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Save
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
