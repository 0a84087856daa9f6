# ============================================================================
# views.tcl: abstract, timing model, netlist and constraints
# ============================================================================

source flow/common.tcl
read_db $build/final.odb
prepare_design 1

set views $build/views
file mkdir $views
read_spef $views/cdec.spef

# The timing model is written without the port drivers, which it would
# otherwise count into every arc.
set_drive 0 [all_inputs]
write_timing_model -library_name cdec_$corners $views/cdec_$corners.lib

if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/cdec.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/cdec.v
    write_sdc -no_timestamp $views/cdec.sdc
    write_def $views/cdec.def
}
