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
# The critical nets route ahead of the rest and on the layers of least
# resistance: on run route-p8-7 the nets of the worst setup paths routed 1.6
# times their Steiner length (median capacitance ratio) and 10% on M2, where
# the resistance per um is four times M6's. The nets are ranked by their
# slack on placement parasitics with the built tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -critical_nets_percentage 10 -resistance_aware \
    -congestion_report_file $reports/groute_congestion.rpt

# Repair on global-route parasitics is left to the stage after detailed
# routing, which works on extracted parasitics. In run route-p8-6 it ran
# 85 minutes here before it was stopped: repair_design inserted 2,111
# buffers in about 50 minutes, and setup repair moved WNS from -610 to
# -308 ps in 10 minutes and then stood there for 25 minutes and 3,000
# iterations on one endpoint.

set_propagated_clock [all_clocks]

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
