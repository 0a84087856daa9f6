# ============================================================================
# route.tcl: detailed routing, fill and routed checks
# ============================================================================

source flow/common.tcl
read_db $build/grouted.odb
prepare_design 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill and decap go in ahead of the router, which then routes around them.
set fillers [get_lib_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}]
filler_placement [lmap cell $fillers {get_name $cell}]
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The iteration count is bounded for a first pass through a congested
# layout, so that the run ends and every violation is counted.
set iterations 64
if {[info exists ::env(ROUTE_ITERATIONS)]} { set iterations $::env(ROUTE_ITERATIONS) }
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter $iterations \
    -output_drc $reports/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set summary $reports/route_summary.txt
set handle [open $summary w]
puts $handle "detailed route violations [detailed_route_num_drvs]"
close $handle
append_design_area $summary

save_stage routed
