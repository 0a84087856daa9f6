# ============================================================================
# floorplan.tcl: outline, macros, pins, scan flops and supply grid
# ============================================================================

source flow/common.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach name $sram_names { read_lef $platform/lef/$name.lef }

read_verilog $build/synth.v
link_design cdec
prepare_design

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds the cells, counted with their scan flops, and the macros at
# 52% utilization, in a 1.5:1 rectangle.
set utilization 0.52
set aspect      1.5
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set unit_cells [dict create]
set unit_area  [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] match edge drive flavour]} {
        set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        set unit [regsub {^u_(llr|chan|ext)_ram[0-9]$} [lindex [split [plain_name $inst] /] 0] {u_\1_ram*}]
        if {[string first / [plain_name $inst]] < 0} { set unit "top level" }
        if {![dict exists $unit_cells $unit]} {
            dict set unit_cells $unit 0
            dict set unit_area  $unit 0.0
        }
        dict incr unit_cells $unit
        dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Edges on multiples of the sites and rows and of the M4 and M5 tracks
set x_grid 0.432
set y_grid 2.160
set margin 2.160
# The outline was fixed at RTL freeze from the area measured then, so later
# netlists keep it. The derivation is kept for the report.
set derived_width [expr {ceil(sqrt($core_area * $aspect) / $x_grid) * $x_grid}]
set core_width  289.008
set core_height 192.240
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set report [open $reports/floorplan.txt w]
puts $report [format "instances            %d" [llength [$block getInsts]]]
puts $report [format "cell area            %.1f um2 (flops as scan flops)" $cell_area]
puts $report [format "macro area           %.1f um2" $macro_area]
puts $report [format "core                 %.3f x %.3f um (fixed; %.3f um wide from this netlist's area)" \
    $core_width $core_height $derived_width]
puts $report [format "die                  %.3f x %.3f um" $die_width $die_height]
puts $report "\nCells by unit, flops counted as scan flops\n"
puts $report [format "%-22s %9s %11s" unit cells "area (um2)"]
foreach {unit count} [lsort -integer -decreasing -stride 2 -index 1 $unit_cells] {
    puts $report [format "%-22s %9d %11.1f" $unit $count [dict get $unit_area $unit]]
}
close $report

# ----------------------------------------------------------------------------
# Ties, macros, taps and pins
# ----------------------------------------------------------------------------

# One tie cell for each load, so ties sit beside what they hold.
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

source flow/macros.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 1.0

source flow/pins.tcl

# ----------------------------------------------------------------------------
# Scan flops and supply grid
# ----------------------------------------------------------------------------

source flow/scan_replace.tcl
source flow/power.tcl

save_stage floorplan
