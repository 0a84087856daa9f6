# ============================================================================
# extract.tcl: extraction of a routed database in a session of its own
# ============================================================================

# Extraction drops the router's patches from the database in memory (see
# final.tcl). The repair stage therefore extracts each round's database in
# a session of its own and routes on an untouched copy: in run route-p8-7's
# first repair attempt, detailed routing after extraction in the same
# session found 5.9 million violations in its first iteration.
# Environment: EXTRACT_DB (database), EXTRACT_SPEF (output).
source flow/common.tcl
foreach name {EXTRACT_DB EXTRACT_SPEF} {
    if {![info exists ::env($name)]} { error "extract.tcl: $name not set" }
}
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
