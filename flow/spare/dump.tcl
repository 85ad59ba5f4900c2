# Cells of a saved layout for the spare site choice: place, size, kind and clock branch of each
# instance, and the global route's guides. Run on a level's database with DB and OUT set, and GUIDES
# set to 0 for one that has no global route.

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/spare/spare.tcl

flow_read_views
if {[info exists ::env(VIEWS)]} {
    read_lef $::env(VIEWS)/dpu.lef
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT)
file mkdir [file dirname $out]

set file [open $out.cells.tsv w]
puts $file "# instance\tmaster\tkind\tbranch\tx_min\ty_min\tx_max\ty_max (um)"
set die [$block getDieArea]
set core [$block getCoreArea]
puts $file [format "#die\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts $file [format "#core\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $file [format "#row\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $file [format "#blockage\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set branch -
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set kind physical
    } elseif {[regexp {^(SDFH|DFFH|DFFASRHQN)} $name]} {
        set kind flop
        set branch [spare_branch $inst]
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $file [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] $name $kind $branch \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $file

# A placed layout has no global route yet
if {![info exists ::env(GUIDES)] || $::env(GUIDES)} {
    write_guides $out.guide
}
