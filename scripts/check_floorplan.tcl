# ============================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
# ============================================================================

source flow/common.tcl

# Another database can be checked in its place (PLACED_ODB, FLOORPLAN_ODB).
set placed_odb    $build/placed.odb
set floorplan_odb $build/floorplan.odb
if {[info exists ::env(PLACED_ODB)]}    { set placed_odb $::env(PLACED_ODB) }
if {[info exists ::env(FLOORPLAN_ODB)]} { set floorplan_odb $::env(FLOORPLAN_ODB) }
read_db $placed_odb
prepare_design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
source scripts/check_common.tcl

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc area_of {master} {
    global dbu
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Instance paths of a module, from the names hierarchical synthesis leaves
proc module_paths {module} {
    global build
    set handle [open $build/synth_hierarchy.v]
    set netlist [read $handle]
    close $handle
    set paths {}
    foreach {match path} [regexp -all -inline "\\\\$module\\\$cdec\\.(\\S+)" $netlist] {
        lappend paths "[string map {. /} $path]/"
    }
    return [lsort -unique $paths]
}

proc under {name paths} {
    foreach path $paths {
        if {[string first $path $name] == 0} { return 1 }
    }
    return 0
}

# Fill and decap carry no logic, and the routed block holds far more of them
# than of logic cells, so utilization and the cell mix leave them out.
proc is_fill {master} {
    return [expr {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}]
}

proc macro {name} {
    return [find_instance $name/u_macro]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
check aspect [expr {abs($aspect - 1.5) < 0.015}] [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]

# Starting utilization is taken on the floorplan, before placement adds buffers.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set start_area 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set start_area [expr {$start_area + [area_of $master]}]
}
odb::dbDatabase_destroy $floorplan_db
set start_utilization [expr {$start_area / $core_area}]
# The outline was fixed at RTL freeze at 52.2%. The closure RTL added the
# K-bit interleaver, the select copies and kept flops on that outline, and
# the design is neither padded nor cut, so the share may rise a little above
# its starting point but stays about 52%.
check outline [expr {abs($core_width - 289.008) < 0.001 && abs($core_height - 192.240) < 0.001}] \
    [format "core %.3f x %.3f um, fixed at RTL freeze as 289.008 x 192.240 um" $core_width $core_height]
check starting_utilization [expr {$start_utilization > 0.51 && $start_utilization < 0.54}] \
    [format "%.1f%% of the core (cells with scan flops and macros), 51%% to 54%% on the fixed outline" \
    [expr {100 * $start_utilization}]]

set placed_area 0.0
foreach inst [$block getInsts] {
    if {[is_fill [$inst getMaster]]} continue
    set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
}
set placed_utilization [expr {$placed_area / $core_area}]
check placed_utilization [expr {$placed_utilization < 0.70}] \
    [format "%.1f%% of the core after placement, at most 70%%" [expr {100 * $placed_utilization}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macro origins lie on a grid of 0.432 by 2.16 um, so an edge counts as flush
# within one step of it.

set expected_orientation {
    u_chan_ram0 MY u_chan_ram1 MY u_chan_ram2 MY
    u_llr_ram0  MY u_llr_ram1  MY u_llr_ram2  R0 u_llr_ram3 R0
    u_ext_ram0  MY u_ext_ram1  R0
    u_psum_ram  R0 u_dec_ram   R0 u_sched_ram R0
}
dict for {name orientation} $expected_orientation {
    set inst [macro $name]
    check orientation:$name [expr {$inst ne "NULL" && [$inst getOrient] eq $orientation}] \
        "[expr {$inst eq "NULL" ? "missing" : [$inst getOrient]}], expected $orientation"
}

proc box_of {name} {
    set box [[macro $name] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}
lassign [box_of u_llr_ram0] llr0_left - llr0_right
lassign [box_of u_llr_ram1] llr1_left - llr1_right
lassign [box_of u_llr_ram2] llr2_left - llr2_right
lassign [box_of u_llr_ram3] llr3_left - llr3_right
check llr_columns [expr {$llr0_left == $llr1_left && $llr2_left == $llr3_left && $llr0_right < $llr2_left}] \
    "west column at [format %.2f $llr0_left] um, east column at [format %.2f $llr2_left] um"

set core_left  [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top   [microns [$core yMax]]
foreach name {u_chan_ram0 u_chan_ram1 u_chan_ram2} {
    lassign [box_of $name] left - right
    check west_band:$name [expr {$right <= $llr0_left}] "spans [format %.2f $left] to [format %.2f $right] um"
}
foreach name {u_ext_ram0 u_ext_ram1} {
    lassign [box_of $name] left - right top
    check spine_north:$name [expr {$left >= $llr0_right && $right <= $llr2_left && $core_top - $top < 2.16}] \
        "spans [format %.2f $left] to [format %.2f $right] um, top [format %.2f $top] um"
}
foreach name {u_psum_ram u_dec_ram} {
    lassign [box_of $name] left - right
    check east_band:$name [expr {$left >= $llr2_right && $core_right - $right < 0.432}] "right edge [format %.2f $right] um"
}
lassign [box_of u_sched_ram] - - - top
check north_edge:u_sched_ram [expr {$core_top - $top < 2.16}] "top [format %.2f $top] um"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No cell in the strip in front of an LLR pin edge, none but the end caps
# inside a macro halo. The strip is 4 um in front of the west column and
# 8 um in front of the east one (Nahcolite-CDEC Specification, section 5).
set halo 1.0
set keepout 4.0
set keepout_east 8.0
set strips {}
foreach {name side} {u_llr_ram0 east u_llr_ram1 east u_llr_ram2 west u_llr_ram3 west} {
    lassign [box_of $name] left bottom right top
    if {$side eq "east"} {
        lappend strips $name [list $right $bottom [expr {$right + $keepout}] $top]
    } else {
        lappend strips $name [list [expr {$left - $keepout_east}] $bottom $left $top]
    }
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [box_of [string map {/u_macro {}} [plain_name $inst]]] }
}
set in_strip 0
set in_halo 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] left bottom right top
    foreach {name strip} $strips {
        lassign $strip strip_left strip_bottom strip_right strip_top
        if {$left < $strip_right && $right > $strip_left && $bottom < $strip_top && $top > $strip_bottom} { incr in_strip }
    }
    foreach macro_box $macro_boxes {
        lassign $macro_box macro_left macro_bottom macro_right macro_top
        if {$left < $macro_right + $halo - 0.001 && $right > $macro_left - $halo + 0.001 &&
            $bottom < $macro_top + $halo - 0.001 && $top > $macro_bottom - $halo + 0.001} { incr in_halo }
    }
}
check llr_pin_keepout [expr {$in_strip == 0}] "$in_strip cells within $keepout um (east column $keepout_east um) of an LLR pin edge"
check macro_halo [expr {$in_halo == 0}] "$in_halo cells within $halo um of a macro"

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
check channel_blockages [expr {$soft > 0}] "$soft soft blockages over macro channels"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die_left   [microns [$die xMin]]
set die_right  [microns [$die xMax]]
set die_top    [microns [$die yMax]]
set sides {llr_* west dec_* east ring_* north scan_* north clk north rst_n north}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} { set side $edge; break }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set on_side [switch $side {
        west  { expr {$x - $die_left < 0.5} }
        east  { expr {$die_right - $x < 0.5} }
        north { expr {$die_top - $y < 0.5} }
        default { expr 0 }
    }]
    if {!$on_side} { lappend wrong $name }
}
check pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] ports off their edge [lrange $wrong 0 5]"

set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set middle [expr {($die_left + $die_right) / 2}]
check clock_pin [expr {abs($clock_x - $middle) < 0.01 * ($die_right - $die_left)}] \
    [format "clk at %.2f um, middle of the north edge at %.2f um" $clock_x $middle]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signal pins stay on M1 to M7, and the supply pins are the M9 straps.
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { incr high_pins }
        }
    }
}
check signal_pin_layers [expr {$high_pins == 0}] "$high_pins signal pin shapes above M7"

foreach net_name {VDD VSS} {
    set layers {}
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { lappend layers [[$box getTechLayer] getName] }
        }
    }
    set layers [lsort -unique $layers]
    check supply_layers:$net_name [expr {"M8" in $layers && "M9" in $layers}] "straps on [join $layers {, }]"
    set pin_layers {}
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
    }
    check supply_pins:$net_name [expr {[lsort -unique $pin_layers] eq "M9"}] "pins on [join [lsort -unique $pin_layers] {, }]"
}

# The flow's routing limits
set route_settings {}
foreach file [glob -nocomplain flow/*.tcl] {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {![string match *set_routing_layers* $line]} continue
        foreach {match kind range} [regexp -all -inline {\-(signal|clock)\s+(\S+)} $line] { lappend route_settings $kind $range }
    }
    close $handle
}
set top_ok [expr {[llength $route_settings] > 0}]
foreach {kind range} $route_settings {
    if {![regexp {^M[1-7]-M[1-7]$} $range]} { set top_ok 0 }
}
check routing_layers $top_ok "set_routing_layers in the flow: $route_settings"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Buffers that placement and hold repair put on a net are looked through.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The port that drives a net, through buffers, or empty
proc driving_port {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || ![is_buffer $driver]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
}

# Scan inputs and ports that a net reaches, through buffers
proc scan_loads {net} {
    set inputs {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[[$pin getMTerm] getName] eq "SI"} {
                lappend inputs $inst
            } elseif {[is_buffer $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $inputs $ports]
}

# Every flop is a scan flop on scan_en, except the reset synchronizers' own.
set plain {}
set loose_enable 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} { incr loose_enable }
    } elseif {[regexp {^(DFF|ASYNC|DHL|DLL)} $master]} {
        lappend plain [plain_name $inst]
    }
}
set reset_synchronizers [module_paths cdec_reset_sync]
set synchronizers [module_paths cdec_sync]
set not_synchronizer [lmap name $plain {expr {[under $name $reset_synchronizers] ? [continue] : $name}}]
check scan_flops [expr {[llength $not_synchronizer] == 0 && [llength $plain] > 0}] \
    "[llength $plain] plain flops, [llength $not_synchronizer] of them outside a reset synchronizer"
check scan_enable [expr {$loose_enable == 0}] "$loose_enable scan flops with SE off scan_en"

# Trace each chain from its scan_in port
set domain [dict create]
foreach clock {clk ring_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        dict lappend domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
proc chain_clock {inst} {
    global domain
    set name [$inst getName]
    return [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 17} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set last ""
    while {1} {
        lassign [scan_loads $net] inputs ports
        if {[llength $inputs] > 1} { lappend chain_faults "chain $chain forks after [llength $clocks] flops" }
        if {[llength $inputs] == 0} break
        set last [lindex $inputs 0]
        incr length
        lappend clocks {*}[chain_clock $last]
        set net [[$last findITerm QN] getNet]
        if {$length > 100000} break
    }
    set clocks [lsort -unique $clocks]
    set expected [expr {$chain < 16 ? "clk" : "ring_clk"}]
    if {"scan_out\[$chain\]" ni $ports} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
    if {$clocks ne $expected} { lappend chain_faults "chain $chain runs on {$clocks}" }
    if {$last ne "" && [under [plain_name $last] $synchronizers]} {
        lappend chain_faults "chain $chain ends on synchronizer flop [$last getName]"
    }
    lappend lengths $length
}
set core_lengths [lrange $lengths 0 15]
set scan_total [tcl::mathop::+ {*}$lengths]
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_count }
}
check scan_chains [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults [lrange $chain_faults 0 3]"
check scan_coverage [expr {$scan_total == $scan_count}] "$scan_total of $scan_count scan flops on a chain"
check scan_balance [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
    "clk chains of [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops, ring chain of [lindex $lengths 16]"

# Integrated clock gates have their test enable on scan_mode.
set gates 0
set loose_gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
        if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_mode"} { incr loose_gates }
    }
}
check clock_gates [expr {$gates > 0 && $loose_gates == 0}] "$gates clock gates, $loose_gates with SE off scan_mode"

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [is_fill [$inst getMaster]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
check slvt_share [expr {$slvt <= 0.28 * $cells}] [format "%d SLVT of %d cells (%.1f%%), at most 28%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
