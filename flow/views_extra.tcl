# ============================================================================
# views_extra.tcl: typical timing model and each mode's constraints
# ============================================================================

# VIEW=typical writes the timing model at TT (0.70 V, 25 C) in a session
# of its own, with only the TT Liberty loaded. The shared setup
# (flow/common.tcl) knows the slow and fast corners only, so the TT
# libraries are read here, by the same file pattern. VIEW=func and
# VIEW=shift write that mode's constraints, each in a session of its own,
# as the block is signed off with them (input drivers included). SDC names
# the functional constraints of the revision (the ECO passes its own).
if {![info exists ::env(VIEW)] || $::env(VIEW) ni {typical func shift}} {
    puts "views_extra: VIEW must be typical, func or shift"
    exit 1
}
set view $::env(VIEW)
set func_sdc constraints/cdec_func.sdc
if {[info exists ::env(SDC)]} { set func_sdc $::env(SDC) }

if {$view in {func shift}} {
    set ::env(CORNER) slow
    source flow/common.tcl
    read_db $build/final.odb
    prepare_design 1 [dict get [list func $func_sdc shift constraints/cdec_shift.sdc] $view]
    file mkdir $build/views
    write_sdc -no_timestamp $build/views/[dict get {func cdec.sdc shift cdec_shift.sdc} $view]
    exit 0
}

set platform $::env(FLOW_HOME)/platforms/asap7
set build    build/flow
if {[info exists ::env(FLOW_BUILD)]} { set build $::env(FLOW_BUILD) }
set sram_names {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}
source $platform/liberty_suppressions.tcl
set files {}
foreach flavour {LVT SLVT} {
    lappend files \
        $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
foreach name $sram_names { lappend files $platform/lib/NLDM/$name.lib }
foreach file $files {
    if {![file exists $file]} {
        puts "views_extra: $file missing"
        exit 1
    }
    read_liberty $file
}
read_db $build/final.odb
# The port budgets count from the registers' mean clock arrival once the
# tree is built, as in every other stage (flow/common.tcl).
set ::clock_tree_built 1
# Without the constraints' input driver, as in flow/views.tcl
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $build/views/cdec.spef
set_drive 0 [all_inputs]
write_timing_model -library_name cdec_typical $build/views/cdec_typical.lib
