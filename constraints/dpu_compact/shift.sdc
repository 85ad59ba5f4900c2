# Partition dpu, compact outline, mode shift: clk and ring_clk are one 100 MHz tester clock, in phase.

# Clocks
# The two clocks rise together, so crossings between them, through the lockup latches, are timed.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Skew at the pins
# In shift the top feeds ring_clk from the net that drives clk, through one mux beside the pins, so
# ring_clk reaches its pin up to 40 ps after clk at every corner and never before it. Hold from clk
# into ring_clk carries that budget on top of its 8 ps.
set shift_pin_skew 40
set_clock_uncertainty -hold [expr {8 + $shift_pin_skew}] -from [get_clocks clk] -to [get_clocks ring_clk]

# Mode
# scan_mode is held for the whole test
set_case_analysis 1 [get_ports scan_mode]
# Shift: every flop loads SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/dpu_compact/dpu.sdc
