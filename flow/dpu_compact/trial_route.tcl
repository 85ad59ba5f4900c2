# Partition dpu, compact outline: a floorplan trial's global route on the placed database, with the
# routed estimate of setup and the congestion of the worst areas

source flow/dpu_compact/setup.tcl
source flow/lib/kit.tcl
source flow/lib/flow.tcl

flow_read_views
read_db $build_dir/3_place.odb
flow_read_constraints $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports

# The same layer adjustment as the route stage; a trial may overflow, so that it can be judged
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/trial.congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/trial.setup.rpt
puts [format "trial: setup WNS %.1f ps TNS %.1f ps on global routes" [worst_slack -max] [total_negative_slack -max]]
write_db $build_dir/trial_route.odb

# Paths that the arrangement moves: the load return into the reissue loop, the DMA's reads of the
# banks, and the DRAM port's inputs
foreach {label from to} {
    load_return {} {u_lsu.wb_value*}
    dma_bank_read {u_wmem.dma_select*} {u_dma.wr_data*}
    dram_inputs {dram_rd_*} {}
    dram_outputs {} {dram_*}
} {
    set args {}
    if {$from ne ""} {
        lappend args -from [concat [get_cells -quiet $from] [get_ports -quiet $from]]
    }
    if {$to ne ""} {
        set pins [get_pins -quiet [lmap cell [get_cells -quiet $to] {expr {"[get_full_name $cell]/D"}}]]
        lappend args -to [concat $pins [get_ports -quiet -filter "direction == output" $to]]
    }
    set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "none"}]
    puts "trial: $label worst setup slack $slack ps"
}
