# Every mode's constraints in one session. func takes the scenes slow and fast of setup.tcl, and each
# other mode gets MODE_slow and MODE_fast, with the partition's view at the same corner.

set cluster_modes {func shift capture bist}

proc cluster_read_modes {} {
    global cluster_modes kit_dir views
    set_extraction_rules_file $kit_dir/rcx_patterns.rules
    foreach mode $cluster_modes {
        set_mode $mode
        flow_read_mode_sdc constraints/dpu_cluster_compact/$mode.sdc
        if {$mode ne "func"} {
            define_scene ${mode}_slow -mode $mode -liberty [concat [kit_liberty SS] $views/dpu_slow.lib]
            define_scene ${mode}_fast -mode $mode -liberty [concat [kit_liberty FF] $views/dpu_fast.lib]
        }
    }
    set_mode func
}

proc cluster_reread_modes {} {
    global cluster_modes
    flow_reread_modes constraints/dpu_cluster_compact $cluster_modes
}
