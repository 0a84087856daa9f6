# ============================================================================
# scan_stitch.tcl: scan chains ordered by clock branch and location
# ============================================================================

# Sixteen chains on clk and one on ring_clk, so no chain mixes clocks. Each
# clk chain takes a vertical strip of the die, runs down its west half from
# scan_in on the north edge and back up its east half to scan_out.

set block [ord::get_db_block]

set netlist_file [open $build/synth_hierarchy.v]
set netlist [read $netlist_file]
close $netlist_file
set synchronizers {}
foreach {match path} [regexp -all -inline {\\cdec_sync\$cdec\.(\S+)} $netlist] {
    lappend synchronizers "[string map {. /} $path]/"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc in_synchronizer {inst} {
    global synchronizers
    foreach path $synchronizers {
        if {[string first $path [plain_name $inst]] == 0} { return 1 }
    }
    return 0
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# Moves scan_out from the tie cell that synthesis gave it onto the chain.
proc drive_port {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach pin [$old getITerms] {
            if {[$pin isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach pin [$old getITerms] { odb::dbInst_destroy [$pin getInst] }
            odb::dbNet_destroy $old
        }
    }
}

proc stitch {port_index flops} {
    set block [ord::get_db_block]
    while {[in_synchronizer [lindex $flops end]] && ![in_synchronizer [lindex $flops 0]]} {
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }
    set previous [[$block findBTerm "scan_in\[$port_index\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }
    drive_port "scan_out\[$port_index\]" $previous
}

proc serpentine {flops} {
    set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[center $flop]}]]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up   [lsort -integer -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $down $up] {lindex $entry 0}]
}

# Clock branch of each gated flop: its gate and region, as the clock stage
# will copy them (split_region in flow/common.tcl). Flops on no gate are
# branches of their own.
set branch_of [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set sinks {}
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$pin getInst] eq $gate} continue
        lassign [$pin getAvgXY] found x y
        lappend sinks [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set index 0
    foreach region [split_region $sinks $clock_gate_region $clock_gate_min_sinks] {
        foreach sink $region {
            dict set branch_of [[lindex $sink 0] getInst] "[$gate getName]:$index"
        }
        incr index
    }
}

proc branch {flop} {
    global branch_of
    if {[dict exists $branch_of $flop]} { return [dict get $branch_of $flop] }
    return $flop
}

# Each branch's flops follow each other where the branch first comes up in
# the serpentine. A hop between two gate copies sees the difference of their
# arrivals, which grew after routing and missed shift hold by up to 86 ps at
# FF on 781 hops in run route-p8-11, so the chain leaves a branch only once.
proc branch_order {flops} {
    set members [dict create]
    foreach flop $flops { dict lappend members [branch $flop] $flop }
    set order {}
    foreach flop $flops {
        set key [branch $flop]
        if {![dict exists $members $key]} continue
        lappend order {*}[dict get $members $key]
        dict unset members $key
    }
    return $order
}

proc branch_hops {flops} {
    set hops 0
    foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
        if {[branch $previous] ne [branch $flop]} { incr hops }
    }
    return $hops
}

proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# ----------------------------------------------------------------------------
# Core chains
# ----------------------------------------------------------------------------

set core_chains 16
set core_flops [lsort -integer -index 1 [lmap flop [scan_flops clk] {list $flop {*}[center $flop]}]]
set core_count [llength $core_flops]
set serpentine_hops 0
set core_hops 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $core_count / $core_chains}]
    set last  [expr {($chain + 1) * $core_count / $core_chains - 1}]
    set flops [serpentine [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]]
    incr serpentine_hops [branch_hops $flops]
    set flops [branch_order $flops]
    incr core_hops [branch_hops $flops]
    stitch $chain $flops
}
puts "scan chains: $core_hops hops between clock branches ($serpentine_hops in location order alone)"

# ----------------------------------------------------------------------------
# Ring chain
# ----------------------------------------------------------------------------

set ring_flops [scan_flops ring_clk]
stitch 16 [serpentine $ring_flops]

puts "scan chains: $core_count flops on clk in $core_chains chains, [llength $ring_flops] on ring_clk"
