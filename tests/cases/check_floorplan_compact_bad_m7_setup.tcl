# Compact partition settings with signals, clocks and grid pins raised to M7, which the floorplan check must refuse
source flow/dpu_compact/setup.tcl
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
