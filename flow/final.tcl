# ============================================================================
# final.tcl: extraction and timing of the routed block
# ============================================================================

source flow/common.tcl
# The ECO revision passes its own routed database.
set source $build/retimed.odb
if {[info exists ::env(FINAL_SOURCE)]} { set source $::env(FINAL_SOURCE) }
read_db $source

# ----------------------------------------------------------------------------
# Clock port net name
# ----------------------------------------------------------------------------

# The clock stage hangs the port on a net of its own ahead of the root
# buffer. The netlist writer names a port's net after the port, so the
# tree's net, which kept the name clk, came out as a second driver of the
# port and the root buffer's input as undriven (run route-p8-4). The two
# nets swap names here, before extraction.
set block      [ord::get_db_block]
set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]
if {[$port_net getName] ne "clk"} {
    [$block findNet clk] rename clk_tree
    $port_net rename clk
}

# ----------------------------------------------------------------------------
# Decoded-output port buffers
# ----------------------------------------------------------------------------

# The ECO revision moves the 40 decoded-output pins and their port buffers.
# The buffers are named after their ports here, found by the nets they
# drive (dec_ready's by the port net it loads), so that the ECO's frozen
# check can except exactly these cells.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match dec_* $port]} continue
    set net [$bterm getNet]
    set buffer ""
    if {[$bterm getIoType] eq "OUTPUT"} {
        set loads [llength [$net getBTerms]]
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} { incr loads }
            if {[$pin isOutputSignal]} { set buffer [$pin getInst] }
        }
        if {$loads != 1} { set buffer "" }
    } else {
        set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? [$pin getInst] : [continue]}}]
        if {[llength $loads] == 1} { set buffer [lindex $loads 0] }
    }
    if {$buffer eq "" || ![regexp {^BUFx} [[$buffer getMaster] getName]]} continue
    set name "port_buffer_[string map {[ _ ] {}} $port]"
    if {[$buffer getName] ne $name && ![$buffer rename $name]} {
        error "final.tcl: cannot name the port buffer of $port $name"
    }
    incr port_buffers
}
puts "decoded-output port buffers: $port_buffers of 40 ports"
prepare_design 1

# The platform gives M8 and M9 no resistance, which stops any drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Extraction drops the router's patches from the database in memory, so the
# final database is written first.
save_stage final

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/views
write_spef $build/views/cdec.spef
foreach corner {slow fast} { read_spef -corner $corner $build/views/cdec.spef }

set summary $reports/final_summary.txt
report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_clock_skew -digits 1 >> $summary
append_design_area $summary
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance input_pin fanout} -digits 1 > $reports/final_timing.txt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance input_pin fanout} -digits 1 >> $reports/final_timing.txt
