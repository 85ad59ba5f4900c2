# Partition dpu against the 900 MHz grade's constraints, one mode at one corner (openroad)

source scripts/targets/views.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set tag ${mode}_$corner
file mkdir $out

# Layout and parasitics
suppress_message STA 1212
foreach lib [target_liberty $corner] {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Constraints, timed as sign-off does
set ::clock_tree_built 1
source constraints/dpu_900/$mode.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# The mean-arrival search reduced every net before set_load, so the parasitics are read again.
read_spef $::env(SPEF)

source scripts/study_900/paths.tcl

puts [format "MEAN clk %.1f" [mean_clock_arrival clk]]
study_slacks $tag
study_endpoints $out/$tag.endpoints.tsv 30
study_worst_by_class $out/$tag
if {$corner eq "slow"} {
    study_path_cells $out/$tag.path_cells.tsv 30
}

# Port groups, each with the slack of its worst path
set groups [dict create \
    host_in [list -from [get_ports -filter "direction == input" {host_* dpu_id* bist_cmd_* bist_active}]] \
    host_out [list -to [get_ports -filter "direction == output" {host_* idle}]] \
    dram_in [list -from [get_ports -filter "direction == input" dram_*]] \
    dram_out [list -to [get_ports -filter "direction == output" dram_*]] \
    rst_to_dram [list -from [get_ports rst_n] -to [get_ports -filter "direction == output" dram_*]] \
    rst_n [list -from [get_ports rst_n]] \
    bist_status_in [list -from [get_ports bist_status_in]] \
    bist_status_out [list -to [get_ports bist_status_out]]]
dict for {name selection} $groups {
    study_port_group $out/$tag $name $selection
}
# Loops and memory paths by the units they join
set memory_of [dict create imem {u_fetch.g_macro*.u_imem.u_macro} rf {u_regfile.g_port*.u_rf.u_macro} \
    wmem {u_wmem.g_pair*.u_pair.g_bank*.u_bank.u_macro}]
set units [dict create \
    pick_loop [list -from [get_cells u_dispatch.*] -to [get_cells u_dispatch.*]] \
    pick_to_fetch [list -from [get_cells u_dispatch.*] -to [get_cells u_fetch.*]] \
    fetch_from_imem [list -from [get_cells [dict get $memory_of imem]]] \
    decode_to_regfile [list -from [get_cells u_decode.*] -to [get_cells u_regfile.*]] \
    regfile_read [list -from [get_cells [dict get $memory_of rf]]] \
    regfile_to_execute [list -from [get_cells u_regfile.*] -to [get_cells u_execute.*]] \
    execute_to_next_pc [list -from [get_cells u_execute.*] -to [get_cells u_dispatch.*]] \
    load_from_wmem [list -from [get_cells [dict get $memory_of wmem]]] \
    lsu_to_csr [list -from [get_cells u_lsu.*] -to [get_cells u_csr.*]]]
dict for {name selection} $units {
    study_port_group $out/$tag $name $selection
}
puts "DONE $tag"
