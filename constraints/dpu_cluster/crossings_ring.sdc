# Crossings between clk and ring_clk, asynchronous outside scan shift

# The ring master's wake requests and busy flag enter clk, and the BIST hold-off enters ring_clk,
# through two-flop synchronizers. One clk period bounds their skew.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between unrelated clocks is not real; the bounds above stay
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
