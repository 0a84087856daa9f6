# ============================================================================
# check_clock.tcl: clock insertion delay and skew at every sink
# ============================================================================

# One corner a session, slow unless CORNER names another, so that only that
# corner's Liberty is loaded.
if {![info exists ::env(CORNER)]} { set ::env(CORNER) slow }
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    puts "CLOCK FAIL: CORNER is $corner, not slow or fast"
    exit 1
}
source flow/common.tcl

set insertion_limit 350.0
set skew_limit      80.0
set clock_names     {clk ring_clk}

# Another database can be checked in place of the final one (DB), with its
# extracted parasitics (SPEF).
set database $build/final.odb
if {[info exists ::env(DB)]} { set database $::env(DB) }
set report $reports/check_clock_$corner.txt
if {[info exists ::env(REPORT)]} { set report $::env(REPORT) }

# A database or parasitics file that cannot be read fails the check.
if {[catch {
    read_db $database
    prepare_design 1
    set_propagated_clock [all_clocks]

    # Insertion delay and skew are the tree's own delays at the corner, so
    # the OCV derates of the constraints, a margin of the path checks, are
    # taken off.
    unset_timing_derate
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
        set parasitics "extracted, $::env(SPEF)"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
} message]} {
    puts "CLOCK FAIL: $database or its parasitics could not be loaded: $message"
    exit 1
}

source scripts/check_common.tcl

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register clock pins, and the clock pins of every SRAM whether or not STA
# takes the macro for a register. Clock gates pass the clock on and are no
# sinks.
set sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    dict set sinks [get_full_name $pin] $pin
}
set sram_sinks [dict create]
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {clk rclk wclk}} continue
        set pin [sta::find_pin "[$inst getName]/$pin_name"]
        if {$pin eq "NULL"} {
            lappend unclocked "[plain_name $inst]/$pin_name (not in STA)"
            continue
        }
        dict set sinks [get_full_name $pin] $pin
        dict set sram_sinks [get_full_name $pin] 1
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The arrival of the rising clock edge at each sink, without derates
set arrivals [dict create]
dict for {name pin} $sinks {
    set clocks [get_property $pin clocks]
    set time [get_property $pin arrival_max_rise]
    if {![llength $clocks] || ![string is double -strict $time] || abs($time) > 1e6} {
        lappend unclocked $name
        continue
    }
    foreach clock $clocks {
        dict lappend arrivals [get_name $clock] [list $name $time]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "Clock arrivals at the $corner corner, $database"
puts $handle "Parasitics $parasitics, propagated clocks, rising edge without derates\n"
puts $handle [format "%-9s %6s %6s %8s %8s %8s %8s" clock sinks srams minimum mean maximum skew]
set summaries {}
foreach clock $clock_names {
    if {![dict exists $arrivals $clock]} {
        puts $handle [format "%-9s %6d" $clock 0]
        lappend summaries $clock {}
        continue
    }
    set ranked [lsort -real -index 1 [dict get $arrivals $clock]]
    set times [lmap entry $ranked {lindex $entry 1}]
    set minimum [lindex $times 0]
    set maximum [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set srams 0
    foreach entry $ranked { incr srams [dict exists $sram_sinks [lindex $entry 0]] }
    puts $handle [format "%-9s %6d %6d %8.1f %8.1f %8.1f %8.1f" $clock [llength $times] $srams \
        $minimum $mean $maximum [expr {$maximum - $minimum}]]
    lappend summaries $clock [list [llength $times] $srams $minimum $mean $maximum $ranked]
}
foreach {clock summary} $summaries {
    if {![llength $summary]} continue
    set ranked [lindex $summary 5]
    puts $handle "\n$clock, latest sinks"
    foreach entry [lreverse [lrange $ranked end-4 end]] { puts $handle [format "  %8.1f  %s" {*}[lreverse $entry]] }
    puts $handle "$clock, earliest sinks"
    foreach entry [lrange $ranked 0 4] { puts $handle [format "  %8.1f  %s" {*}[lreverse $entry]] }
}
if {[llength $unclocked]} {
    puts $handle "\nSinks without a clock arrival"
    foreach name $unclocked { puts $handle "  $name" }
}
close $handle

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

puts "clock arrivals at the $corner corner, parasitics $parasitics"
check sinks_clocked [expr {[llength $unclocked] == 0}] \
    "[llength $unclocked] of [expr {[dict size $sinks] + [llength $unclocked]}] sinks ([dict size $sram_sinks] SRAM clock pins) without an arrival [lrange $unclocked 0 3]"
foreach {clock summary} $summaries {
    if {![llength $summary]} {
        check sinks:$clock 0 "no sink has an arrival of $clock"
        continue
    }
    lassign $summary count srams minimum mean maximum ranked
    set latest [lindex $ranked end 0]
    set skew [expr {$maximum - $minimum}]
    check sinks:$clock [expr {$count > 0}] "$count sinks, $srams of them SRAM clock pins"
    check insertion:$clock [expr {$maximum <= $insertion_limit}] \
        [format "%.1f ps at %s, mean %.1f ps, at most %.0f ps" $maximum $latest $mean $insertion_limit]
    check skew:$clock [expr {$skew <= $skew_limit}] \
        [format "%.1f ps, from %.1f to %.1f ps, at most %.0f ps" $skew $minimum $maximum $skew_limit]
}

puts "report in $report"
puts "$passed passed, $failed failed"
if {$failed} {
    puts "CLOCK FAIL"
    exit 1
}
puts "CLOCK PASS"
