# Partition dpu, spare cells: one of the compact outline's stages (STAGE) as it stands, run with the
# spare settings in place of the compact ones

set stage $::env(STAGE)
set file [open flow/dpu_compact/$stage.tcl]
set script [read $file]
close $file
set compact_setup "source flow/dpu_compact/setup.tcl"
if {[regexp -all [string map {. \\.} $compact_setup] $script] != 1} {
    error "stage: flow/dpu_compact/$stage.tcl does not read the compact settings exactly once"
}
eval [string map [list $compact_setup "source flow/dpu_spare/setup.tcl"] $script]
