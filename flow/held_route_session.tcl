# ============================================================================
# held_route_session.tcl: the sessions of route_nets_apart
# ============================================================================

# HELD_STEP=access: pin access with every net normal, written to HELD_OUT.
# HELD_STEP=route: the nets named in HELD_NETS are routed with every other
# wire held (route_nets, flow/held_route.tcl), the fill (HELD_FILLERS) is
# put back, and the database is written to HELD_OUT; the nets routed, with
# any that the access retries added, go to HELD_NETS.routed.
source flow/common.tcl
source flow/held_route.tcl
foreach name {HELD_STEP HELD_IN HELD_OUT} {
    if {![info exists ::env($name)]} { error "held_route_session.tcl: $name not set" }
}
read_db $::env(HELD_IN)
set block [ord::get_db_block]

if {$::env(HELD_STEP) eq "access"} {
    held_route_layers
    pin_access
    write_db $::env(HELD_OUT)
    exit 0
}

set nets {}
set handle [open $::env(HELD_NETS)]
foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "held_route_session.tcl: no net $name" }
    lappend nets $net
}
close $handle
set routed [route_nets $nets guides $::env(HELD_ITERATIONS) $::env(HELD_DRC)]
puts "held route: detailed route violations [detailed_route_num_drvs]"
if {$::env(HELD_FILLERS) ne ""} {
    filler_placement $::env(HELD_FILLERS)
    check_placement -verbose
}
global_connect
write_db $::env(HELD_OUT)
set handle [open $::env(HELD_NETS).routed w]
foreach net $routed { puts $handle [$net getName] }
close $handle
