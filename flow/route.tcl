# ============================================================================
# route.tcl: detailed routing, fill and routed checks
# ============================================================================

source flow/common.tcl
read_db $build/grouted.odb
prepare_design 1

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set iterations 64
if {[info exists ::env(ROUTE_ITERATIONS)]} { set iterations $::env(ROUTE_ITERATIONS) }
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter $iterations \
    -output_drc $reports/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The platform's technology LEF gives no antenna ratios, so the check finds
# nothing here, and a repair round follows only if it does.
set antenna_nets [check_antennas -report_file $reports/route_antenna.rpt]
if {$antenna_nets > 0} {
    repair_antennas
    detailed_route -droute_end_iter $iterations \
        -output_drc $reports/route_drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill goes in after routing, as in the platform's own flow. The fillers
# carry only the rails, so they cannot break spacing to the wires, and they
# have no Liberty view, so they are named by master. A gap beside an SLVT
# cell needs fill of its own implant.
set fillers {}
foreach flavour {L SL} {
    foreach name {FILLERxp5 FILLER} {
        lappend fillers ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
save_stage routed

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set summary $reports/route_summary.txt
set handle [open $summary w]
puts $handle "detailed route violations [detailed_route_num_drvs]"
close $handle
append_design_area $summary
