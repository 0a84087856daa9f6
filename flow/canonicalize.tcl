# ============================================================================
# canonicalize.tcl: synthesis read-in settings that keep register names
# ============================================================================

# State registers keep their binary encoding, so that each keeps its RTL
# name and meaning and the netlist compares register by register with the
# RTL. Recoded one-hot, seven of them kept the RTL names for other bits.
setattr -set fsm_encoding "\"none\"" w:*state*
