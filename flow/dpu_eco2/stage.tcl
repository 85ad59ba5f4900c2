# Partition dpu after ECO 2: one of release 1.4's stages (STAGE) as it stands, run with this build's
# settings in place of 1.4's. Placement is 1.4's own script, every other stage the compact outline's.

set stage $::env(STAGE)
if {$stage eq "place"} {
    set path flow/dpu_spare/place.tcl
    set setup "source flow/dpu_spare/setup.tcl"
} else {
    set path flow/dpu_compact/$stage.tcl
    set setup "source flow/dpu_compact/setup.tcl"
}
set file [open $path]
set script [read $file]
close $file
if {[regexp -all [string map {. \\.} $setup] $script] != 1} {
    error "stage: $path does not read its settings exactly once"
}
eval [string map [list $setup "source flow/dpu_eco2/setup.tcl"] $script]
