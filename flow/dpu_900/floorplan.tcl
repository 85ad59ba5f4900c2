# Partition dpu, 900 MHz grade: the 1.0 die and pins, macros by data flow, scan flops, taps and grid

source flow/dpu_900/setup.tcl
source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl

flow_read_views
read_verilog $netlist
link_design $design
flow_read_constraints $sdc_file

set block [ord::get_db_block]
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Footprint of release 1.0: die and pins
source flow/dpu_900/footprint.tcl
lassign [footprint_read $footprint_def] die_width die_height footprint_pins

# The core keeps 1.0's ring of four rows for the pins.
set core_margin 1.08
set row_height 0.270
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
file mkdir $build_dir/reports
set summary [open $build_dir/reports/floorplan.txt w]
puts $summary [format "cells %.1f um2, macros %.1f um2 (%.1f%% of both)" $cell_area $macro_area \
    [expr {100 * $macro_area / ($cell_area + $macro_area)}]]
puts $summary [format "die %.3f x %.3f um (release 1.0), core at %.1f%%" $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary

# Macros by role
set banks {}
set imem {}
set regfile {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        lappend regfile $inst
    } elseif {$master eq "fakeram_256x128" && [regexp -nocase {fetch|imem} [$inst getName]]} {
        lappend imem $inst
    } elseif {$master eq "fakeram_256x128"} {
        lappend banks $inst
    }
}
if {[llength $banks] != 8 || [llength $imem] != 2 || [llength $regfile] != 2} {
    error "floorplan: found [llength $banks] banks, [llength $imem] instruction memories, [llength $regfile] register files"
}
proc by_name {insts} {
    set named {}
    foreach inst $insts {
        lappend named [list [$inst getName] $inst]
    }
    return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}
set banks [by_name $banks]
set imem [by_name $imem]
set regfile [by_name $regfile]

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set sram_width [um [[[lindex $banks 0] getMaster] getWidth]]
set sram_height [um [[[lindex $banks 0] getMaster] getHeight]]
set rf_height [um [[[lindex $regfile 0] getMaster] getHeight]]

# North band: four facing pairs of banks, flush with the core's north edge. The left bank of a pair
# is mirrored, so that both pin edges face the pair's logic between them, and the pairs stand back
# to back.
set pair_gap [expr {($core_right - $core_left - 8 * $sram_width - 3 * $bank_back_gap) / 4}]
set north_y [expr {$core_bottom + floor(($core_top - $sram_height - $core_bottom) / $row_height) * $row_height}]
for {set pair 0} {$pair < 4} {incr pair} {
    set left [expr {$core_left + $pair * (2 * $sram_width + $pair_gap + $bank_back_gap)}]
    set right [expr {$left + $sram_width + $pair_gap}]
    if {$pair == 3} {
        set right [expr {$core_right - $sram_width}]
    }
    place_macro -macro_name [[lindex $banks [expr {2 * $pair}]] getName] -location [list $left $north_y] -orientation MY
    place_macro -macro_name [[lindex $banks [expr {2 * $pair + 1}]] getName] \
        -location [list $right $north_y] -orientation R0
}

# South band: the instruction memory pair faces the fetch logic at the centre of the south edge
set center [expr {($core_left + $core_right) / 2}]
set imem_left [expr {$center - $pair_gap / 2 - $sram_width}]
set imem_right [expr {$center + $pair_gap / 2}]
place_macro -macro_name [[lindex $imem 0] getName] -location [list $imem_left $core_bottom] -orientation MY
place_macro -macro_name [[lindex $imem 1] getName] -location [list $imem_right $core_bottom] -orientation R0

# The register files stand back to back with the east memory, stacked under the middle band, with
# their pins east towards decode and execute.
set rf_x [expr {$imem_right + $sram_width + $bank_back_gap}]
set rf_top [expr {$core_bottom + $sram_height}]
for {set index 0} {$index < 2} {incr index} {
    set y [expr {$rf_top - ($index + 1) * $rf_height - $index * $bank_back_gap}]
    place_macro -macro_name [[lindex $regfile $index] getName] -location [list $rf_x $y] -orientation MY
}
foreach inst [concat $banks $imem $regfile] {
    $inst setPlacementStatus FIRM
}

# Scan flops
scan_swap_flops scan_en $scan_cell

# Taps, with rows cut back round the macros by the halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid to M6
# Rails on M1 and M2 and straps on M5 and M6. The macros' M4 rails join the M5 straps that cross them.
# The grade's share of the drop is 0.4% at the workload, and with 1.0's straps every 5.4 um the
# rows between the banks at the north edge read 0.387%. M5 straps every 2.7 um halve the run of
# rail to the nearest strap there. The M6 straps, which are the partition's supply pins, stay as
# they were.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_128x64} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Pins, as in release 1.0
puts "floorplan: [footprint_place_pins $footprint_pins] pins placed as in $footprint_def"

flow_save 2_floorplan
