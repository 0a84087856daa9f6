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
}

proc timing_line {label} {
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    set tns   [sta::total_negative_slack_cmd max]
    set line [format "%-22s setup %8.1f ps  TNS %10.1f ps  hold %7.1f ps  slew %5d  cap %3d  cells %d" $label \
        [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength [[ord::get_db_block] getInsts]]]
    append_summary $line
    puts $line
}

proc extract {} {
    global platform corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::build/route_repair.spef
    foreach corner $corners {
        read_spef -corner $corner $::build/route_repair.spef
    }
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Each round extracts the routed block, repairs slew, capacitance, setup and
# hold on those parasitics, legalizes the changed cells and routes the nets
# whose pins were added, resized or moved. Rounds stop when a repair changes
# no cell, or after three.
set rounds 3
if {[info exists ::env(REPAIR_ROUNDS)]} { set rounds $::env(REPAIR_ROUNDS) }
extract
timing_line "routed"
for {set round 1} {$round <= $rounds} {incr round} {
    set before [cell_states]
    remove_fillers

    allow_slvt
    repair_design -verbose
    repair_timing -setup -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 5 -verbose

    # Only the new and resized cells move in legalization.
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

    # Nets of every added, resized or moved cell lose their wires.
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
    append_summary [format "round %d: %d cells added, resized or moved, %d nets rerouted" $round \
        [llength $changed] [dict size $nets]]
    if {![llength $changed]} {
        filler_placement $fillers
        break
    }

    global_route -start_incremental
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route -output_drc $reports/route_repair_drc.rpt -verbose 1
    filler_placement $fillers
    global_connect

    extract
    timing_line "round $round"
}

check_placement -verbose
append_summary "detailed route violations [detailed_route_num_drvs]"
save_stage repaired
