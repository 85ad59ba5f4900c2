# Partition dpu, 900 MHz grade: variation, port drivers and loads, and port budgets by interface.
# Sourced by the mode files after their clocks and case analysis. Units are ps and fF.

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
# Every input, the clocks too, is driven by a register, gate or repeater of the top. Every output
# sees a register or repeater pin (0.6 fF) and up to 40 um of wire (0.17 fF/um), so about 8 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_ring_clk [at_mean_arrival ring_clk]
set clk_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# Host link, BIST commands, idle and identity (clk)
# A register of the column stage next to the south edge drives each input and takes each output.
# Measured on the 1.1 top against each partition's mean register clock, the inputs arrive by 324 ps,
# except host_req_valid, which the column stage decodes from the target mask and which reaches the
# far partitions at 446 ps. Of the outputs, host_rsp_valid and host_req_ready run on to the column
# stage's merge logic and need 621 ps there, idle 402 ps and the response data 209 ps.
set south_inputs [get_ports -filter "direction == input" {dpu_id* host_req_data* host_req_op host_req_addr* host_rsp_ready bist_active bist_cmd_*}]
set_input_delay {*}$on_clk -max 400 $south_inputs
set_input_delay {*}$on_clk -min 0 $south_inputs
set_input_delay {*}$on_clk -max 500 [get_ports host_req_valid]
set_input_delay {*}$on_clk -min 0 [get_ports host_req_valid]
set handshake_outputs [get_ports {host_rsp_valid host_req_ready}]
set_output_delay {*}$on_clk -max 660 $handshake_outputs
set_output_delay {*}$on_clk -min 0 $handshake_outputs
set south_outputs [get_ports {host_rsp_data* idle}]
set_output_delay {*}$on_clk -max 450 $south_outputs
set_output_delay {*}$on_clk -min 0 $south_outputs

# Reset (clk)
# rst_n comes from the column stage's reset register and reaches the far partitions 274 ps after
# their mean register clock on the 1.1 top. It enters only synchronous resets here.
set_input_delay {*}$on_clk -max 360 [get_ports rst_n]
set_input_delay {*}$on_clk -min 0 [get_ports rst_n]

# BIST status chain (clk)
# The chain hops from one collar to the next partition's without a register between. The sender
# keeps 300 ps to its pin and the receiver 300 ps from its pin, so the wire between the two
# partitions gets 476 ps after uncertainty. The longest hop of the 1.1 top, DPU 5 to DPU 4 along the
# south row, takes 375 ps.
set_input_delay {*}$on_clk -max 776 [get_ports bist_status_in]
set_input_delay {*}$on_clk -min 0 [get_ports bist_status_in]
set_output_delay {*}$on_clk -max 776 [get_ports bist_status_out]
set_output_delay {*}$on_clk -min 0 [get_ports bist_status_out]

# DRAM bank port (clk)
# The pins run straight to the cluster's die edge, where the outside takes 500 ps. The top's wiring
# and port buffers add about 100 ps, so 600 ps each way, and the partition keeps 476 ps after
# uncertainty for its first and last register stage.
set dram_inputs [get_ports -filter "direction == input" dram_*]
set dram_outputs [get_ports -filter "direction == output" dram_*]
set_input_delay {*}$on_clk -max 600 $dram_inputs
set_input_delay {*}$on_clk -min 0 $dram_inputs
set_output_delay {*}$on_clk -max 600 $dram_outputs
set_output_delay {*}$on_clk -min 0 $dram_outputs

# Register ring (ring_clk)
# Ring ports join the ring stop registers of two neighbouring partitions, up to 200 um apart, and get
# 4 ns (40%) on each side. ring_rst_n comes from the top's reset stage alike.
set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$on_ring_clk -max [expr {0.40 * $ring_period}] $ring_inputs
set_input_delay {*}$on_ring_clk -min 0 $ring_inputs
set_output_delay {*}$on_ring_clk -max [expr {0.40 * $ring_period}] $ring_outputs
set_output_delay {*}$on_ring_clk -min 0 $ring_outputs

# Scan chains (clk)
# A chain leaves through the end lockup latch, which opens at the falling edge (50%). The sender then
# gets 10% to its pin, the wire to the neighbour 5% and the neighbour 35% to its first SI pin, so
# 65% in and 40% out. No scan input changes before 40% of the period, where the tester drives the
# cluster's scan inputs, since every other hop leaves a lockup latch at 50%. That earliest arrival
# keeps the hold of the first SI pin clear of the skew budget between clk and ring_clk in shift.
set_input_delay {*}$on_clk -max [expr {0.65 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$on_clk -min [expr {0.40 * $clk_period}] [get_ports scan_in*]
set_output_delay {*}$on_clk -max [expr {0.40 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$on_clk -min 0 [get_ports scan_out*]
