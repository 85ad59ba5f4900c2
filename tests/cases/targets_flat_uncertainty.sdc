# Cluster, mode func, with 1 ns more setup uncertainty on clk than the paths have room for
source constraints/dpu_cluster/func.sdc
set_clock_uncertainty -setup 1035 [get_clocks clk]
