# Cluster top after ECO 2: one of the compact outline's top stages (STAGE) as it stands, run with
# this build's settings in place of its own

set stage $::env(STAGE)
set path flow/dpu_cluster_compact/$stage.tcl
set file [open $path]
set script [read $file]
close $file

# The stage finds its settings and other files beside itself, which is flow/dpu_cluster_compact.
set setup {source [file join [file dirname [info script]] setup.tcl]}
set count [expr {([string length $script] - [string length [string map [list $setup ""] $script]]) / [string length $setup]}]
if {$count != 1} {
    error "stage: $path reads its settings $count times, not once"
}
eval [string map [list $setup "source flow/dpu_cluster_eco2/setup.tcl" {[file dirname [info script]]} flow/dpu_cluster_compact] $script]
