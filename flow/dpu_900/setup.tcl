# Partition dpu, 900 MHz grade: flow settings by stage

# Design
set design dpu
set build_dir build/dpu_900
set netlist build/synth/dpu_900/dpu.v
set sdc_file constraints/dpu_900/func.sdc

# Outline and pins
# The grade is a drop-in for release 1.1: its die, rows, tracks and every pin are taken from the 1.0
# layout, so the top sees the same abstract.
set footprint_def build/dpu/6_final.def

# Floorplan
# The 1.0 core was sized for 54% and the grade's synthesized cells and macros fill it at 54.0%.
set core_utilization 0.54
set macro_halo 2.0
set bank_back_gap 2.16
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L

# Pins
# DRAM pins go on the north edge. The south edge follows the cluster's pin plan, which orders the
# pins as the bit slices of the central channel need them.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set north_pins {dram_*}
set south_pin_plan flow/dpu_cluster/partition_pins.tcl
# The hops to the neighbouring partitions must sit at the ends of the south edge, inputs west and
# outputs east.
set west_end_pins {ring_in_* scan_in* bist_status_in}
set east_end_pins {ring_out_* scan_out* bist_status_out}
set end_span 20.0

# Routing
set signal_layers M2-M6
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
