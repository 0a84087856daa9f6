# ============================================================================
# congestion.tcl: global-route congestion map of the placed design
# ============================================================================

source flow/common.tcl
read_db $build/placed.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/place_congestion.rpt
gui::dump_heatmap Routing $reports/place_congestion.csv

file mkdir $build/views
write_def $build/views/placed.def
