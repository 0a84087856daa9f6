# ============================================================================
# check_eco.tcl: ECO revision against its own targets
# ============================================================================

set build build/flow
if {[info exists ::env(FLOW_BUILD)]} { set build $::env(FLOW_BUILD) }

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set eco_odb     [setting ECO_ODB $build/eco/final.odb]
set base_odb    [setting BASE_ODB $build/final.odb]
set eco_spef    [setting ECO_SPEF $build/eco/views/cdec.spef]
set base_spef   [setting BASE_SPEF $build/views/cdec.spef]
set touched_log [setting TOUCHED $build/eco/reports/eco_touched.txt]
set eco_sdc     [setting ECO_SDC eco/cdec_eco_func.sdc]
set work        [setting REPORT_DIR $build/eco/reports]

set target_output_delay 611.0
set target_llr_delay    555.0
set target_base_delay   500.0
set touched_limit 0.03

source scripts/check_common.tcl

proc verdict {} {
    global passed failed
    puts "$passed passed, $failed failed"
    if {$failed} {
        puts "ECO FAIL"
        exit 1
    }
    puts "ECO PASS"
    exit 0
}

# ============================================================================
# Port timing at one corner, in a session of its own
# ============================================================================

if {[setting ECO_CHECK_PART ""] eq "timing"} {
    set corner $::env(CORNER)
    if {[catch {
        source flow/common.tcl
        read_db $eco_odb
        if {[file exists $eco_spef]} {
            read_spef $eco_spef
            set parasitics "extracted, $eco_spef"
        } else {
            set parasitics "estimated from placement, no $eco_spef"
        }
        # A database without a clock tree, whose clock port drives every
        # register, is timed with ideal clocks. Its clock check fails.
        set tree_built [expr {[llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]] < 100}]
        prepare_design $tree_built $eco_sdc
        if {$tree_built} {
            set_propagated_clock [all_clocks]
        } else {
            puts "note: no clock tree, so port timing is taken with ideal clocks"
        }
        if {![file exists $eco_spef]} { estimate_parasitics -placement }
    } message]} {
        check load:$corner 0 "$eco_odb with $eco_sdc could not be loaded: $message"
        verdict
    }
    puts "$corner corner, parasitics $parasitics"

    set llr_inputs  [get_ports {llr_data[*] llr_header llr_valid}]
    set dec_outputs [get_ports {dec_data[*] dec_valid dec_last dec_crc_ok dec_tag[*]}]

    # Budgets as the session holds them, read back from the written SDC
    set written $work/check_eco_$corner.sdc
    write_sdc -no_timestamp $written
    set handle [open $written]
    set delays [dict create]
    foreach line [split [read $handle] \n] {
        if {![regexp {^set_(input|output)_delay\s+(\S+)\s+(.*)$} $line -> direction value rest]} continue
        if {![regexp {get_ports \{([^\}]+)\}\]} $rest -> port] && ![regexp {get_ports ([^\s\]]+)\]} $rest -> port]} continue
        set sides [expr {[string match *-max* $rest] ? "max" : [string match *-min* $rest] ? "min" : "max min"}]
        set counted [expr {[string match *-reference_pin* $rest] ? "mean" : "edge"}]
        foreach side $sides { dict lappend delays "$direction $side [string trim $port]" [list $value $counted] }
    }
    close $handle

    # Without a tree the mean arrival is the clock edge.
    set expected_count [expr {$tree_built ? "mean" : "edge"}]
    proc budget_set {direction ports budget} {
        global delays expected_count
        set wrong {}
        foreach port [lmap port $ports {get_full_name $port}] {
            set key "$direction max $port"
            set values [expr {[dict exists $delays $key] ? [dict get $delays $key] : {}}]
            set good [expr {[llength $values] > 0}]
            foreach entry $values {
                lassign $entry value counted
                if {abs($value - $budget) > 0.05 || $counted ne $expected_count} { set good 0 }
            }
            if {!$good} { lappend wrong "$port {$values}" }
        }
        return $wrong
    }
    foreach {name direction ports budget} [list \
            dec_output_delay output $dec_outputs $target_output_delay \
            llr_input_delay  input  $llr_inputs $target_llr_delay \
            dec_ready_delay  input  [get_ports dec_ready] $target_base_delay \
            llr_ready_delay  output [get_ports llr_ready] $target_base_delay] {
        set wrong [budget_set $direction $ports $budget]
        check $name:$corner [expr {![llength $wrong]}] \
            "[llength $ports] ports at $budget ps from the mean clock arrival, [llength $wrong] otherwise [lrange $wrong 0 2]"
    }

    # Setup and hold on the port paths
    foreach {name group} [list \
            dec_outputs [list -to $dec_outputs] \
            llr_inputs  [list -from $llr_inputs] \
            dec_ready   [list -from [get_ports dec_ready]]] {
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side {*}$group -group_path_count 1]
            if {![llength $paths]} {
                check $name:$side:$corner 0 "no timed path"
                continue
            }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            check $name:[dict get {max setup min hold} $side]:$corner [expr {$slack >= 0}] \
                [format "worst slack %.2f ps, %s -> %s" $slack [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
        }
    }
    verdict
}

# ============================================================================
# Layout against the base
# ============================================================================

file mkdir $work
set inputs_present 1
foreach {name file} [list eco_database $eco_odb base_database $base_odb touched_report $touched_log] {
    if {![file exists $file]} {
        check input:$name 0 "$file is missing"
        set inputs_present 0
    }
}
foreach {name file} [list eco_parasitics $eco_spef base_parasitics $base_spef] {
    if {![file exists $file]} { puts "note: $file is missing, so timing of that revision rests on placement estimates" }
}
if {!$inputs_present} { verdict }

if {[catch {
    set eco_db [odb::dbDatabase_create]
    odb::read_db $eco_db $eco_odb
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $base_odb
} message]} {
    check input:databases 0 "could not be read: $message"
    verdict
}
set block      [[$eco_db getChip] getBlock]
set base_block [[$base_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc is_fill {master} {
    return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

proc pin_boxes {bterm} {
    set boxes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $boxes]
}

# ----------------------------------------------------------------------------
# Pin row
# ----------------------------------------------------------------------------

# Order west to east, as the integration notes give it
set order {}
for {set bit 0} {$bit < 32} {incr bit} { lappend order "dec_data\[$bit\]" }
for {set bit 0} {$bit < 4} {incr bit} { lappend order "dec_tag\[$bit\]" }
lappend order dec_crc_ok dec_last dec_valid dec_ready
set pin_pitch 0.432

set dec_ports {}
foreach bterm [$block getBTerms] {
    if {[string match dec_* [$bterm getName]]} { lappend dec_ports [$bterm getName] }
}
check pins:count [expr {[lsort $dec_ports] eq [lsort $order]}] "[llength $dec_ports] dec_ ports, 40 expected"

set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set off_edge {}
set off_east {}
set centres {}
foreach name $order {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend off_edge "$name missing"
        continue
    }
    set boxes [pin_boxes $bterm]
    if {[llength $boxes] != 1} {
        lappend off_edge "$name has [llength $boxes] shapes"
        continue
    }
    lassign [lindex $boxes 0] layer left bottom right top
    if {$bottom != [$die yMin] || $layer ne "M5" || $right - $left >= $top - $bottom} {
        lappend off_edge "$name $layer at [microns $left] [microns $bottom]"
    }
    set centre [expr {($left + $right) / 2}]
    if {$centre < $die_middle || $right > [$die xMax]} { lappend off_east "$name at x [microns $centre]" }
    lappend centres $centre
}
check pins:south_edge [expr {![llength $off_edge]}] "[llength $off_edge] of 40 pins off the south edge on M5 [lrange $off_edge 0 3]"
check pins:east_part [expr {![llength $off_east]}] \
    "[llength $off_east] of 40 pins west of the edge's middle at x [microns $die_middle] um [lrange $off_east 0 3]"

set out_of_order {}
if {[llength $centres] == 40} {
    for {set index 1} {$index < 40} {incr index} {
        set step [microns [expr {[lindex $centres $index] - [lindex $centres $index-1]}]]
        if {abs($step - $pin_pitch) > 0.001} { lappend out_of_order "[lindex $order $index] [format %.3f $step] um after [lindex $order $index-1]" }
    }
} else {
    lappend out_of_order "row incomplete"
}
check pins:order [expr {![llength $out_of_order]}] \
    "west to east dec_data\[0:31\], dec_tag\[0:3\], dec_crc_ok, dec_last, dec_valid, dec_ready at $pin_pitch um, [llength $out_of_order] misplaced [lrange $out_of_order 0 2]"

# The output stage is found from its launch flops, the drivers of the
# output pins through buffers and inverters.
proc launch_flop {bterm} {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[[$driver getMaster] isSequential]} { return $driver }
        if {![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set flop_x {}
foreach name $order {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} continue
    set flop [launch_flop $bterm]
    if {$flop ne ""} { lappend flop_x [lindex [$flop getLocation] 0] }
}
if {[llength $flop_x] == 39 && [llength $centres]} {
    set row_middle [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2}]
    set flop_left  [tcl::mathfunc::min {*}$flop_x]
    set flop_right [tcl::mathfunc::max {*}$flop_x]
    check pins:below_output_stage [expr {$row_middle >= $flop_left && $row_middle <= $flop_right}] \
        "row centred at x [format %.1f [microns $row_middle]] um, launch flops from [format %.1f [microns $flop_left]] to [format %.1f [microns $flop_right]] um"
} else {
    check pins:below_output_stage 0 "[llength $flop_x] of 39 outputs traced to a launch flop"
}

# ----------------------------------------------------------------------------
# What stays
# ----------------------------------------------------------------------------

set changed {}
foreach bterm [$base_block getBTerms] {
    set name [$bterm getName]
    if {[string match dec_* $name]} continue
    set other [$block findBTerm $name]
    if {$other eq "NULL" || [pin_boxes $other] ne [pin_boxes $bterm]} { lappend changed $name }
}
check pins:others_kept [expr {![llength $changed]}] "[llength $changed] other pins moved or missing [lrange $changed 0 3]"

# Base cells by name: place, orientation, master
set base_cells [dict create]
set base_flops 0
set base_macros {}
foreach inst [$base_block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} continue
    dict set base_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$master getName]]
    if {[$master isSequential]} { incr base_flops }
    if {[$master isBlock]} { lappend base_macros [$inst getName] }
}

# Cells that drive a clock net of the base: the tree's buffers and gates
set tree_cells {}
foreach net [$base_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { lappend tree_cells [[$pin getInst] getName] }
    }
}

set added 0
set moved 0
set eco_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} continue
    if {[$master isSequential]} { incr eco_flops }
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        incr added
    } elseif {[$inst getLocation] ne [lindex [dict get $base_cells $name] 0]} {
        incr moved
    }
}

proc kept {names} {
    global block base_cells
    set lost {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $base_cells $name]} {
            lappend lost [string map {\\ {}} $name]
        }
    }
    return $lost
}
set lost [kept $base_macros]
check macros_kept [expr {[llength $base_macros] == 12 && ![llength $lost]}] \
    "[llength $base_macros] macros, [llength $lost] moved or changed [lrange $lost 0 3]"
set lost [kept [lsort -unique $tree_cells]]
check clock_tree_kept [expr {[llength $tree_cells] > 0 && ![llength $lost]}] \
    "[llength [lsort -unique $tree_cells]] clock net drivers, [llength $lost] moved or changed [lrange $lost 0 3]"
check flops_kept [expr {$eco_flops == $base_flops}] "$eco_flops flops, $base_flops in the base"

set base_count [dict size $base_cells]
set touched [expr {$added + $moved}]
set limit [expr {int($touched_limit * $base_count)}]
check touched_cells [expr {$touched <= $limit}] \
    [format "%d added and %d moved of %d base cells (%.2f%%), at most %d" $added $moved $base_count \
        [expr {100.0 * $touched / $base_count}] $limit]

# The ECO script's own count must be this one.
set reported ""
set handle [open $touched_log]
foreach line [split [read $handle] \n] {
    if {[regexp {^touched\s+(\d+)} $line -> value]} { set reported $value }
}
close $handle
check touched_report [expr {$reported eq $touched}] "$touched_log gives [expr {$reported eq "" ? "no count" : $reported}], measured $touched"

odb::dbDatabase_destroy $eco_db
odb::dbDatabase_destroy $base_db

# ============================================================================
# Port timing and clocks, one session a corner
# ============================================================================

set openroad [list openroad -no_init -exit -threads 1]

proc start {name variables script} {
    global openroad work
    set log $work/check_eco_$name.log
    set command [list env {*}$variables {*}$openroad $script >& $log]
    return [list $name $log [open |$command w]]
}

# Each session's PASS and FAIL lines are taken over, and a session that
# stops without its verdict fails.
proc finish {session} {
    lassign $session name log channel
    catch {close $channel}
    set handle [open $log]
    set text [read $handle]
    close $handle
    set lines [regexp -all -inline -line {^(?:PASS|FAIL) \S+: .*$} $text]
    foreach line $lines {
        regexp {^(PASS|FAIL) (\S+): (.*)$} $line -> state item detail
        check $name:$item [expr {$state eq "PASS"}] $detail
    }
    if {![regexp -line {^(ECO|CLOCK) (PASS|FAIL)$} $text]} {
        check $name:session 0 "ended without a verdict, see $log"
    }
}

set sessions {}
foreach corner {slow fast} {
    lappend sessions [start timing_$corner [list ECO_CHECK_PART=timing CORNER=$corner ECO_ODB=$eco_odb \
        ECO_SPEF=$eco_spef ECO_SDC=$eco_sdc REPORT_DIR=$work] scripts/check_eco.tcl]
    lappend sessions [start clock_eco_$corner [list CORNER=$corner DB=$eco_odb \
        SPEF=[expr {[file exists $eco_spef] ? $eco_spef : ""}] REPORT=$work/check_clock_eco_$corner.txt] scripts/check_clock.tcl]
}
foreach session $sessions { finish $session }

set sessions {}
foreach corner {slow fast} {
    lappend sessions [start clock_base_$corner [list CORNER=$corner DB=$base_odb \
        SPEF=[expr {[file exists $base_spef] ? $base_spef : ""}] REPORT=$work/check_clock_base_$corner.txt] scripts/check_clock.tcl]
}
foreach session $sessions { finish $session }

verdict
