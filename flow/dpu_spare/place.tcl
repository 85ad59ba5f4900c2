# Partition dpu, spare cells: placement, spare groups, scan chains by location, repair and a timing report
# at the slow corner

source flow/dpu_spare/setup.tcl
source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/spare/spare.tcl

flow_read_views
read_db $build_dir/2_floorplan.odb
flow_read_constraints $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement, to order the scan chains by location. The pins are fixed by the floorplan.
global_placement -skip_io -density $place_density -random_seed $place_seed

# Spare groups
# They go in after the first placement, so that the chains, the tree and the router take them as they
# take every other cell, and they stay where the sites put them.
spare_insert $spare_sites $spare_clock scan_en

# Scan chains
file mkdir $build_dir/reports
scan_stitch $scan_chains $scan_cell $lockup_cell scan_in scan_out $build_dir/reports/scan_chains.txt
global_connect

# Timing-driven placement with the chains in
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Port buffers, then slew and load repair. scan_en and scan_mode are held by case analysis, so their
# buffer trees are built on request.
buffer_ports

# DRAM input buffers
# Timing-driven placement puts the buffer of many DRAM inputs next to the DMA engine, up to 80 um
# inside, and buffer_ports leaves those ports alone. The timing view then lumps that route at the
# pin as one load, which the top times as a slower edge than the real one. Each buffer is moved
# under its pin, sized up once and held there with the net from the pin, so that the view's pin
# sees the buffer and a short wire. Repair buffers the route behind it.
set dram_input_buffer BUFx4_ASAP7_75t_R
set held_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $north_pins [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set pin_net [$bterm getNet]
    set loads [$pin_net getITerms]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "place: [$bterm getName] drives no lone buffer after buffer_ports"
    }
    set pin [$bterm getBBox]
    $buffer setLocation [$pin xMin] [expr {[$pin yMin] - 2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    replace_cell [$buffer getName] $dram_input_buffer
    $buffer setDoNotTouch 1
    $pin_net setDoNotTouch 1
    lappend held_buffers $buffer
}
puts "place: [llength $held_buffers] DRAM input buffers held at their pins"

estimate_parasitics -placement
repair_design -case_ports
detailed_placement
foreach buffer $held_buffers {
    $buffer setPlacementStatus FIRM
}

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
flow_checks
flow_report 3_place
check_routability -report_file $build_dir/reports/3_place.congestion.rpt
flow_save 3_place
