# Partition dpu, compact outline: outline from the macro arrangement, macros by data flow, scan flops,
# taps, grid and pins in 1.0's order

source flow/dpu_compact/setup.tcl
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
# Sorted by name, banks 2k and 2k+1 are the two banks of the RTL's pair k, which share its merge logic.
set banks [by_name $banks]
set imem [by_name $imem]
set regfile [by_name $regfile]
set sram_width [um [[[lindex $banks 0] getMaster] getWidth]]
set sram_height [um [[[lindex $banks 0] getMaster] getHeight]]
set rf_width [um [[[lindex $regfile 0] getMaster] getWidth]]
set rf_height [um [[[lindex $regfile 0] getMaster] getHeight]]

# Outline
# The wider band sets the core's width: three facing pairs back to back, in the north band for
# six_two and in the south band for four_four. A facing pair is two macros and their gap.
set site_width 0.054
set row_height 0.270
set pair_width [expr {2 * $sram_width + $pair_gap}]
set band_width [expr {3 * $pair_width + 2 * $bank_back_gap}]
set core_width [expr {ceil($band_width / $site_width - 1e-6) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set core_height [expr {ceil((2 * $sram_height + $middle_band) / $row_height - 1e-6) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
if {$die_width > $max_die_width} {
    error [format "floorplan: die %.3f um wide, more than the %.1f um that the cluster's area goal allows" $die_width $max_die_width]
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set pair_gap [expr {($core_right - $core_left - 6 * $sram_width - 2 * $bank_back_gap) / 3}]
set pair_width [expr {2 * $sram_width + $pair_gap}]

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
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set middle_band [expr {$core_top - $core_bottom - 2 * $sram_height}]
file mkdir $build_dir/reports
set summary [open $build_dir/reports/floorplan.txt w]
puts $summary "arrangement $arrangement, pair gap [format %.3f $pair_gap] um"
puts $summary [format "cells %.1f um2, macros %.1f um2 (%.1f%% of both)" $cell_area $macro_area \
    [expr {100 * $macro_area / ($cell_area + $macro_area)}]]
puts $summary [format "core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um = %.0f um2, width to height %.3f" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts $summary [format "middle band %.2f um, %.0f um2 placeable inside the halos" $middle_band \
    [expr {($middle_band - 2 * $macro_halo) * ($core_right - $core_left)}]]
close $summary

# Procs for a facing pair and for the register file stack. The left macro of a pair is mirrored, so
# both pin edges face the pair's logic in its gap.
proc place_pair {left_inst right_inst x y} {
    global sram_width pair_gap
    place_macro -macro_name [$left_inst getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$right_inst getName] -location [list [expr {$x + $sram_width + $pair_gap}] $y] -orientation R0
}
proc place_regfiles {x top} {
    global regfile rf_height bank_back_gap
    for {set index 0} {$index < 2} {incr index} {
        set y [expr {$top - ($index + 1) * $rf_height - $index * $bank_back_gap}]
        place_macro -macro_name [[lindex $regfile $index] getName] -location [list $x $y] -orientation MY
    }
}

set north_y [expr {$core_bottom + floor(($core_top - $sram_height - $core_bottom) / $row_height) * $row_height}]
set south_y $core_bottom
set pitch [expr {$pair_width + $bank_back_gap}]
if {$arrangement eq "six_two"} {
    # North band: bank pairs 0 to 2 across the width, under the DRAM pins
    for {set pair 0} {$pair < 3} {incr pair} {
        place_pair [lindex $banks [expr {2 * $pair}]] [lindex $banks [expr {2 * $pair + 1}]] \
            [expr {$core_left + $pair * $pitch}] $north_y
    }
    # South band, west to east: bank pair 3, the instruction memory pair at the centre, and the
    # register files back to back with the east memory, stacked under the middle band with their pins
    # east towards decode and execute, which fill the east end with the host interface and ring stop.
    place_pair [lindex $banks 6] [lindex $banks 7] $core_left $south_y
    place_pair [lindex $imem 0] [lindex $imem 1] [expr {$core_left + $pitch}] $south_y
    place_regfiles [expr {$core_left + 2 * $pitch}] [expr {$south_y + $sram_height}]
} elseif {$arrangement eq "four_four"} {
    # North band: bank pairs 0 and 1 from the west, then the register files stacked above the middle
    # band with their pins east towards decode and execute
    for {set pair 0} {$pair < 2} {incr pair} {
        place_pair [lindex $banks [expr {2 * $pair}]] [lindex $banks [expr {2 * $pair + 1}]] \
            [expr {$core_left + $pair * $pitch}] $north_y
    }
    place_regfiles [expr {$core_left + 2 * $pitch}] [expr {$north_y + 2 * $rf_height + $bank_back_gap}]
    # South band: bank pair 2, the instruction memory pair at the centre, bank pair 3
    place_pair [lindex $banks 4] [lindex $banks 5] $core_left $south_y
    place_pair [lindex $imem 0] [lindex $imem 1] [expr {$core_left + $pitch}] $south_y
    place_pair [lindex $banks 6] [lindex $banks 7] [expr {$core_left + 2 * $pitch}] $south_y
} else {
    error "floorplan: no arrangement $arrangement"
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
# The partition's share of the drop is 0.4% at the workload; the grade's M5 straps every 2.7 um
# shorten the run of rail to the nearest strap between the banks. The M6 straps are the partition's
# supply pins.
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

# Pins
# The south edge follows the cluster's pin plan. The DRAM pins keep 1.0's order along the north
# edge, packed at the east end over the free region where the DMA engine is placed, so their wires
# cross the north band straight down on M5 instead of running along it on M6.
uplevel #0 [list source $south_pin_plan]
set north {}
set order_file [open $north_pin_order]
foreach line [split [read $order_file] \n] {
    if {$line ne "" && ![string match #* $line]} {
        lappend north $line
    }
}
close $order_file
set dram_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] dram_*]]
if {[llength $north] != $dram_ports} {
    error "floorplan: $north_pin_order lists [llength $north] DRAM pins, the design has $dram_ports"
}
set track 0.048
set north_last [expr {0.012 + $track * floor(($die_width - $north_pin_margin - 0.012) / $track)}]
set north_first [expr {$north_last - ([llength $north] - 1) * $north_pin_pitch}]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set die_top [expr {round($die_height * $dbu)}]
set half [expr {round(0.012 * $dbu)}]
set index 0
foreach name $north {
    set x [expr {$north_first + $index * $north_pin_pitch}]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: the design has no port $name"
    }
    foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    set center [expr {round($x * $dbu)}]
    odb::dbBox_create $bpin $layer [expr {$center - $half}] [expr {$die_top - round(0.084 * $dbu)}] [expr {$center + $half}] $die_top
    $bpin setPlacementStatus FIRM
    incr index
}
puts [format "floorplan: %d DRAM pins in 1.0's order from %.3f to %.3f um" [llength $north] $north_first $north_last]

flow_save 2_floorplan
