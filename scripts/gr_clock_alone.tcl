# ============================================================================
# gr_clock_alone.tcl: global route of the clock nets alone (a diagnostic)
# ============================================================================

# Every signal net is made special, which the global router skips, so that
# only the clock nets are routed, with the flow's layer settings. The guide
# extent of the nets named in NETS then shows whether their detours in a
# full global route come from the signals. Environment: CTS_DB (a clock
# tree database), NETS (clock net names). Nothing is written.
source flow/common.tcl
foreach name {CTS_DB NETS} {
    if {![info exists ::env($name)]} { puts "gr_clock_alone: $name not set"; exit 1 }
}
read_db $::env(CTS_DB)
prepare_design 1
set block [ord::get_db_block]
set n 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} { $net setSpecial; incr n }
}
puts "special signal nets $n"
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_iterations 10 -allow_congestion
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} { puts "gr_clock_alone: no net $name"; exit 1 }
  set ymax 0; set ymin 1e12; set xmin 1e12; set xmax 0
  foreach g [$net getGuides] { set b [$g getBox]; set ymax [expr {max($ymax,[$b yMax])}]; set ymin [expr {min($ymin,[$b yMin])}]; set xmin [expr {min($xmin,[$b xMin])}]; set xmax [expr {max($xmax,[$b xMax])}] }
  puts [format "GUIDES %s: %d guides, x %.1f-%.1f y %.1f-%.1f" $name [llength [$net getGuides]] [expr {$xmin/1000.0}] [expr {$xmax/1000.0}] [expr {$ymin/1000.0}] [expr {$ymax/1000.0}]]
}
