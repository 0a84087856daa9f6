# ============================================================================
# write_sdc.tcl: constraints view of the ECO revision
# ============================================================================

source flow/common.tcl
read_db $build/final.odb
prepare_design 1 eco/cdec_eco_func.sdc
file mkdir $build/views
write_sdc -no_timestamp $build/views/cdec.sdc
