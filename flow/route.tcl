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
# Fill and decap have no Liberty view, so they are named by master. A gap
# next to an SLVT cell needs fill of its own implant.
set fillers {}
foreach flavour {L SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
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
detailed_route -droute_end_iter $iterations \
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
