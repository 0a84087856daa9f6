# ============================================================================
# flatten.tcl: flat netlist with slash-separated instance paths
# ============================================================================

# The layout database is kept flat, so scan replacement and chain stitching
# can edit it directly. Instance names keep their path (u_llr_ram0/u_macro).
yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [concat \
        [glob $platform/asap7sc7p5t_*_LVT_SS_nldm_*.lib*] \
        [lmap name {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {string cat $platform/$name.lib}]] {
    read_liberty -lib $file
}

set build $::env(FLOW_BUILD)
read_verilog $build/synth_hierarchy.v
hierarchy -check -top cdec
setattr -mod -unset keep_hierarchy *
scratchpad -set flatten.separator /
flatten
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
