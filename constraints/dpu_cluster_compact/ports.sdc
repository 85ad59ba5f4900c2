# Port loads and budgets; budgets count from the mean clock arrival at the port registers

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_ring [at_mean_arrival ring_clk]
set at_tck [at_mean_arrival tck]

# Host link
set host_inputs [get_ports {host_req_valid host_req_dpu* host_req_op host_req_addr* host_req_data* host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_data* host_rsp_dpu* host_rsp_error}]
set_input_delay {*}$at_clk -max 625 $host_inputs
set_input_delay {*}$at_clk -min 0 $host_inputs
set_output_delay {*}$at_clk -max 625 $host_outputs
set_output_delay {*}$at_clk -min 0 $host_outputs

# DRAM bank ports
set dram_inputs [get_ports {dram*_cmd_ready dram*_wr_ready dram*_rd_valid dram*_rd_data* dram*_rd_last}]
set dram_outputs [get_ports {dram*_cmd_valid dram*_cmd_write dram*_cmd_addr* dram*_cmd_len* dram*_wr_valid dram*_wr_data* dram*_wr_last dram*_rd_ready}]
set_input_delay {*}$at_clk -max 500 $dram_inputs
set_input_delay {*}$at_clk -min 0 $dram_inputs
set_output_delay {*}$at_clk -max 500 $dram_outputs
set_output_delay {*}$at_clk -min 0 $dram_outputs

# Register ring master, 45% of the ring_clk period
set ring_budget [expr {0.45 * 10000}]
set ring_inputs [get_ports {ring_req_valid ring_req_write ring_req_dpu* ring_req_addr* ring_req_data* ring_rsp_ready}]
set ring_outputs [get_ports {ring_req_ready ring_rsp_valid ring_rsp_data* ring_rsp_status*}]
set_input_delay {*}$at_ring -max $ring_budget $ring_inputs
set_input_delay {*}$at_ring -min 0 $ring_inputs
set_output_delay {*}$at_ring -max $ring_budget $ring_outputs
set_output_delay {*}$at_ring -min 0 $ring_outputs

# TAP; tdo leaves on the falling edge of tck
set_input_delay {*}$at_tck -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$at_tck -min 0 [get_ports {tms tdi}]
set_output_delay {*}$at_tck -max 10000 [get_ports tdo]
set_output_delay {*}$at_tck -min 0 [get_ports tdo]

# Resets
# rst_n is asserted asynchronously and released through the synchronizer on clk,
# so it is bounded to one clk period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock at the pin, so its removal and hold checks are not real
set_false_path -hold -from [get_ports rst_n]
if {$mode in {func bist}} {
    # With scan_mode at 0 the partitions take rst_n only through the synchronizer and their column's
    # register. Synthesis builds the scan bypass in front of them glitch-free, as a gate whose
    # consensus term still passes rst_n, so case analysis cannot remove the pin's path through it.
    set_false_path -from [get_ports rst_n] -through [get_pins g_dpu*/rst_n]
}
# ring_rst_n is asynchronous to ring_clk and released by its synchronizer; one ring_clk period bounds it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no clock at the pin, so its removal and hold checks are not real
set_false_path -hold -from [get_ports ring_rst_n]
# trst_n resets the TAP asynchronously; one tck period bounds it.
set_max_delay 40000 -ignore_clock_latency -from [get_ports trst_n]
# trst_n has no clock at the pin, so its removal and hold checks are not real
set_false_path -hold -from [get_ports trst_n]

# Scan ports
# The tester drives and strobes scan pins at 40% of the 10 ns shift period. scan_mode and scan_en
# are held by case analysis in every mode, so their delay only keeps the ports constrained.
set scan_inputs [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$at_clk -max 4000 $scan_inputs
set_input_delay {*}$at_clk -min 0 $scan_inputs
set_output_delay {*}$at_clk -max 4000 [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0 [get_ports scan_out*]
if {$mode ne "shift"} {
    # scan_in reaches only scan inputs, which scan_en low deselects outside shift mode, so its paths
    # are held to the shift period rather than the functional one. The equivalence check shows that
    # scan_in changes nothing else: with scan_en at 0 the netlist equals the RTL, which never reads it.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
    # The tester strobes scan_out only while shifting, where shift mode times it
    set_false_path -to [get_ports scan_out*]
}
