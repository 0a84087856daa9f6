# ============================================================================
# route.tcl: global and detailed routing on M1 to M7
# ============================================================================

source flow/common.tcl
read_db $build/cts.odb
prepare_design 1

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# M8 and M9 carry the supply mesh only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/route_congestion_incremental.rpt

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set fillers [get_lib_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}]
filler_placement [lmap cell $fillers {get_name $cell}]
global_connect
check_placement -verbose

set summary $reports/route_summary.txt
set violations [detailed_route_num_drvs]
set handle [open $summary w]
puts $handle "detailed route violations $violations"
close $handle
append_design_area $summary

save_stage routed
