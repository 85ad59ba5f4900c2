# Crossings between clk and ring_clk, asynchronous outside scan shift

# The ring master's wake requests and busy flag enter clk, and the BIST hold-off enters ring_clk,
# through two-flop synchronizers. One clk period bounds their skew.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between unrelated clocks is not real; the bounds above stay
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Scan hops between partitions and into the top's segments outside shift
# With scan_en at 0 a partition's scan_in reaches only the SI pins of its chain, whose flops are on clk
# or ring_clk by the chain's order, so the hop from the previous partition is bounded like a crossing.
# Shift mode times the hops at 10 ns.
set_max_delay 1250 -ignore_clock_latency -to [get_pins {g_dpu*/scan_in*}]
# The hop from the last partition runs to a segment's start latch, whose output reaches only SI pins,
# so with scan_en at 0 it changes nothing, as for the scan_in ports. The equivalence check with
# scan_en held at 0 proves that netlist equal to the RTL, which has no such path.
set_max_delay 10000 -ignore_clock_latency -through [get_pins {g_dpu*/scan_out*}]
# Hold on those hops is checked in shift, where they are used
set_false_path -hold -to [get_pins {g_dpu*/scan_in*}]
set_false_path -hold -through [get_pins {g_dpu*/scan_out*}]
