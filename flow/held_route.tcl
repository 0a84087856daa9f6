# ============================================================================
# held_route.tcl: detailed routing of some nets with every other wire held
# ============================================================================

# The detailed router routes every net of a routed block again from its
# guides, however few nets have changed: the clock round of run route-p8-7
# re-routed 80 repeaters' nets in 2 h 25 min at a 46.5 GB peak, with 87,633
# violations after the first iteration. A special net is not routed, and
# its special wiring is a fixed shape to the router; its regular wires the
# router neither sees nor keeps (a first version that only made the held
# nets special routed through an empty die and left them without wires,
# runs/README.rst, section 15). So each held net's wires are copied into
# special wiring for the route and kept in a global wire of the net, the
# net is made special and its guides set aside (the router checks a special
# net's guides against its pins, DRT-0218), and after the route the special
# wiring goes and the regular wire comes back from the copy. The router
# runs on the access points in the database (-no_pin_access): its own pin
# access skips the special nets' pins and stops with DRT-0300, and
# pin_access in the same session leaves its view of the design with every
# net normal, a re-route of every wire (32 GB, 17 minutes an iteration for
# 42 nets). Edits that move pins or add cells need new access points: for
# them route_nets_apart runs pin access in a session of its own.
#
# route_nets NETS MODE ITERATIONS DRC_REPORT
#   NETS: the nets to route; each loses its wire here.
#   MODE: "incremental" when the caller has run global_route
#         -start_incremental before its edits: the nets then get guides from
#         -end_incremental, with every other net's usage counted.
#         "alone": the nets get guides from a global route in which every
#         held net is left out, so that no other net's usage turns them
#         aside (the clock nets' case, ahead of the signals).
#         "guides": the nets keep the guides they have.
#   Returns the nets that were routed, with any that the retries added.

# Via boxes of the special wiring, and those of them that name no via. A
# database that the retime stage's shift step wrote after its hold repair,
# in a session run with jemalloc, read back with 232 of the power grid's
# 245,548 via boxes gone and 2 naming no via, and the next sessions crashed
# on it (run route-p8-12); the same step run with the C library's allocator
# wrote the block whole. The legalization session compares its count with
# the writer's (flow/legalize_session.tcl).
proc special_via_boxes {} {
    set total 0
    set broken 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                incr total
                if {[$box getTechVia] eq "NULL" && [$box getBlockVia] eq "NULL"} { incr broken }
            }
        }
    }
    return [list $total $broken]
}

# Layers and capacity adjustments of the global route stage (groute.tcl)
proc held_route_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.30
    set_global_routing_layer_adjustment M3 0.25
    set_global_routing_layer_adjustment M4 0.20
    set_global_routing_layer_adjustment M5-M7 0.15
}

proc held_guides_save {nets} {
    set saved [dict create]
    foreach net $nets {
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set saved [$net getId] $guides
        $net clearGuides
    }
    return $saved
}

proc held_guides_restore {nets saved} {
    foreach net $nets {
        $net clearGuides
        foreach guide [dict get $saved [$net getId]] {
            lassign $guide layer via_layer box congested jumper to_term
            set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
            if {$jumper} { $restored setIsJumper 1 }
            if {$to_term} { $restored setIsConnectedToTerm 1 }
        }
    }
}

# Pins that the router found without an access point (DRT-1231), from its log
proc held_stuck_nets {log} {
    set block [ord::get_db_block]
    set found {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "DRT-1231 names $pin, which is not in the block" }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 names $pin, which has no net" }
        lappend found [$iterm getNet]
    }
    return $found
}

# The incremental global router follows connection changes: one pin is
# connected again, which marks the net.
proc held_mark_changed {net} {
    set iterms [$net getITerms]
    if {[llength $iterms]} {
        set pin [lindex $iterms 0]
    } else {
        set pin [lindex [$net getBTerms] 0]
    }
    $pin disconnect
    $pin connect $net
}

# Copies a held net's regular wire into special wiring and into a global
# wire of the net; returns {special_wire global_wire} or {} without a wire.
proc held_wire_hold {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set copy [odb::dbWire_create $net 1]
    $copy append $wire
    set special [odb::dbSWire_create $net ROUTED]
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set point [$step cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
        }
    }
    return [list $special $copy]
}

# Puts the regular wire back from its copy and removes the special wiring.
proc held_wire_release {net kept} {
    lassign $kept special copy
    odb::dbSWire_destroy $special
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set wire [odb::dbWire_create $net]
    $wire append $copy
    odb::dbWire_destroy $copy
}

proc held_wired_count {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
    }
    return $count
}

proc route_nets {nets mode iterations drc_report} {
    set block [ord::get_db_block]
    if {$mode ni {incremental alone guides}} { error "route_nets: mode $mode" }
    held_route_layers
    set routing [dict create]
    foreach net $nets { dict set routing [$net getId] $net }

    for {set attempt 1} {1} {incr attempt} {
        # Wires of the routed nets go; in the incremental mode the global
        # router has them marked already, and routes them now.
        dict for {id net} $routing {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            if {$mode eq "incremental"} { held_mark_changed $net }
        }
        if {$mode eq "incremental"} { global_route -end_incremental }

        # The access points are those in the database, from the last pin
        # access with every net normal. pin_access in this session would
        # leave the router's view of the design built with every net
        # normal: with it, 42 nets took 17 minutes an iteration at 32 GB,
        # a full re-route of every wire, against 45 seconds at 13 GB
        # without it.

        # Every other net is held, with or without a wire.
        set held {}
        foreach net [$block getNets] {
            if {[$net isSpecial] || [dict exists $routing [$net getId]]} continue
            if {[$net getSigType] in {POWER GROUND}} continue
            lappend held $net
        }
        set saved [held_guides_save $held]
        set kept [dict create]
        foreach net $held {
            set copy [held_wire_hold $net]
            if {[llength $copy]} { dict set kept [$net getId] $copy }
            $net setSpecial
        }
        if {$mode eq "alone"} {
            global_route -congestion_iterations 10 -allow_congestion
        }
        puts [format "held route %d: %d nets routed, %d held" $attempt [dict size $routing] [llength $held]]

        utl::teeStringBegin
        set failed [catch {
            detailed_route -no_pin_access -droute_end_iter $iterations -output_drc $drc_report -verbose 1
        } message]
        set log [utl::teeStringEnd]

        foreach net $held {
            $net clearSpecial
            if {[dict exists $kept [$net getId]]} { held_wire_release $net [dict get $kept [$net getId]] }
        }
        held_guides_restore $held $saved
        puts [format "held route %d: %d held nets with their wires back" $attempt [dict size $kept]]
        if {!$failed} break

        set stuck [held_stuck_nets $log]
        if {![llength $stuck] || $attempt >= 4} { error "held route: detailed route failed: $message" }
        if {$mode eq "incremental"} { global_route -start_incremental }
        foreach net $stuck {
            puts "held route $attempt: net [$net getName] has a pin without access point, routed again"
            dict set routing [$net getId] $net
        }
    }

    # A net of one terminal has nothing to route.
    set unrouted 0
    dict for {id net} $routing {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    if {$unrouted} { error "held route: $unrouted of [dict size $routing] nets left without a wire" }
    return [dict values $routing]
}

# The router does not hold its new wires to the corner spacing and
# end-of-line keep-out of held (special) wiring: a 42-net trial ended at 0
# router violations, and the sign-off routing check then found 27 corner
# spacing and end-of-line errors, every one between a routed net and a
# held neighbour (runs/README.rst, section 16). So after each route, with
# every net normal again, the router's checker runs over boxes round the
# routed wires, and each routed net that a marker names with another net
# is routed again, with an obstruction over each such marker's box for the
# route. Routing the held neighbours again too did not converge: on the two
# detoured clock nets of the clock round, 2 routed nets had markers with 7
# others, those 7 with 14, those 14 with 19. Markers of one net alone are
# left: the routed base has them at pins (min width, end-of-line on pin
# shapes) and the sign-off routing check does not count them. Route and
# check each run in a session of their own (route_nets_apart): run in the
# routing session after detailed_route, the checker reported no marker at
# all over the ECO's wires, where a session of its own found 90, 8 of
# them between a routed net and a held one; and a second detailed_route in
# one session stops with DRT-0053.

# Boxes around the routed nets' wires, in database units: the die is cut
# into 4 um squares, each square that a routed wire or via (with 1 um round
# it) touches is marked, marked squares are joined into runs along each row
# and runs of the same span in adjacent rows into rectangles, and those are
# merged greedily while one check of the merged box costs less than two: a
# check costs about 8 s plus 17 ms an um2 on this block (trials on the
# clock round's routed block), and its memory grows with area (21 GB at
# 3,600 um2), so no merged box grows over 1,600 um2. A port net of the ECO
# spans 105 x 132 um, so a box round each whole net would not do.
proc held_check_boxes {nets} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set margin [expr {int(1.0 * $unit)}]
    set cell [expr {int(4.0 * $unit)}]
    set marked [dict create]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set walk [odb::dbWirePathItr]
        $walk begin $wire
        set path [odb::dbWirePath]
        set step [odb::dbWirePathShape]
        while {[$walk getNextPath $path]} {
            while {[$walk getNextShape $step]} {
                set shape [$step cget -shape]
                set cx0 [expr {([$shape xMin] - $margin) / $cell}]
                set cy0 [expr {([$shape yMin] - $margin) / $cell}]
                set cx1 [expr {([$shape xMax] + $margin) / $cell}]
                set cy1 [expr {([$shape yMax] + $margin) / $cell}]
                for {set cy $cy0} {$cy <= $cy1} {incr cy} {
                    for {set cx $cx0} {$cx <= $cx1} {incr cx} { dict set marked $cy $cx 1 }
                }
            }
        }
    }
    # Runs along rows, then rectangles of equal runs in adjacent rows
    set open [dict create]
    set rects {}
    foreach cy [lsort -integer [dict keys $marked]] {
        set runs {}
        set xs [lsort -integer [dict keys [dict get $marked $cy]]]
        set first [lindex $xs 0]
        set last $first
        foreach cx [lrange $xs 1 end] {
            if {$cx == $last + 1} { set last $cx; continue }
            lappend runs [list $first $last]
            set first $cx
            set last $cx
        }
        lappend runs [list $first $last]
        set next [dict create]
        foreach run $runs {
            if {[dict exists $open $run] && [lindex [dict get $open $run] 1] == $cy - 1} {
                dict set next $run [list [lindex [dict get $open $run] 0] $cy]
            } else {
                dict set next $run [list $cy $cy]
            }
        }
        dict for {run rows} $open {
            if {![dict exists $next $run] || [lindex [dict get $next $run] 0] != [lindex $rows 0]} {
                lappend rects [list [lindex $run 0] [lindex $rows 0] [lindex $run 1] [lindex $rows 1]]
            }
        }
        set open $next
    }
    dict for {run rows} $open { lappend rects [list [lindex $run 0] [lindex $rows 0] [lindex $run 1] [lindex $rows 1]] }
    set boxes {}
    foreach rect $rects {
        lassign $rect cx0 cy0 cx1 cy1
        lappend boxes [list [expr {$cx0 * $cell}] [expr {$cy0 * $cell}] [expr {($cx1 + 1) * $cell}] [expr {($cy1 + 1) * $cell}]]
    }
    # Many rectangles (a timing round's nets, spread over the die) are
    # first gathered into 40 um tiles, one box round the marked squares of
    # each, since the greedy merge below grows with the cube of the count.
    if {[llength $boxes] > 150} {
        set tiles [dict create]
        dict for {cy row} $marked {
            foreach cx [dict keys $row] {
                set key [list [expr {$cx / 10}] [expr {$cy / 10}]]
                if {[dict exists $tiles $key]} {
                    lassign [dict get $tiles $key] x0 y0 x1 y1
                    dict set tiles $key [list [expr {min($x0, $cx)}] [expr {min($y0, $cy)}] \
                        [expr {max($x1, $cx)}] [expr {max($y1, $cy)}]]
                } else {
                    dict set tiles $key [list $cx $cy $cx $cy]
                }
            }
        }
        set boxes {}
        dict for {key rect} $tiles {
            lassign $rect cx0 cy0 cx1 cy1
            lappend boxes [list [expr {$cx0 * $cell}] [expr {$cy0 * $cell}] [expr {($cx1 + 1) * $cell}] \
                [expr {($cy1 + 1) * $cell}]]
        }
    }

    set cost_base [expr {8.0}]
    set cost_area [expr {0.017 / double($unit) / double($unit)}]
    set limit [expr {1600.0 * $unit * $unit}]
    set merged 1
    while {$merged} {
        set merged 0
        set count [llength $boxes]
        for {set i 0} {$i < $count && !$merged} {incr i} {
            lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $boxes $j] bx0 by0 bx1 by1
                set x0 [expr {min($ax0, $bx0)}]; set y0 [expr {min($ay0, $by0)}]
                set x1 [expr {max($ax1, $bx1)}]; set y1 [expr {max($ay1, $by1)}]
                set area [expr {double($x1 - $x0) * double($y1 - $y0)}]
                if {$area > $limit} continue
                set area_a [expr {double($ax1 - $ax0) * double($ay1 - $ay0)}]
                set area_b [expr {double($bx1 - $bx0) * double($by1 - $by0)}]
                if {$cost_base + $cost_area * $area < 2 * $cost_base + $cost_area * ($area_a + $area_b)} {
                    set boxes [lreplace $boxes $j $j]
                    set boxes [lreplace $boxes $i $i [list $x0 $y0 $x1 $y1]]
                    set merged 1
                    break
                }
            }
        }
    }
    return $boxes
}

# Runs the router's checker over the boxes; returns the markers as a list
# of {type layer {net names}}.
proc held_check {boxes report} {
    set block [ord::get_db_block]
    set markers {}
    set index 0
    foreach box $boxes {
        incr index
        set file $report.$index
        drt::check_drc -box $box -output_file $file -marker_name held_check_$index
        if {![file exists $file]} { error "held check: the checker wrote no report for box $box" }
        set handle [open $file]
        set text [read $handle]
        close $handle
        file delete $file
        set parsed 0
        foreach {all type srcs box layer} [regexp -all -inline \
                {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} $text] {
            # A macro's obstruction counts as the other party of a marker
            # (the router of run route-p8-11 left an M2 spacing error between
            # a net and an LLR RAM's obstruction); standard cells' own pin
            # shapes do not, as the sign-off does not count those markers.
            set names {}
            foreach src $srcs {
                if {[string match net:* $src]} { lappend names [string map {\\ {}} [string range $src 4 end]] }
                if {[string match inst:* $src]} {
                    set inst [$block findInst [string range $src 5 end]]
                    if {$inst eq "NULL"} { set inst [$block findInst [string map {/ \\/} [string range $src 5 end]]] }
                    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                        lappend names "inst:[string map {\\ {}} [string range $src 5 end]]"
                    }
                }
            }
            set coordinates [regexp -all -inline -- {-?[0-9]+(?:\.[0-9]+)?} $box]
            if {[llength $coordinates] != 4} { error "held check: bbox $box not read" }
            lappend markers [list $type $layer $names $coordinates]
            incr parsed
        }
        if {$parsed != [regexp -all {violation type:} $text]} {
            error "held check: $parsed of [regexp -all {violation type:} $text] markers in box $box parsed"
        }
    }
    return $markers
}

# The checker prints net names without the escapes that the database keeps,
# and the database escapes some brackets and not others (bus bits stay
# plain: u_array\/stage_row[842]), so names are looked up in an index of
# the plain names.
proc held_find_net {name} {
    global held_net_index
    if {![info exists held_net_index]} {
        set held_net_index [dict create]
        foreach net [[ord::get_db_block] getNets] {
            dict set held_net_index [string map {\\ {}} [$net getName]] $net
        }
    }
    if {[dict exists $held_net_index $name]} { return [dict get $held_net_index $name] }
    return NULL
}

# Markers of the checker that name a routed net and another net: returns
# {routed_nets blockers}, the routed nets that such markers name, and for
# each marker a blocker {layer x0 y0 x1 y1} (um) over its box, 2 nm larger
# all round. The markers are printed.
proc held_offenders {markers routed} {
    # The checker prints names without the escapes that the database keeps.
    set names [dict create]
    foreach net $routed { dict set names [string map {\\ {}} [$net getName]] $net }
    set found [dict create]
    set blockers {}
    foreach marker $markers {
        lassign $marker type layer nets_named box
        if {[llength [lsort -unique $nets_named]] < 2} continue
        set touches 0
        foreach name $nets_named {
            if {[dict exists $names $name]} {
                set touches 1
                dict set found $name [dict get $names $name]
            }
        }
        if {!$touches} continue
        puts "held check: $type on $layer between [join $nets_named { and }] at $box"
        lassign $box x0 y0 x1 y1
        lappend blockers [list $layer [expr {$x0 - 0.002}] [expr {$y0 - 0.002}] [expr {$x1 + 0.002}] [expr {$y1 + 0.002}]]
    }
    return [list [dict values $found] $blockers]
}

# Blockers over the checker's markers, for a route: obstructions that the
# router keeps its new wires clear of. Returns them, to be destroyed after.
proc held_blockers_place {blockers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set unit [$block getDbUnitsPerMicron]
    set placed {}
    foreach blocker $blockers {
        lassign $blocker layer_name x0 y0 x1 y1
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { error "held route: blocker on unknown layer $layer_name" }
        lappend placed [odb::dbObstruction_create $block $layer [expr {round($x0 * $unit)}] \
            [expr {round($y0 * $unit)}] [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}]]
    }
    return $placed
}

# route_nets_apart NETS ITERATIONS DRC_REPORT RESULT FILLERS ?MODE? ?ROUNDS?
# Routes NETS with every other wire held, in sessions of their own
# (flow/held_route_session.tcl), on this session's database, and writes
# RESULT with the fill (FILLERS) put back. This session's database keeps
# the edits but not the new wires, so the caller writes no database after.
#   MODE "guides" (the default): the caller has run global_route
#     -start_incremental before its edits, which move pins or add cells.
#     Their nets get guides here from -end_incremental, and pin access runs
#     first, in a session of its own with every net normal.
#   MODE "alone": the pins are as they were; the nets get guides from a
#     global route of their own in the routing session (route_nets).
# After each route the checker runs in a session of its own (above), and
# the routed nets that its markers name are routed again, with obstructions
# over every marker so far, up to ROUNDS times.
# Returns the count of nets routed, with any that retries and checks added.
proc route_nets_apart {nets iterations drc_report result fillers {mode guides} {rounds 4}} {
    if {$mode ni {guides alone}} { error "route_nets_apart: mode $mode" }
    set stem [file rootname $result]
    if {$mode eq "guides"} {
        held_route_layers
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            held_mark_changed $net
        }
        global_route -end_incremental
    }
    write_db $stem.edit.odb
    set threads [ord::thread_count]
    set session [list openroad -no_init -exit -threads $threads flow/held_route_session.tcl]
    set input $stem.edit.odb
    if {$mode eq "guides"} {
        exec env HELD_STEP=access HELD_IN=$stem.edit.odb HELD_OUT=$stem.access.odb {*}$session >@ stdout 2>@ stderr
        file delete $stem.edit.odb
        set input $stem.access.odb
    }
    set names [lmap net $nets {$net getName}]
    set all [dict create]
    file delete $stem.blockers
    for {set round 1} {1} {incr round} {
        set handle [open $stem.nets w]
        puts $handle [join $names \n]
        close $handle
        set route_mode [expr {$round == 1 ? $mode : "guides"}]
        exec env HELD_STEP=route HELD_MODE=$route_mode HELD_IN=$input HELD_OUT=$stem.round$round.odb \
            HELD_NETS=$stem.nets HELD_ITERATIONS=$iterations HELD_DRC=$drc_report HELD_BLOCKERS=$stem.blockers \
            {*}$session >@ stdout 2>@ stderr
        file delete $input
        set input $stem.round$round.odb
        set handle [open $stem.nets.routed]
        set routed [split [string trim [read $handle]] \n]
        close $handle
        foreach name $routed { dict set all $name 1 }
        exec env HELD_STEP=check HELD_IN=$input HELD_OUT=$stem.offenders HELD_NETS=$stem.nets.routed \
            {*}$session >@ stdout 2>@ stderr
        set handle [open $stem.offenders]
        set names [lsearch -all -inline -not [split [string trim [read $handle]] \n] {}]
        close $handle
        set handle [open $stem.offenders.blockers]
        set blockers [read $handle]
        close $handle
        set handle [open $stem.blockers a]
        puts -nonewline $handle $blockers
        close $handle
        puts [format "held route: round %d routed %d nets; markers with other nets on %d of them" \
            $round [llength $routed] [llength $names]]
        if {![llength $names]} break
        if {$round > $rounds} {
            # Left for the sign-off routing check to judge: the checker
            # here also reports pairs that the routed base has and that
            # sign-off does not count.
            puts "held route: WARNING: markers on [llength $names] nets left after $rounds rounds"
            break
        }
    }
    exec env HELD_STEP=fill HELD_IN=$input HELD_OUT=$result HELD_FILLERS=$fillers {*}$session >@ stdout 2>@ stderr
    file delete $input $stem.nets $stem.nets.routed $stem.offenders $stem.offenders.blockers $stem.blockers
    set handle [open $stem.nets.all w]
    puts $handle [join [dict keys $all] \n]
    close $handle
    return [dict size $all]
}
