# Crossings between clk and ring_clk in the modes where the two are asynchronous.
# Every crossing enters a sync_bit, or is a word held stable across a request and acknowledge that
# are synchronized, which takes two periods of the receiving clock at least.

# clk to ring_clk: one clk period bounds the skew between the bits of a held word
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# ring_clk to clk: the same bound
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# No hold check from clk into ring_clk, as the clocks have no phase relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# No hold check from ring_clk into clk, likewise
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
