# ============================================================================
# hold_chains.tcl: the scan chain of each scan input that misses hold
# ============================================================================
# Reads the sign-off's timing table of one mode and corner (TSV, its
# sta.tsv), takes every hold slack below 0 at a scan flop's SI pin, walks
# the chain back from that flop through buffers and flops to its scan_in
# port in the database (DB), and prints the count of such endpoints on each
# chain. A report, not a check: it fails if an endpoint's cell is not in
# the database or a chain does not lead back to a port.
# Environment: DB, TSV.
foreach name {DB TSV} {
    if {![info exists ::env($name)]} { puts "hold_chains: $name not set"; exit 1 }
}
read_db $::env(DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] { set by_name([string map {\\ {}} [$inst getName]]) $inst }

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Walks back from a flop's SI to the chain's scan_in port; every flop passed
# is remembered with the port.
proc chain_of {inst} {
    global chain
    set path {}
    set current $inst
    while {1} {
        set name [$current getName]
        if {[info exists chain($name)]} { set port $chain($name); break }
        lappend path $name
        set net [[$current findITerm SI] getNet]
        set port ""
        set next ""
        while {$port eq "" && $next eq ""} {
            if {$net eq "NULL"} { error "hold_chains: $name: chain ends at an unconnected pin" }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
            }
            if {$port ne ""} break
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq ""} { error "hold_chains: $name: net [$net getName] has no driver" }
            if {[$driver findITerm SI] ne "NULL"} { set next $driver } else { set net [input_net $driver] }
        }
        if {$port ne ""} break
        set current $next
    }
    foreach name $path { set chain($name) $port }
    return $port
}

set handle [open $::env(TSV)]
set counts [dict create]
set endpoints 0
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} continue
    if {[lindex $fields 4] >= 0} continue
    set pin [lindex $fields 5]
    if {![string match */SI $pin]} continue
    set cell [string range $pin 0 end-3]
    if {![info exists by_name($cell)]} { error "hold_chains: $cell not in $::env(DB)" }
    dict incr counts [chain_of $by_name($cell)]
    incr endpoints
}
close $handle
puts "$endpoints scan inputs miss hold in $::env(TSV)"
foreach port [lsort -dictionary [dict keys $counts]] { puts [format "  %-14s %4d" $port [dict get $counts $port]] }
