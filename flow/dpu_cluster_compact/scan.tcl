# Scan segments of the top: each cluster chain ends in a segment of the top's flops, between the last
# partition on the chain and the chain's scan_out port. Uses the procs of flow/lib/scan.tcl.

# Like scan_swap_flops, but flops whose names match a skip pattern keep their masters
proc cluster_scan_swap {enable_port scan_cell skip} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_port_net $block $enable_port]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
            continue
        }
        set name [$inst getName]
        set plain [string map {\\ ""} $name]
        if {[llength [lmap pattern $skip {if {[string match $pattern $plain]} {set pattern} else continue}]]} {
            incr kept
            continue
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster ${scan_cell}_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for $scan_cell, $kept kept"
    return $swapped
}

# Stitches the top's scan flops into one segment a chain, in order of clock branch and place, between
# the last partition on the chain and the chain's scan_out port. The partition's chain ends in a
# lockup latch of its own, and the segment starts with one on its first flop's clock, which gives the
# crossing a name. A lockup latch follows every change of branch, and a buffer of the segment's own
# drives the port from its last flop. Segments differ by one flop at most and never split a
# synchronizer pair.
proc cluster_scan_stitch {chains scan_cell lockup_cell out_prefix report} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set stripe [expr {10 * [$block getDbUnitsPerMicron]}]

    # Units in order
    set flops {}
    set by_name {}
    foreach inst [$block getInsts] {
        if {[string match ${scan_cell}_* [[$inst getMaster] getName]]} {
            lappend flops $inst
            dict set by_name [$inst getName] $inst
        }
    }
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {[regexp {^(.*)stage2(.*)$} $name -> head tail] && [dict exists $by_name ${head}stage1$tail]} {
            continue
        }
        set members [list $inst]
        if {[regexp {^(.*)stage1(.*)$} $name -> head tail] && [dict exists $by_name ${head}stage2$tail]} {
            lappend members [dict get $by_name ${head}stage2$tail]
        }
        lassign [scan_center $inst] x y
        lappend units [list [scan_branch $inst] {*}[scan_order_key $x $y $stripe] $members]
    }
    set units [lsort -integer -index 2 $units]
    set units [lsort -integer -index 1 $units]
    set units [lsort -index 0 $units]

    # The ring_clk flops fit in the first segment and go first, so that every segment ends on clk's
    # tree, like the scan_out ports that the tester strobes on clk
    set sequence {}
    foreach first {1 0} {
        foreach unit $units {
            if {([lindex $unit 0] eq "ring_clk") == $first} {
                lappend sequence {*}[lindex $unit 3]
            }
        }
    }

    # Segments
    set total [llength $sequence]
    set lockup [$db findMaster ${lockup_cell}_ASAP7_75t_L]
    set port_master [$db findMaster BUFx4f_ASAP7_75t_R]
    set start 0
    set lengths {}
    set latches 0
    set description [open $report w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $chains}]
        if {$end < $total && [string match *stage1* [[lindex $sequence $end-1] getName]]} {
            incr end
        }
        set members [lrange $sequence $start $end-1]
        set start $end
        lappend lengths [llength $members]

        # The port's driver moves to a new net, which feeds the segment, and a buffer of the segment
        # drives the port's net. The driver may be a held chain hop buffer.
        set port [$block findBTerm "$out_prefix\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "scan: no net on $out_prefix\[$chain\]"
        }
        set port_net [$port getNet]
        set port_driver [scan_net_driver $port_net]
        if {$port_driver eq "" || [string match *dbBTerm* $port_driver]} {
            error "scan: $out_prefix\[$chain\] has no driver"
        }
        set driver_inst [$port_driver getInst]
        set held [$driver_inst isDoNotTouch]
        $driver_inst setDoNotTouch 0
        set previous [odb::dbNet_create $block "scan_${chain}_segment_hop"]
        $port_driver disconnect
        $port_driver connect $previous
        $driver_inst setDoNotTouch $held
        puts $description "segment $chain: [$driver_inst getName] to [$port getName], [llength $members] flops"

        set first [lindex $members 0]
        lassign [scan_center $first] x y
        set latch [scan_add_lockup $block $lockup "scan_lockup_${chain}_start" [[$first findITerm CLK] getNet] $x $y]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block "scan_${chain}_segment_in"]
        [$latch findITerm Q] connect $previous
        puts $description "  lockup [$latch getName] on [scan_branch $first]"
        incr latches

        set previous_branch [scan_branch $first]
        set previous_inst ""
        foreach inst $members {
            set branch [scan_branch $inst]
            if {$branch ne $previous_branch} {
                lassign [scan_center $previous_inst] x y
                set latch [scan_add_lockup $block $lockup "scan_lockup_${chain}_$latches" \
                    [[$previous_inst findITerm CLK] getNet] $x $y]
                [$latch findITerm D] connect $previous
                set previous [odb::dbNet_create $block "scan_${chain}_lockup_$latches"]
                [$latch findITerm Q] connect $previous
                puts $description "  lockup [$latch getName] on $previous_branch"
                incr latches
            }
            puts $description "  flop [$inst getName] on $branch"
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_${chain}_[llength $lengths]_[$inst getName]"]
                [$inst findITerm QN] connect $previous
            }
            set previous_branch $branch
            set previous_inst $inst
        }
        lassign [scan_center $previous_inst] x y
        set buffer [odb::dbInst_create $block $port_master "scan_${chain}_out_buffer"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    close $description
    puts "scan: $total flops in $chains segments of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $latches lockup latches"
    return $lengths
}
