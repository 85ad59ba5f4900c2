# Partition dpu, compact outline: views for the top, one in each session (VIEW is lef, slow, typ or fast)

source flow/dpu_compact/setup.tcl
source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl

set view $::env(VIEW)
set reports $build_dir/reports

if {$view eq "lef"} {
    # Abstract
    foreach lef [kit_lefs] {
        read_lef $lef
    }
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
} else {
    # Timing view at one corner, from the routed layout and the sign-off extraction at that corner
    set corner [dict get {slow SS typ TT fast FF} $view]
    foreach lib [kit_liberty $corner] {
        read_liberty $lib
    }
    foreach lef [kit_lefs] {
        read_lef $lef
    }
    read_db $build_dir/6_final.odb
    read_spef $::env(SPEF_DIR)/$corner.spef

    # The port budgets take their reference register from the extracted tree, as sign-off does
    set ::clock_tree_built 1
    set view_sdc $build_dir/${design}_$view.sdc
    flow_sdc_without_drivers $sdc_file $view_sdc
    flow_read_mode_sdc $view_sdc

    write_timing_model -library_name ${design}_$view $build_dir/${design}_$view.lib
    clock_slew_report $reports/6_final.clock_slew_$view.txt
}
