# ============================================================================
# cdec_eco_func.sdc: functional constraints of the ECO revision
# ============================================================================

source constraints/cdec_func.sdc

# ----------------------------------------------------------------------------
# ECO port budgets
# ----------------------------------------------------------------------------

set llr_eco_budget 555
set dec_eco_budget 611

# The base budgets are replaced on the same clock edge and reference pin.
# OpenSTA updates such an input delay in place, while one moved to another
# edge or reference would be deleted first, which it does not survive.
port_budget input  $core_edge $llr_eco_budget [get_ports {llr_data[*] llr_header llr_valid}]
port_budget output $core_edge $dec_eco_budget [get_ports {dec_data[*] dec_valid dec_last dec_crc_ok dec_tag[*]}]
