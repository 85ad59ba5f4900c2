# dpu_cluster, compact outline, scan shift (clk and ring_clk at 100 MHz)

set mode shift
set clk_period 10000
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# The tester drives clk and ring_clk as one clock, in phase, so both keep the same
# 10 ns waveform and the chains' hops between them are timed as synchronous paths.

# Skew at the pins
# The two pins may rise up to 50 ps apart, either way. Hold between the clocks carries that on top
# of its 8 ps. Inside the partitions ring_clk is taken from clk's net in shift, so this budget
# covers the top's own ring_clk registers alone.
set shift_pin_skew 50
set_clock_uncertainty -hold [expr {8 + $shift_pin_skew}] -from [get_clocks clk] -to [get_clocks ring_clk]
set_clock_uncertainty -hold [expr {8 + $shift_pin_skew}] -from [get_clocks ring_clk] -to [get_clocks clk]

# Test pins
# Test mode for the whole test: reset synchronizers bypassed, root enables forced on
set_case_analysis 1 [get_ports scan_mode]
# Shift: every clock gate open through its test enable, scan path selected
set_case_analysis 1 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here crossings_tck.sdc]
source [file join $here derates.sdc]
