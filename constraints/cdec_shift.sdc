# ============================================================================
# cdec_shift.sdc: scan shift constraints at 100 MHz
# ============================================================================

set core_period 10000
set ring_period 10000
set llr_budget  5000
set dec_budget  5000
set ring_budget 5000

# Shift holds the scan enable high, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# Test mode is high in shift, which opens every clock gate and puts the reset
# pins around their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

source constraints/cdec_common.sdc
