# ============================================================================
# cdec_func.sdc: functional mode constraints of the decoder
# ============================================================================

set core_period 1111
set ring_period 10000
set llr_budget  500
set dec_budget  500
set ring_budget 5000

# Functional mode holds both test pins low, as sign-off's functional mode does.

# scan_mode low selects the reset synchronizers and leaves every clock gate to
# its enable, so the gated branches are timed.
set_case_analysis 0 [get_ports scan_mode]

# scan_en low keeps its net to every scan flop out of the core budget. Shift
# paths are timed under the shift constraints. The flow repairs their hold in
# that mode after the clock tree, on placement parasitics; its routed round
# (flow/retime.tcl) is off, so shift hold on the routed block is not repaired.
set_case_analysis 0 [get_ports scan_en]

source constraints/cdec_common.sdc
