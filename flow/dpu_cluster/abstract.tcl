# Provisional abstract of the dpu partition for the top, from the partition's latest saved layout
# with the cluster's south edge pin plan: its LEF (outline, pins, obstructions up to M6) and its
# timing view at one corner per session

source flow/lib/kit.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)

foreach lib [kit_liberty [dict get {slow SS fast FF typ TT} $corner]] {
    read_liberty $lib
}
foreach lef [kit_lefs] {
    read_lef $lef
}
read_def $::env(DPU_LAYOUT)
source [file join [file dirname [info script]] partition_pins.tcl]

# Partition constraints without drivers
# write_timing_model counts the clock port's driving cell into every arc, so the view is written
# from a copy of the partition's constraints with every set_driving_cell left out.
proc inline_constraints {file} {
    set channel [open $file]
    set text ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
            append text [inline_constraints $inner]
        } elseif {![regexp {^\s*set_driving_cell\s} $line]} {
            append text $line\n
        }
    }
    close $channel
    return $text
}
set sdc $views/dpu_$corner.sdc
set channel [open $sdc w]
puts -nonewline $channel [inline_constraints $::env(DPU_SDC)]
close $channel
read_sdc $sdc

source $kit_dir/setRC.tcl
estimate_parasitics -placement

# Views
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/dpu.lef
}
write_timing_model -library_name dpu_$corner $views/dpu_$corner.lib
