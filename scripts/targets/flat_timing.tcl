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

# Port budgets over the top's own registers
# The top's SDC counts its port budgets from the mean clock arrival that the sign-off SDC library takes
# over the registers of the clock. The top's own run sees each partition as a macro, so its mean holds
# the top's registers alone. Here the partitions are flat and their registers would pull the mean and
# the reference pin into a DPU. The library is read and called inside the mode's SDC, so a trace on
# source narrows its register list as soon as it is defined, and the session fails if that list is gone.
set partition_names [dict create]
foreach partition $partitions {
    dict set partition_names [get_full_name $partition] 1
}

proc partition_of {name} {
    global partition_names
    set head [string range $name 0 [string first / $name]-1]
    return [expr {[dict exists $partition_names $head] ? $head : ""}]
}

set top_registers [dict create]
set partition_registers [dict create]

proc top_latencies {{skip {}}} {
    global top_registers partition_registers
    set found {}
    dict for {clock pins} [::clock_arrival::all_latencies $skip] {
        set kept 0
        set dropped 0
        dict for {pin corners} $pins {
            if {[partition_of [get_full_name $pin]] ne ""} {
                incr dropped
            } else {
                dict set found $clock $pin $corners
                incr kept
            }
        }
        dict set top_registers $clock $kept
        dict set partition_registers $clock $dropped
    }
    return $found
}

proc narrow_latencies {args} {
    if {[info commands ::clock_arrival::latencies] eq ""
        || [interp alias {} ::clock_arrival::latencies] eq "::top_latencies"} {
        return
    }
    if {[info commands ::clock_arrival::all_latencies] ne ""} {
        rename ::clock_arrival::all_latencies ""
    }
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    interp alias {} ::clock_arrival::latencies {} ::top_latencies
}

# Constraints of the mode
set ::clock_tree_built 1
trace add execution source leave narrow_latencies
source $::env(SDC)
trace remove execution source leave narrow_latencies

if {[namespace exists ::clock_arrival]} {
    if {[interp alias {} ::clock_arrival::latencies] ne "::top_latencies"} {
        error "flat timing: the sign-off SDC library has no register list (::clock_arrival::latencies) to narrow\
            to the top's registers"
    }
    dict for {clock count} $top_registers {
        puts "MEAN $clock $count [dict get $partition_registers $clock]"
    }
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set pin [get_full_name $::clock_arrival::chosen($key)]
        set clock [lindex [split $key ,] 0]
        if {[partition_of $pin] ne ""} {
            error "flat timing: the port budgets of $clock count from $pin, inside a partition"
        }
        puts "REFERENCE $clock $pin"
    }
}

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

# The next search frees the path ends of the last one, so each worst path is kept as its slack and its
# two ends' names.
proc worst_path {ends} {
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}

# Worst path of each group, as GROUP check group item slack startpoint endpoint, or nothing where the
# group has no timed path in this mode
proc report_group {check group item path} {
    global mode corner
    if {[llength $path] == 0} return
    puts [format "GROUP %s %s %s %s %s %.2f %s %s" $check $mode $corner $group $item {*}$path]
}

# BIST status hops: the worst path into each partition's bist_status_in, where it starts in another
# partition. The first partition in the chain takes its input from the top and has no hop.
proc report_hops {check side} {
    global partitions
    foreach partition $partitions {
        set sink [get_full_name $partition]
        set path [worst_path [find_timing_paths -path_delay $side -through [get_pins $sink/bist_status_in] \
            -group_path_count 1 -endpoint_path_count 1]]
        if {[llength $path] == 0} continue
        set source [partition_of [lindex $path 1]]
        if {$source ne "" && $source ne $sink} {
            report_group $check bist_hop $source>$sink $path
        }
    }
}

# DRAM ports of each DPU, by the number in the port's name
set dram_inputs {}
set dram_outputs {}
foreach port [get_ports dram*] {
    if {![regexp {^dram(\d+)_} [get_full_name $port] -> index]} continue
    if {[get_property $port direction] eq "input"} {
        dict lappend dram_inputs $index $port
    } else {
        dict lappend dram_outputs $index $port
    }
}

foreach {check side} {setup max hold min} {
    report_hops $check $side
    foreach index [lsort -integer [lsort -unique [concat [dict keys $dram_inputs] [dict keys $dram_outputs]]]] {
        set paths {}
        if {[dict exists $dram_inputs $index]} {
            lappend paths [worst_path [find_timing_paths -path_delay $side -from [dict get $dram_inputs $index] \
                -group_path_count 1 -endpoint_path_count 1]]
        }
        if {[dict exists $dram_outputs $index]} {
            lappend paths [worst_path [find_timing_paths -path_delay $side -to [dict get $dram_outputs $index] \
                -group_path_count 1 -endpoint_path_count 1]]
        }
        set paths [lsearch -all -inline -not -exact $paths {}]
        report_group $check dram $index [lindex [lsort -real -index 0 $paths] 0]
    }
}

puts "DONE $mode $corner"
