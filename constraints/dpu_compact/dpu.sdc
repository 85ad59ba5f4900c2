# Partition dpu, compact outline: variation, port drivers and loads, and port budgets by interface.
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

# Host link, BIST commands, idle, reset and identity (clk)
# A register of the column stage next to the south edge drives each input and takes each output. Its
# clock-to-output, a buffer and up to 40 um of wire take about 150 ps, so the top gets 500 ps (40%)
# each way and the partition keeps 750 ps.
set south_inputs [get_ports -filter "direction == input" {rst_n dpu_id* host_* bist_active bist_cmd_*}]
set south_outputs [get_ports -filter "direction == output" {host_* idle}]
set_input_delay {*}$on_clk -max [expr {0.40 * $clk_period}] $south_inputs
set_input_delay {*}$on_clk -min 0 $south_inputs
set_output_delay {*}$on_clk -max [expr {0.40 * $clk_period}] $south_outputs
set_output_delay {*}$on_clk -min 0 $south_outputs

# BIST status chain (clk)
# The chain hops from one collar to the next partition's without a register between, so each side of
# the hop gets half the period.
set_input_delay {*}$on_clk -max [expr {0.50 * $clk_period}] [get_ports bist_status_in]
set_input_delay {*}$on_clk -min 0 [get_ports bist_status_in]
set_output_delay {*}$on_clk -max [expr {0.50 * $clk_period}] [get_ports bist_status_out]
set_output_delay {*}$on_clk -min 0 [get_ports bist_status_out]

# DRAM bank port (clk)
# The pins run straight to the cluster's die edge, where the outside takes 500 ps. The top's wiring
# and port buffers add about 100 ps, so 600 ps (48%) each way, and the partition keeps 650 ps for its
# first and last register stage.
set dram_inputs [get_ports -filter "direction == input" dram_*]
set dram_outputs [get_ports -filter "direction == output" dram_*]
set_input_delay {*}$on_clk -max [expr {0.48 * $clk_period}] $dram_inputs
set_input_delay {*}$on_clk -min 0 $dram_inputs
set_output_delay {*}$on_clk -max [expr {0.48 * $clk_period}] $dram_outputs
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
