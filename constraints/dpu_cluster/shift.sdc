# dpu_cluster, scan shift (clk and ring_clk at 100 MHz)

set mode shift
set clk_period 10000
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# The tester drives clk and ring_clk as one clock, in phase, so both keep the same
# 10 ns waveform and the chains' hops between them are timed as synchronous paths.

# Test pins
# Test mode for the whole test: reset synchronizers bypassed, root enables forced on
set_case_analysis 1 [get_ports scan_mode]
# Shift: every clock gate open through its test enable, scan path selected
set_case_analysis 1 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here crossings_tck.sdc]
source [file join $here derates.sdc]
