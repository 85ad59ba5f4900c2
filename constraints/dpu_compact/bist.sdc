# Partition dpu, compact outline, mode bist: memory BIST at 800 MHz.

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# No scan test during a BIST run
set_case_analysis 0 [get_ports scan_mode]
# Flops load their D inputs and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# bist_active is high from start to done, so the collars own the macro pins and the memory gates are open
set_case_analysis 1 [get_ports bist_active]

source constraints/dpu_compact/dpu.sdc
source constraints/dpu_compact/crossings.sdc

# scan_out carries the chain's end, which the neighbour samples only while shifting at 100 MHz, so
# its setup is timed in shift alone. Its hold check stays.
set_false_path -setup -to [get_ports scan_out*]
