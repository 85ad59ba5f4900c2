# Partition dpu, compact outline: flow settings by stage

# Design
set design dpu
set build_dir build/dpu_compact
set netlist build/synth/dpu_compact/dpu.v
set sdc_file constraints/dpu_compact/func.sdc

# Floorplan trials write their own folder and may name another macro arrangement
if {[info exists ::env(COMPACT_TRIAL)]} {
    set build_dir build/dpu_compact_trial/$::env(COMPACT_TRIAL)
}

# Outline
# The height is two macro bands of 84 um and the middle band between them. The width is what the
# macro arrangement needs, within what the cluster's area goal allows.
set middle_band 11.01
if {[info exists ::env(COMPACT_MIDDLE_BAND)]} {
    set middle_band $::env(COMPACT_MIDDLE_BAND)
}
set core_margin 1.08
set max_die_width 151.5

# Macro arrangement
# six_two: three bank pairs across the north band, the fourth pair in the south band beside the
# instruction memories, the register files stacked next to them facing the pipeline.
# four_four: two bank pairs and the register files in the north band, two pairs and the instruction
# memories in the south band.
set arrangement four_four
if {[info exists ::env(COMPACT_ARRANGEMENT)]} {
    set arrangement $::env(COMPACT_ARRANGEMENT)
}
set pair_gap 10.0
if {[info exists ::env(COMPACT_PAIR_GAP)]} {
    set pair_gap $::env(COMPACT_PAIR_GAP)
}
set macro_halo 2.0
set bank_back_gap 2.16
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L

# Pins
# DRAM pins go on the north edge in 1.0's order, which the table from the 1.0 layout gives, six M5
# tracks apart and ending 2 um from the east corner. The south edge follows the cluster's pin plan, which orders the pins as the bit slices of
# the central channel need them.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set north_pins {dram_*}
set north_pin_order flow/dpu_compact/north_pins.txt
set north_pin_pitch 0.288
set north_pin_margin 2.0
set south_pin_plan flow/dpu_cluster/partition_pins.tcl
set west_end_pins {ring_in_* scan_in* bist_status_in}
set east_end_pins {ring_out_* scan_out* bist_status_out}
set end_span 20.0

# Routing
set signal_layers M2-M6
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10}
if {[info exists ::env(COMPACT_LAYER_ADJUSTMENTS)]} {
    set layer_adjustments $::env(COMPACT_LAYER_ADJUSTMENTS)
}
set clock_layers M4-M6
set top_layer M6

# Scan
set scan_chains 16
set scan_cell SDFHx1
set lockup_cell DLLx1
set scan_balance 0.05

# Placement
set place_density 0.62
set place_seed 1

# Clock tree
# The skew bound keeps the port registers within 30 ps of the mean arrival, which sign-off asks of
# ASAP7.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set hold_margin 5
