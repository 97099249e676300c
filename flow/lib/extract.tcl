# ============================================================================
# extract.tcl : extraction of a routed database in a session of its own
# ============================================================================

# The ECO stage extracts in a separate session: extraction in the session
# that later runs the detailed router left that router with 48,579 markers
# at 30% of its first iteration on the unchanged routed tile, against 22
# without it, so the wires that the router reads are not those of the
# routed database once extract_parasitics has run on them.
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$block/clock.tcl
load_corners $::env(EXTRACT_DB) 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_parasitics $::env(EXTRACT_SPEF)
