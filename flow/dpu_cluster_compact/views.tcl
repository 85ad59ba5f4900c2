# Cluster top dpu_cluster: views for chip integration, one in each session (VIEW is lef, slow, typ or fast)

source flow/lib/kit.tcl
source flow/lib/flow.tcl

set view $::env(VIEW)
set out $::env(OUT)
set layout $::env(LAYOUT)
set design dpu_cluster
file mkdir $out

# The top's mode files source their neighbours through $here, which a copy elsewhere would lose,
# so every sourced file is written into the copy. set_driving_cell is left out, because
# write_timing_model would count the clock port's driver into every arc.
proc views_inline_sdc {sdc} {
    set file [open $sdc]
    set text ""
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*source\s+\[file join \$here (\S+)\]} $line -> inner]} {
            append text [views_inline_sdc [file join [file dirname $sdc] $inner]]
        } elseif {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
            append text [views_inline_sdc $inner]
        } elseif {![regexp {^\s*set_driving_cell\s} $line]} {
            append text $line\n
        }
    }
    close $file
    return $text
}

if {$view eq "lef"} {
    # Abstract
    read_db $layout
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
} else {
    # Timing view at one corner, with the partitions' views at the same corner
    set corner [dict get {slow SS typ TT fast FF} $view]
    foreach lib [kit_liberty $corner] {
        read_liberty $lib
    }
    read_liberty $::env(VIEWS)/dpu_$view.lib
    read_db $layout
    read_spef $::env(SPEF)

    # The port budgets take their reference register from the extracted tree, as sign-off does
    set ::clock_tree_built 1
    set view_sdc $out/${design}_$view.sdc
    set file [open $view_sdc w]
    puts -nonewline $file [views_inline_sdc $::env(SDC)]
    close $file
    flow_read_mode_sdc $view_sdc

    write_timing_model -library_name ${design}_$view $out/${design}_$view.lib
}
