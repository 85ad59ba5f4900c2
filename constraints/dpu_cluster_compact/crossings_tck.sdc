# Crossings between tck and clk, asynchronous in every mode

# The BIST start toggle and the TAP's reset enter clk, and done, busy and refused enter tck,
# through two-flop synchronizers. The 96 fail bits that the TAP captures are held still from done
# until the next run. One clk period bounds them all.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Hold between unrelated clocks is not real; the bounds above stay
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
