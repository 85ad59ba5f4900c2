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
