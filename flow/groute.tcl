# ============================================================================
# groute.tcl: global routing and timing repair on its parasitics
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
# Rounds of overflow repair took over three minutes each past the twentieth
# on this design without a visible end, so they are capped and the detailed
# router clears what is left at the LLR RAM pin edges.
pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $reports/groute_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
allow_slvt
repair_timing -setup -repair_tns 50 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/groute_congestion_incremental.rpt

# ASAP7's technology LEF holds no antenna rules, so this finds nothing to
# repair, and the router's checker judges the result.
repair_antennas

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_unit_paths groute
set summary $reports/groute_summary.txt
report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
append_design_area $summary

# Cells added by repair get their supply pins here.
global_connect
save_stage grouted
