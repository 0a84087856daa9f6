# ============================================================================
# cdec_common.sdc: clocks, ports and crossings shared by every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fake SRAMs have a typical view only, so their delays carry 10% either way.
set sram_cells [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers, because the
# neighbours balance their own trees to the same insertion delay.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

proc port_budget {direction edge budget ports args} {
    set_${direction}_delay {*}$edge -max $budget {*}$args $ports
    set_${direction}_delay {*}$edge -min 0       {*}$args $ports
}

# LLR input
port_budget input  $core_edge $llr_budget [get_ports {llr_data[*] llr_header llr_valid}]
port_budget output $core_edge $llr_budget [get_ports llr_ready]

# Decoded output
port_budget input  $core_edge $dec_budget [get_ports dec_ready]
port_budget output $core_edge $dec_budget [get_ports {dec_data[*] dec_valid dec_last dec_crc_ok dec_tag[*]}]

# Register ring
port_budget input  $ring_edge $ring_budget [get_ports {ring_in_data[*] ring_in_valid ring_rst_n}]
port_budget output $ring_edge $ring_budget [get_ports {ring_out_data[*] ring_out_valid}]

# Core reset
port_budget input  $core_edge [expr {0.5 * $core_period}] [get_ports rst_n]

# Scan, chains 0 to 15 on clk and chain 16 on ring_clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
port_budget input  $core_edge [expr {0.5 * $core_period}] [get_ports $core_scan_in]
port_budget output $core_edge [expr {0.5 * $core_period}] [get_ports $core_scan_out]
port_budget input  $ring_edge [expr {0.5 * $ring_period}] [get_ports {scan_in[16]}]
port_budget output $ring_edge [expr {0.5 * $ring_period}] [get_ports {scan_out[16]}]

# Test pins, held by case analysis in every mode
port_budget input  $core_edge [expr {0.5 * $core_period}] [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

set crossing_bound [expr {min($core_period, $ring_period)}]

# The clocks are asynchronous. Every crossing is a request or acknowledge
# through a two-flop synchronizer, or address and data held stable until the
# acknowledge, so each path is bounded to one period of the faster clock and
# has no hold relation.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
