# Partition dpu after ECO 2: release 1.4's settings with a build folder of its own

source flow/dpu_spare/setup.tcl

# Design
set build_dir build/dpu_eco2
set netlist build/synth/dpu_eco2/dpu.v

# Spare groups
# 1.4's sites, and groups after them for what placements of the patched design left beyond the
# cover radius.
set spare_sites flow/dpu_eco2/spare_sites.txt
