# ============================================================================
# cts.tcl: clock trees, SRAM clock taps and timing repair
# ============================================================================

source flow/common.tcl
read_db $build/placed.odb
prepare_design

set block [ord::get_db_block]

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
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable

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

# Each SRAM clock pin gets a buffer of its own, placed at the pin. It is fed
# from the net of its own tree, from the input of the nearest leaf up to the
# root, whose arrival plus the tap's delay comes nearest to the registers'
# mean arrival. Fed from the leaf input alone, the extrinsic RAMs ended 40 ps
# after the latest registers.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set sinks 0
    foreach pin [$output getITerms] {
        if {[[$pin getMTerm] getName] eq "CLK"} { incr sinks }
    }
    if {$sinks} { lappend leaves $inst [tree_root $inst] }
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

# The net's arrival, at the output of its driver
proc net_arrival {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
        }
    }
    return 0.0
}

# Tap delay at the slow corner, BUFx12 into an SRAM clock pin, measured on
# the first tree (35 to 42 ps)
set tap_delay 40.0
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set taps 0
foreach {pin net} $sram_clock_pins {
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set best 1e18
    foreach {leaf root} $leaves {
        if {$root ne $net} continue
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    if {$nearest eq ""} { error "no register tree of [$net getName] for [[$pin getInst] getName]" }

    set feed [[$nearest findITerm A] getNet]
    set candidate $feed
    set error [expr {abs([net_arrival $feed] + $tap_delay - $target)}]
    while {1} {
        set driver ""
        foreach driver_pin [$candidate getITerms] {
            if {[$driver_pin isOutputSignal]} { set driver [$driver_pin getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver getName] eq "clk_root_buffer"} {
            break
        }
        set candidate [[$driver findITerm A] getNet]
        set candidate_error [expr {abs([net_arrival $candidate] + $tap_delay - $target)}]
        if {$candidate_error < $error} {
            set feed $candidate
            set error $candidate_error
        }
    }

    set tap [odb::dbInst_create $block $tap_master "sram_clock_tap_$taps"]
    $tap setLocation [expr {round($x)}] [expr {round($y)}]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $feed
    set tap_net [odb::dbNet_create $block "sram_clock_$taps"]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    $pin connect $tap_net
    puts [format "  %s from %s, %.1f ps" [plain_name [$pin getInst]]/[[$pin getMTerm] getName] [$feed getName] [net_arrival $feed]]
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
