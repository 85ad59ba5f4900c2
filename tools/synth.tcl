# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl top=T out=DIR sdc=FILE files="A.sv .." [blackbox="M .."] [libs="V.lib .."] [lefs="V.lef .."] [threads=N]

set settings [dict create blackbox {} libs {} lefs {} threads 8]
foreach word $argv {
    if {![regexp {^([a-z]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: '$word' is not KEY=VALUE"
    }
    dict set settings $key $value
}
foreach key {top out sdc files} {
    if {![dict exists $settings $key]} {
        error "synth.tcl: $key= is missing"
    }
}
dict for {key value} $settings {
    set $key $value
}
file mkdir $out

source flow/lib/kit.tcl
set_thread_count $threads

# Libraries and views
foreach lib [concat [kit_liberty SS] $libs] {
    read_liberty $lib
}
read_lef [concat [kit_lefs] $lefs]
set_dont_use $kit_dont_use

# Sources and settings
set rtl_options [list -top $top]
foreach module $blackbox {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options $files

# Registers keep the RTL's names and values, so equivalence and the rtl check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc

# Clock gates instantiated in the RTL stay as written.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages

# Results
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
write_reference -findings $out/$top.findings $out/$top.ref.v
report_results
