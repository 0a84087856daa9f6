# ============================================================================
# cts.tcl: clock trees, SRAM clock taps and timing repair
# ============================================================================

source flow/common.tcl
read_db $build/placed.odb
prepare_design

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gates by region
# ----------------------------------------------------------------------------

# Synthesis gives each enable one clock gate, and the placer puts it near its
# enable logic: the array's bank gates stood at x = 225 um with their sinks
# from x = 38 to 241 um, so their first-level branch nets crossed the spine
# and added up to 166 ps of routed wire (run route-p8-9). Each gate's sinks
# are therefore split into regions at most clock_gate_region um across, by
# halving at the median along the longer side while a half keeps
# clock_gate_min_sinks sinks, and at the least wide cut below that
# (split_region in flow/common.tcl); each region gets a copy of the gate at its
# sinks' centroid, on the same clock, enable and test enable, so that the
# tree below a gate stays inside its region.

# The regions are cut 1 um inside their size: legalization after the copies
# go in moved 14 registers by up to 0.54 um in run route-p8-12, and no
# register moved after that stage, so the routed block keeps every copy's
# sinks within the region (scripts/check_gate_regions.tcl).
set clock_gate_margin 1.0
set dbu [$block getDbUnitsPerMicron]
set gate_report $reports/clock_gates.txt
set handle [open $gate_report w]
puts $handle "# clock gates by region (flow/cts.tcl): at most $clock_gate_region um across, cut at [expr {$clock_gate_region - $clock_gate_margin}] um, halved at the median from [expr {2 * $clock_gate_min_sinks}] sinks"
puts $handle "# gate, sinks, centroid x and y, region width and height (um)"
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0
foreach gate $gates {
    set master [$gate getMaster]
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach pin [$output getITerms] {
        if {[$pin getInst] eq $gate} continue
        lassign [$pin getAvgXY] found x y
        lappend sinks [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set regions [split_region $sinks [expr {$clock_gate_region - $clock_gate_margin}] $clock_gate_min_sinks]
    set index 0
    foreach region $regions {
        set sum_x 0.0
        set sum_y 0.0
        set xs {}
        set ys {}
        foreach sink $region {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
            lappend xs [lindex $sink 1]
            lappend ys [lindex $sink 2]
        }
        set xs [lsort -real $xs]
        set ys [lsort -real $ys]
        set centre_x [expr {$sum_x / [llength $region]}]
        set centre_y [expr {$sum_y / [llength $region]}]
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $master "[$gate getName]_region$index"]
            set net [odb::dbNet_create $block "[$output getName]_region$index"]
            $net setSigType CLOCK
            foreach pin [$gate getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
                }
            }
            [$copy findITerm GCLK] connect $net
            foreach sink $region {
                set pin [lindex $sink 0]
                $pin disconnect
                $pin connect $net
            }
            incr copies
        }
        $copy setLocation [expr {round($centre_x * $dbu - [$master getWidth] / 2)}] \
            [expr {round($centre_y * $dbu - [$master getHeight] / 2)}]
        $copy setPlacementStatus PLACED
        puts $handle [format "%-60s %5d %7.1f %7.1f %6.1f %6.1f" [plain_name $copy] [llength $region] \
            $centre_x $centre_y [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
        incr index
    }
}
puts $handle "[llength $gates] gates, $copies copies"
close $handle
puts "Clock gates by region: [llength $gates] gates, $copies copies"
global_connect
detailed_placement
# The enables and the test enable now reach gates across the die. repair_design
# skips a net held by case analysis, and left scan_mode to the 120 copies of
# run route-p8-10 unbuffered (2.7 ns of slew at their SE pins at sign-off), so
# the test pins are released for this repair as at placement.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_fanout 32 [current_design]
repair_design -max_wire_length 120 -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder gives SRAMs a macro tree of their own, clocked far ahead of
# the flops, and hold repair then runs out of buffers. Their clock pins come
# off the clock for the build and are tapped from the register tree after.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] in {clk rclk wclk} && [$pin getNet] ne "NULL"} {
            lappend sram_clock_pins $pin [$pin getNet]
            $pin disconnect
        }
    }
}

# SLVT clock gates and buffers take about a fifth off the insertion delay of an LVT tree,
# and the tree holds a few hundred of them.
set slvt_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx4_ASAP7_75t_L"} { $inst swapMaster $slvt_gate }
}
# Clusters of up to 24 sinks within 60 um, with repeaters every 80 um of
# tree wire, gave the lowest insertion delay and skew of twelve trial trees
# on placement parasitics (run route-p8-6). Repeaters on long clock nets
# (-repair_clock_nets) put one LVT BUFx24 on the root net, ahead of every
# sink, and cost 41 ps.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 80

# The port's driver, a BUFx4 by the constraints, drove the wire to both
# roots of the tree (33 fF, up to 71 ps). A buffer at the pin takes that
# wire, which took 8 ps off every sink.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set root_buffer [odb::dbInst_create $block $root_master clk_root_buffer]
$root_buffer setLocation [expr {$pin_x - [$root_master getWidth] / 2}] \
    [expr {[[$block getCoreArea] yMax] - [$root_master getHeight]}]
$root_buffer setPlacementStatus PLACED
set pin_net [odb::dbNet_create $block clk_pin]
$pin_net setSigType CLOCK
$clock_port connect $pin_net
[$root_buffer findITerm A] connect $pin_net
[$root_buffer findITerm Y] connect $clock_net

# The clock net that a tree buffer serves: up through the tree's buffers to
# the port net or to a clock gate's output.
proc tree_root {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} { return $net }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver getName] eq "clk_root_buffer"} {
            return $net
        }
        set inst $driver
    }
}

# Each SRAM clock pin gets a BUFx12 of its own, placed at the pin and fed
# from a net of its own tree. Fed by tree level alone, some taps hung on a
# net whose driver lay 100 um off, and that wire put the pin up to 90 ps
# after the registers (run route-p8-4). The candidates are therefore the
# tree nets with a pin near the SRAM pin, and the closest few are tried and
# timed.
set tree_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getName] eq "clk_root_buffer"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set sinks 0
    foreach pin [$output getITerms] {
        if {[[$pin getMTerm] getName] eq "CLK"} { incr sinks }
    }
    if {!$sinks} continue
    set root [tree_root $inst]
    set driver $inst
    dict set tree_nets $output $root
    while {1} {
        set net [[$driver findITerm A] getNet]
        dict set tree_nets $net $root
        if {$net eq $root} break
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} break
    }
}

# A gate copy whose region holds an SRAM and only a few registers gets no
# tree buffer, and its registers hang on its output net itself (run
# route-p8-13: a turbo gate copy with one SRAM and two registers), so each
# SRAM's own clock net is a candidate too.
foreach {pin root} $sram_clock_pins {
    dict set tree_nets $root $root
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} { lappend register_arrivals $time }
}
set target [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "SRAM clock taps aim at the registers' mean arrival, %.1f ps" $target]

# A trial re-estimates only the nets it touched.
proc estimate_net {net} {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
        estimate_parasitics -placement
    } else {
        est::estimate_parasitic_net $sta_net
    }
}

proc pin_arrival {pin} {
    set time [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
    return [expr {[string is double -strict $time] && abs($time) < 1e6 ? $time : 1e6}]
}

# Tap delay at the slow corner, BUFx12 into an SRAM clock pin, and delay per
# um of a lightly loaded M5 branch, read off the trees of runs route-p8-2 and
# route-p8-4
set tap_delay    40.0
set wire_delay   0.3
set trials       8
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
set taps 0
foreach {pin root} $sram_clock_pins {
    lassign [$pin getAvgXY] found x y
    set tap [odb::dbInst_create $block $tap_master "sram_clock_tap_$taps"]
    $tap setLocation [expr {round($x)}] [expr {round($y)}]
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block "sram_clock_$taps"]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    $pin connect $tap_net

    # Candidates by the estimated arrival at the tap
    set scored {}
    dict for {net net_root} $tree_nets {
        if {$net_root ne $root} continue
        set nearest 1e18
        set nearest_pin ""
        foreach net_pin [$net getITerms] {
            lassign [$net_pin getAvgXY] found pin_x pin_y
            set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_pin $net_pin
            }
        }
        if {$nearest_pin eq ""} continue
        set estimate [expr {[pin_arrival $nearest_pin] + $wire_delay * $nearest + $tap_delay}]
        lappend scored [list [expr {abs($estimate - $target)}] $net]
    }
    if {![llength $scored]} { error "no tree net of [$root getName] for [plain_name [$pin getInst]]" }

    # The closest few, each connected and timed
    set best ""
    set best_error 1e18
    foreach candidate [lrange [lsort -real -index 0 $scored] 0 [expr {$trials - 1}]] {
        set net [lindex $candidate 1]
        [$tap findITerm A] connect $net
        estimate_net $net
        estimate_net $tap_net
        set error [expr {abs([pin_arrival $pin] - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
        [$tap findITerm A] disconnect
        estimate_net $net
    }
    [$tap findITerm A] connect $best
    estimate_net $best
    estimate_net $tap_net
    puts [format "  %s from %s, %.1f ps at the pin" [plain_name [$pin getInst]]/[[$pin getMTerm] getName] \
        [$best getName] [pin_arrival $pin]]
    incr taps
}
puts "SRAM clock taps: $taps"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Tree as built
# ----------------------------------------------------------------------------

# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints constraints/cdec_func.sdc
estimate_parasitics -placement

set summary $reports/cts_summary.txt
file delete $summary
report_insertion_delay $summary
report_clock_skew -digits 1 >> $summary

# ----------------------------------------------------------------------------
# Timing repair with the built tree
# ----------------------------------------------------------------------------

allow_slvt
repair_timing -setup -repair_tns 20 -verbose
repair_timing -hold -hold_margin 5 -verbose

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_unit_paths cts
report_worst_slack -max -digits 1 >> $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
append_design_area $summary
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance input_pin fanout} -digits 1 >> $reports/cts_timing.txt

# Shift hold is repaired on this database in a session of its own.
# Cells added by repair get their supply pins here.
global_connect
save_stage cts_func
