# ============================================================================
# groute.tcl: global routing and its parasitic estimate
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
# Electrical repair on global-route parasitics
# ----------------------------------------------------------------------------

# Routed nets that the placement estimate had held within limits reached
# their far pins with slews up to 1 ns (a BUFx24 into 85 fF in run
# route-p8-4), which cost the worst path about 600 ps. repair_design sees
# them on the routes' own parasitics, and the nets it changes are routed
# again incrementally, as in the platform's own flow.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt

# Timing repair here read 300 ps worse setup than the clock-tree stage, and
# each hold buffer needed an incremental route, so that 300 rounds took 40
# minutes on 2,500 failing endpoints. Hold is repaired at the clock-tree
# stage and judged again on extracted parasitics after routing.

# The estimate comes ahead of the save. After antenna repair and the save it
# stopped with EST-0005 (no global routes) in runs route-p8-2 and route-p8-4.
# Antennas are checked after detailed routing.
estimate_parasitics -global_routing
save_stage grouted

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_unit_paths groute
set summary $reports/groute_summary.txt
report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
append_design_area $summary
