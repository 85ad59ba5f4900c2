# Patch logic of ECO 1: from the request registers to the counters' D inputs, on clk
create_clock -name clk -period 1250
set_input_delay 150 -clock clk [all_inputs]
set_output_delay 100 -clock clk [all_outputs]
