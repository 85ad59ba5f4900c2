# Holds the placed partition and its flow settings to the plan's floorplan and scan targets.
# Run from the project's root by make check-floorplan-dpu, with the DEF in CHECK_DEF and the settings in CHECK_SETUP.

# Targets of the plan
set target_utilization 0.54
set target_utilization_tolerance 0.01
set target_aspect_tolerance 0.02
set target_top_layer M6
set target_chains 16
set target_balance 0.05
set least_halo 1.0

source flow/lib/kit.tcl
source $::env(CHECK_SETUP)
set failures 0

proc verdict {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

foreach lef [kit_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# Routing layers
set layer_ok [expr {$top_layer eq $target_top_layer && [lindex [split $signal_layers -] end] eq $target_top_layer
    && [lindex [split $clock_layers -] end] eq $target_top_layer}]
verdict $layer_ok "routing layers" "settings route signals on $signal_layers and clocks on $clock_layers, grid pins on $top_layer; the partition owns $target_top_layer and below"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]
            }
        }
    }
}
verdict [expr {[llength $high] == 0}] "layers in the layout" "[llength [lsort -unique $high]] pins or supply nets above $target_top_layer [lrange [lsort -unique $high] 0 4]"

# Utilization of the core by the synthesized cells and the macros, and the core's shape
set synthesized 0
set netlist_file [open $netlist]
set text [read $netlist_file]
close $netlist_file
foreach {all master} [regexp -all -inline -line {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s+\($} $text] {
    set found [[ord::get_db] findMaster $master]
    if {$found ne "NULL"} {
        set synthesized [expr {$synthesized + [um [$found getWidth]] * [um [$found getHeight]]}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$synthesized / $core_area}]
verdict [expr {abs($core_utilization - $target_utilization) < 1e-6 && abs($utilization - $target_utilization) <= $target_utilization_tolerance}] \
    "utilization" [format "synthesized cells and macros %.0f um2 fill %.1f%% of the %.2f x %.2f um core (setting %.0f%%, target %.0f%%)" \
    $synthesized [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]] [expr {100 * $core_utilization}] [expr {100 * $target_utilization}]]
set aspect [expr {abs([$die dx] - [$die dy]) / double(max([$die dx], [$die dy]))}]
verdict [expr {$aspect <= $target_aspect_tolerance}] "near-square die" [format "%.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        continue
    }
    set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "note placed utilization %.1f%% (cells after scan and repair, macros, no taps)" [expr {100 * $placed / $core_area}]]

# Macros: keep-outs
verdict [expr {$macro_halo >= $least_halo}] "halo setting" "$macro_halo um round each macro"
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
set overlaps {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {$inst eq $macro} {
            continue
        }
        set other [$inst getBBox]
        if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
            if {[[$inst getMaster] isBlock]} {
                if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
                    lappend overlaps "[$macro getName]/[$inst getName]"
                }
            } else {
                lappend intruders "[$inst getName] at [$macro getName]"
            }
        }
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend overlaps "[$macro getName] outside the core"
    }
}
verdict [expr {[llength $intruders] == 0}] "macro keep-outs" "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"
verdict [expr {[llength $overlaps] == 0}] "macro places" "[llength $overlaps] overlaps or macros outside the core [lrange $overlaps 0 2]"

# Macros: orientation. Each pair faces its logic: the left one has its pins on its east edge, the
# right one on its west edge, and the gap between them is the pair's.
proc pin_side {inst} {
    set box [$inst getBBox]
    set east 0
    set west 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMax] >= [$box xMax] - 100} {
            incr east
        } elseif {[$pin xMin] <= [$box xMin] + 100} {
            incr west
        }
    }
    expr {$east > 0 && $west == 0 ? "east" : ($west > 0 && $east == 0 ? "west" : "mixed")}
}
proc by_x {insts} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [[$inst getBBox] xMin] $inst]
    }
    return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}
set banks {}
set imem {}
set regfile {}
foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        lappend regfile $macro
    } elseif {[regexp -nocase {fetch|imem} [$macro getName]]} {
        lappend imem $macro
    } else {
        lappend banks $macro
    }
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set core_center [expr {([$core xMin] + [$core xMax]) / 2}]
set problems {}
if {[llength $banks] != 8} {
    lappend problems "[llength $banks] banks"
}
set banks [by_x $banks]
for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
    set left [lindex $banks [expr {2 * $pair}]]
    set right [lindex $banks [expr {2 * $pair + 1}]]
    if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
        lappend problems "bank pair $pair: pins [pin_side $left] and [pin_side $right] ([$left getOrient], [$right getOrient])"
    }
    foreach bank [list $left $right] {
        if {[[$bank getBBox] yMin] < $core_middle} {
            lappend problems "[$bank getName] is not in the north band"
        }
    }
}
if {[llength $imem] != 2} {
    lappend problems "[llength $imem] instruction memories"
} else {
    lassign [by_x $imem] left right
    if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
        lappend problems "instruction memories: pins [pin_side $left] and [pin_side $right]"
    }
    if {[[$left getBBox] xMax] > $core_center || [[$right getBBox] xMin] < $core_center
        || [[$left getBBox] yMax] > $core_middle || [[$right getBBox] yMax] > $core_middle} {
        lappend problems "instruction memories do not straddle the centre of the south band"
    }
}
if {[llength $regfile] != 2} {
    lappend problems "[llength $regfile] register files"
}
foreach macro $regfile {
    if {[[$macro getBBox] yMax] > $core_middle} {
        lappend problems "[$macro getName] is not in the south band"
    }
}
verdict [expr {[llength $problems] == 0}] "macro orientation" \
    [expr {[llength $problems] ? [join $problems "; "] : "4 bank pairs and the instruction memory pair face their logic"}]

# Pin sides: DRAM on the north edge, all others on the south edge, hops at its ends
set misplaced {}
set die_width [$die dx]
set span [expr {round($end_span * $dbu)}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side south
    foreach {key patterns} [list north $north_pins west $west_end_pins east $east_end_pins] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set side $key
            }
        }
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set ok [expr {$side eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$side eq "west" && $center > [$die xMin] + $span} {
            set ok 0
        }
        if {$side eq "east" && $center < [$die xMax] - $span} {
            set ok 0
        }
        if {!$ok} {
            lappend misplaced [$bterm getName]
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" \
    "[llength $misplaced] pins off their edge (DRAM north, others south, hop inputs in the west $end_span um, outputs in the east) [lrange $misplaced 0 4]"

# Scan chains
proc clock_root {net} {
    for {set depth 0} {$depth < 50} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return [$driver getName]
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return "deep"
}
# The scan elements that a net reaches through buffers and inverters (clock inverters too, which timing
# repair also uses on data nets): SI pins, lockup latches and scan outputs.
proc scan_next {net} {
    set queue [list $net]
    set seen {}
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] == 1} {
        return [lindex $found 0]
    }
    return [list [expr {[llength $found] ? "fork" : "none"}] ""]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set chain_problems {}
set latches 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_problems "chain $chain has no scan_in"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set count 0
    set branch ""
    set launch ""
    set last ""
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        lassign [scan_next $net] kind element
        if {$last ne "" && [regexp {^(.*)stage1(.*)$} [$last getName] -> head tail]
            && ($kind ne "flop" || [$element getName] ne "${head}stage2$tail")} {
            lappend chain_problems "chain $chain: synchronizer stage [$last getName] is not followed by its second stage"
        }
        if {$kind eq "flop"} {
            set here [clock_root [[$element findITerm CLK] getNet]]
            if {$branch ne "" && $here ne $branch} {
                lappend chain_problems "chain $chain crosses from $branch to $here at [$element getName] without a lockup latch"
            }
            set branch $here
            set launch $here
            set last $element
            incr count
            set net [[$element findITerm QN] getNet]
        } elseif {$kind eq "latch"} {
            set here [clock_root [[$element findITerm CLK] getNet]]
            if {$here ne $launch} {
                lappend chain_problems "chain $chain: lockup [$element getName] runs on $here, not on the launching $launch"
            }
            set branch ""
            incr latches
            set last $element
            set net [[$element findITerm Q] getNet]
        } elseif {$kind eq "port"} {
            if {[$element getName] ne "scan_out\[$chain\]"} {
                lappend chain_problems "chain $chain ends at [$element getName]"
            }
            if {$last eq "" || ![string match DLL* [[$last getMaster] getName]]} {
                lappend chain_problems "chain $chain ends without a lockup latch"
            }
            set ended 1
            break
        } else {
            lappend chain_problems "chain $chain is open or forks after $count flops"
            break
        }
        if {$net eq "NULL"} {
            lappend chain_problems "chain $chain is open after $count flops"
            break
        }
    }
    lappend lengths $count
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set total [tcl::mathop::+ {*}$lengths]
verdict [expr {$scan_chains == $target_chains}] "chain count" "settings stitch $scan_chains chains, the plan asks for $target_chains"
verdict [expr {$total == $scan_flops && $total > 0}] "flops on chains" "$total of $scan_flops scan flops"
verdict [expr {$longest > 0 && ($longest - $shortest) <= $target_balance * $longest}] "chain balance" \
    "lengths $shortest to $longest ([join $lengths { }])"
verdict [expr {[llength $chain_problems] == 0}] "lockup latches" \
    [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 4] "; "] : "$latches latches, one at each change of clock branch and at each chain end; every synchronizer's first stage feeds its second"}]

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
