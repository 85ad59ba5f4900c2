# Procs of the clock tree stage: gate placement, latency matching and tree reports

proc clock_gates {block} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

# Stacks the gates row by row just inside the core at the clock pin; the legalizer then moves them
# off the macros' halos to the nearest free sites.
proc clock_place_at_pin {block port gates} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$core yMin]
    if {[$box yMin] >= [$core yMax]} {
        set y [expr {[$core yMax] - [llength $gates] * $row_height}]
    }
    foreach gate $gates {
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr y $row_height
    }
}

proc clock_fix {insts} {
    foreach inst $insts {
        $inst setPlacementStatus FIRM
    }
}

# Mean rising-edge arrival of a clock over its registers, macros left out, at one scene
proc clock_mean_arrival {clock scene} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[$block findInst [get_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
            continue
        }
        set arrival [clock_pin_arrival $pin $scene]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    expr {$count ? $sum / $count : 0.0}
}

# Delays the tree of a port's clock by a chain of buffers at the port, until one more buffer would
# clock its registers later than those of the reference clock at the slow corner
proc clock_match_latency {port reference buffer_cell} {
    set block [ord::get_db_block]
    set target [clock_mean_arrival $reference slow]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]]
    set arrival [clock_mean_arrival $port slow]
    set count 0
    while {1} {
        set net [[$block findBTerm $port] getNet]
        set buffer [insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name ${port}_delay \
            -net_name ${port}_delay -location $location]
        estimate_parasitics -placement
        set next [clock_mean_arrival $port slow]
        if {$next <= $arrival} {
            error "clock: a buffer at $port delays its tree by [format %.1f [expr {$next - $arrival}]] ps"
        }
        if {$next > $target} {
            clock_remove_buffer [$block findInst [get_name $buffer]]
            estimate_parasitics -placement
            break
        }
        set arrival $next
        incr count
    }
    puts [format "clock: %d buffers at %s, its registers at %.1f ps against %.1f ps of %s (slow)" \
        $count $port $arrival $target $reference]
    return $count
}

# Takes a buffer out, its loads back on its input net
proc clock_remove_buffer {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    odb::dbInst_destroy $buffer
    foreach iterm [$output getITerms] {
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

# Insertion delay and skew of each clock over its register clock pins, with the macros apart, at
# every scene, appended to the file under a label
proc clock_report {file label clocks} {
    set report [open $file a]
    foreach scene [flow_scene_names] {
        foreach clock $clocks {
            set registers {}
            set macros {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                set arrival [clock_pin_arrival $pin $scene]
                if {$arrival eq ""} {
                    continue
                }
                if {[[[[ord::get_db_block] findInst [get_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
                    lappend macros $arrival
                } else {
                    lappend registers $arrival
                }
            }
            if {![llength $registers]} {
                continue
            }
            set line [format "%-12s %-13s %-8s registers %5d latency %6.1f to %6.1f mean %6.1f skew %5.1f" $label $scene $clock \
                [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
                [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
                [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
            if {[llength $macros]} {
                append line [format ", macros %d at %.1f to %.1f" [llength $macros] \
                    [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
            }
            puts $report $line
            puts $line
        }
    }
    close $report
}

# Rising-edge arrival of the clock at a pin, midway between early and late, in ps
proc clock_pin_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Worst rising or falling slew at the registers' clock pins, which the limit binds, and at any other
# pin of the clock networks, at every scene
proc clock_slew_report {file} {
    set block [ord::get_db_block]
    set registers [all_registers -clock_pins]
    set tree {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend tree [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
            }
        }
    }
    set report [open $file w]
    foreach scene [flow_scene_names] {
        foreach {kind pins} [list registers $registers tree $tree] {
            lassign [clock_worst_slew $pins $scene] worst where
            set line [format "%-13s %-9s %5d clock pins, worst slew %5.1f ps at %s" $scene $kind [llength $pins] $worst $where]
            puts $report $line
            puts $line
        }
    }
    close $report
}

proc clock_worst_slew {pins scene} {
    set worst 0.0
    set where ""
    foreach pin $pins {
        with_output_to_variable text {report_slews -scenes $scene -digits 2 $pin}
        if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall]} {
            continue
        }
        set slew [expr {max($rise, $fall)}]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    list $worst $where
}

# Arrival of clk and ring_clk at each partition's pins in the shift scenes, and how far ring_clk
# follows clk there: by the midpoints, and at worst for hold. Both pins hang on one net in shift, so
# hold credits the variation up to that net, and the worst is ring_clk late against clk late.
proc clock_shift_pins {file} {
    set report [open $file w]
    set block [ord::get_db_block]
    foreach scene {shift_slow shift_fast} {
        foreach partition [$block getInsts] {
            if {![[$partition getMaster] isBlock]} continue
            set arrivals {}
            foreach pin {clk ring_clk} {
                set name "[$partition getName]/$pin"
                with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $name]}
                if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
                    close $report
                    error "clock: no rising clk edge at $name in $scene"
                }
                lappend arrivals $early $late
            }
            lassign $arrivals clk_early clk_late ring_early ring_late
            set line [format "%-11s %-16s clk %6.1f:%6.1f ring_clk %6.1f:%6.1f follows by %5.1f, at worst %5.1f" \
                $scene [$partition getName] $clk_early $clk_late $ring_early $ring_late \
                [expr {($ring_early + $ring_late - $clk_early - $clk_late) / 2}] [expr {$ring_late - $clk_late}]]
            puts $report $line
            puts $line
        }
    }
    close $report
}
