# ============================================================================
# congestion.tcl: global-route congestion map of the placed design
# ============================================================================

# The heat map is filled in only with the GUI, so this runs under xvfb-run,
# and the script ends with its own exit.

source flow/common.tcl
read_db $build/placed.odb

# The clock nets still wait for their tree, and a net of 4,000 sinks took the
# router most of an hour, so they are made special here and left unrouted.
# This session is not saved.
set block [ord::get_db_block]
set clock_nets 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ne "CLOCK" && [[$pin getMTerm] getName] ni {CLK clk rclk wclk}} continue
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $net setSpecial
            incr clock_nets
        }
    }
}
puts "congestion: $clock_nets clock nets left out"

# Two rounds of overflow repair are enough for a map, and each takes about
# three minutes here.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 2 -verbose \
    -congestion_report_file $reports/place_congestion.rpt
gui::dump_heatmap Routing $reports/place_congestion.csv

file mkdir $build/views
write_def $build/views/placed.def
exit
