# ============================================================================
# shift_hold.tcl: hold repair of the scan shift mode
# ============================================================================

source flow/common.tcl
read_db $build/cts_func.odb

# OpenSTA keeps one mode a session here, so shift is repaired after the
# functional repair, on its database. OpenSTA passes no edge through a clock
# gate whose SE is held at 1, which would leave the gated chains untimed, so
# scan_mode is freed for this repair. That times the gated chains and both
# reset paths, a superset of shift.
prepare_design 1 constraints/cdec_shift.sdc
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement

set summary $reports/cts_summary.txt
set handle [open $summary a]
puts $handle "\nshift mode, before and after its hold repair"
close $handle
report_worst_slack -min -digits 1 >> $summary
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 1 >> $summary
report_worst_slack -max -digits 1 >> $summary
append_design_area $summary

# Cells added by repair get their supply pins here.
global_connect
save_stage cts
