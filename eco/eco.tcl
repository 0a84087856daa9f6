# ============================================================================
# eco.tcl: decoded-output pins moved to the south edge
# ============================================================================

source flow/common.tcl
source flow/held_route.tcl

set base_odb $build/final.odb
if {[info exists ::env(ECO_BASE)]} { set base_odb $::env(ECO_BASE) }
set eco_dir $build/eco
if {[info exists ::env(ECO_DIR)]} { set eco_dir $::env(ECO_DIR) }
set constraints eco/cdec_eco_func.sdc
if {[info exists ::env(ECO_SDC)]} { set constraints $::env(ECO_SDC) }
set iterations 4
if {[info exists ::env(ROUTE_ITERATIONS)]} { set iterations $::env(ROUTE_ITERATIONS) }
set eco_reports $eco_dir/reports
file mkdir $eco_reports

read_db $base_odb
set block [ord::get_db_block]

# A placed stand-in has no clock tree, and its clock port drives every
# register, so it is timed with ideal clocks.
set clock_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
prepare_design [expr {$clock_sinks < 100}] $constraints

set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc is_fill {master} {
    return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Base state
# ----------------------------------------------------------------------------

# Every instance's place and master, to count what the ECO adds and moves
set base_state [dict create]
set base_cells 0
foreach inst [$block getInsts] {
    if {[is_fill [$inst getMaster]]} continue
    dict set base_state [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    incr base_cells
}

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Fill goes back in with the base's own filler cells.
set fillers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { dict set fillers [$master getName] 1 }
}
set fillers [dict keys $fillers]
puts [format "base %s: %d cells, %s, %s" $base_odb $base_cells [expr {$routed ? "routed" : "not routed"}] \
    [expr {[llength $fillers] ? "filled with $fillers" : "without fill"}]]

# ----------------------------------------------------------------------------
# Output interface
# ----------------------------------------------------------------------------

# South edge order, west to east: buses by ascending bit, then the flags and
# the handshake. The list must cover every dec_ port exactly once.
set groups [list {dec_data\[*} {dec_tag\[*} dec_crc_ok dec_last dec_valid dec_ready]
set dec_ports {}
foreach bterm [$block getBTerms] {
    if {[string match dec_* [$bterm getName]]} { lappend dec_ports [$bterm getName] }
}
set pin_order {}
foreach pattern $groups {
    set members {}
    foreach name $dec_ports {
        if {[string match $pattern $name]} {
            regexp {\[(\d+)\]$} $name -> bit
            if {![info exists bit]} { set bit 0 }
            lappend members [list $bit $name]
            unset bit
        }
    }
    foreach member [lsort -integer -index 0 $members] { lappend pin_order [lindex $member 1] }
}
if {[llength $pin_order] != 40 || [lsort $pin_order] ne [lsort $dec_ports]} {
    error "dec_ ports [llength $dec_ports], ordered [llength $pin_order]: the pin order does not cover the interface"
}

# Launch flop of each output, found through buffers and inverters, and the
# port buffers that connect the pins. Only the port buffers move, so every
# repeater behind them stays with the output unit and no other path changes.
proc sinks {net} {
    set count 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} { incr count }
    }
    return $count
}

set output_flops {}
set port_buffers [dict create]
foreach name $pin_order {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set alone [expr {[sinks $net] == 1}]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} { error "$name has no driver" }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} break
        if {![is_repeater $inst]} { error "$name is driven by [plain_name $inst], neither flop nor repeater" }
        if {$alone && ![dict exists $port_buffers $name]} { dict set port_buffers $name $inst }
        set net [[$inst findITerm A] getNet]
    }
    lappend output_flops $inst
}

set net [[$block findBTerm dec_ready] getNet]
set loads {}
foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { lappend loads [$pin getInst] }
}
if {[llength $loads] == 1 && [is_repeater [lindex $loads 0]]} { dict set port_buffers dec_ready [lindex $loads 0] }

# The frozen check excepts the port buffers by the names that the base's
# final stage gave them, so the ECO moves no other cell.
dict for {port inst} $port_buffers {
    if {[$inst getName] ne "port_buffer_[string map {[ _ ] {}} $port]"} {
        error "port buffer of $port is [plain_name $inst], not named by the base's final stage"
    }
}
if {[dict size $port_buffers] != 40} { error "[dict size $port_buffers] port buffers found, not 40" }

set flop_x {}
foreach inst $output_flops { lappend flop_x [microns [lindex [$inst getLocation] 0]] }
set flop_left  [tcl::mathfunc::min {*}$flop_x]
set flop_right [tcl::mathfunc::max {*}$flop_x]
set flop_mean  [expr {[tcl::mathop::+ {*}$flop_x] / [llength $flop_x]}]
puts [format "output stage: %d launch flops from x %.1f to %.1f um, mean %.1f um; %d port buffers" \
    [llength $output_flops] $flop_left $flop_right $flop_mean [dict size $port_buffers]]

# ----------------------------------------------------------------------------
# Pin row
# ----------------------------------------------------------------------------

# Pins sit on M5 tracks, 9 tracks apart. The core's M5 strap pairs repeat
# every 2.16 um, five pin pitches, and block 7 tracks, so one offset clears
# all of them. The row is centred under the launch flops and held in the
# east half, clear of the corner.
set pin_layer [$tech findLayer M5]
set pitch_tracks 9
set corner_clearance 5.0
foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] eq $pin_layer} { lassign [$grid getGridPatternX 0] track_origin - track_step }
}
set pin_pitch [expr {$pitch_tracks * $track_step}]
set half_width [expr {[$pin_layer getWidth] / 2}]
set clearance [expr {[$pin_layer getSpacing] + $half_width}]

# Strap spans on M5 in the bottom rows, where the pins' wires enter the core
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $pin_layer || [$box yMin] > [$core yMin] + 10 * $dbu} continue
            lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
    }
}

proc row_is_clear {first} {
    global straps pin_pitch pin_order
    for {set index 0} {$index < [llength $pin_order]} {incr index} {
        set x [expr {$first + $index * $pin_pitch}]
        foreach strap $straps {
            if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} { return 0 }
        }
    }
    return 1
}

set row_span [expr {([llength $pin_order] - 1) * $pin_pitch}]
set east_low  [expr {[$die xMin] + [$die dx] / 2}]
set east_high [expr {[$die xMax] - round($corner_clearance * $dbu) - $row_span}]
set wanted [expr {round($flop_mean * $dbu - $row_span / 2.0)}]
set wanted [expr {max($east_low, min($east_high, $wanted))}]
set first ""
for {set offset 0} {$offset < 200} {incr offset} {
    foreach sign {1 -1} {
        set track [expr {($wanted - $track_origin) / $track_step + $sign * $offset}]
        set x [expr {$track_origin + $track * $track_step}]
        if {$x < $east_low || $x > $east_high} continue
        if {[row_is_clear $x]} {
            set first $x
            break
        }
    }
    if {$first ne ""} break
}
if {$first eq ""} { error "no pin row on M5 tracks clear of the straps in the east half of the south edge" }

# Pins are as deep as the base's, on the vertical layer's width.
set sample [lindex [[$block findBTerm [lindex $pin_order 0]] getBPins] 0]
set sample [lindex [$sample getBoxes] 0]
set pin_depth [microns [expr {max([$sample getDX], [$sample getDY])}]]
set pin_width [microns [$pin_layer getWidth]]

# ----------------------------------------------------------------------------
# Incremental routing start
# ----------------------------------------------------------------------------

# Fill comes out to free the sites. Global routing records every net that
# the edits below touch, so it starts ahead of them.
if {[llength $fillers]} { remove_fillers }
if {$routed} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Pin move
# ----------------------------------------------------------------------------

set touched_nets [dict create]
set die_bottom [microns [$die yMin]]
set index 0
set pin_x [dict create]
foreach name $pin_order {
    set x [expr {$first + $index * $pin_pitch}]
    dict set pin_x $name $x
    place_pin -pin_name $name -layer M5 -location [list [microns $x] [expr {$die_bottom + $pin_depth / 2}]] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary -placed_status
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    dict set touched_nets [$net getName] $net

    # Reconnecting marks the net for the incremental router.
    $bterm disconnect
    $bterm connect $net
    incr index
}
puts [format "pin row on M5 from x %.3f to %.3f um, pitch %.3f um" [microns $first] \
    [microns [expr {$first + $row_span}]] [microns $pin_pitch]]

# ----------------------------------------------------------------------------
# Re-placement
# ----------------------------------------------------------------------------

# Each port buffer goes to the first row above its pin, where the legalizer
# finds it a free site. Flops stay where the clock tree reaches them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set first_row_y [expr {[$core yMin] + $row_height / 2}]
set targets [dict create]
dict for {name inst} $port_buffers {
    set master [$inst getMaster]
    $inst setLocation [expr {[dict get $pin_x $name] - [$master getWidth] / 2}] \
        [expr {$first_row_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set targets [$inst getName] $inst
}

# ----------------------------------------------------------------------------
# Sizing of the ECO paths
# ----------------------------------------------------------------------------

# Only the port buffers may change size, and only to LVT buffers, so the
# repair stays on the ECO's own paths. The LLR inputs move nothing and are
# only reported.
set dec_groups [list \
    [list -to [get_ports {dec_data[*] dec_valid dec_last dec_crc_ok dec_tag[*]}]] \
    [list -from [get_ports dec_ready]]]
set llr_group [list [list -from [get_ports {llr_data[*] llr_header llr_valid}]]]

proc worst_slack {groups} {
    set worst 1e9
    foreach group $groups {
        set paths [find_timing_paths -path_delay max {*}$group -group_path_count 1]
        if {[llength $paths]} { set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}] }
    }
    return $worst
}

proc sizable_cells {path} {
    global sizable
    set found {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![dict exists $sizable [[$iterm getInst] getName]]} continue
        set inst [$pin instance]
        if {$inst ni $found} { lappend found $inst }
    }
    return $found
}

proc size_choices {inst} {
    regexp {^([A-Z]+)x} [get_property $inst ref_name] -> family
    set choices [dict create]
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_L] {
        set name [get_name $cell]
        if {![string match *xp* $name]} { dict set choices $name [get_property $cell area] }
    }
    return [dict keys [lsort -real -stride 2 -index 1 $choices]]
}

set sizable $targets

estimate_parasitics -placement
set dec_before [worst_slack $dec_groups]
set llr_slack  [worst_slack $llr_group]
# Cells are collected first, because the next path search frees the paths.
set to_size {}
foreach group $dec_groups {
    foreach path [find_timing_paths -path_delay max {*}$group -group_path_count 100 -endpoint_path_count 1 \
            -slack_max 0] {
        foreach inst [sizable_cells $path] {
            if {$inst ni $to_size} { lappend to_size $inst }
        }
    }
}
set resized 0
foreach inst $to_size {
    set current [get_property $inst ref_name]
    set best_cell $current
    set best_slack [worst_slack $dec_groups]
    foreach cell [size_choices $inst] {
        replace_cell $inst $cell
        set slack [worst_slack $dec_groups]
        if {$slack > $best_slack + 1.0} {
            set best_slack $slack
            set best_cell $cell
        }
    }
    replace_cell $inst $best_cell
    if {$best_cell ne $current} { incr resized }
}
set dec_after [worst_slack $dec_groups]
puts [format "ECO paths at the slow corner: dec_ worst setup slack %.1f ps before sizing, %.1f ps after, %d port buffers resized; llr_ inputs %.1f ps" \
    $dec_before $dec_after $resized $llr_slack]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every other cell is locked, so the legalizer moves only the re-placed
# buffers into free sites.
set held [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $targets [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        dict set held [$inst getName] $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name inst} $held { $inst setPlacementStatus PLACED }
check_placement -verbose

dict for {name inst} $targets {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched_nets [$net getName] $net }
    }
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

# A net whose pins moved loses its wire and is routed again from new guides,
# with every other net's wires held. The pins and buffers moved, so their
# access points are computed again in a session of their own, and the
# route, fill and save run in a third (route_nets_apart,
# flow/held_route.tcl). The router can stop on a pin without access on a
# net that the ECO did not touch (DRT-1231); that net is then routed again
# too.
if {$routed} {
    set result $eco_dir/routed.odb
    set rerouted [route_nets_apart [dict values $touched_nets] $iterations $eco_reports/eco_route_drc.rpt \
        $result $fillers]
} else {
    set result $eco_dir/placed.odb
    if {[llength $fillers]} {
        filler_placement $fillers
        check_placement -verbose
    }
    global_connect
    write_db $result
    set rerouted 0
}

# ----------------------------------------------------------------------------
# Touched cells
# ----------------------------------------------------------------------------

set added 0
set moved 0
set resized_total 0
foreach inst [$block getInsts] {
    if {[is_fill [$inst getMaster]]} continue
    set name [$inst getName]
    if {![dict exists $base_state $name]} {
        incr added
        continue
    }
    lassign [dict get $base_state $name] x y master
    if {[list {*}[$inst getLocation]] ne [list $x $y]} { incr moved }
    if {$master ne [[$inst getMaster] getName]} { incr resized_total }
}
set touched [expr {$added + $moved}]
set handle [open $eco_reports/eco_touched.txt w]
puts $handle "base_cells $base_cells"
puts $handle "added      $added"
puts $handle "moved      $moved"
puts $handle "resized    $resized_total"
puts $handle "touched    $touched"
puts $handle [format "share      %.3f%%" [expr {100.0 * $touched / $base_cells}]]
puts $handle "nets       $rerouted routed again"
puts $handle "database   $result"
close $handle

set handle [open $eco_reports/eco_summary.txt w]
puts $handle [format "pin row on M5 from x %.3f to %.3f um, pitch %.3f um, order west to east:" [microns $first] \
    [microns [expr {$first + $row_span}]] [microns $pin_pitch]]
puts $handle "  $pin_order"
puts $handle [format "launch flops from x %.1f to %.1f um" $flop_left $flop_right]
puts $handle [format "worst setup slack on placement estimates: dec_ paths %.1f ps before sizing, %.1f ps after, llr_ inputs %.1f ps" \
    $dec_before $dec_after $llr_slack]
puts $handle "touched cells $touched of $base_cells ($added added, $moved moved), $resized_total resized, $rerouted nets routed again"
close $handle
puts "touched cells $touched of $base_cells ($added added, $moved moved), written to $result"
