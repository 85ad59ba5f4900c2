# Clock trees of the top, then repair in every mode at both corners against the built trees

set out $::env(OUT)
set build_dir $out
set start $out/place.odb
source [file join [file dirname [info script]] setup.tcl]
source flow/lib/flow.tcl
source flow/lib/clock.tcl
source [file join [file dirname [info script]] modes.tcl]
cluster_read_modes
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports
set tree_report $reports/clock_tree.txt
file delete $tree_report

# Root clock gates
# Each partition's gate stands in the channel right under (or over) the partition's clk pin, two
# rows from its edge, so the gated branch into the partition is a few microns long. The clk port
# sits at the channel's west mouth, so the trunk to the gates runs east along the channel.
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set root_gates {}
foreach gate [clock_gates $block] {
    set partition ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set partition [$iterm getInst]
            set pin [$iterm getBBox]
        }
    }
    if {$partition eq ""} continue
    set x [expr {([$pin xMin] + [$pin xMax] - [[$gate getMaster] getWidth]) / 2}]
    if {[$partition getOrient] eq "MX"} {
        set y [expr {[[$partition getBBox] yMax] + 2 * $row}]
    } else {
        set y [expr {[[$partition getBBox] yMin] - 3 * $row}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend root_gates $gate
}
puts "clock: [llength $root_gates] root gates at their partitions' clk pins"
detailed_placement
clock_fix $root_gates
estimate_parasitics -placement

# Trees
# clk, ring_clk and tck are built together at the slow corner. The partitions' clock pins carry
# their views' insertion delay (about 210 ps at the slow corner), and the tree balances the top's
# flops against it. The skew limit keeps the builder from spending skew on timing, which the
# port budgets would pay.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 30 -max_slew 55
detailed_placement
estimate_parasitics -placement
clock_report $tree_report tree {clk ring_clk}

# Shift clock of the partitions' ring_clk pins
# In shift the tester drives clk and ring_clk as one clock, but two trees from two pins share no
# wire, so OCV and their unlike stages put the pins up to 50 ps apart at one corner or the other.
# Each partition's ring_clk pin is therefore fed through a mux beside its pins, which scan_en turns
# to the net of the partition's clk pin. In shift the two pins then share that net, and ring_clk
# follows clk by one mux delay at every corner; in every other mode the mux passes ring_clk.
set db [ord::get_db]
set mux_master [$db findMaster AO22x2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]
set shift_cells {}
foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock]} continue
    set name [string trim [regsub -all {[^A-Za-z0-9]+} [$partition getName] _] _]
    set clk_net [[$partition findITerm clk] getNet]
    set ring_iterm [$partition findITerm ring_clk]
    set ring_net [$ring_iterm getNet]
    set scan_en_net [[$partition findITerm scan_en] getNet]

    set inverter [odb::dbInst_create $block $inverter_master ${name}_shift_select_inverter]
    set select_n [odb::dbNet_create $block ${name}_shift_select_n]
    [$inverter findITerm A] connect $scan_en_net
    [$inverter findITerm Y] connect $select_n

    set mux [odb::dbInst_create $block $mux_master ${name}_shift_clock_mux]
    set shift_net [odb::dbNet_create $block ${name}_shift_ring_clk]
    $shift_net setSigType CLOCK
    [$mux findITerm A1] connect $clk_net
    [$mux findITerm A2] connect $scan_en_net
    [$mux findITerm B1] connect $ring_net
    [$mux findITerm B2] connect $select_n
    $ring_iterm disconnect
    $ring_iterm connect $shift_net
    [$mux findITerm Y] connect $shift_net

    # Beside the ring_clk pin, in the row of the root gate
    set pin [$ring_iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [$mux_master getWidth]) / 2}]
    if {[$partition getOrient] eq "MX"} {
        set y [expr {[[$partition getBBox] yMax] + 2 * $row}]
        set inverter_y [expr {$y + $row}]
    } else {
        set y [expr {[[$partition getBBox] yMin] - 3 * $row}]
        set inverter_y [expr {$y - $row}]
    }
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    $inverter setLocation $x $inverter_y
    $inverter setPlacementStatus PLACED
    lappend shift_cells $mux
}
puts "clock: [llength $shift_cells] shift muxes at the partitions' ring_clk pins"
detailed_placement
clock_fix $shift_cells
estimate_parasitics -placement

# Port budgets follow the built tree, so every mode's constraints are read again
set ::clock_tree_built 1
cluster_reread_modes
estimate_parasitics -placement

# Repair in every mode at both corners
# The margins cover the step from estimated to extracted wires. Every mode holds scan_en by case
# analysis, so its buffer tree is repaired with that lifted.
set cts_setup_margin 15
set cts_hold_margin 20
flow_repair_held_nets constraints/dpu_cluster_compact $cluster_modes {scan_en scan_mode} -case_ports -slew_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
clock_report $tree_report repaired {clk ring_clk}
clock_shift_pins $reports/clock_shift_pins.txt
flow_scene_summary clock
report_clock_skew > $reports/clock_skew.rpt
report_checks -path_delay max -group_path_count 10 > $reports/clock_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/clock_hold.rpt
report_cell_usage > $reports/clock_cells.rpt
report_design_area > $reports/clock_area.rpt

# Save
write_db $out/clock.odb
write_def $out/clock.def
