# ============================================================================
# route.tcl: detailed routing, fill and routed checks
# ============================================================================

source flow/common.tcl
source flow/held_route.tcl
read_db $build/grouted.odb
prepare_design 1

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set iterations 64
if {[info exists ::env(ROUTE_ITERATIONS)]} { set iterations $::env(ROUTE_ITERATIONS) }

# Clock nets are routed first, alone, and then held while the signals are
# routed round them. In run route-p8-7, routed with the signals, the global
# router sent upper-level clock nets round the busy middle of the die
# (clknet_3_4__leaf_clk_regs went up to y = 148 um for loads 60 um west of
# its driver, 280 ps of wire), and routed alone the same net kept to
# y <= 98.6 um (scripts/gr_clock_alone.tcl). The clock nets get guides from
# a global route of their own and are detail-routed before any signal
# (flow/held_route.tcl); the signals keep the guides of the global route
# stage.
set block [ord::get_db_block]
set clock_nets {}
set signal_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $net } else { lappend signal_nets $net }
}
puts "detailed routing: [llength $clock_nets] clock nets first, then [llength $signal_nets] other nets"
route_nets $clock_nets alone $iterations $reports/route_clock_drc.rpt
set handle [open $reports/route_summary.txt w]
puts $handle "clock nets [llength $clock_nets]: detailed route violations [detailed_route_num_drvs]"
close $handle
route_nets $signal_nets guides $iterations $reports/route_drc.rpt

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
set handle [open $summary a]
puts $handle "other nets: detailed route violations [detailed_route_num_drvs]"
close $handle
append_design_area $summary
