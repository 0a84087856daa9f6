# ============================================================================
# sram_taps.tcl: SRAM clock taps chosen again on routed arrivals
# ============================================================================

# Sourced by the retime stage's clock step (flow/retime.tcl) after
# flow/clock_nets.tcl, in a session with the routed block's extraction
# loaded at both corners and clocks propagated.

# The clock net that a clock net hangs from: up through buffers and delay
# cells to a clock gate's output or the port's net. Returns "" for a net
# behind any other cell, which no tap may leave or join.
proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return $net }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $net }
        if {![string match BUF* $master] && ![string match HB* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
}

# The port whose clock a clock net carries, up through buffers, delay
# cells and clock gates, or "" behind any other cell
proc clock_port {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
}

# Worst slacks of an SRAM's pins at the corners loaded (ps): setup of the
# paths out of its outputs and into its inputs, hold of the same
proc sram_slacks {inst} {
    set result [dict create setup_out 1e9 setup_in 1e9 hold_out 1e9 hold_in 1e9]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set name [get_property $pin lib_pin_name]
        if {$name in {clk rclk wclk}} continue
        set side [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
        foreach {kind property} {setup slack_max hold slack_min} {
            set slack [get_property $pin $property]
            if {![string is double -strict $slack] || abs($slack) > 1e6} continue
            if {$slack < [dict get $result ${kind}_$side]} { dict set result ${kind}_$side $slack }
        }
    }
    return $result
}

# Chooses each single-clock SRAM's tap net again on the arrivals loaded
# and moves the taps. An SRAM's clock pin is aimed where the setup slacks
# of its outputs and of its inputs would be equal, kept within the
# registers' own arrivals (so that it sets neither the insertion delay nor
# the skew) and moved no further than the hold slack on the side that the
# move takes it from allows. The candidates are the nets of the same clock
# (clock_root) with a pin within RADIUS um of the tap's input, whose box
# with that input is clear of every macro; a tap's arrival there is that
# pin's plus 0.3 ps per um, the clock stage's figure
# for a lightly loaded branch (flow/cts.tcl). A tap moves when its pin
# comes more than GAIN ps nearer its aim. An SRAM with separate read and
# write clocks is left: its pins' slacks are not split by clock pin here.
# Returns {tap old_net new_net} for each tap moved.
proc sram_retaps {radius gain} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set wire_delay 0.3
    # Registers of the SRAMs' clock, clk, and not of ring_clk
    set port_of [dict create]
    set times {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set net [$clock_pin getNet]
        if {![dict exists $port_of [$net getName]]} { dict set port_of [$net getName] [clock_port $net] }
        if {[dict get $port_of [$net getName]] ne "clk"} continue
        set time [pin_arrival [$clock_pin getName /]]
        if {$time ne ""} { lappend times $time }
    }
    if {[llength $times] < 2} { error "sram_retaps: no register clock arrivals of clk" }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "sram taps: %d registers of clk, clock arrivals %.1f to %.1f ps" [llength $times] $earliest $latest]

    # Macro boxes, 0.5 um larger all round. In a first try on run
    # route-p8-13 the tap of u_llr_ram3, which stands just above the RAM's
    # north-west corner, was moved to a net whose nearest pin lay 18 um
    # south-west of it: the router ran the new branch up the RAM's west
    # edge on the last M3 track, and each of five held routes left an M2
    # spacing error against the RAM's obstruction at a different place
    # along that edge. A branch is therefore drawn only from a pin whose
    # box with the tap's input stays clear of every macro.
    set margin [expr {round(0.5 * $dbu)}]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    if {![llength $macro_boxes]} { error "sram_retaps: no macros in the block" }

    # Candidate nets by root
    set by_root [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "" && [string match sram_clock_tap_* [$driver getName]]} continue
        set root [clock_root $net]
        if {$root eq ""} continue
        dict lappend by_root [$root getName] $net
    }

    set moves {}
    set taps 0
    foreach tap [$block getInsts] {
        if {![string match sram_clock_tap_* [$tap getName]]} continue
        incr taps
        set input [$tap findITerm A]
        set old [$input getNet]
        set sram_pin ""
        foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal]} { set sram_pin $iterm }
        }
        if {$sram_pin eq "" || $old eq "NULL"} { error "sram_retaps: [$tap getName] is not connected" }
        set sram [$sram_pin getInst]
        set clock_pins 0
        foreach iterm [$sram getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} { incr clock_pins }
        }
        set label "[plain_name $sram]/[[$sram_pin getMTerm] getName]"
        if {$clock_pins != 1} {
            append_summary "sram taps: $label left (separate read and write clocks)"
            continue
        }
        set pin_now [pin_arrival [$sram_pin getName /]]
        set input_now [pin_arrival [$input getName /]]
        if {$pin_now eq "" || $input_now eq ""} { error "sram_retaps: no arrival at [$tap getName]" }
        set slacks [sram_slacks $sram]
        dict with slacks {}
        set shift [expr {($setup_out - $setup_in) / 2.0}]
        if {$shift < 0} {
            set shift [expr {max($shift, -max($hold_out, 0.0))}]
        } else {
            set shift [expr {min($shift, max($hold_in, 0.0))}]
        }
        set aim [expr {min(max($pin_now + $shift, $earliest), $latest)}]

        if {[clock_port $old] ne "clk"} {
            append_summary "sram taps: $label left (not on a tree of clk)"
            continue
        }
        set root [clock_root $old]
        if {$root eq ""} { error "sram_retaps: [$tap getName] hangs on [$old getName], behind a cell that is not a buffer" }
        lassign [$input getAvgXY] found x y
        set best ""
        set best_pin $pin_now
        foreach net [dict get $by_root [$root getName]] {
            if {$net eq $old} continue
            set nearest 1e18
            set nearest_pin ""
            foreach iterm [$net getITerms] {
                lassign [$iterm getAvgXY] found pin_x pin_y
                set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
                if {$distance >= $nearest} continue
                # The branch's box may not reach a macro
                set clear 1
                foreach box $macro_boxes {
                    lassign $box x0 y0 x1 y1
                    if {min($x, $pin_x) < $x1 && max($x, $pin_x) > $x0 && min($y, $pin_y) < $y1 && max($y, $pin_y) > $y0} {
                        set clear 0
                        break
                    }
                }
                if {$clear} { set nearest $distance; set nearest_pin $iterm }
            }
            if {$nearest > $radius} continue
            set arrival [pin_arrival [$nearest_pin getName /]]
            if {$arrival eq ""} continue
            set predicted [expr {$arrival + $wire_delay * $nearest + $pin_now - $input_now}]
            if {abs($predicted - $aim) < abs($best_pin - $aim)} {
                set best $net
                set best_pin $predicted
            }
        }
        set line [format "sram taps: %s at %.1f ps on %s (setup out %.1f, in %.1f, hold out %.1f, in %.1f), aim %.1f" \
            $label $pin_now [$old getName] $setup_out $setup_in $hold_out $hold_in $aim]
        if {$best eq "" || abs($pin_now - $aim) - abs($best_pin - $aim) <= $gain} {
            append_summary "$line, left"
            continue
        }
        append_summary [format "%s, moved to %s (%.1f ps expected)" $line [$best getName] $best_pin]
        lappend moves [list $tap $old $best]
    }
    if {!$taps} { error "sram_retaps: no SRAM clock taps in the block" }
    foreach move $moves {
        lassign $move tap old new
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $new
    }
    append_summary "sram taps: [llength $moves] of $taps taps moved"
    return $moves
}
