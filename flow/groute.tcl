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
# Nine tenths of the router's last violations were on M2 and M3, where the
# pins are, and none on M6 or M7 (run route-p8-4), so the upper layers give
# up less of their capacity.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15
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
repair_design -max_wire_length 120 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Setup repair on global-route parasitics
# ----------------------------------------------------------------------------

# Setup is repaired on the routes' own parasitics, and the changed nets are
# routed again once at the end. Hold stays with the clock-tree stage and the
# repair on extracted parasitics after detailed routing, because each hold
# buffer here needed an incremental route, and 300 rounds took 40 minutes
# in run route-p8-3.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
allow_slvt
repair_timing -setup -repair_tns 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_timing.rpt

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
