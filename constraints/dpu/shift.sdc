# Partition dpu, mode shift: clk and ring_clk are one 100 MHz tester clock, in phase.

# Clocks
# The two clocks rise together, so crossings between them, through the lockup latches, are timed.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_mode is held for the whole test
set_case_analysis 1 [get_ports scan_mode]
# Shift: every flop loads SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/dpu/dpu.sdc
