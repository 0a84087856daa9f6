# ============================================================================
# canonicalize.tcl: synthesis read-in settings that keep register names
# ============================================================================

# State registers keep their binary encoding, so that each keeps its RTL
# name and meaning and the netlist compares register by register with the
# RTL. Recoded one-hot, seven of them kept the RTL names for other bits.
setattr -set fsm_encoding "\"none\"" w:*state*

# Register arrays
memory_collect
memory_map

# Equal registers would otherwise merge under one name, among them the
# copies of broadcast selects that each drive their own region.
setattr -set keep 1 t:\$*dff*
