# ============================================================================
# common.tcl: libraries, corners and checks shared by every stage
# ============================================================================

set platform   $::env(FLOW_HOME)/platforms/asap7
set build      build/flow
if {[info exists ::env(FLOW_BUILD)]} { set build $::env(FLOW_BUILD) }
set reports    $build/reports
set sram_names {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

# The SRAMs have one typical view, used at both corners. Views are written
# with one corner loaded, because a second one leaks into the timing model.
set corners {slow fast}
if {[info exists ::env(CORNER)]} { set corners $::env(CORNER) }
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
set liberty_files [dict create]
foreach corner $corners {
    set tag [dict get {slow SS fast FF} $corner]
    set files {}
    foreach flavour {LVT SLVT} {
        lappend files \
            $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    dict set liberty_files $corner [concat $files [lmap name $sram_names {string cat $platform/lib/NLDM/$name.lib}]]
    foreach file [dict get $liberty_files $corner] {
        read_liberty -corner $corner $file
    }
}

# ----------------------------------------------------------------------------
# Shared checks
# ----------------------------------------------------------------------------

# Signal wires are estimated per um of Steiner length as they route, not at
# the platform's blended 32.3 ohm/um and 0.173 fF/um. The 922 nets of the
# 5,000 worst setup endpoints with the longest wire delay at global route of
# run route-p8-7 ran 10, 16, 19, 22, 23 and 11% of their length on M2 to M7;
# the platform's layer table weighted by those shares gives 22.5 ohm/um and
# 0.172 fF/um. Their routed capacitance was 1.59 times the estimate (the
# median; the routes are longer than the Steiner trees), so the estimate is
# 1.59 times the weighted layer values (Nahcolite-CDEC Specification, section
# 9.7).
set signal_wire_detour 1.59
set signal_wire_ohm_per_um 22.5
set signal_wire_ff_per_um 0.1717

# Cells the repair steps may not use, wire estimates and one mode's
# constraints, functional unless named. Clock wires are estimated on M5, which the tree uses, and not
# at the platform's blended 51 ohm/um. Once the tree is built, port delays
# count from the registers' mean clock arrival.
proc prepare_design {{tree_built 0} {constraints constraints/cdec_func.sdc}} {
    global platform signal_wire_detour signal_wire_ohm_per_um signal_wire_ff_per_um
    set ::clock_tree_built $tree_built
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L *_ASAP7_75t_SL}
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_wire_rc -signal -resistance [expr {$signal_wire_detour * $signal_wire_ohm_per_um / 1000.0}] \
        -capacitance [expr {$signal_wire_detour * $signal_wire_ff_per_um}]
    read_constraints $constraints
}

# SLVT is kept for the timing repair steps, which swap it in on failing
# paths only. Buffering for slew and fanout stays LVT, so the share of SLVT
# cells stays far below its 28% limit.
proc allow_slvt {} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
}

# Reads a mode's constraints and stops on any name that matches nothing.
proc read_constraints {file} {
    sta::redirect_string_begin
    read_sdc $file
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {[regexp {STA-0(3[0-9][0-9]|4[0-9][0-9])} $messages]} {
        error "$file names objects that do not exist"
    }
}

# Stops on a timing endpoint without a constraint or a register without a clock.
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {[string trim $messages] ne ""} {
        error "the timing setup is incomplete"
    }
}

# Stops on a macro that is not fixed, lies off the core or off the grid of
# rows and M4/M5 tracks, is turned a quarter, or overlaps another macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set x_step [expr {round(0.432 * $dbu)}]
    set y_step [expr {round(2.160 * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    if {[llength $macros] != 12} { lappend faults "[llength $macros] macros, expected 12" }
    foreach inst $macros {
        set name [plain_name $inst]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] % $x_step || [$box yMin] % $y_step} {
            lappend faults "$name at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) is off the grid"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} { lappend faults "$name is turned [$inst getOrient]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                lappend faults "$name overlaps [plain_name $other]"
            }
        }
    }
    foreach fault $faults { puts "illegal macro: $fault" }
    if {[llength $faults]} { error "[llength $faults] macro faults" }
}

# Stops on a supply pin that is not on the net of its kind, and on a supply
# net that is not one grid joined to its block pins.
proc check_supplies {} {
    set block [ord::get_db_block]
    set loose {}
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            set kind [[$pin getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend loose "[plain_name $inst]/[[$pin getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins off their net: [lrange $loose 0 4]"
    }
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} { error "$net_name has no block pin" }
        if {![check_power_grid -net $net_name]} { error "$net_name grid is not connected" }
    }
}

# ----------------------------------------------------------------------------
# Clock gate regions
# ----------------------------------------------------------------------------

# A clock gate's sinks, each {pin x y} in um, split into regions at most
# size um across. The clock stage gives each region a copy of the gate, and
# the scan stitch keeps each region's flops together in a chain. A group of
# at least twice min_sinks sinks is halved at the median along its longer
# side, which keeps the large branches even. A smaller group that is still
# wider than size is cut where the larger of its two parts' spans is least,
# which falls in the widest gap between clusters of sinks, or in the middle
# of an even spread. Until run route-p8-12 such groups were never split: 93
# of its 321 gates and copies spanned more than 25 um, bank gate 4's region-4
# copy 64.6 x 57.0 um, and that copy's leaf wire made the latest registers
# and the worst hold (Run Record, section 24).
set clock_gate_region 70.0
set clock_gate_min_sinks 32
if {[info exists ::env(CLOCK_GATE_REGION)]} { set clock_gate_region $::env(CLOCK_GATE_REGION) }
if {[info exists ::env(CLOCK_GATE_MIN_SINKS)]} { set clock_gate_min_sinks $::env(CLOCK_GATE_MIN_SINKS) }

# Width and height (um) of the box around sinks {pin x y}
proc region_span {sinks} {
    set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
    return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc split_region {sinks size min_sinks} {
    lassign [region_span $sinks] width height
    if {[llength $sinks] < 2 || ($width <= $size && $height <= $size)} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set count [llength $sorted]
    if {$count >= 2 * $min_sinks} {
        set cut [expr {$count / 2}]
    } else {
        # Bounding boxes of every prefix and suffix of the sorted sinks
        set prefix {}
        set box {}
        foreach sink $sorted {
            lassign $sink pin x y
            set box [expr {$box eq "" ? [list $x $y $x $y] : [list [expr {min([lindex $box 0], $x)}] \
                [expr {min([lindex $box 1], $y)}] [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]}]
            lappend prefix $box
        }
        set suffix {}
        set box {}
        foreach sink [lreverse $sorted] {
            lassign $sink pin x y
            set box [expr {$box eq "" ? [list $x $y $x $y] : [list [expr {min([lindex $box 0], $x)}] \
                [expr {min([lindex $box 1], $y)}] [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]}]
            set suffix [linsert $suffix 0 $box]
        }
        set cut 0
        set best 1e18
        for {set k 1} {$k < $count} {incr k} {
            lassign [lindex $prefix [expr {$k - 1}]] x0 y0 x1 y1
            lassign [lindex $suffix $k] u0 v0 u1 v1
            set cost [expr {max($x1 - $x0, $y1 - $y0, $u1 - $u0, $v1 - $v0)}]
            # Ties go to the more even cut
            set cost [expr {$cost + 1e-6 * abs(2 * $k - $count)}]
            if {$cost < $best} {
                set best $cost
                set cut $k
            }
        }
    }
    return [concat [split_region [lrange $sorted 0 [expr {$cut - 1}]] $size $min_sinks] \
        [split_region [lrange $sorted $cut end] $size $min_sinks]]
}

# ----------------------------------------------------------------------------
# Path reports by unit
# ----------------------------------------------------------------------------

# A unit is the top-level instance that a path starts or ends in, taken from
# the flat name (u_node/...), or the port.
proc path_unit {pin} {
    set parts [split [get_full_name $pin] /]
    return [expr {[llength $parts] == 1 ? "port" : [lindex $parts 0]}]
}

# Cells between the start and end register or port
proc path_levels {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        set slash [string last / $name]
        if {$slash > 0} { lappend cells [string range $name 0 [expr {$slash - 1}]] }
    }
    set ends {}
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
        set name [get_full_name $pin]
        lappend ends [string range $name 0 [expr {[string last / $name] - 1}]]
    }
    set count 0
    foreach cell [lsort -unique $cells] {
        if {$cell ni $ends} { incr count }
    }
    return $count
}

# Facts of a path, taken at once, because the next path search frees it:
# start unit, end unit, slack, levels, startpoint, endpoint
proc path_facts {path_end} {
    set from [get_property $path_end startpoint]
    set to   [get_property $path_end endpoint]
    return [list [path_unit $from] [path_unit $to] [get_property $path_end slack] [path_levels $path_end] \
        [get_full_name $from] [get_full_name $to]]
}

# Setup at the slow corner: the worst and total slack, the 20 worst paths by
# start and end unit, and every failing endpoint counted by unit pair.
proc report_unit_paths {stage} {
    global reports
    set failing [lmap path_end [find_timing_paths -path_delay max -group_path_count 50000 -endpoint_path_count 1 \
        -sort_by_slack -slack_max 0] {path_facts $path_end}]
    set worst [lmap path_end [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack] 0 19] {path_facts $path_end}]

    # Failing endpoints by unit pair: count, total slack, and the worst path,
    # which comes first because the list is sorted.
    set pairs [dict create]
    set tns 0.0
    foreach facts $failing {
        lassign $facts start end slack
        set tns [expr {$tns + $slack}]
        if {![dict exists $pairs [list $start $end]]} {
            dict set pairs [list $start $end] [list 0 0.0 $facts]
        }
        lassign [dict get $pairs [list $start $end]] count total example
        dict set pairs [list $start $end] [list [incr count] [expr {$total + $slack}] $example]
    }
    set wns [expr {[llength $worst] ? min(0.0, [lindex $worst 0 2]) : 0.0}]
    set heading [format "%s: setup at the slow corner, WNS %.0f ps, TNS %.0f ps, %d failing endpoints" \
        $stage $wns $tns [llength $failing]]
    set order [lsort -real -index 1 [lmap {pair value} $pairs {list $pair [lindex $value 2 2]}]]

    set handle [open $reports/${stage}_timing.txt w]
    puts $handle "$heading\n"
    puts $handle "Worst 20 setup paths, one per endpoint, grouped by start and end unit\n"
    puts $handle [format "%-14s %-14s %8s %6s  %s" start end slack levels "startpoint -> endpoint"]
    foreach facts [lsort -index 0 [lsort -index 1 [lsort -real -index 2 $worst]]] {
        lassign $facts start end slack levels from to
        puts $handle [format "%-14s %-14s %8.0f %6d  %s -> %s" $start $end $slack $levels $from $to]
    }
    puts $handle "\nFailing endpoints by start and end unit\n"
    puts $handle [format "%-14s %-14s %9s %8s %10s" start end endpoints worst TNS]
    foreach entry $order {
        set pair [lindex $entry 0]
        lassign [dict get $pairs $pair] count total
        puts $handle [format "%-14s %-14s %9d %8.0f %10.0f" {*}$pair $count [lindex $entry 1] $total]
    }
    puts $handle ""
    close $handle
    report_worst_slack -max -digits 1 >> $reports/${stage}_timing.txt
    report_tns -max -digits 1 >> $reports/${stage}_timing.txt
    report_worst_slack -min -digits 1 >> $reports/${stage}_timing.txt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance input_pin fanout} -digits 1 >> $reports/${stage}_timing.txt

    # Short list for the RTL: each unit pair with failing paths and its worst path
    set handle [open $reports/${stage}_paths_summary.txt w]
    puts $handle "$heading\n"
    puts $handle [format "%-14s %-14s %9s %8s %10s %6s  %s" start end endpoints worst TNS levels "worst path"]
    foreach entry $order {
        set pair [lindex $entry 0]
        lassign [dict get $pairs $pair] count total example
        lassign $example - - slack levels from to
        puts $handle [format "%-14s %-14s %9d %8.0f %10.0f %6d  %s -> %s" {*}$pair $count $slack $total $levels $from $to]
    }
    close $handle
    puts $heading
}

# ----------------------------------------------------------------------------
# Clock tree reports
# ----------------------------------------------------------------------------

# Insertion delay at every register and macro clock pin, midway between early
# and late, and the spread over all of them (skew) at each corner. The SDC has
# sourced the sign-off helpers, which find the pins and their latencies.
proc report_insertion_delay {file} {
    set handle [open $file a]
    puts $handle [format "%-9s %-6s %6s %8s %8s %8s %8s %6s" clock corner sinks minimum mean maximum skew macros]
    dict for {clock pins} [::clock_arrival::latencies] {
        set times  [dict create]
        set macros [dict create]
        dict for {pin corners} $pins {
            set is_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
            dict for {corner seconds} $corners {
                dict lappend times $corner [expr {$seconds * 1e12}]
                if {$is_macro} { dict lappend macros $corner [expr {$seconds * 1e12}] }
            }
        }
        dict for {corner values} $times {
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set macro_count [expr {[dict exists $macros $corner] ? [llength [dict get $macros $corner]] : 0}]
            puts $handle [format "%-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f %6d" $clock $corner [llength $values] \
                $low $mean $high [expr {$high - $low}] $macro_count]
            if {$macro_count} {
                puts $handle [format "%-16s macro clock pins from %.1f to %.1f ps" "" \
                    [tcl::mathfunc::min {*}[dict get $macros $corner]] [tcl::mathfunc::max {*}[dict get $macros $corner]]]
            }
        }
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------------

# The database is flat, and an instance's path is its name with escaped
# slashes (u_llr_ram0\/u_macro).
proc find_instance {path} {
    return [[ord::get_db_block] findInst [string map {/ \\/} $path]]
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# report_design_area writes to the log only.
proc append_design_area {file} {
    set handle [open $file a]
    puts $handle [format "design area %.0f um2, %.1f%% utilization" \
        [expr {[rsz::design_area] * 1e12}] [expr {100 * [rsz::utilization]}]]
    close $handle
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}
