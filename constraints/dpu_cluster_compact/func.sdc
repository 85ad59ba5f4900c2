# dpu_cluster, compact outline, functional mode (clk 800 MHz)

set mode func
set clk_period 1250
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# Test pins
# Functional use: no scan, so the reset synchronizers and the idle control's root enables are in the path
set_case_analysis 0 [get_ports scan_mode]
# Functional use: every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here crossings_ring.sdc]
source [file join $here crossings_tck.sdc]
source [file join $here derates.sdc]
