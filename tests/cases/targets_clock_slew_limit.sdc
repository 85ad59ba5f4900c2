# Partition dpu, mode func, with a clock-path slew limit that the tree cannot meet (20 ps)
source constraints/dpu/func.sdc
set_max_transition 20 -clock_path [get_clocks clk]
