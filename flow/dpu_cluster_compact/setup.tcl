# Kit, libraries, partition views and the design; a stage sets start to the database it goes on from,
# or to nothing for the synthesized netlist

source flow/lib/kit.tcl
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS)

# Timing views: setup at the slow corner, hold at the fast one
define_corners slow fast
foreach lib [kit_liberty SS] {
    read_liberty -corner slow $lib
}
read_liberty -corner slow $views/dpu_slow.lib
foreach lib [kit_liberty FF] {
    read_liberty -corner fast $lib
}
read_liberty -corner fast $views/dpu_fast.lib

# Layout
if {$start eq ""} {
    foreach lef [kit_lefs] {
        read_lef $lef
    }
    read_lef $views/dpu.lef
    read_verilog $::env(NETLIST)
    link_design dpu_cluster
} else {
    read_db $start
}
set_dont_use $kit_dont_use

# Wire values
# M8 and M9 carry only the grid and get the extraction rules' resistance, which the platform
# leaves out. Clock wires are estimated on M5, where the tree runs.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
