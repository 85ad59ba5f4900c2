# dpu_cluster, compact outline, at-speed scan capture (clk 800 MHz)

set mode capture
set clk_period 1250
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# Test pins
# Test mode for the whole test: reset synchronizers bypassed, root enables forced on
set_case_analysis 1 [get_ports scan_mode]
# The capture pulse takes the functional D inputs, not the scan path
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here crossings_ring.sdc]
source [file join $here crossings_tck.sdc]
source [file join $here derates.sdc]
