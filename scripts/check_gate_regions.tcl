# ============================================================================
# check_gate_regions.tcl: every clock gate's sinks lie within its region
# ============================================================================

# The clock stage gives each clock gate a copy for each region of its sinks,
# at most CLOCK_GATE_REGION um across (flow/cts.tcl). This check reads a
# routed or placed database and, for every clock gate and copy, follows the
# tree below its output through the clock buffers to the pins that take the
# clock: register and macro clock pins and the clock pins of further gates.
# A gate whose sinks' box is wider or taller than the region fails, as does
# a database without clock gates, a gate without sinks, or no region size.

source flow/common.tcl
source scripts/check_common.tcl

if {![info exists ::env(CLOCK_GATE_REGION)] || ![string is double -strict $::env(CLOCK_GATE_REGION)]} {
    puts "GATE REGIONS FAIL: CLOCK_GATE_REGION is not given"
    exit 1
}
set region $::env(CLOCK_GATE_REGION)
set database $build/final.odb
if {[info exists ::env(DB)]} { set database $::env(DB) }
set report $reports/check_gate_regions.txt
if {[info exists ::env(REPORT)]} { set report $::env(REPORT) }

if {[catch { read_db $database } message]} {
    puts "GATE REGIONS FAIL: $database could not be read: $message"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins that take the clock below a net, through buffers and inverters
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

set rows {}
set gates 0
set wide 0
set empty 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    incr gates
    set output [[$gate findITerm GCLK] getNet]
    set sinks [expr {$output eq "NULL" ? {} : [clock_sinks $output]}]
    if {![llength $sinks]} {
        incr empty
        lappend rows [list [plain_name $gate] 0 0.0 0.0 "FAIL no sinks"]
        continue
    }
    set xs {}
    set ys {}
    foreach pin $sinks {
        lassign [$pin getAvgXY] found x y
        if {!$found} {
            lassign [[$pin getInst] getLocation] x y
        }
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set verdict PASS
    if {$width > $region || $height > $region} {
        set verdict FAIL
        incr wide
    }
    lappend rows [list [plain_name $gate] [llength $sinks] $width $height $verdict]
}

# Widest first
set rows [lsort -real -decreasing -command {apply {{a b} {
    expr {max([lindex $a 2], [lindex $a 3]) < max([lindex $b 2], [lindex $b 3]) ? -1 :
          max([lindex $a 2], [lindex $a 3]) > max([lindex $b 2], [lindex $b 3]) ? 1 : 0}
}}} $rows]
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "# clock gates and copies by the box of their sinks (scripts/check_gate_regions.tcl)"
puts $handle "# database $database, region $region um"
puts $handle "# gate, sinks, width, height (um), verdict"
foreach row $rows {
    lassign $row name count width height verdict
    puts $handle [format "%-70s %5d %7.2f %7.2f %s" $name $count $width $height $verdict]
}
close $handle

check gate_count [expr {$gates > 0}] "$gates clock gates and copies in $database"
check gate_sinks [expr {$gates > 0 && $empty == 0}] "$empty gates without sinks"
set widest [lindex $rows 0]
check gate_regions [expr {$gates > 0 && $wide == 0}] [format "%d of %d gates span more than %.1f um; widest %s, %d sinks over %.2f x %.2f um" \
    $wide $gates $region [lindex $widest 0] [lindex $widest 1] [lindex $widest 2] [lindex $widest 3]]
puts "report: $report"
if {$failed} {
    puts "GATE REGIONS FAIL: $failed of [expr {$passed + $failed}] items"
    exit 1
}
puts "GATE REGIONS PASS: $passed items"
