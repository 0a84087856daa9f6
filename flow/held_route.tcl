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

# route_nets_apart NETS ITERATIONS DRC_REPORT RESULT FILLERS
# For edits that move pins or cells, whose access points must be computed
# again: pin access then runs in a session of its own with every net
# normal, and the held route in a third session on its database
# (flow/held_route_session.tcl), which also puts the fill back and writes
# RESULT. The caller has run global_route -start_incremental before its
# edits. This session's database keeps the edits but not the new wires, so
# the caller writes no database after it. Returns the count of nets routed.
proc route_nets_apart {nets iterations drc_report result fillers} {
    held_route_layers
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        held_mark_changed $net
    }
    global_route -end_incremental
    set stem [file rootname $result]
    write_db $stem.edit.odb
    set handle [open $stem.nets w]
    foreach net $nets { puts $handle [$net getName] }
    close $handle
    set threads [ord::thread_count]
    foreach {step in out} [list access $stem.edit.odb $stem.access.odb route $stem.access.odb $result] {
        exec env HELD_STEP=$step HELD_IN=$in HELD_OUT=$out HELD_NETS=$stem.nets HELD_ITERATIONS=$iterations \
            HELD_DRC=$drc_report HELD_FILLERS=$fillers \
            openroad -no_init -exit -threads $threads flow/held_route_session.tcl >@ stdout 2>@ stderr
    }
    set handle [open $stem.nets.routed]
    set count [llength [split [string trim [read $handle]] \n]]
    close $handle
    file delete $stem.edit.odb $stem.access.odb
    return $count
}
