# ============================================================================
# scan_stitch.tcl: scan chains ordered by placed location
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
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $core_count / $core_chains}]
    set last  [expr {($chain + 1) * $core_count / $core_chains - 1}]
    stitch $chain [serpentine [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]]
}

# ----------------------------------------------------------------------------
# Ring chain
# ----------------------------------------------------------------------------

set ring_flops [scan_flops ring_clk]
stitch 16 [serpentine $ring_flops]

puts "scan chains: $core_count flops on clk in $core_chains chains, [llength $ring_flops] on ring_clk"
