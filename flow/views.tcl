# ============================================================================
# views.tcl: abstract, timing model, netlist and constraints
# ============================================================================

source flow/common.tcl
read_db $build/final.odb
# The timing model is written from the constraints without their input
# driver. write_timing_model counts a port's driving cell into every arc
# (about 25 ps on ASAP7), and set_drive does not take a driving cell off,
# so the SDC's set_driving_cell is read as nothing in this session. The
# constraints view is written apart, with the driver (flow/views_extra.tcl).
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set func_sdc constraints/cdec_func.sdc
if {[info exists ::env(SDC)]} { set func_sdc $::env(SDC) }
prepare_design 1 $func_sdc

set views $build/views
file mkdir $views
read_spef $views/cdec.spef

set_drive 0 [all_inputs]
write_timing_model -library_name cdec_$corners $views/cdec_$corners.lib

if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/cdec.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/cdec.v
    write_def $views/cdec.def
}
