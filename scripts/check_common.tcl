# ============================================================================
# check_common.tcl: pass and fail counting of the own checks
# ============================================================================

set passed 0
set failed 0

proc check {name condition detail} {
    global passed failed
    if {$condition} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}
