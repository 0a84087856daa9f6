# ============================================================================
# compare_liberty.tcl: the timing model's port arcs against the block's STA
# ============================================================================

# For each port group of the two clocks, the worst setup and hold constraint
# at the inputs and the clock-to-output delay at the outputs, read from the
# block's timing model (LIB), against the same figures from the block's own
# timing on its extracted parasitics (DB, SPEF) at that corner. The block is
# timed as the model is written: the functional constraints (SDC) without
# their input driver, and each port with a delay of 0 from the clock edge at
# the clock pin. Then the setup constraint is the period less the setup
# slack, the hold constraint is the hold slack negated, and clock to output
# is the data arrival at the port (at the constraints' 10 fF load; the
# model's table is interpolated there). A report, not a check: it fails only
# when an input is missing or a port has no arc or no path.
# Environment: CORNER (slow or fast), DB, SPEF, LIB, SDC, OUT.
source flow/common.tcl
foreach name {DB SPEF LIB OUT} {
    if {![info exists ::env($name)]} { puts "compare_liberty: $name not set"; exit 1 }
}
set sdc constraints/cdec_func.sdc
if {[info exists ::env(SDC)]} { set sdc $::env(SDC) }
foreach file [list $::env(DB) $::env(SPEF) $::env(LIB) $sdc] {
    if {![file exists $file]} { puts "compare_liberty: $file missing"; exit 1 }
}

# ----------------------------------------------------------------------------
# Liberty arcs
# ----------------------------------------------------------------------------

# Values of each pin's arcs: setup and hold constraints are scalars in the
# model, and clock to output is a table over the output load.
proc read_model {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set arcs [dict create]
    set pins [regexp -all -inline -indices {pin\("([^"]+)"\)} $text]
    set starts {}
    foreach {whole name} $pins { lappend starts [list [string range $text {*}$name] [lindex $whole 0]] }
    lappend starts [list "" [string length $text]]
    for {set i 0} {$i < [llength $starts] - 1} {incr i} {
        lassign [lindex $starts $i] pin from
        set body [string range $text $from [lindex [lindex $starts [expr {$i + 1}]] 1]]
        foreach timing [regexp -all -inline {timing\(\) \{.*?\n      \}} $body] {
            if {![regexp {timing_type : (\w+);} $timing -> type]} continue
            if {$type in {setup_rising hold_rising}} {
                set values [regexp -all -inline {values\("(-?[0-9.]+)"\)} $timing]
                set worst [tcl::mathfunc::max {*}[lmap {m v} $values {set v}]]
                dict set arcs $pin $type $worst
            } elseif {$type eq "rising_edge"} {
                set best -1e9
                foreach group {cell_rise cell_fall} {
                    set pattern [string cat $group {\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)}]
                    if {![regexp $pattern $timing -> index values]} continue
                    set best [expr {max($best, [table_at [split [string map {" " ""} $index] ,] [split $values ,] 10.0])}]
                }
                dict set arcs $pin clock_to_output $best
            }
        }
    }
    return $arcs
}

proc table_at {index values load} {
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        if {$load <= $x1 || $i == [llength $index] - 1} {
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
        }
    }
}

set model [read_model $::env(LIB)]
if {![dict size $model]} { puts "compare_liberty: no port arcs in $::env(LIB)"; exit 1 }

# ----------------------------------------------------------------------------
# Block timing
# ----------------------------------------------------------------------------

read_db $::env(DB)
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
prepare_design 1 $sdc
read_spef $::env(SPEF)

set groups {
    {llr_data input clk {llr_data[*]}}
    {llr_header,llr_valid input clk {llr_header llr_valid}}
    {dec_ready input clk dec_ready}
    {ring_in input ring_clk {ring_in_data[*] ring_in_valid}}
    {dec_data,dec_tag output clk {dec_data[*] dec_tag[*]}}
    {dec_valid,dec_last,dec_crc_ok output clk {dec_valid dec_last dec_crc_ok}}
    {llr_ready output clk llr_ready}
    {ring_out output ring_clk {ring_out_data[*] ring_out_valid}}
}

proc period {clock} { return [get_property [get_clocks $clock] period] }

proc path_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

set rows {}
set missing 0
foreach group $groups {
    lassign $group label direction clock patterns
    set ports [get_ports $patterns]
    set worst_model [dict create]
    set worst_block [dict create]
    foreach port $ports {
        set name [get_full_name $port]
        if {![dict exists $model $name]} {
            puts "compare_liberty: no arc for $name in the model"
            incr missing
            continue
        }
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock $port
            set setup [path_slack -from $port -path_delay max]
            set hold  [path_slack -from $port -path_delay min]
            if {$setup eq "" || $hold eq ""} { puts "compare_liberty: no path from $name"; incr missing; continue }
            set figures [dict create setup_rising [expr {[period $clock] - $setup}] hold_rising [expr {-$hold}]]
        } else {
            set_output_delay 0 -clock $clock $port
            set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
            if {![llength $paths]} { puts "compare_liberty: no path to $name"; incr missing; continue }
            set figures [dict create clock_to_output [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]]
        }
        dict for {arc value} $figures {
            if {![dict exists $model $name $arc]} { puts "compare_liberty: $name has no $arc arc"; incr missing; continue }
            set from_model [dict get $model $name $arc]
            if {![dict exists $worst_model $arc] || $from_model > [dict get $worst_model $arc]} { dict set worst_model $arc $from_model }
            if {![dict exists $worst_block $arc] || $value > [dict get $worst_block $arc]} { dict set worst_block $arc $value }
        }
    }
    dict for {arc value} $worst_model {
        lappend rows [format "%-34s %-16s %9.1f %9.1f %8.1f" $label $arc $value [dict get $worst_block $arc] \
            [expr {$value - [dict get $worst_block $arc]}]]
    }
}

set handle [open $::env(OUT) w]
puts $handle "# Timing model $::env(LIB) against the block at corner $corners (ps), worst port of each group"
puts $handle "# generated by scripts/compare_liberty.tcl from $::env(DB) and $::env(SPEF)"
puts $handle [format "%-34s %-16s %9s %9s %8s" ports arc model block model-block]
foreach row $rows { puts $handle $row }
close $handle
puts [join $rows \n]
if {$missing} {
    puts "compare_liberty: $missing ports or arcs missing"
    exit 1
}
