# ============================================================================
# scan_replace.tcl: plain flops to scan flops, enable on scan_en
# ============================================================================

# scan_replace crashes on this platform, and odb swaps only masters with the
# same pins, so each flop is rebuilt under its own name. SDFH has the pins of
# DFFHQN plus SE and SI, and only QN, so the chains invert from flop to flop.

set block [ord::get_db_block]
set db    [ord::get_db]

# The reset synchronizers keep their plain flops. Their instance paths come
# from the module names that hierarchical synthesis leaves in the netlist.
set netlist_file [open $build/synth_hierarchy.v]
set netlist [read $netlist_file]
close $netlist_file
set unscanned {}
foreach {match path} [regexp -all -inline {\\cdec_reset_sync\$cdec\.(\S+)} $netlist] {
    lappend unscanned "[string map {. /} $path]/"
}
set unscanned [lsort -unique $unscanned]
if {![llength $unscanned]} { error "no reset synchronizer found in the netlist" }

set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name match edge drive flavour]} continue
    set name [$inst getName]
    set keep 0
    foreach path $unscanned {
        if {[string first $path [plain_name $inst]] == 0} { set keep 1 }
    }
    if {$keep} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { error "no scan twin for $name ($master_name)" }
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} { lappend nets [[$pin getMTerm] getName] [$pin getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr replaced
}

set others 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|ASYNC)} [[$inst getMaster] getName]]} { incr others }
}
if {$others != $kept} { error "[expr {$others - $kept}] flops have no scan twin" }
puts "scan replacement: $replaced flops replaced, $kept synchronizer flops kept"
