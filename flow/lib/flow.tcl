# Procs shared by the stages of every level

# Views at the slow and fast corner. The macros have one typical view, which serves both.
proc flow_read_views {} {
    global kit_dir
    define_corners slow fast
    foreach lib [kit_liberty SS] {
        read_liberty -corner slow $lib
    }
    foreach lib [kit_liberty FF] {
        read_liberty -corner fast $lib
    }
    foreach lef [kit_lefs] {
        read_lef $lef
    }
}

# Constraints and wire values. The kit values clock wires at 51 ohm/um, but the trees run on M5, which
# has 19.
proc flow_read_constraints {sdc} {
    global kit_dir kit_dont_use
    with_output_to_variable messages {read_sdc $sdc}
    puts -nonewline $messages
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]* not found} $messages]} {
        error "constraints: $sdc names objects that the design does not have"
    }
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $kit_dont_use
}

# The stage stops on an unconstrained endpoint, an unclocked register, a loop or a supply that is
# not joined up.
proc flow_checks {} {
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
    if {[regexp -nocase {unconstrained endpoint|no clock|combinational loop|generated clock} $text]} {
        puts $text
        error "timing checks failed"
    }
    foreach net {VDD VSS} {
        if {[check_power_grid -net $net] != 1} {
            error "supply $net is not joined up"
        }
    }
}

proc flow_save {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    write_verilog $build_dir/$name.v
}

proc flow_report {name} {
    global build_dir
    set reports $build_dir/reports
    file mkdir $reports
    report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/$name.setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/$name.hold.rpt
    report_checks -unconstrained -path_delay max -group_path_count 5 -format end > $reports/$name.unconstrained.rpt
    report_failing_paths -scene slow -max_count 200 -format tsv -file $reports/$name.failing.tsv
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.drv.rpt
    set summary [format "%s: setup WNS %.1f ps TNS %.1f ps (slow), hold WNS %.1f ps TNS %.1f ps (fast)" $name \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
        [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
    puts $summary
    with_output_to_variable area {report_design_area}
    set file [open $reports/$name.summary.txt w]
    puts $file $summary
    puts $file [string trim $area]
    close $file
    report_design_area
}

# Pins: the north pins by the placer on the north edge, the south edge by its plan, which fixes
# every other signal pin.
proc flow_place_pins {} {
    global north_pins south_pin_plan pin_layer_horizontal pin_layer_vertical
    set block [ord::get_db_block]
    uplevel #0 [list source $south_pin_plan]
    set north {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $north_pins {
            if {[string match $pattern $name]} {
                lappend north $name
            }
        }
        if {$name ni $north && [$bterm getSigType] ni {POWER GROUND}} {
            foreach pin [$bterm getBPins] {
                $pin setPlacementStatus FIRM
            }
        }
    }
    set_io_pin_constraint -pin_names $north -region top:*
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# Every mode's constraints in one session. The first mode takes the scenes slow and fast of
# flow_read_views; each other mode gets MODE_slow and MODE_fast. Wire estimates follow the kit's
# extraction rules: with the layer values alone they gave long data wires some 15 ps more at the
# fast corner than extraction did, which hides hold misses.
proc flow_read_modes {directory modes} {
    global kit_dir
    set_extraction_rules_file $kit_dir/rcx_patterns.rules
    set first [lindex $modes 0]
    set_mode $first
    flow_read_constraints $directory/$first.sdc
    foreach mode [lrange $modes 1 end] {
        set_mode $mode
        flow_read_mode_sdc $directory/$mode.sdc
        define_scene ${mode}_slow -mode $mode -liberty [kit_liberty SS]
        define_scene ${mode}_fast -mode $mode -liberty [kit_liberty FF]
    }
    set_mode $first
}

# Reads the constraints into the current mode again, as once the tree is built
proc flow_read_mode_sdc {sdc} {
    with_output_to_variable messages {read_sdc $sdc}
    puts -nonewline $messages
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]* not found} $messages]} {
        error "constraints: $sdc names objects that the design does not have"
    }
}

proc flow_reread_modes {directory modes} {
    foreach mode $modes {
        set_mode $mode
        flow_read_mode_sdc $directory/$mode.sdc
    }
    set_mode [lindex $modes 0]
}

# repair_design with the case analysis on the given ports lifted in every mode, so that the nets
# that it holds constant, such as the scan enable's buffer tree, get slews and are repaired too.
# The constraints are read again afterwards.
proc flow_repair_held_nets {directory modes ports args} {
    foreach mode $modes {
        set_mode $mode
        unset_case_analysis [get_ports $ports]
    }
    set_mode [lindex $modes 0]
    repair_design {*}$args
    flow_reread_modes $directory $modes
}

proc flow_scene_names {} {
    lmap scene [sta::scenes] {$scene name}
}

# Worst slack and TNS of every scene, one line each
proc flow_scene_summary {name} {
    global build_dir
    set lines {}
    foreach scene [flow_scene_names] {
        lappend lines [format "%s %-13s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f" $name $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    set file [open $build_dir/reports/$name.scenes.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}

# Markers of the router's checker in its report; the stage stops on any
proc flow_route_markers {report} {
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    puts "route: $markers markers in $report"
    if {$markers > 0} {
        error "route: $markers markers of the router's checker"
    }
}

# A copy of a mode's constraints, with the files that it sources written in, and without
# set_driving_cell, for the timing views of a partition. write_timing_model would count the clock
# port's driver into every arc.
proc flow_sdc_without_drivers {sdc out} {
    set file [open $out w]
    puts -nonewline $file [flow_inline_sdc $sdc]
    close $file
}

proc flow_inline_sdc {sdc} {
    set file [open $sdc]
    set text ""
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
            append text [flow_inline_sdc $inner]
        } elseif {![regexp {^\s*set_driving_cell\s} $line]} {
            append text $line\n
        }
    }
    close $file
    return $text
}

proc flow_worst_slack {side} {
    tcl::mathfunc::min {*}[lmap scene [flow_scene_names] {worst_slack $side -scene $scene}]
}

# Each instance's master, to find later what a repair added or resized
proc flow_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Cells that stand are locked, so the legalizer moves only new and resized ones
proc flow_lock_placed {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc flow_unlock {insts} {
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
}

# Takes the detailed wires off every net of the instances that are new or have a new master since
# the given masters, so that the router draws those nets again; returns their count
proc flow_unroute_changed {masters} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict size $nets]
}
