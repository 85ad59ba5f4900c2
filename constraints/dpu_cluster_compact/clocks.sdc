# Cluster clocks; the mode file sets clk_period

create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name ring_clk -period 10000 -waveform {0 5000} [get_ports ring_clk]
create_clock -name tck -period 40000 -waveform {0 20000} [get_ports tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
