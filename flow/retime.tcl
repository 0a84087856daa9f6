# ============================================================================
# retime.tcl: clock, shift-hold and timing rounds on the routed block
# ============================================================================

# Each of these used to cost a full detailed route (run route-p8-7's clock
# round: 2 h 25 min at a 46.5 GB peak). Here only the nets that a step
# changes are routed; every other wire is held (flow/held_route.tcl), and the
# router's checker then looks at boxes round the new wires.
#
# RETIME_STEP=clock: repaired.odb to retime_clock.odb. Clock nets that the
#   global router took round the busy middle of the die are routed again
#   from guides of a global route of their own. The clock round of run
#   route-p8-7 left clknet_1_1__leaf_u_array/g_bank_gate[3].u_gate/gated_clk
#   at 642.5 um of wire for a 138.8 um half perimeter: its guides ran from
#   y 100 um to the north edge (y 194 um) and back, and the sign-off of that
#   block read a 1.47 ns slew behind it and hold misses of -496 ps at the
#   registers of bank gate 3. A clock net is taken when its wire is more
#   than CLOCK_DETOUR times its half perimeter and longer than
#   CLOCK_DETOUR_UM; a leaf net of 25 sinks has about 2.3 times its half
#   perimeter. CLOCK_DETOUR_UM is 250 um: run route-p8-11's ten nets over
#   three times their half perimeter had 60 to 200 um of wire, already in
#   its routed clock figures, and their held route had not converged after
#   50 iterations and 72 minutes (43 violations); route-p8-7's detour, which
#   the step is for, had 642.5 um. A clock net whose wire adds more than
#   CLOCK_WIRE_PS to a load at the slow corner is taken too (below).
# RETIME_STEP=shift: retime_clock.odb to retime_shift.odb. With
#   SHIFT_HOLD_ROUNDS at 1 (0 by default, see the Makefile), one round of
#   shift-mode hold repair on the extracted parasitics, and a held route of
#   the nets it changed.
# RETIME_STEP=timing: retime_shift.odb to retimed.odb. With TIMING_ROUNDS
#   at 1 (0 by default, see below), one round of slew,
#   capacitance, setup and hold repair on the extracted parasitics of the
#   routed block, then legalization of the new and resized cells alone, and
#   a held route of every net whose pins changed (route_nets_apart).

source flow/common.tcl
source flow/held_route.tcl
if {![info exists ::env(RETIME_STEP)]} { error "retime.tcl: RETIME_STEP not set" }
set step $::env(RETIME_STEP)
set iterations 64
if {[info exists ::env(ROUTE_ITERATIONS)]} { set iterations $::env(ROUTE_ITERATIONS) }
set summary $reports/retime_summary.txt

set fillers {}
foreach flavour {L SL} {
    foreach name {FILLERxp5 FILLER} {
        lappend fillers ${name}_ASAP7_75t_$flavour
    }
}

proc append_summary {text} {
    global summary
    set handle [open $summary a]
    puts $handle $text
    close $handle
    puts $text
}

# Routed length in um and half perimeter of a net's pins
proc net_lengths {net} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} { return {0 0} }
    set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $unit}]
    set length 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set walk [odb::dbWirePathItr]
        $walk begin $wire
        set path [odb::dbWirePath]
        set shape_step [odb::dbWirePathShape]
        while {[$walk getNextPath $path]} {
            while {[$walk getNextShape $shape_step]} {
                set shape [$shape_step cget -shape]
                if {![$shape isVia]} { incr length [expr {max([$shape getDX], [$shape getDY])}] }
            }
        }
    }
    return [list [expr {double($length) / $unit}] $hpwl]
}

if {$step eq "clock"} {
    file delete $summary
    read_db $build/repaired.odb
    set block [ord::get_db_block]
    set detour 3.0
    if {[info exists ::env(CLOCK_DETOUR)]} { set detour $::env(CLOCK_DETOUR) }
    set detour_um 250.0
    if {[info exists ::env(CLOCK_DETOUR_UM)]} { set detour_um $::env(CLOCK_DETOUR_UM) }
    remove_fillers
    set detoured {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        lassign [net_lengths $net] length hpwl
        if {$length > $detour_um && $length > $detour * $hpwl} {
            append_summary [format "clock: %s, %.1f um of wire for a half perimeter of %.1f um" \
                [$net getName] $length $hpwl]
            lappend detoured $net
        }
    }
    append_summary "clock: [llength $detoured] detoured clock nets routed again"

    # Clock nets whose routed wire adds more than CLOCK_WIRE_PS to a load
    # at the slow corner are routed again the same way. Run route-p8-13 had
    # four over 50 ps that the detour bars left (runs/route-p8-13/
    # clock_wires.txt): clknet_4_11__leaf_clk, 366 um of wire on M6 and M7
    # for a 135 um half perimeter, added 143.8 ps and a 432 ps slew ahead of
    # eight leaf buffers, one of which clocks u_llr_ram1's tap, and three
    # SRAM taps' nets had 122.1, 81.4 and 75.2 ps. Those wires, at 2.3 to
    # 2.7 times the half perimeter, set the block's latest clock pins and
    # its worst hold. A net is taken only where its wire is more than
    # CLOCK_WIRE_DETOUR times its half perimeter: a net at 1.5 times is near
    # the shortest tree its pins allow, so a new route cannot make it much
    # faster, and in a first try on route-p8-13 the held route of eight nets,
    # three of them at 1.5 times, stayed at about 100 violations from its
    # 10th to its 20th iteration and was stopped.
    set clock_wire_ps 40.0
    if {[info exists ::env(CLOCK_WIRE_PS)]} { set clock_wire_ps $::env(CLOCK_WIRE_PS) }
    set clock_wire_detour 2.0
    if {[info exists ::env(CLOCK_WIRE_DETOUR)]} { set clock_wire_detour $::env(CLOCK_WIRE_DETOUR) }
    set sram_retap_radius 30.0
    if {[info exists ::env(SRAM_RETAP_UM)]} { set sram_retap_radius $::env(SRAM_RETAP_UM) }
    set sram_retap_gain 20.0
    if {[info exists ::env(SRAM_RETAP_PS)]} { set sram_retap_gain $::env(SRAM_RETAP_PS) }
    source flow/clock_nets.tcl
    source flow/sram_taps.tcl
    prepare_design 1
    set_propagated_clock [all_clocks]
    exec env EXTRACT_DB=$build/repaired.odb EXTRACT_SPEF=$build/retime_clock.spef \
        openroad -no_init -exit -threads [ord::thread_count] flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner $corners { read_spef -corner $corner $build/retime_clock.spef }
    set slow_nets 0
    foreach entry [slow_clock_nets $clock_wire_ps] {
        lassign $entry net driver worst
        if {$net in $detoured} continue
        lassign [net_lengths $net] length hpwl
        set line [format "clock: %s, %.1f ps of wire, %.1f um for a half perimeter of %.1f um" \
            [$net getName] $worst $length $hpwl]
        if {$length <= $clock_wire_detour * $hpwl} {
            append_summary "$line, left (not over $clock_wire_detour times)"
            continue
        }
        append_summary $line
        lappend detoured $net
        incr slow_nets
    }
    append_summary "clock: $slow_nets clock nets over $clock_wire_ps ps of wire and $clock_wire_detour times their half perimeter routed again"

    # SRAM clock taps are chosen again on the routed arrivals. The clock
    # stage hangs each SRAM's tap on a tree net near it by arrivals on
    # placement parasitics; on run retime-p8-13 u_llr_ram1's tap hung on
    # clknet_leaf_74_clk, whose driver stood 151 um off, and its clock pin
    # came 402 ps after the port at SS, the block's latest clock pin and
    # its worst hold at FF (-120 ps at the RAM's write data), while nets of
    # the same tree within 15 um of the tap arrived 120 ps earlier.
    foreach entry [sram_retaps $sram_retap_radius $sram_retap_gain] {
        lassign $entry tap old new
        foreach net [list $old $new] {
            if {$net ni $detoured} { lappend detoured $net }
        }
    }

    # The nets that the router's last violations name are routed again the
    # same way: run route-p8-11's router ended its 64 iterations at one M2
    # spacing error between u_llr_ram3/read_data[127] and the RAM's
    # obstruction, which the sign-off's routing check then failed. The held
    # route's checker blocks each marker's box for the next round, so the
    # new wire keeps clear of the spot where the router had stuck.
    set router_drc $reports/route_drc.rpt
    if {[file exists $reports/route_repair_drc.rpt]
        && [file mtime $reports/route_repair_drc.rpt] > [file mtime $router_drc]} {
        set router_drc $reports/route_repair_drc.rpt
    }
    if {![file exists $router_drc]} { error "retime.tcl: no router report $router_drc" }
    set handle [open $router_drc]
    set text [read $handle]
    close $handle
    set named [dict create]
    set parsed 0
    foreach {all srcs} [regexp -all -inline {violation type: [^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = [^\n]* on Layer \S+} $text] {
        incr parsed
        foreach src $srcs {
            if {![string match net:* $src]} continue
            set net [$block findNet [string range $src 4 end]]
            if {$net eq "NULL"} { set net [held_find_net [string map {\\ {}} [string range $src 4 end]]] }
            if {$net eq "NULL"} { error "retime.tcl: $router_drc names net [string range $src 4 end], not in the block" }
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set named [$net getName] $net
        }
    }
    if {$parsed != [regexp -all {violation type:} $text]} {
        error "retime.tcl: $parsed of [regexp -all {violation type:} $text] markers of $router_drc read"
    }
    foreach net $detoured { dict unset named [$net getName] }
    dict for {name net} $named {
        append_summary "router: $name, named by a violation that the router left ([file tail $router_drc])"
        lappend detoured $net
    }
    append_summary "router: [dict size $named] nets that the router's violations name routed again"
    if {![llength $detoured]} {
        filler_placement $fillers
        global_connect
        save_stage retime_clock
        exit 0
    }
    set routed [route_nets_apart $detoured $iterations $reports/retime_clock_drc.rpt $build/retime_clock.odb \
        $fillers alone]
    append_summary "clock: $routed nets routed, with those that the checks added"
    exit 0
}

proc timing_line {label} {
    append_summary [format "%-10s setup %8.1f ps  TNS %11.1f ps  hold %7.1f ps  slew %5d  cap %3d  cells %d" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [llength [[ord::get_db_block] getInsts]]]
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# Legalizes the new and resized cells alone, with every unchanged cell
# locked, and returns the nets of every cell that changed.
proc legalize_changed {before} {
    set block [ord::get_db_block]
    set after_repair [cell_states]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after_repair $name]
            && [$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $name
        }
    }
    # The legalization runs in a session of its own (flow/legalize_session.tcl
    # says why), and the new places are set here, where the incremental
    # global router sees the moves.
    global build
    set stem $build/legalize
    set handle [open $stem.locked w]
    puts $handle [join $locked \n]
    close $handle
    write_db $stem.in.odb
    exec env LEGAL_IN=$stem.in.odb LEGAL_LOCKED=$stem.locked LEGAL_OUT=$stem.places \
        LEGAL_SPECIAL_VIAS=[lindex [special_via_boxes] 0] \
        openroad -no_init -exit -threads [ord::thread_count] flow/legalize_session.tcl >@ stdout 2>@ stderr
    set handle [open $stem.places]
    set places [split [string trim [read $handle]] \n]
    close $handle
    file delete $stem.in.odb $stem.locked $stem.places
    foreach line $places {
        lassign $line name x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "retime.tcl: legalized cell $name not in the block" }
        $inst setOrient $orient
        $inst setLocation $x $y
    }

    set after [cell_states]
    set changed 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        incr changed
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    append_summary [format "%d cells added, resized or moved, %d nets to route again" $changed [dict size $nets]]
    return [dict values $nets]
}

# ----------------------------------------------------------------------------
# Shift-mode hold
# ----------------------------------------------------------------------------

# The clock stage repairs shift hold on placement parasitics only. After
# routing, scan hops between flops on different leaf clock nets missed hold
# by up to 86 ps at FF (run route-p8-11). This step repairs shift hold on
# the routed block's extracted parasitics and routes the new buffers with
# every other wire held; that route has not converged (the Makefile says
# where), so the step is off by default.
if {$step eq "shift"} {
    read_db $build/retime_clock.odb
    set block [ord::get_db_block]
    set shift_rounds 0
    if {[info exists ::env(SHIFT_HOLD_ROUNDS)]} { set shift_rounds $::env(SHIFT_HOLD_ROUNDS) }
    if {$shift_rounds < 1} {
        append_summary "shift: no shift hold round (SHIFT_HOLD_ROUNDS 0)"
        write_db $build/retime_shift.odb
        exit 0
    }

    # As in the clock stage's shift repair (flow/shift_hold.tcl), scan_mode
    # is freed so that the gated chains are timed.
    prepare_design 1 constraints/cdec_shift.sdc
    unset_case_analysis [get_ports scan_mode]
    set_propagated_clock [all_clocks]
    exec env EXTRACT_DB=$build/retime_clock.odb EXTRACT_SPEF=$build/retime_shift.spef \
        openroad -no_init -exit -threads [ord::thread_count] flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner $corners { read_spef -corner $corner $build/retime_shift.spef }

    # Only the scan inputs are repaired here. The other hold endpoints of
    # this mode (data pins, SRAM pins, outputs) carry functional paths, which
    # the mode times at 10 ns, so buffers on them could break the functional
    # period; their hold belongs to the functional mode.
    set functional {}
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin lib_pin_name] ne "SI"} { lappend functional $pin }
    }
    set macros [get_cells -filter "ref_name =~ fake*"]
    if {![llength $macros]} { error "retime.tcl: no SRAM macros found" }
    foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} { lappend functional $pin }
    }
    foreach port [all_outputs] {
        if {![string match scan_out* [get_name $port]]} { lappend functional $port }
    }

    # scan_mode is freed only to time the gated chains: sign-off holds it,
    # so the clock gates' enables need no hold buffers.
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "CLK"} { lappend functional $pin }
    }
    if {[llength $functional] == [llength [all_registers -data_pins]]} {
        error "retime.tcl: no scan inputs found among the register data pins"
    }
    set_false_path -hold -to $functional
    timing_line "shift"
    remove_fillers
    set before [cell_states]
    global_route -start_incremental
    repair_timing -hold -hold_margin 5 -verbose
    timing_line "shift hold"
    set nets [legalize_changed $before]
    if {![llength $nets]} {
        global_route -end_incremental
        filler_placement $fillers
        global_connect
        write_db $build/retime_shift.odb
        exit 0
    }
    set routed [route_nets_apart $nets $iterations $reports/retime_shift_drc.rpt $build/retime_shift.odb $fillers]
    append_summary "shift: $routed nets routed, with those that the checks added"
    exit 0
}

# ----------------------------------------------------------------------------
# Functional timing round
# ----------------------------------------------------------------------------

if {$step ne "timing"} { error "retime.tcl: RETIME_STEP $step" }
read_db $build/retime_shift.odb
set block [ord::get_db_block]

# The timing round is off by default (TIMING_ROUNDS 0): on the clock
# round's block it changed 13,677 cells, and the held route of its 25,090
# nets did not converge. The router went from 38,520 violations after its
# first iteration to 697 after its seventeenth and 1,271 after its
# eighteenth, at up to 42 GB, and was stopped (runs/README.rst, section 16).
set timing_rounds 0
if {[info exists ::env(TIMING_ROUNDS)]} { set timing_rounds $::env(TIMING_ROUNDS) }
if {$timing_rounds < 1} {
    append_summary "timing: no timing round (TIMING_ROUNDS 0)"
    save_stage retimed
    exit 0
}
set handle [open $summary]
set earlier [read $handle]
close $handle
foreach {all name} [regexp -all -inline {clock: (\S+), [0-9.]+ um of wire} $earlier] {
    lassign [net_lengths [$block findNet $name]] length hpwl
    append_summary [format "clock: %s now %.1f um of wire" $name $length]
}
prepare_design 1
set_propagated_clock [all_clocks]

# Extraction in a session of its own, on the database as written
# (flow/extract.tcl says why).
exec env EXTRACT_DB=$build/retime_shift.odb EXTRACT_SPEF=$build/retime.spef \
    openroad -no_init -exit -threads [ord::thread_count] flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners { read_spef -corner $corner $build/retime.spef }

set setup_share 20
if {[info exists ::env(REPAIR_TNS)]} { set setup_share $::env(REPAIR_TNS) }
timing_line "extracted"
remove_fillers
set before [cell_states]
global_route -start_incremental
allow_slvt
# repair_design skips nets held by case analysis, which left the test
# enables unbuffered in earlier runs: they are released for it, as at
# placement and in the clock stage (flow/place.tcl, flow/cts.tcl).
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns $setup_share -verbose
repair_timing -hold -hold_margin 5 -verbose
timing_line "repaired"

set nets [legalize_changed $before]
if {![llength $nets]} {
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    save_stage retimed
    exit 0
}
set routed [route_nets_apart $nets $iterations $reports/retime_drc.rpt $build/retimed.odb $fillers]
append_summary "timing: $routed nets routed, with those that the checks added"
