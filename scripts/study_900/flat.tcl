# Flat cluster against the 900 MHz grade's constraints, one mode at one corner (sta)

source scripts/targets/views.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set tag ${mode}_$corner
file mkdir $out

# Netlists and parasitics, the partition's once for each copy
foreach lib [target_liberty $corner] {
    read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dpu_cluster
set partitions [get_cells -filter "ref_name == dpu" *]
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# The top's port budgets count from the mean clock arrival over the top's own registers, as in the top's
# own run, where each partition is a macro. Flat, the partitions' registers would pull that mean and its
# reference pin into a DPU, so each time the SDC reads the library its register list is narrowed.
proc study_top_latencies {args} {
    set found {}
    dict for {clock pins} [::clock_arrival::all_latencies {*}$args] {
        dict for {pin corners} $pins {
            if {![string match {g_dpu\[*} [get_full_name $pin]]} {
                dict set found $clock $pin $corners
            }
        }
    }
    return $found
}

proc study_narrow {args} {
    if {[info commands ::clock_arrival::latencies] eq ""
        || ![catch {interp alias {} ::clock_arrival::latencies}] && [interp alias {} ::clock_arrival::latencies] ne ""} {
        return
    }
    catch {rename ::clock_arrival::all_latencies ""}
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    interp alias {} ::clock_arrival::latencies {} study_top_latencies
}
trace add execution source leave study_narrow

# Constraints; the SRAMs keep their 10% and the scan hops are cut outside shift, as in the flat-timing target
set ::clock_tree_built 1
source constraints/dpu_cluster_900/$mode.sdc
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
if {$mode ne "shift"} {
    set_false_path -through [get_pins -of_objects $partitions -filter "name =~ scan_in*"]
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

source scripts/study_900/paths.tcl

if {$mode ne "shift"} {
    puts [format "MEAN clk top %.1f" [mean_clock_arrival clk]]
}

study_slacks $tag
study_endpoints $out/$tag.endpoints.tsv 30
study_worst_by_class $out/$tag

# BIST status hops, each by the partition that receives it
foreach partition $partitions {
    set pin [get_pins [get_full_name $partition]/bist_status_in]
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            puts "HOP [get_full_name $partition] $check none"
            continue
        }
        set end [lindex $ends 0]
        puts [format "HOP %s %s %.1f %s %s" [get_full_name $partition] $check [get_property $end slack] \
            [study_name [get_property $end startpoint]] [study_name [get_property $end endpoint]]]
        sta::redirect_string_begin
        report_checks -through $pin -path_delay $side -format full_clock_expanded -digits 1
        set text [sta::redirect_string_end]
        set stream [open $out/$tag.hop.$check.rpt a]
        puts $stream $text
        close $stream
    }
}
puts "DONE $tag"
