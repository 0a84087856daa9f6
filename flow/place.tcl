# ============================================================================
# place.tcl: global placement, scan chains and placed timing
# ============================================================================

source flow/common.tcl
read_db $build/floorplan.odb
prepare_design

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Synthesis leaves chains of buffers on high-fanout nets, which the placer
# cannot spread and repair_design builds again better, so they go first.
remove_buffers

# The cells fill 43% of the core outside the macros. At a target density of
# 0.60 they crowded the middle of the die and left the north-west, south-west
# and south-east margins nearly empty, and the horizontal layers overflowed
# there (run route-p8-4). At 0.50 they spread over the height of the die.
# The element groups are left free: held to their quadrants of the spine,
# they stretched the wiring by a third and the worst path by over a
# nanosecond.
global_placement -density 0.50 -routability_driven -timing_driven

source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# buffer_ports and repair_design skip nets held by case analysis, so the test
# pins are released for this step to get their buffer trees, scan_en to every
# scan flop. The fanout limit is the flow's, not a sign-off constraint.
# Repeaters go in every 120 um of wire (Nahcolite-CDEC Specification, section
# 9.6), and the margins leave room for the detours of the routed nets, which
# reached their far pins at up to 1 ns in run route-p8-4.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports
set_max_fanout 32 [current_design]
repair_design -max_wire_length 120 -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Timing repair at the slow corner
# ----------------------------------------------------------------------------

# Only the worst fifth of the failing endpoints is worked on, because the RTL
# still has paths far over the period that no sizing closes. CI places
# without this step (PLACE_REPAIR=0) to keep its run short.
if {![info exists ::env(PLACE_REPAIR)] || $::env(PLACE_REPAIR)} {
    estimate_parasitics -placement
    allow_slvt
    repair_timing -setup -repair_tns 20 -verbose
}

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_macros
check_supplies
check_constraints
save_stage placed
write_verilog -remove_cells {TAPCELL*} $build/placed.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_unit_paths place

set summary $reports/place_summary.txt
report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
append_design_area $summary
report_cell_usage -verbose
