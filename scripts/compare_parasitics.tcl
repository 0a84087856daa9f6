# ============================================================================
# compare_parasitics.tcl: placement estimate against routed parasitics
# ============================================================================

# Takes the nets on the worst setup paths at the slow corner, keeps the
# NETS with the longest routed wire delay, and writes for each the wire
# capacitance and delay of the routed parasitics (SPEF, or the global routes
# when no SPEF is given) and of the placement estimate, with the routed
# length by layer. scripts/compare_parasitics.py tabulates the result.

source flow/common.tcl
set odb $::env(ODB)
set out $::env(OUT)
set net_count 1000
if {[info exists ::env(NETS)]} { set net_count $::env(NETS) }
read_db $odb
prepare_design 1
set_propagated_clock [all_clocks]

set routed_source "global routes"
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set routed_source "extraction"
    foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
} else {
    estimate_parasitics -global_routing
}

# Driver pin and loads of a net
proc net_pins {net} {
    set driver ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { set driver $pin } else { lappend loads $pin }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} { set driver $port } else { lappend loads $port }
    }
    return [list $driver $loads]
}

proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $time] || abs($time) > 1e6} { set time -1e9 }
    if {[string is double -strict $fall] && abs($fall) < 1e6 && $fall > $time} { set time $fall }
    return $time
}

proc wire_delay {net} {
    lassign [net_pins $net] driver loads
    if {$driver eq "" || ![llength $loads]} { return 0.0 }
    set start [arrival $driver]
    set worst 0.0
    foreach load $loads {
        set delay [expr {[arrival $load] - $start}]
        if {$delay > $worst && $delay < 1e5} { set worst $delay }
    }
    return $worst
}

# Wire capacitance from report_net, the larger of its corners, in fF
proc wire_capacitance {net} {
    sta::redirect_string_begin
    set failed [catch {report_net -digits 3 [string map {[ \\[ ] \\]} [get_full_name $net]]} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    if {![regexp {Wire capacitance:\s*([0-9.e+]+)(-([0-9.e+]+))?} $text match low - high]} {
        error "no wire capacitance for [get_full_name $net]"
    }
    return [expr {$high eq "" ? $low : $high}]
}

# ----------------------------------------------------------------------------
# Nets on the worst paths
# ----------------------------------------------------------------------------

# Points without a pin of their own (clock edges, ports) are left out.
set candidates [dict create]
set skipped 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $path_end points] {
        if {[catch {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} { dict set candidates [get_full_name $net] $net }
            }
        }]} {
            incr skipped
        }
    }
}
puts "[dict size $candidates] nets on the 5,000 worst setup paths ($routed_source), $skipped points without a pin"

# report_net cannot find a few names with escaped brackets; those nets are
# counted and left out, and the run stops if they are more than a tenth.
set routed [dict create]
set unnamed 0
dict for {name net} $candidates {
    if {[catch {dict set routed $name [list [wire_delay $net] [wire_capacitance $net]]} message]} {
        if {$unnamed < 3} { puts "left out $name: $message" }
        incr unnamed
    }
}
puts "$unnamed nets left out without a report"
if {$unnamed > [dict size $candidates] / 10} { error "$unnamed of [dict size $candidates] nets have no report" }
set chosen [lrange [lsort -real -decreasing -index 1 [lmap {name values} $routed {list $name [lindex $values 0]}]] \
    0 [expr {$net_count - 1}]]

# ----------------------------------------------------------------------------
# Placement estimate of the same nets
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set handle [open $out.nets.csv w]
puts $handle "net,driver,fanout,routed_delay_ps,estimate_delay_ps,routed_cap_ff,estimate_cap_ff"
foreach entry $chosen {
    set name [lindex $entry 0]
    set net [dict get $candidates $name]
    if {[catch {wire_capacitance $net} estimate_cap]} continue
    lassign [net_pins $net] driver loads
    set cell [expr {$driver eq "" ? "" : [get_property [get_cells -of_objects $driver] ref_name]}]
    lassign [dict get $routed $name] routed_delay routed_cap
    puts $handle [format "%s,%s,%d,%.2f,%.2f,%.3f,%.3f" $name $cell [llength $loads] \
        $routed_delay [wire_delay $net] $routed_cap $estimate_cap]
}
close $handle

# Routed length by layer of the same nets
set route_kind [expr {$routed_source eq "extraction" ? "-detailed_route" : "-global_route"}]
report_wire_length -net [lmap entry $chosen {lindex $entry 0}] $route_kind -verbose -file $out.lengths.csv
puts "wrote $out.nets.csv and $out.lengths.csv for [llength $chosen] nets"
