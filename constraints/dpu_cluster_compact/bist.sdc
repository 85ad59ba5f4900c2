# dpu_cluster, compact outline, memory BIST (clk 800 MHz)

set mode bist
set clk_period 1250
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# Test pins
# No scan during BIST: reset synchronizers and idle control in the path
set_case_analysis 0 [get_ports scan_mode]
# No scan during BIST: every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]

# BIST select
# The collars keep the memories on the BIST path for the whole run, so bist_active is held
# high at every partition; its rise and fall are timed in the functional mode.
set_case_analysis 1 [get_pins g_dpu*/bist_active]

source [file join $here ports.sdc]
source [file join $here crossings_ring.sdc]
source [file join $here crossings_tck.sdc]
source [file join $here derates.sdc]
