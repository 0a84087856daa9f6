# ============================================================================
# route_repair.tcl: timing and slew repair on extracted parasitics
# ============================================================================

source flow/common.tcl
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

define_process_corner -ext_model_index 0 X
proc extract {} {
    global platform corners build
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/route_repair.spef
    foreach corner $corners {
        read_spef -corner $corner $build/route_repair.spef
    }
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Each round extracts the routed block, repairs slew, capacitance, setup and
# hold on those parasitics, legalizes the new and resized cells only, and
# routes again every net whose pins were added, resized or moved. Rounds stop
# when a repair changes no cell, or after REPAIR_ROUNDS.
set rounds 3
if {[info exists ::env(REPAIR_ROUNDS)]} { set rounds $::env(REPAIR_ROUNDS) }
set setup_share 20
if {[info exists ::env(REPAIR_TNS)]} { set setup_share $::env(REPAIR_TNS) }
extract
timing_line "routed"
set routed_again 0
for {set round 1} {$round <= $rounds} {incr round} {
    remove_fillers
    set before [cell_states]
    global_route -start_incremental

    allow_slvt
    repair_design -verbose
    repair_timing -setup -repair_tns $setup_share -verbose
    repair_timing -hold -hold_margin 5 -verbose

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
    append_summary [format "round %d: %d cells added, resized or moved, %d nets routed again" $round \
        [llength $changed] [dict size $nets]]

    # Nets whose pins changed lose their wires and are routed again.
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    if {![llength $changed]} {
        filler_placement $fillers
        break
    }
    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route -output_drc $reports/route_repair_drc.rpt -verbose 1
    set routed_again 1
    filler_placement $fillers
    global_connect

    extract
    timing_line "round $round"
}

check_placement -verbose
if {$routed_again} {
    append_summary "detailed route violations [detailed_route_num_drvs]"
}
save_stage repaired
