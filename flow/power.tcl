# ============================================================================
# power.tcl: rails, SRAM straps and the M8/M9 supply mesh
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the block's supply pins. M7 carries sparse straps only to
# join M6 to M8, and signals keep the rest of it. M6 is one of only three
# horizontal signal layers for the west-to-east buses, and it overflowed
# across the middle of the die (run route-p8-4), so its straps stand 8.64 um
# apart, half as dense as before, at 1.87% of the 3% drop budget.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16  -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64  -offset 1.50
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.60 -offset 5.40
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.800 -pitch 21.60 -offset 5.40
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.800 -pitch 21.60 -offset 5.40

# Vias above M6 get a cut pitch, because pdngen's default arrays break the
# deck's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macros' supply pins run across them on M4. M5 straps over each macro
# cross those pins and reach the core grid's M6.
define_pdn_grid -name sram -macro -cells $sram_names -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.00
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
