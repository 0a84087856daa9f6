# ============================================================================
# macros.tcl: SRAM placement along the west-to-east data flow
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Macro origins sit on the rows and sites and on the M4 and M5 tracks, so
# the pins are on track whatever the orientation.
set x_grid 0.432
set y_grid 2.160

# Channel in front of a pin edge that faces another macro
set pin_channel 10.0

# Cell-free strip in front of each LLR RAM pin edge, for its 512 data pins.
# The east column's is twice as wide: global routing of run route-p8-7 left
# its 50 overflow (M6 22, M4 19) on gcell edges between x = 172 and 182 um,
# in front of the read-data pins of u_llr_ram2 and u_llr_ram3, and none in
# front of the mirrored west column.
set llr_keepout 4.0
set llr_keepout_east 8.0

proc macro_instance {name} {
    set inst [find_instance $name/u_macro]
    if {$inst eq "NULL"} { error "macro $name/u_macro not found" }
    return $inst
}

proc macro_size {name} {
    global dbu
    set master [[macro_instance $name] getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Places a macro with its lower-left corner on that grid, rounding up unless
# it is flush with the east or north edge of the core.
proc put_macro {name x y orientation {x_round ceil} {y_round ceil}} {
    global x_grid y_grid
    set x [expr {[tcl::mathfunc::$x_round [expr {$x / $x_grid - 1e-6}]] * $x_grid}]
    set y [expr {[tcl::mathfunc::$y_round [expr {$y / $y_grid - 1e-6}]] * $y_grid}]
    place_macro -macro_name [[macro_instance $name] getName] -location [list $x $y] -orientation $orientation -exact
}

lassign [macro_size u_chan_ram0] channel_width channel_height
lassign [macro_size u_llr_ram0]  llr_width llr_height
lassign [macro_size u_ext_ram0]  extrinsic_width extrinsic_height
lassign [macro_size u_psum_ram]  regfile_width regfile_height
lassign [macro_size u_sched_ram] schedule_width schedule_height

# ----------------------------------------------------------------------------
# West band: channel RAMs, pins facing east
# ----------------------------------------------------------------------------

# The two lower channel RAMs sit side by side in the south-west corner and the
# third in the north-west corner, leaving the middle of the west edge to the
# LLR pins and the input registers.
put_macro u_chan_ram0 $core_left $core_bottom MY
put_macro u_chan_ram1 [expr {$core_left + $channel_width + $pin_channel}] $core_bottom MY
put_macro u_chan_ram2 $core_left [expr {$core_top - $channel_height}] MY ceil floor
set west_band_right [expr {$core_left + 2 * ($channel_width + $pin_channel)}]

# ----------------------------------------------------------------------------
# LLR RAM columns facing the spine
# ----------------------------------------------------------------------------

# The spine holds the element array and the crossbar, the east band the
# list-step logic, the output stage and the register files. The width left
# between the LLR columns is shared out by their cell areas.
proc unit_area {pattern} {
    global dbu
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain_name $inst]]} {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return $area
}
set spine_area [unit_area {^u_(array|crossbar)/}]
set east_area  [unit_area {^u_(node|sorter|paths|output|psum_ram|dec_ram)/}]
set shared_width [expr {$core_right - $west_band_right - 2 * $llr_width}]
set spine_width  [expr {$shared_width * $spine_area / ($spine_area + $east_area)}]
if {$spine_width < $llr_keepout + $llr_keepout_east + 20 || $shared_width - $spine_width < $regfile_width + 10} {
    error [format "spine of %.1f um and east band of %.1f um do not fit" $spine_width [expr {$shared_width - $spine_width}]]
}

set west_column $west_band_right
set spine_left  [expr {$west_column + $llr_width}]
set spine_right [expr {$spine_left + $spine_width}]
set east_column $spine_right

# West pair mirrored so that the pin edges of all four face the spine
put_macro u_llr_ram0 $west_column $core_bottom MY
put_macro u_llr_ram1 $west_column [expr {$core_bottom + $llr_height}] MY
put_macro u_llr_ram2 $east_column $core_bottom R0
put_macro u_llr_ram3 $east_column [expr {$core_bottom + $llr_height}] R0

# ----------------------------------------------------------------------------
# North edge: extrinsic RAMs over the spine, schedule RAM over the west column
# ----------------------------------------------------------------------------

# The extrinsic RAMs face each other across the turbo control.
set spine_middle [expr {($spine_left + $spine_right) / 2}]
put_macro u_ext_ram0 [expr {$spine_middle - $pin_channel - $extrinsic_width}] [expr {$core_top - $extrinsic_height}] MY ceil floor
put_macro u_ext_ram1 [expr {$spine_middle + $pin_channel}] [expr {$core_top - $extrinsic_height}] R0 ceil floor

put_macro u_sched_ram [expr {$west_column + $llr_width - $schedule_width}] [expr {$core_top - $schedule_height}] R0 ceil floor

# ----------------------------------------------------------------------------
# East band: partial-sum and decision RAMs on the east edge, pins west
# ----------------------------------------------------------------------------

# The decision RAM stands above the output stage in the south-east corner.
set output_corner_height [expr {0.3 * ($core_top - $core_bottom)}]
set regfile_x [expr {$core_right - $regfile_width}]
put_macro u_dec_ram  $regfile_x [expr {$core_bottom + $output_corner_height}] R0 floor
put_macro u_psum_ram $regfile_x [expr {$core_bottom + $output_corner_height + $regfile_height}] R0 floor

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        lappend macros $inst
    }
}
check_macros

# ----------------------------------------------------------------------------
# Keep-outs and channels
# ----------------------------------------------------------------------------

# Cell-free strip in front of the LLR pin edges. The rows are cut there
# rather than blocked, because global placement charges every blockage of the
# die against the capacity of each placement region.
proc cut_rows_under {left bottom right top} {
    global dbu
    set block [ord::get_db_block]
    set left   [expr {round($left * $dbu)}]
    set right  [expr {round($right * $dbu)}]
    set bottom [expr {round($bottom * $dbu)}]
    set top    [expr {round($top * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
        set site  [$row getSite]
        set pitch [$row getSpacing]
        set name  [$row getName]
        set orient [$row getOrient]
        set y [$box yMin]
        set row_left  [$box xMin]
        set row_right [$box xMax]
        odb::dbRow_destroy $row
        set sites [expr {($left - $row_left) / $pitch}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_left $y $orient HORIZONTAL $sites $pitch
        }
        set start [expr {$row_left + (($right - $row_left + $pitch - 1) / $pitch) * $pitch}]
        set sites [expr {($row_right - $start) / $pitch}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $pitch
        }
    }
}

foreach {name side} {u_llr_ram0 east u_llr_ram1 east u_llr_ram2 west u_llr_ram3 west} {
    set box [[macro_instance $name] getBBox]
    set left   [expr {[$box xMin] / double($dbu)}]
    set right  [expr {[$box xMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top    [expr {[$box yMax] / double($dbu)}]
    if {$side eq "east"} {
        cut_rows_under $right $bottom [expr {$right + $llr_keepout}] $top
    } else {
        cut_rows_under [expr {$left - $llr_keepout_east}] $bottom $left $top
    }
}

# The placer would fill narrow channels between macros, and between a macro
# and the core edge, with logic that then blocks their pins. Soft blockages
# keep global placement out and leave them to buffers.
set channel_limit [expr {$pin_channel + 2.0}]
set edges [list]
foreach inst $macros { lappend edges [$inst getBBox] }
foreach box $edges {
    set left   [expr {[$box xMin] / double($dbu)}]
    set right  [expr {[$box xMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top    [expr {[$box yMax] / double($dbu)}]
    foreach next $edges {
        set next_left   [expr {[$next xMin] / double($dbu)}]
        set next_bottom [expr {[$next yMin] / double($dbu)}]
        set next_top    [expr {[$next yMax] / double($dbu)}]
        set gap [expr {$next_left - $right}]
        set low  [expr {max($bottom, $next_bottom)}]
        set high [expr {min($top, $next_top)}]
        if {$gap > 0 && $gap < $channel_limit && $high > $low} {
            create_blockage -region [list $right $low $next_left $high] -soft
        }
    }
    if {$core_top - $top > 0 && $core_top - $top < $channel_limit} {
        create_blockage -region [list $left $top $right $core_top] -soft
    }
}
