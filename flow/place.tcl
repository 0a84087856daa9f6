# ============================================================================
# place.tcl: global placement, scan chains and placed timing
# ============================================================================

source flow/common.tcl
read_db $build/floorplan.odb
prepare_design

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A first pass places everything freely, with the soft blockages keeping the
# macro channels clear. The element groups and the crossbar are then taken
# up and placed again inside their regions around the rest. The placer
# charges every blockage of the die against each region's capacity, so the
# soft blockages are lifted for that pass.
global_placement -density 0.70
source flow/regions.tcl

set block [ord::get_db_block]
dict for {group insts} $members {
    foreach inst $insts { $inst setPlacementStatus NONE }
}
set channels {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
global_placement -density 0.70 -incremental
foreach box $channels {
    [odb::dbBlockage_create $block {*}$box] setSoft
}

# The regions have done their work once the groups are placed. The detailed
# placer legalizes against them far more slowly than the whole global
# placement takes, so they are dropped before repair.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# buffer_ports and repair_design skip nets held by case analysis, so the test
# pins are released for this step to get their buffer trees, scan_en to every
# scan flop. The fanout limit is the flow's, not a sign-off constraint.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports
set_max_fanout 32 [current_design]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Timing repair at the slow corner
# ----------------------------------------------------------------------------

# Only the worst fifth of the failing endpoints is worked on, because the RTL
# still has paths far over the period that no sizing closes. CI places
# without this step (PLACE_REPAIR=0) to keep its run short.
if {![info exists ::env(PLACE_REPAIR)] || $::env(PLACE_REPAIR)} {
    estimate_parasitics -placement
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

save_stage placed
