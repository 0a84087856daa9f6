# ============================================================================
# regions.tcl: element groups and crossbar placed in the spine
# ============================================================================

# Each pair of list paths sits level with the LLR RAM that holds its rows,
# so the write-back stays local and only the read crosses the spine. The
# crossbar takes a column down the middle.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc edges_of {name} {
    set box [[find_instance $name/u_macro] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The spine runs from the south edge of the LLR RAMs up to the extrinsic
# RAMs, and its south and north halves take two path pairs each.
set llr_keepout 4.0
lassign [edges_of u_llr_ram0] - spine_bottom west_edge
lassign [edges_of u_llr_ram3] east_edge
lassign [edges_of u_ext_ram0] - spine_top
set spine_top [expr {$spine_top - round(1.0 * $dbu)}]
set middle    [expr {($spine_bottom + $spine_top) / 2}]
set keepout   [expr {round($llr_keepout * $dbu)}]
set spine_left  [expr {$west_edge + $keepout}]
set spine_right [expr {$east_edge - $keepout}]

# Sort the cells of the array and the crossbar by group
set members [dict create]
set areas   [dict create crossbar 0]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp {^u_array/g_path\[([0-7])\]} $name match path]} {
        set group "path$path"
    } elseif {[string match u_crossbar/* $name]} {
        set group crossbar
    } else {
        continue
    }
    dict lappend members $group $inst
    set master [$inst getMaster]
    dict incr areas $group [expr {[$master getWidth] * [$master getHeight]}]
}
foreach path {0 1 2 3 4 5 6 7} {
    if {![dict exists $members path$path]} { error "no cells found for u_array/g_path\[$path\]" }
}

# The crossbar column is as wide as its share of the spine's cell area.
set total [tcl::mathop::+ {*}[dict values $areas]]
set crossbar_width [expr {round(($spine_right - $spine_left) * [dict get $areas crossbar] / double($total))}]
set spine_middle   [expr {($spine_left + $spine_right) / 2}]
set crossbar_left  [expr {$spine_middle - $crossbar_width / 2}]
set crossbar_right [expr {$crossbar_left + $crossbar_width}]

proc fence {name box insts} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
}

fence crossbar [list $crossbar_left $spine_bottom $crossbar_right $spine_top] [dict get $members crossbar]

# Paths 0 and 1 beside LLR0, 2 and 3 beside LLR1, 4 and 5 beside LLR2, 6 and
# 7 beside LLR3
foreach {paths box} [list \
        {0 1} [list $spine_left     $spine_bottom $crossbar_left $middle] \
        {2 3} [list $spine_left     $middle       $crossbar_left $spine_top] \
        {4 5} [list $crossbar_right $spine_bottom $spine_right   $middle] \
        {6 7} [list $crossbar_right $middle       $spine_right   $spine_top]] {
    set insts [concat {*}[lmap path $paths {dict get $members path$path}]]
    fence "paths_[join $paths _]" $box $insts
}

set spine_area [expr {double($spine_right - $spine_left) * ($spine_top - $spine_bottom)}]
puts [format "spine regions: %.1f x %.1f um, cell density %.2f, crossbar column %.1f um" \
    [expr {($spine_right - $spine_left) / double($dbu)}] [expr {($spine_top - $spine_bottom) / double($dbu)}] \
    [expr {$total / $spine_area}] [expr {$crossbar_width / double($dbu)}]]
