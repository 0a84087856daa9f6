# ============================================================================
# held_route_session.tcl: the sessions of route_nets_apart
# ============================================================================

# Each step reads HELD_IN and writes HELD_OUT (flow/held_route.tcl).
# HELD_STEP=access: pin access with every net normal.
# HELD_STEP=route: the nets named in HELD_NETS are routed with every other
#   wire held (route_nets, HELD_MODE guides or alone), round obstructions
#   over the markers of earlier checks (HELD_BLOCKERS, if set), which go
#   again after the route; the nets routed, with any that the access
#   retries added, go to HELD_NETS.routed.
# HELD_STEP=check: the router's checker over boxes round the wires of the
#   nets in HELD_NETS (held_check_boxes); HELD_OUT is then a text file of
#   the routed nets that markers name with another net, and
#   HELD_OUT.blockers one of a blocker over each such marker
#   (held_offenders).
# HELD_STEP=fill: the fill (HELD_FILLERS) is put back and the supplies
#   connected.
source flow/common.tcl
source flow/held_route.tcl
foreach name {HELD_STEP HELD_IN HELD_OUT} {
    if {![info exists ::env($name)]} { error "held_route_session.tcl: $name not set" }
}
set step $::env(HELD_STEP)
if {$step ni {access route check fill}} { error "held_route_session.tcl: HELD_STEP $step" }
read_db $::env(HELD_IN)
set block [ord::get_db_block]

if {$step eq "access"} {
    held_route_layers
    pin_access
    write_db $::env(HELD_OUT)
    exit 0
}

if {$step eq "fill"} {
    if {$::env(HELD_FILLERS) ne ""} {
        filler_placement $::env(HELD_FILLERS)
        check_placement -verbose
    }
    global_connect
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

if {$step eq "check"} {
    set boxes [held_check_boxes $nets]
    set start [clock seconds]
    set markers [held_check $boxes $::env(HELD_OUT).box]
    lassign [held_offenders $markers $nets] offenders blockers
    puts [format "held check: %d boxes in %d s, %d markers, %d between a routed net and another, on %d routed nets" \
        [llength $boxes] [expr {[clock seconds] - $start}] [llength $markers] [llength $blockers] \
        [llength $offenders]]
    set handle [open $::env(HELD_OUT) w]
    foreach net $offenders { puts $handle [$net getName] }
    close $handle
    set handle [open $::env(HELD_OUT).blockers w]
    foreach blocker $blockers { puts $handle $blocker }
    close $handle
    exit 0
}

set blockers {}
if {[info exists ::env(HELD_BLOCKERS)] && [file exists $::env(HELD_BLOCKERS)]} {
    set handle [open $::env(HELD_BLOCKERS)]
    set blockers [lsearch -all -inline -not [split [string trim [read $handle]] \n] {}]
    close $handle
}
set placed [held_blockers_place $blockers]
puts "held route: [llength $placed] blockers over earlier markers"
set routed [route_nets $nets $::env(HELD_MODE) $::env(HELD_ITERATIONS) $::env(HELD_DRC)]
puts "held route: detailed route violations [detailed_route_num_drvs]"
foreach obstruction $placed { odb::dbObstruction_destroy $obstruction }
write_db $::env(HELD_OUT)
set handle [open $::env(HELD_NETS).routed w]
foreach net $routed { puts $handle [$net getName] }
close $handle
