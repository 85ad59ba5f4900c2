# Partition dpu, spare cells: the compact outline's settings with a build folder of its own and the
# spare groups

source flow/dpu_compact/setup.tcl

# Design
set build_dir build/dpu_spare
set netlist build/synth/dpu_spare/dpu.v

# Spare groups
# Sites come from the compact outline's final layout (flow/spare/sites.py writes the file). Each
# group's first flop is on clk as it enters the partition, the second on the branch of its site.
set spare_sites flow/dpu_spare/spare_sites.txt
set spare_clock clk
set spare_bound 25
