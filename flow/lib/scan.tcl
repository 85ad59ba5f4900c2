# Scan insertion by database edits: flop swap after the floorplan, chains by location after a first placement

proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Each rising-edge flop becomes the scan cell of its flavour, under the same name and on the same nets.
# The swap is by hand, because scan_replace fails on this kit. SE goes to the enable port, and SI stays
# open until the chains are stitched.
proc scan_swap_flops {enable_port scan_cell} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_port_net $block $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
            continue
        }
        set master [$db findMaster ${scan_cell}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for $scan_cell"
    return $swapped
}

# The clock branch of a flop: the clock gate or port that drives its clock net.
proc scan_branch {inst} {
    set driver [scan_net_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq ""} {
        error "scan: [$inst getName] has an undriven clock"
    }
    if {[string match *dbBTerm* $driver]} {
        return [$driver getName]
    }
    return [[$driver getInst] getName]
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A boustrophedon key: stripes of the given height, run east on even stripes and west on odd ones.
proc scan_order_key {x y stripe} {
    set row [expr {$y / $stripe}]
    set along [expr {$row % 2 ? -$x : $x}]
    list $row $along
}

proc scan_add_lockup {block master name clock_net x y} {
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm CLK] connect $clock_net
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $latch
}

# Stitches the scan flops into chains of equal length, in order of place within each clock branch.
# A lockup latch on the launching clock follows every change of branch and ends every chain, and a
# synchronizer's first stage always feeds its own second stage.
proc scan_stitch {chains scan_cell lockup_cell in_prefix out_prefix report} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set stripe [expr {10 * $dbu}]

    # Units in order, each branch in turn and by place, with each sync pair as one unit
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match ${scan_cell}_* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set by_name {}
    foreach inst $flops {
        dict set by_name [$inst getName] $inst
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
    set sequence {}
    foreach unit $units {
        lappend sequence {*}[lindex $unit 3]
    }

    # Cut into chains whose lengths differ by one flop at most, never inside a sync pair
    set total [llength $sequence]
    set lockup [$db findMaster ${lockup_cell}_ASAP7_75t_L]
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

        puts $description "chain $chain: $in_prefix\[$chain\] to $out_prefix\[$chain\], [llength $members] flops"
        set previous [scan_port_net $block "$in_prefix\[$chain\]"]
        set previous_branch ""
        set previous_inst ""
        foreach inst $members {
            set branch [scan_branch $inst]
            if {$previous_branch ne "" && $branch ne $previous_branch} {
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

        # Chain end: a lockup latch drives the scan output on a net of its own, in place of the tie
        set out [scan_output_net $block "$out_prefix\[$chain\]"]
        lassign [scan_center $previous_inst] x y
        set latch [scan_add_lockup $block $lockup "scan_lockup_${chain}_end" [[$previous_inst findITerm CLK] getNet] $x $y]
        [$latch findITerm D] connect $previous
        [$latch findITerm Q] connect $out
        puts $description "  lockup [$latch getName] on $previous_branch"
        incr latches
    }
    close $description
    puts "scan: $total flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $latches lockup latches"
    return $lengths
}

proc scan_output_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set driver [scan_net_driver $old]
        if {[llength [$old getBTerms]] == 0 && $driver ne "" && ![string match *dbBTerm* $driver]} {
            scan_remove_unloaded [$driver getInst]
        }
    }
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_chain]
    }
    $bterm connect $net
    return $net
}

# Removes a buffer or tie that drives nothing any more, and its own source if that is left unloaded too.
proc scan_remove_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return
        }
    }
    set sources {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} {
            lappend sources $net
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    if {[info exists output] && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
    }
    foreach net $sources {
        set driver [scan_net_driver $net]
        if {[llength [$net getITerms]] == 1 && $driver ne "" && ![string match *dbBTerm* $driver]} {
            scan_remove_unloaded [$driver getInst]
        }
    }
}
