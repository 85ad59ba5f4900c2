# Cluster floorplan, compact outline: two rows of four compact partitions around the central channel

set start ""
source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} { expr {$value / double($::dbu)} }
proc snap_down {value step} { expr {($value / $step) * $step} }
proc snap_up {value step} { expr {(($value + $step - 1) / $step) * $step} }

# Grids in database units: rows of 270, sites of 54, partition corners on sites and M5 tracks
set row 270
set site 54
set corner_step 432
set core_margin 1080

# Partition outline
set dpu_master [[ord::get_db] findMaster dpu]
set dpu_width [$dpu_master getWidth]
set dpu_height [$dpu_master getHeight]

# The west strip holds the host link I/O registers, ring master, TAP, BIST sequencer, idle control
# and reset synchronizers. Channels are at most 12 um: 10 between columns and 12 between the rows,
# each cut down to the grid. The DRAM edges keep 7 rows for the port buffers.
set strip [snap_up 30000 $corner_step]
set column_pitch [snap_down [expr {$dpu_width + 10000}] $corner_step]
set edge [expr {$core_margin + 7 * $row}]
set east_margin 2052

set south_y $edge
set channel_low [expr {$south_y + $dpu_height}]
set north_y [expr {$core_margin + [snap_down [expr {$channel_low + 12000 - $core_margin}] $row]}]
set channel_high $north_y
# Channel budget: 44 rows (11.88 um) hold 740 east-west tracks (M2 307, M4 247, M6 186), 582 after the
# router's adjustments (0.25 on M2 and M4, 0.10 on M6), for about 300 through wires (52%)
set die_width [expr {$strip + 3 * $column_pitch + $dpu_width + $east_margin}]
set die_height [expr {$north_y + $dpu_height + $edge}]
set die_height [expr {$core_margin * 2 + [snap_up [expr {$die_height - 2 * $core_margin}] $row]}]
set die_width [expr {$core_margin * 2 + [snap_up [expr {$die_width - 2 * $core_margin}] $site]}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $core_margin] [microns $core_margin] \
                    [microns [expr {$die_width - $core_margin}]] [microns [expr {$die_height - $core_margin}]]]
source $platform/openRoad/make_tracks.tcl
align_tracks
# The top routes signals up to M7; M8 and M9 carry only the grid
set_routing_layers -signal M2-M7 -clock M4-M7

# Partitions
# DPUs 0 to 3 form the north row in R0, with their DRAM edge on the die's north edge. DPUs 4 to 7
# form the south row, mirrored about the x axis so that their DRAM edge faces south, and DPU d+4
# sits under DPU d. The ring then runs 0, 1, 2, 3 along the north row and 7, 6, 5, 4 back west.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dpu"} continue
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set partitions $index $inst
    dict set partitions_by_name [$inst getName] $index
}
if {[dict size $partitions] != 8} {
    error "expected eight dpu instances, found [dict size $partitions]"
}
dict for {index inst} $partitions {
    set column [expr {$index % 4}]
    set x [expr {$strip + $column * $column_pitch}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $north_y]] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $south_y]] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# Scan flops
# The top's own flops become scan flops. The TAP and the reset synchronizers keep theirs: they have
# asynchronous clears, which no scan flop has, and the reset distribution registers drive the
# partitions' resets, which scan_mode bypasses in test.
source flow/lib/scan.tcl
source [file join [file dirname [info script]] scan.tcl]
cluster_scan_swap scan_en SDFHx1 {u_tap.* u_reset.*}

# Rows, taps
# Row pieces under 14 um (the column channels and the east margin) are dropped, so no cell
# lands where a tap cannot reach it.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 0.54 -row_min_width 14

# Channel junctions
# Where a column channel meets the central channel, every wire that passes from one column to the
# next crosses, with the hops between the north row's partitions and the clock trunk. Repair and
# the legalizer dropped buffers and latches there, whose pins took the junction's M2 tracks, and the
# junction by DPU 1 stayed over its capacity at global route. Each junction gets placement
# blockages on both sides of its column of taps, so that its rows hold only those.
for {set column 1} {$column < 4} {incr column} {
    set left [expr {$strip + ($column - 1) * $column_pitch + $dpu_width}]
    set right [expr {$strip + $column * $column_pitch}]
    set edges [list $left]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        set box [$inst getBBox]
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMin] >= $channel_low && [$box yMax] <= $channel_high} {
            lappend edges [$box xMin] [$box xMax]
        }
    }
    lappend edges $right
    set edges [lsort -integer -unique $edges]
    foreach {from to} $edges {
        if {$to > $from} {
            odb::dbBlockage_create $block $from $channel_low $to $channel_high
        }
    }
}

# West edge pins, as in release 1.0
# The cluster keeps its height, so the host link, ring, TAP, clock, reset and scan pins keep 1.0's
# places on the west edge, and with them 1.0's order. The table is taken from the 1.0 layout.
set west_pins {}
set table [open flow/dpu_cluster_compact/west_pins.txt]
foreach line [split [read $table] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign $line name layer status x1 y1 x2 y2
    if {$x1 != 0 || $y2 > [microns $die_height]} {
        error "floorplan: west pin $name at ($x1 $y1) is off the west edge"
    }
    lappend west_pins [list $name $layer $status [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * [$block getDbUnitsPerMicron])}}]]
}
close $table

# DRAM bank pins
# Each DRAM port pin sits on the die edge straight out from its partition pin, so the connection is
# one short wire on the pin's own layer. The partitions keep 1.0's pin order, so the die edges do too.
dict for {index inst} $partitions {
    set top_edge [expr {$index < 4}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match dram_* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
        set box [$iterm getBBox]
        set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [expr {$top_edge ? [microns $die_height] : 0}]
        foreach bterm [$net getBTerms] {
            place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -force_to_die_boundary
        }
    }
}
source flow/dpu_900/footprint.tcl
puts "floorplan: [footprint_place_pins $west_pins] pins placed, the west edge as in release 1.0"

# Chain hops of the south row
# The south row is mirrored about the x axis, so its ring and scan chains run west while every
# partition keeps its chain inputs at its west end and its outputs at its east end. A hop from a
# south partition to the next one west would run two partitions' length along the central
# channel, and two such hops would overlap at every cut. Each of these wires is held instead by
# two buffers in a die margin, in line with its source pin and with its load, so that it crosses
# the partitions on M7 and runs west in the margin. The hops from partitions 7 and 5 take the
# south margin and those from 6 and 4 the north one, so that no two hops share a margin anywhere,
# since the DRAM pins crowd both. Repair may add buffers along the wire but may not remove these
# two. The status chain stays in the channel, because it shifts at the full clock rate.
set hop_buffers 0
set hop_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
foreach index {4 5 6 7} {
    set source [dict get $partitions $index]
    foreach iterm [$source getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![regexp {^(ring_out_|scan_out)} $pin] || $net eq "NULL"} continue
        set box [$iterm getBBox]
        set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set to_x ""
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            set other_box [$other getBBox]
            if {[[[$other getInst] getMaster] isBlock]} {
                set to_x [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
            }
        }
        if {$to_x eq ""} {
            set to_x [expr {$strip - 2000 - ($hop_buffers % 16) * 540}]
        }
        if {$to_x >= $from_x} continue
        set near [odb::dbInst_create $block $hop_master "chain_hop_${hop_buffers}_source"]
        set far [odb::dbInst_create $block $hop_master "chain_hop_${hop_buffers}_load"]
        set middle [odb::dbNet_create $block "chain_hop_${hop_buffers}_margin"]
        # The source pin moves to a new net, and the loads and any port keep the old one. A port
        # moved onto a new net would leave its name on an inner net, which reads back as the port.
        set head [odb::dbNet_create $block "chain_hop_${hop_buffers}_in"]
        $iterm disconnect
        $iterm connect $head
        [$near findITerm A] connect $head
        [$near findITerm Y] connect $middle
        [$far findITerm A] connect $middle
        [$far findITerm Y] connect $net
        if {$index % 2} {
            set near_y [expr {$core_margin + (2 + $hop_buffers % 2) * $row}]
            set far_y [expr {$core_margin + (4 + $hop_buffers % 2) * $row}]
        } else {
            set near_y [expr {$die_height - $core_margin - (3 + $hop_buffers % 2) * $row}]
            set far_y [expr {$die_height - $core_margin - (5 + $hop_buffers % 2) * $row}]
        }
        foreach {inst x y} [list $near $from_x $near_y $far $to_x $far_y] {
            $inst setOrient [expr {(($y - $core_margin) / $row) % 2 ? "MX" : "R0"}]
            $inst setLocation [expr {$core_margin + [snap_down [expr {$x - $core_margin}] $site]}] $y
            $inst setPlacementStatus FIRM
        }
        $near setDoNotTouch 1
        $far setDoNotTouch 1
        incr hop_buffers
    }
}
puts "chain hops: $hop_buffers wires held in the die margins"

# Placement groups
# Each column's stage of the host link, BIST and idle control keeps to the central channel under
# its own column, so its wires to the partitions above and below stay short, and the west stage,
# ring master, TAP, BIST sequencer and reset synchronizers keep to the west strip. Synthesis keeps
# the hierarchy only in the names of registers and clock gates, and these seed the groups.
set group_of [dict create]
set free {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    if {[$master isBlock]} {
        dict set group_of $inst [expr {[dict get $partitions_by_name [$inst getName]] % 4}]
    } elseif {[$master getType] ne "CORE"} {
        continue
    } elseif {[regexp {^g_column\[(\d)\]\.u_column\.} $name -> column]} {
        dict set group_of $inst $column
    } elseif {[regexp {^u_(host_west|ring_master|tap|bist_seq|reset)\.} $name]} {
        dict set group_of $inst west
    } elseif {[string match _* $name]} {
        lappend free $inst
    } else {
        dict set group_of $inst outside
    }
}
set edge_of [dict create]
foreach bterm [$block getBTerms] {
    dict set edge_of [$bterm getNet] [expr {[[$bterm getBBox] xMin] == 0 ? "west" : "outside"}]
}

# An unnamed gate joins the group whose cells, partitions or pins drive it, or failing that, the
# group whose cells it drives. Sources come first so that the gates in front of a link's wire stay
# with the stage that sends it and the link leaves the stage as one wire a bit. A gate is first
# judged only once all its neighbours on that side have a group, and only then on those that do.
# Nets that already reach two groups, such as the resets and test pins, tell nothing and are
# passed over. A gate that serves two groups, or a DRAM pin, stays free.
set shared_nets [dict create]
foreach net [$block getNets] {
    set seen {}
    if {[dict exists $edge_of $net]} {
        lappend seen [dict get $edge_of $net]
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $group_of [$iterm getInst]]} {
            lappend seen [dict get $group_of [$iterm getInst]]
        }
    }
    if {[llength [lsort -unique $seen]] > 1} {
        dict set shared_nets $net 1
    }
}
proc neighbour_groups {inst direction} {
    global group_of edge_of shared_nets
    set found {}
    set complete 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne $direction || [$net getSigType] ne "SIGNAL"} continue
        if {[dict exists $shared_nets $net]} continue
        if {[dict exists $edge_of $net]} {
            lappend found [dict get $edge_of $net]
        }
        foreach other [$net getITerms] {
            if {[$other getIoType] eq $direction} continue
            set neighbour [$other getInst]
            if {[dict exists $group_of $neighbour]} {
                lappend found [dict get $group_of $neighbour]
            } else {
                set complete 0
            }
        }
    }
    return [list [lsort -unique $found] $complete]
}
foreach need_all {1 0} {
    foreach direction {INPUT OUTPUT} {
        set changed 1
        while {$changed} {
            set changed 0
            set waiting {}
            foreach inst $free {
                lassign [neighbour_groups $inst $direction] found complete
                if {[llength $found] == 1 && $found ne "outside" && ($complete || !$need_all)} {
                    dict set group_of $inst $found
                    set changed 1
                } else {
                    lappend waiting $inst
                }
            }
            set free $waiting
        }
    }
}

set groups [dict create]
set region [odb::dbRegion_create $block west_strip]
odb::dbBox_create $region $core_margin $core_margin [expr {$strip - $core_margin}] [expr {$die_height - $core_margin}]
dict set groups west [odb::dbGroup_create $region west_strip]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$strip + $column * $column_pitch}]
    set region [odb::dbRegion_create $block channel_column$column]
    odb::dbBox_create $region $x $channel_low [expr {$x + $dpu_width}] $channel_high
    dict set groups $column [odb::dbGroup_create $region channel_column$column]
}
dict for {inst label} $group_of {
    if {$label ne "outside" && ![[$inst getMaster] isBlock]} {
        [dict get $groups $label] addInst $inst
    }
}
dict for {label group} $groups {
    puts "[$group getName]: [llength [$group getInsts]] cells"
}
puts "in no group: [llength $free] unnamed cells"

# Bit slices of the channel stages
# Each request and response register of a column holds one bit of the link. It is placed in the
# middle of the channel under that bit's pins on the two partitions, which share their x, so the
# bit's wires to the partitions cross the channel straight and its link runs east only to the same
# bit of the next column. A flip-flop is wider than the pin pitch, so each stage packs its registers
# into three rows. They stay fixed through global placement, which gathers their gates around them.
# The target mask has no partition pin and is left to the placer.
set stage_rows {request {24 25 26} response {17 18 19}}
set slice_cells [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^g_column\[(\d)\]\.u_column\.u_(request|response)\.out_data\[(\d+)\]} $name -> column stage bit]} {
        continue
    }
    if {$stage eq "response"} {
        set pin "host_rsp_data\[$bit\]"
    } elseif {$bit < 128} {
        set pin "host_req_data\[$bit\]"
    } elseif {$bit < 140} {
        set pin "host_req_addr\[[expr {$bit - 128}]\]"
    } elseif {$bit == 140} {
        set pin host_req_op
    } else {
        continue
    }
    set box [[[dict get $partitions $column] findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2}]
    dict lappend slice_cells "$column $stage" [list [snap_down $x $site] $inst]
}
set slice_count 0
dict for {key cells} $slice_cells {
    set rows [dict get $stage_rows [lindex $key 1]]
    set row_end [dict create]
    foreach index $rows {
        dict set row_end $index 0
    }
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x inst
        set index [lindex $rows 0]
        foreach candidate $rows {
            if {[dict get $row_end $candidate] <= $x} {
                set index $candidate
                break
            }
            if {[dict get $row_end $candidate] < [dict get $row_end $index]} {
                set index $candidate
            }
        }
        set x [expr {max($x, [dict get $row_end $index])}]
        set y [expr {$channel_low + $index * $row}]
        $inst setOrient [expr {(($y - $core_margin) / $row) % 2 ? "MX" : "R0"}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set row_end $index [expr {$x + [[$inst getMaster] getWidth]}]
        incr slice_count
    }
}
puts "bit slices: $slice_count registers placed under their partition pins"

# West stage registers
# The west stage's input and response registers are placed along the west edge beside their own
# pins, so that the stage spreads over the pins' height instead of gathering at the channel's mouth
# and only the link itself enters the channel. The bits that the stage decodes from several pins
# are left to the placer. Like the bit slices, they stay fixed through global placement.
set west_cells {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^u_host_west\.u_(input|response)\.out_data\[(\d+)\]} $name -> stage bit]} {
        continue
    }
    if {$stage eq "response"} {
        if {$bit < 128} {
            set port "host_rsp_data\[$bit\]"
        } elseif {$bit < 131} {
            set port "host_rsp_dpu\[[expr {$bit - 128}]\]"
        } else {
            set port host_rsp_error
        }
    } elseif {$bit < 128} {
        set port "host_req_data\[$bit\]"
    } elseif {$bit < 140} {
        set port "host_req_addr\[[expr {$bit - 128}]\]"
    } elseif {$bit == 140} {
        set port host_req_op
    } elseif {$bit < 149} {
        set port "host_req_dpu\[[expr {$bit - 141}]\]"
    } else {
        continue
    }
    set box [[$block findBTerm $port] getBBox]
    lappend west_cells [list [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set west_x [expr {$core_margin + 38 * $site}]
set row_end [dict create]
foreach cell [lsort -integer -index 0 $west_cells] {
    lassign $cell y inst
    set y [expr {$core_margin + [snap_down [expr {$y - $core_margin}] $row]}]
    set x [expr {[dict exists $row_end $y] ? [dict get $row_end $y] : $west_x}]
    $inst setOrient [expr {(($y - $core_margin) / $row) % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set row_end $y [expr {$x + [[$inst getMaster] getWidth]}]
}
puts "west stage: [llength $west_cells] registers placed beside their pins"

# Power grid
source [file join [file dirname [info script]] grid.tcl]

# Save
set out $::env(OUT)
write_db $out/floorplan.odb
write_def $out/floorplan.def
write_verilog $out/floorplan.v
