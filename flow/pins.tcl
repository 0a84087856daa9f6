# ============================================================================
# pins.tcl: port placement by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set die_width  [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    return $names
}

proc span {low high} {
    return "[format %.3f $low]-[format %.3f $high]"
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# The core clock enters at the middle, with its reset beside it.
set middle [expr {$die_left + $die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle $die_top] -pin_size {0.024 0.5} -force_to_die_boundary
set_io_pin_constraint -pin_names rst_n -region top:[span [expr {$middle + 1}] [expr {$middle + 5}]]

# Ring pins over the ring node and the schedule RAM in the west part, scan
# pins in the east part.
set_io_pin_constraint -pin_names [port_names {ring_*}] \
    -region top:[span [expr {$die_left + 0.15 * $die_width}] [expr {$die_left + 0.40 * $die_width}]]
set_io_pin_constraint -pin_names [port_names {scan_*}] \
    -region top:[span [expr {$die_left + 0.55 * $die_width}] [expr {$die_left + 0.90 * $die_width}]]

# ----------------------------------------------------------------------------
# West edge: LLR input between the channel RAMs
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [port_names {llr_*}] \
    -region left:[span [expr {$die_bottom + 0.32 * $die_height}] [expr {$die_bottom + 0.68 * $die_height}]]

# ----------------------------------------------------------------------------
# East edge: decoded output beside the output stage in the south-east corner
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [port_names {dec_*}] \
    -region right:[span [expr {$die_bottom + 0.03 * $die_height}] [expr {$die_bottom + 0.28 * $die_height}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
