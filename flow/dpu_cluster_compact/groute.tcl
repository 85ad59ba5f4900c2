# Global route of the placed top, and how full the central channel runs

set out $::env(OUT)
set start $out/place.odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
# M6 and M7 carry no cell pins and, in the central channel, only the through wires and a third of
# the grid's stacks, so the router reserves a tenth of their tracks there instead of a quarter.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

set reports $out/reports
file mkdir $reports
global_route -congestion_report_file $reports/groute_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_summary.rpt
report_wns >> $reports/groute_summary.rpt
report_tns >> $reports/groute_summary.rpt
report_checks -path_delay max -group_path_count 10 > $reports/groute_setup.rpt

# Central channel
source [file join [file dirname [info script]] channel.tcl]
cluster_channel_report $reports/groute_channel.rpt

# Save
write_guides $out/groute.guide
write_db $out/groute.odb
write_def $out/groute.def
