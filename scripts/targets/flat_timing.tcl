# Flat timing of the cluster in one mode at one corner

source scripts/targets/views.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set top_spef [target_input TOP_SPEF]
set partition_spef [target_input PARTITION_SPEF]
set reports $::env(REPORTS)
file mkdir $reports

# Views and netlists
foreach lib [target_liberty $corner] {
    read_liberty $lib
}
read_verilog [target_input PARTITION_NETLIST]
read_verilog [target_input TOP_NETLIST]
link_design dpu_cluster
set partitions [get_cells -filter "ref_name == dpu" *]
puts "PARTITIONS [llength $partitions]"
if {[llength $partitions] == 0} {
    error "the top's netlist places no partition"
}

# Parasitics, the partition's once for each copy under its instance
if {$top_spef ne ""} {
    read_spef $top_spef
}
if {$partition_spef ne ""} {
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $partition_spef
    }
}
if {$top_spef eq "" || $partition_spef eq ""} {
    puts "note: $mode $corner: no parasitics for [expr {$top_spef eq "" ? "the top" : "the partition"}]"
} else {
    # Every driver needs parasitics. An output that drives nothing, such as the carry of an adder cell
    # whose carry is unused, has no wire and no entry in the SPEF, so it gets an empty pi model. Any
    # other driver without parasitics is reported, and the run fails on it.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        error "flat timing: no annotation report"
    }
    set unloaded 0
    set missing 0
    set partial 0
    set section ""
    foreach line [split $annotation \n] {
        if {[regexp {Found \d+ unannotated drivers} $line]} {
            set section whole
            continue
        }
        if {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
            set section partial
            continue
        }
        set name [string trim $line]
        if {$name eq ""} continue
        # A driver whose wire is annotated on one side of a partition's boundary only
        if {$section eq "partial"} {
            puts "UNANNOTATED $name"
            incr missing
            continue
        }
        set pin [get_pins $name]
        set net [get_nets -quiet -of_objects $pin]
        set loads {}
        if {$net ne ""} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            lappend loads {*}[get_ports -quiet -of_objects $net]
        }
        if {[llength $loads] == 0} {
            sta::set_pi_model $name 0 0 0
            incr unloaded
        } else {
            puts "UNANNOTATED $name"
            incr missing
        }
    }
    if {$section ne "partial"} {
        error "flat timing: the annotation report has no count of partly annotated drivers"
    }
    puts "PARASITICS $unloaded $missing"
}

# Constraints of the mode
set ::clock_tree_built 1
source $::env(SDC)

# Constraints that the top's SDC leaves to the partition or names by the partition's pins
# The SRAM macros inside the partitions have a typical view only, so they carry 10% as in the
# partition's own constraints.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
# The top cuts its scan hops at the partitions' scan_in pins, which are no endpoints once the
# partitions are flat. The hops carry data in shift mode alone, so outside it they are cut there.
if {$mode ne "shift"} {
    set_false_path -through [get_pins -of_objects $partitions -filter "name =~ scan_in*"]
}

# Worst slack of every path, and of the paths that cross a partition's boundary
set boundary [get_pins -of_objects $partitions]
foreach {check side} {setup max hold min} {
    puts [format "SLACK %s %s %s %.2f" $check $mode $corner [worst_slack -$side]]
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack]
    set rank 0
    foreach end [lrange $ends 0 9] {
        puts [format "CROSSING %s %s %s %d %.2f %s %s" $check $mode $corner [incr rank] [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    sta::redirect_file_begin $reports/${mode}_${corner}_${check}_crossing.rpt
    sta::report_path_ends [lrange $ends 0 9]
    sta::redirect_file_end
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 \
        > $reports/${mode}_${corner}_${check}.rpt
}
puts "DONE $mode $corner"
