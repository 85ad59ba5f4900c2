# Holds the placed compact partition and its flow settings to the compact outline's floorplan and scan figures.
# Run from the project's root, with the DEF in CHECK_DEF and the settings in CHECK_SETUP.

# Figures of the compact outline
set target_utilization {0.65 0.73}
set target_aspect {0.75 0.84}
set target_die_width 151.5
set target_top_layer M6
set target_chains 16
set target_balance 0.05
set target_banks {six_two {6 2} four_four {4 4}}
set regfile_band {six_two south four_four north}
set least_halo 1.0
set least_pin_clearance 2.0
set limits_file signoff/dpu_compact.limits.toml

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

proc finish {} {
    global failures
    if {$failures} {
        puts "check_floorplan_compact: $failures checks failed"
        exit 1
    }
    puts "check_floorplan_compact: all checks passed"
    exit 0
}

# A section that stops on an error counts as failed, so that a layout it cannot read never passes.
proc section {name body} {
    if {[catch {uplevel #0 $body} message]} {
        verdict 0 $name "could not be checked: [lindex [split $message \n] 0]"
    }
}

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

proc plain {name} {
    string map {\\ ""} $name
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}

# Inputs
set missing {}
foreach variable {CHECK_DEF CHECK_SETUP FLOW_HOME} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        lappend missing "$variable is not set"
    } elseif {$variable ne "FLOW_HOME" && ![file isfile $::env($variable)]} {
        lappend missing "no file $::env($variable)"
    }
}
if {[llength $missing]} {
    verdict 0 inputs [join $missing "; "]
    finish
}
if {[catch {
    source flow/lib/kit.tcl
    source $::env(CHECK_SETUP)
    foreach lef [kit_lefs] {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
} message] || $block eq "NULL"} {
    verdict 0 inputs "$::env(CHECK_DEF) with $::env(CHECK_SETUP) could not be read: [lindex [split $message \n] 0]"
    finish
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set settings {arrangement pair_gap middle_band core_margin max_die_width macro_halo signal_layers clock_layers top_layer
    scan_chains north_pins west_end_pins east_end_pins end_span netlist}
set unset {}
foreach name $settings {
    if {![info exists $name]} {
        lappend unset $name
    }
}
verdict [expr {[llength $unset] == 0}] inputs [expr {[llength $unset] ? "$::env(CHECK_SETUP) sets no [join $unset {, }]"
    : "$::env(CHECK_DEF) with $::env(CHECK_SETUP), arrangement $arrangement"}]
if {[llength $unset]} {
    finish
}

# Routing layers
section "routing layers" {
    set layer_ok [expr {$top_layer eq $target_top_layer && [lindex [split $signal_layers -] end] eq $target_top_layer
        && [lindex [split $clock_layers -] end] eq $target_top_layer}]
    verdict $layer_ok "routing layers" "settings route signals on $signal_layers and clocks on $clock_layers, grid pins on $top_layer; the partition owns $target_top_layer and below"
}
section "layers in the layout" {
    set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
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
    set high [lsort -unique $high]
    verdict [expr {[llength $high] == 0}] "layers in the layout" "[llength $high] pins or supply nets above $target_top_layer [lrange $high 0 4]"
}

# Outline
# The compact die is sized from the macro arrangement, so the fill is a result, held to a range.
section utilization {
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
    lassign $target_utilization low high
    verdict [expr {$synthesized > 0 && $utilization >= $low && $utilization <= $high}] utilization \
        [format "synthesized cells and macros %.0f um2 fill %.1f%% of the %.3f x %.3f um core (range %.0f%% to %.0f%%)" \
        $synthesized [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]] [expr {100 * $low}] [expr {100 * $high}]]
    set placed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
            continue
        }
        set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    puts [format "note placed utilization %.1f%% (cells after scan and repair, macros, no taps)" [expr {100 * $placed / $core_area}]]
}
section "width to height" {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    lassign $target_aspect low high
    verdict [expr {$aspect >= $low && $aspect <= $high}] "width to height" \
        [format "die %.3f x %.3f um, %.3f (range %.2f to %.2f)" [um [$die dx]] [um [$die dy]] $aspect $low $high]
}
section "die area" {
    set limits [open $limits_file]
    set text [read $limits]
    close $limits
    if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $text -> area_goal]} {
        error "$limits_file has no die_area_um2 goal"
    }
    set area [expr {[um [$die dx]] * [um [$die dy]]}]
    verdict [expr {$area <= $area_goal}] "die area" [format "%.0f um2, goal at most %.0f um2 ($limits_file)" $area $area_goal]
}
section "die width" {
    set width_limit [expr {min($target_die_width, $max_die_width)}]
    verdict [expr {[um [$die dx]] <= $width_limit + 1e-6}] "die width" \
        [format "%.3f um, at most %.1f um so that the cluster meets its area goal" [um [$die dx]] $width_limit]
}
section "core margin" {
    set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
        [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
    set margin [expr {round($core_margin * $dbu)}]
    set uneven [lsearch -all -inline -not -exact $margins $margin]
    verdict [expr {[llength $uneven] == 0}] "core margin" \
        "west, south, east and north [join [lmap value $margins {um $value}] {, }] um, setting $core_margin um"
}

# Macros: keep-outs
section "macro keep-outs" {
    verdict [expr {$macro_halo >= $least_halo}] "halo setting" "$macro_halo um round each macro"
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set halo [expr {round($macro_halo * $dbu)}]
    set intruders {}
    set misplaced {}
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
                    if {[overlaps $other $box]} {
                        lappend misplaced "[plain [$macro getName]]/[plain [$inst getName]]"
                    }
                } else {
                    lappend intruders "[plain [$inst getName]] at [plain [$macro getName]]"
                }
            }
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            lappend misplaced "[plain [$macro getName]] outside the core"
        }
    }
    verdict [expr {[llength $intruders] == 0}] "macro keep-outs" "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"
    verdict [expr {[llength $misplaced] == 0}] "macro places" "[llength $misplaced] overlaps or macros outside the core [lrange $misplaced 0 2]"
}

# Macros: roles and bands
# A macro belongs to the north band when it lies wholly above the core's middle, to the south band
# when it lies wholly below it.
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
proc band {inst} {
    global core_middle
    set box [$inst getBBox]
    expr {[$box yMin] >= $core_middle ? "north" : ([$box yMax] <= $core_middle ? "south" : "middle")}
}
proc by_name {insts} {
    set named {}
    foreach inst $insts {
        lappend named [list [plain [$inst getName]] $inst]
    }
    return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}
proc by_x {insts} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [[$inst getBBox] xMin] $inst]
    }
    return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}
# The macros whose boxes cross the given box, less the ones named
proc macros_in {x0 y0 x1 y1 skip} {
    global macros
    set found {}
    foreach macro $macros {
        if {$macro in $skip} {
            continue
        }
        set box [$macro getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend found [plain [$macro getName]]
        }
    }
    return $found
}

section "macro count" {
    set banks {}
    set imem {}
    set regfile {}
    set other {}
    foreach macro $macros {
        set master [[$macro getMaster] getName]
        if {$master eq "fakeregfile_128x64"} {
            lappend regfile $macro
        } elseif {$master eq "fakeram_256x128" && [regexp -nocase {fetch|imem} [$macro getName]]} {
            lappend imem $macro
        } elseif {$master eq "fakeram_256x128"} {
            lappend banks $macro
        } else {
            lappend other "[plain [$macro getName]] ($master)"
        }
    }
    set banks [by_name $banks]
    set imem [by_name $imem]
    set regfile [by_name $regfile]
    verdict [expr {[llength $banks] == 8 && [llength $imem] == 2 && [llength $regfile] == 2 && [llength $other] == 0}] "macro count" \
        "[llength $banks] working-memory banks, [llength $imem] instruction memories, [llength $regfile] register files, [llength $other] others [lrange $other 0 2]"
    set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
}

section "bank bands" {
    if {![dict exists $target_banks $arrangement]} {
        error "no arrangement $arrangement"
    }
    lassign [dict get $target_banks $arrangement] want_north want_south
    set counts {north 0 south 0 middle 0}
    foreach bank $banks {
        dict incr counts [band $bank]
    }
    set wanted_band [dict get $regfile_band $arrangement]
    set strays {}
    foreach macro $regfile {
        if {[band $macro] ne $wanted_band} {
            lappend strays [plain [$macro getName]]
        }
    }
    verdict [expr {[dict get $counts north] == $want_north && [dict get $counts south] == $want_south
        && [dict get $counts middle] == 0 && [llength $strays] == 0}] "bank bands" \
        "[dict get $counts north] banks north, [dict get $counts south] south, [dict get $counts middle] across the middle\
        ($arrangement asks $want_north and $want_south); register files [expr {[llength $strays] ? "outside the $wanted_band band: $strays" : "in the $wanted_band band"}]"
}

# Sorted by name, banks 2k and 2k+1 are the RTL's pair k. Each pair faces its logic in the gap
# between them: the left bank has its pins on its east edge, the right one on its west edge, and
# no other macro stands in the gap.
section "bank pairs" {
    set problems {}
    set gaps {}
    set least_gap [expr {round($pair_gap * $dbu)}]
    for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
        lassign [by_x [lrange $banks [expr {2 * $pair}] [expr {2 * $pair + 1}]]] left right
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        set gap [expr {[$right_box xMin] - [$left_box xMax]}]
        lappend gaps [format %.3f [um $gap]]
        if {[band $left] ne [band $right] || [$left_box yMin] != [$right_box yMin]} {
            lappend problems "pair $pair is not side by side in one band"
        }
        if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
            lappend problems "pair $pair has its pins [pin_side $left] and [pin_side $right] ([$left getOrient], [$right getOrient])"
        }
        if {$gap < $least_gap} {
            lappend problems [format "pair %d gap %.3f um, less than %.3f" $pair [um $gap] $pair_gap]
        }
        set between [macros_in [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax] [list $left $right]]
        if {[llength $between]} {
            lappend problems "pair $pair has $between between its banks"
        }
    }
    if {[llength $banks] != 8} {
        lappend problems "[llength $banks] banks"
    }
    verdict [expr {[llength $problems] == 0}] "bank pairs" \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "4 pairs face their logic, gaps [join $gaps { }] um"}]
}

section "instruction memories" {
    set problems {}
    if {[llength $imem] != 2} {
        lappend problems "[llength $imem] instruction memories"
    } else {
        lassign [by_x $imem] left right
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
            lappend problems "pins [pin_side $left] and [pin_side $right] ([$left getOrient], [$right getOrient])"
        }
        if {[band $left] ne "south" || [band $right] ne "south" || [$left_box yMin] != [$right_box yMin]} {
            lappend problems "not side by side in the south band"
        }
        if {[$left_box xMax] > $die_center || [$right_box xMin] < $die_center} {
            lappend problems [format "%.3f to %.3f um does not straddle the die's centre at %.3f um" \
                [um [$left_box xMin]] [um [$right_box xMax]] [um $die_center]]
        }
    }
    verdict [expr {[llength $problems] == 0}] "instruction memories" \
        [expr {[llength $problems] ? [join $problems "; "] : "the pair faces its logic across the die's centre line in the south band"}]
}

# A macro closer than two halos to a register file's pin edge leaves no placeable room in front of
# the pins, so the clearance is the larger of the plan's 2 um and twice the halo. A neighbour back to
# back at the bank gap (2.16 um) is then caught.
section "register files" {
    set clearance [expr {round(max($least_pin_clearance, 2 * $macro_halo) * $dbu)}]
    set problems {}
    set sides {}
    foreach macro $regfile {
        set box [$macro getBBox]
        set side [pin_side $macro]
        lappend sides $side
        if {$side eq "east"} {
            set facing [macros_in [$box xMax] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax] [list $macro]]
        } elseif {$side eq "west"} {
            set facing [macros_in [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMin] [$box yMax] [list $macro]]
        } else {
            lappend problems "[plain [$macro getName]] has pins on both edges"
            continue
        }
        if {[llength $facing]} {
            lappend problems "[plain [$macro getName]] faces $facing with its $side pins"
        }
    }
    if {[llength $regfile] != 2} {
        lappend problems "[llength $regfile] register files"
    }
    verdict [expr {[llength $problems] == 0}] "register files" \
        [expr {[llength $problems] ? [join $problems "; "] : "pins [join $sides { and }], no macro within [um $clearance] um in front of them"}]
}

# The bands sit on rows, so the north band can drop by up to a row below the setting.
section "middle band" {
    set south_top [$core yMin]
    set north_bottom [$core yMax]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[band $macro] eq "south"} {
            set south_top [expr {max($south_top, [$box yMax])}]
        } elseif {[band $macro] eq "north"} {
            set north_bottom [expr {min($north_bottom, [$box yMin])}]
        }
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set band_height [expr {$north_bottom - $south_top}]
    verdict [expr {$band_height >= round($middle_band * $dbu) - $row_height}] "middle band" \
        [format "%.3f um between the macro bands, setting %.2f um less one row" [um $band_height] $middle_band]
}

# Pin sides: DRAM on the north edge, all others on the south edge, hops at its ends
section "pin sides" {
    set misplaced {}
    set span [expr {round($end_span * $dbu)}]
    set counted 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr counted
        set side south
        foreach {key patterns} [list north $north_pins west $west_end_pins east $east_end_pins] {
            foreach pattern $patterns {
                if {[string match $pattern [plain [$bterm getName]]]} {
                    set side $key
                }
            }
        }
        if {[llength [$bterm getBPins]] == 0} {
            lappend misplaced [plain [$bterm getName]]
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
                lappend misplaced [plain [$bterm getName]]
            }
        }
    }
    verdict [expr {$counted > 0 && [llength $misplaced] == 0}] "pin sides" \
        "[llength $misplaced] of $counted pins off their edge (DRAM north, others south, hop inputs in the west $end_span um, outputs in the east) [lrange $misplaced 0 4]"
}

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

section "scan chains" {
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
        for {set step 0} {$step < 100000} {incr step} {
            lassign [scan_next $net] kind element
            if {$last ne "" && [regexp {^(.*)stage1(.*)$} [$last getName] -> head tail]
                && ($kind ne "flop" || [$element getName] ne "${head}stage2$tail")} {
                lappend chain_problems "chain $chain: synchronizer stage [plain [$last getName]] is not followed by its second stage"
            }
            if {$kind eq "flop"} {
                set here [clock_root [[$element findITerm CLK] getNet]]
                if {$branch ne "" && $here ne $branch} {
                    lappend chain_problems "chain $chain crosses from $branch to $here at [plain [$element getName]] without a lockup latch"
                }
                set branch $here
                set launch $here
                set last $element
                incr count
                set net [[$element findITerm QN] getNet]
            } elseif {$kind eq "latch"} {
                set here [clock_root [[$element findITerm CLK] getNet]]
                if {$here ne $launch} {
                    lappend chain_problems "chain $chain: lockup [plain [$element getName]] runs on $here, not on the launching $launch"
                }
                set branch ""
                incr latches
                set last $element
                set net [[$element findITerm Q] getNet]
            } elseif {$kind eq "port"} {
                if {[$element getName] ne "scan_out\[$chain\]"} {
                    lappend chain_problems "chain $chain ends at [plain [$element getName]]"
                }
                if {$last eq "" || ![string match DLL* [[$last getMaster] getName]]} {
                    lappend chain_problems "chain $chain ends without a lockup latch"
                }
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
}

finish
