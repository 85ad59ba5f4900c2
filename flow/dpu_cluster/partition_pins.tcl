# South edge pin plan of the dpu partition, as the cluster's central channel needs it; sourced in a
# session that holds the partition's layout

# The channel under a column carries the host link through to the next column and serves the two
# partitions above and below it, so its logic is sliced by bit. Request and response bit i stand
# side by side, and the bits run west to east, so each slice stays under its own pins and each
# through wire crosses a column once. The ring, scan and status chain inputs lead at the west end
# and their outputs close the east end, so that a hop to the next partition in the north row
# crosses only a column channel. Handshakes, BIST commands, clock and resets sit in the middle of
# the data bits. Both rows use the same plan, since the south row is the same partition mirrored
# about the x axis.
set south_pins {}
foreach name {ring_in_valid ring_in_last bist_status_in} {
    lappend south_pins $name
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend south_pins ring_in_data\[$bit\]
}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend south_pins scan_in\[$bit\]
}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend south_pins host_req_data\[$bit\] host_rsp_data\[$bit\]
}
foreach name {host_req_valid host_req_ready host_req_op host_rsp_valid host_rsp_ready bist_active
              bist_cmd_valid bist_cmd_write bist_cmd_data bist_cmd_shift bist_cmd_clear clk rst_n idle
              scan_mode scan_en ring_clk ring_rst_n} {
    lappend south_pins $name
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend south_pins bist_cmd_addr\[$bit\]
}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend south_pins host_req_addr\[$bit\]
}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend south_pins dpu_id\[$bit\]
}
for {set bit 64} {$bit < 128} {incr bit} {
    lappend south_pins host_req_data\[$bit\] host_rsp_data\[$bit\]
}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend south_pins scan_out\[$bit\]
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend south_pins ring_out_data\[$bit\]
}
foreach name {bist_status_out ring_out_last ring_out_valid} {
    lappend south_pins $name
}

# Even spacing over the edge, 2 um in from each corner, on M5 tracks
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set edge [expr {[[$block getDieArea] xMax] / double($dbu)}]
set track 0.048
set step [expr {($edge - 4.0) / ([llength $south_pins] - 1)}]
set index 0
foreach name $south_pins {
    set x [expr {0.012 + $track * round((2.0 + $index * $step - 0.012) / $track)}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    incr index
}

# Every signal pin but the DRAM port must be in the plan
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [string match dram_* $name]} continue
    if {$name ni $south_pins} {
        error "partition pin $name has no place in the south edge plan"
    }
}
