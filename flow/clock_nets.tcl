# ============================================================================
# clock_nets.tcl: wire delay of routed clock nets
# ============================================================================

# Sourced by the repair stage (flow/route_repair.tcl), whose clock rounds
# split the slow clock nets, and by the retime stage's clock step
# (flow/retime.tcl), which routes them again with every other wire held.
# Both read the arrivals of a session with the routed block's extraction
# loaded and clocks propagated.

# Rise arrival of a pin at the latest corner loaded, or "" where it has none
proc pin_arrival {name} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "" }
    return $arrival
}

# Lists {net driver worst_ps {slow loads}} for every clock net over the threshold
proc slow_clock_nets {threshold} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq "" || ![llength $loads]} continue
        set driver_arrival [pin_arrival [$driver getName /]]
        if {$driver_arrival eq ""} continue
        set worst 0.0
        set slow {}
        foreach load $loads {
            set arrival [pin_arrival [$load getName /]]
            if {$arrival eq ""} continue
            set wire [expr {$arrival - $driver_arrival}]
            if {$wire > $worst} { set worst $wire }
            if {$wire > $threshold / 2.0} { lappend slow [list $load $wire] }
        }
        if {$worst > $threshold} { lappend found [list $net $driver $worst $slow] }
    }
    return [lsort -real -decreasing -index 2 $found]
}
