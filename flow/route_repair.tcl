# ============================================================================
# route_repair.tcl: timing and slew repair on extracted parasitics
# ============================================================================

source flow/common.tcl
source flow/clock_nets.tcl
read_db $build/routed.odb
prepare_design 1
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set summary $reports/route_repair_summary.txt
file delete $summary

set fillers {}
foreach flavour {L SL} {
    foreach name {FILLERxp5 FILLER} {
        lappend fillers ${name}_ASAP7_75t_$flavour
    }
}

# Master and location of every cell, to find what a round changed
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

proc append_summary {text} {
    global summary
    set handle [open $summary a]
    puts $handle $text
    close $handle
    puts $text
}

proc timing_line {label} {
    append_summary [format "%-10s setup %8.1f ps  TNS %11.1f ps  hold %7.1f ps  slew %5d  cap %3d  cells %d" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [llength [[ord::get_db_block] getInsts]]]
}

# Extraction runs in a session of its own on the database as written
# (flow/extract.tcl), because it drops the router's patches from the
# database in memory, which the next detailed route would then rebuild.
proc extract {database} {
    global corners build
    exec env EXTRACT_DB=$database EXTRACT_SPEF=$build/route_repair.spef \
        openroad -no_init -exit -threads [ord::thread_count] flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner $corners {
        read_spef -corner $corner $build/route_repair.spef
    }
}

# ----------------------------------------------------------------------------
# Clock nets split at their far loads
# ----------------------------------------------------------------------------

# Routed clock nets of run route-p8-7 carried up to 280 ps of wire delay at
# SS where the global router took a branch round the busy middle of the die
# (clknet_3_4__leaf_clk_regs ran from x 208 to y 148 and back to x 146 for
# loads 60 um west of its driver); 33 clock nets had more than 50 ps. Each
# such net gets a repeater, of the tree's own buffer, at the centroid of
# each group of its slow loads, driven from the same net: the new branch is
# a short net of its own, routed again from scratch. A load is slow when the
# wire from the driver adds more than half the net threshold; groups are at
# most CLOCK_GROUP_UM across, the leaf cluster diameter of the tree.
set clock_wire_ps 40.0
if {[info exists ::env(CLOCK_WIRE_PS)]} { set clock_wire_ps $::env(CLOCK_WIRE_PS) }
set clock_group_um 60.0
set clock_buffer BUFx16f_ASAP7_75t_SL

proc pin_location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc split_clock_nets {threshold group_um buffer_cell} {
    set count 0
    foreach entry [slow_clock_nets $threshold] {
        lassign $entry net driver worst slow
        set slow [lsort -real -decreasing -index 1 $slow]
        set left [lmap item $slow {lindex $item 0}]
        set group_index 0
        while {[llength $left]} {
            set seed [pin_location [lindex $left 0]]
            set group {}
            set rest {}
            foreach load $left {
                lassign [pin_location $load] x y
                if {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1]) <= $group_um} {
                    lappend group $load
                } else {
                    lappend rest $load
                }
            }
            set left $rest
            set sx 0.0
            set sy 0.0
            foreach load $group {
                lassign [pin_location $load] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set n [llength $group]
            set name "clock_split_[incr count]"
            insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
                -load_pins [lmap load $group {get_pins [$load getName /]}] \
                -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
                -buffer_name $name -net_name ${name}_net
            puts [format "clock split %s: net %s, worst wire %.1f ps, %d of its loads moved" $name \
                [$net getName] $worst $n]
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Detailed routing of a round
# ----------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin beside a new cell that lost its
# access point, on a net that the round did not touch (run route-p8-7, the
# SE pin of a scan flop beside a new clock repeater). That net's wires are
# destroyed too and the route runs again, at most four times.
proc route_with_access_retries {} {
    global reports
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $reports/route_repair_drc.rpt -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} return
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {![llength $pins] || $attempt >= 4} { error "detailed route failed: $message" }
        global_route -start_incremental
        foreach {match pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} { error "DRT-1231 names $pin, which is not in the block" }
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            set net [$iterm getNet]
            puts "route retry $attempt: $pin has no access point, net [$net getName] routed again"
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
    }
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Each round extracts the routed block and edits it on those parasitics:
# a clock round splits slow clock nets (above); a timing round repairs slew,
# capacitance, setup and hold. The round then legalizes the new and resized
# cells only, and routes again every net whose pins were added, resized or
# moved. Timing rounds stop when a repair changes no cell, or after
# REPAIR_ROUNDS; clock rounds run CLOCK_ROUNDS times at most, first.
set rounds 3
if {[info exists ::env(REPAIR_ROUNDS)]} { set rounds $::env(REPAIR_ROUNDS) }
set clock_rounds 1
if {[info exists ::env(CLOCK_ROUNDS)]} { set clock_rounds $::env(CLOCK_ROUNDS) }
set setup_share 20
if {[info exists ::env(REPAIR_TNS)]} { set setup_share $::env(REPAIR_TNS) }
set plan {}
for {set round 1} {$round <= $clock_rounds} {incr round} { lappend plan "clock $round" }
for {set round 1} {$round <= $rounds} {incr round} { lappend plan "round $round" }

extract $build/routed.odb
timing_line "routed"
set routed_again 0
foreach label $plan {
    lassign $label kind
    remove_fillers
    set before [cell_states]
    global_route -start_incremental

    if {$kind eq "clock"} {
        set splits [split_clock_nets $clock_wire_ps $clock_group_um $clock_buffer]
        append_summary [format "%s: %d clock repeaters added" $label $splits]
    } else {
        allow_slvt
        # repair_design skips nets held by case analysis, which left the test
        # enables unbuffered in earlier runs: they are released for it, as at
        # placement and in the clock stage (flow/place.tcl, flow/cts.tcl).
        unset_case_analysis [get_ports {scan_en scan_mode}]
        repair_design -verbose
        set_case_analysis 0 [get_ports {scan_en scan_mode}]
        repair_timing -setup -repair_tns $setup_share -verbose
        repair_timing -hold -hold_margin 5 -verbose
    }

    # Unchanged cells are locked, so that legalization moves only the new
    # and resized ones.
    set after_repair [cell_states]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after_repair $name]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set after [cell_states]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
            lappend changed $inst
        }
    }
    set nets [dict create]
    foreach inst $changed {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    append_summary [format "%s: %d cells added, resized or moved, %d nets routed again" $label \
        [llength $changed] [dict size $nets]]

    # Nets whose pins changed lose their wires and are routed again.
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    if {![llength $changed]} {
        if {$kind eq "clock"} continue
        break
    }
    set_routing_layers -signal M2-M7 -clock M4-M7
    route_with_access_retries
    set routed_again 1
    filler_placement $fillers
    global_connect
    append_summary "$label: detailed route violations [detailed_route_num_drvs]"

    # Each round's database is kept, written aside and then renamed, so that
    # a stopped run leaves the last whole round.
    save_stage repaired_round
    extract $build/repaired_round.odb
    timing_line $label
    file rename -force $build/repaired_round.odb $build/repaired.odb
}
if {!$routed_again} {
    filler_placement $fillers
    global_connect
    save_stage repaired
}
check_placement -verbose
