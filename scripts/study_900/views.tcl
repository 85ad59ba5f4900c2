# Partition views at the 900 MHz grade for timing the top, one corner a session (openroad)

source flow/lib/kit.tcl
source flow/lib/flow.tcl

set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

suppress_message STA 1212
foreach lib [kit_liberty [dict get {slow SS fast FF} $corner]] {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# write_timing_model would count the clock port's driving cell into every arc, so the SDC goes without it.
set ::clock_tree_built 1
set view_sdc $out/dpu_$corner.sdc
flow_sdc_without_drivers constraints/dpu_900/func.sdc $view_sdc
source $view_sdc

puts [format "MEAN clk %.1f" [mean_clock_arrival clk]]
write_timing_model -library_name dpu_$corner $out/dpu_$corner.lib
