# ============================================================================
# legalize_session.tcl: legalization of new and resized cells, apart
# ============================================================================

# Reads LEGAL_IN (a database whose repair added or resized cells) and the
# names in LEGAL_LOCKED (the cells that the repair left as they were), locks
# those, legalizes the rest with detailed_placement, checks the placement,
# and writes to LEGAL_OUT one line "name x y orientation" for each cell that
# is not locked. flow/retime.tcl (legalize_changed) puts them back in its own
# session.
#
# detailed_placement runs with -incremental, which places only the cells
# that are not yet legal. Without it, with 169,606 cells locked round the
# 750 shift-hold buffers of run route-p8-12, it had not ended after 25
# minutes on one thread in the repair session, nor after 4 minutes alone.
# With it, on the same database, it took 3 s, placed 656 cells and moved no
# locked one.
# It runs in a session of its own, with no timing graph or incremental
# global router to follow each move.
foreach name {LEGAL_IN LEGAL_LOCKED LEGAL_OUT LEGAL_SPECIAL_VIAS} {
    if {![info exists ::env($name)]} { error "legalize_session.tcl: $name not set" }
}
source flow/held_route.tcl
read_db $::env(LEGAL_IN)
set block [ord::get_db_block]

# The database must read back whole (flow/held_route.tcl, special_via_boxes).
lassign [special_via_boxes] total broken
if {$total != $::env(LEGAL_SPECIAL_VIAS) || $broken} {
    error "legalize_session.tcl: $::env(LEGAL_IN) has $total special via boxes ($broken naming no via),\
        the writer had $::env(LEGAL_SPECIAL_VIAS)"
}
puts "legalize: $total special via boxes read back"
set handle [open $::env(LEGAL_LOCKED)]
set names [split [string trim [read $handle]] \n]
close $handle
set locked {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "legalize_session.tcl: $name not in $::env(LEGAL_IN)" }
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "legalize_session.tcl: $name is [$inst getPlacementStatus], not PLACED"
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "legalize: [llength $locked] cells locked"
detailed_placement -incremental
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set locked_names [dict create]
foreach name $names { dict set locked_names $name 1 }
set handle [open $::env(LEGAL_OUT) w]
set count 0
foreach inst [$block getInsts] {
    if {[dict exists $locked_names [$inst getName]]} continue
    if {[$inst getPlacementStatus] ni {PLACED LOCKED}} continue
    puts $handle [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
    incr count
}
close $handle
puts "legalize: $count cells written to $::env(LEGAL_OUT)"
