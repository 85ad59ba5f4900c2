# Partition dpu, compact outline: placement, scan chains by location, repair and a timing report at the slow corner

source flow/dpu_compact/setup.tcl
source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl

flow_read_views
read_db $build_dir/2_floorplan.odb
flow_read_constraints $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement, to order the scan chains by location. The pins are fixed by the floorplan.
global_placement -skip_io -density $place_density -random_seed $place_seed

# Scan chains
file mkdir $build_dir/reports
scan_stitch $scan_chains $scan_cell $lockup_cell scan_in scan_out $build_dir/reports/scan_chains.txt
global_connect

# Timing-driven placement with the chains in
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Port buffers, then slew and load repair. scan_en and scan_mode are held by case analysis, so their
# buffer trees are built on request.
buffer_ports
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
flow_checks
flow_report 3_place
check_routability -report_file $build_dir/reports/3_place.congestion.rpt
flow_save 3_place
