# ============================================================================
# place.tcl : timing-driven global placement, repair and legalization
# ============================================================================

source flow/lib/common.tcl
load_stage $build/2_floorplan.odb

# A block may pad every cell by some sites on each side, which the placer and
# every legalization keep free for pin access.
if {[info exists cell_padding]} {
  set_placement_padding -global -left $cell_padding -right $cell_padding
}

# ============================================================================
# Global placement
# ============================================================================

# Synthesis buffers are rebuilt by repair from placed wire lengths
remove_buffers
buffer_ports
global_placement -timing_driven -density $place_density

# ============================================================================
# Scan chains
# ============================================================================

source flow/lib/scan.tcl
stitch_scan_chains
estimate_parasitics -placement

# ============================================================================
# Electrical repair
# ============================================================================

# Case analysis holds the test controls at 0 in func, which would leave their
# nets (scan enable reaches every scan flop and clock gate) unbuffered, so
# repair sees them free.
foreach port $held_ports {
  unset_case_analysis [get_ports $port]
}
repair_design
foreach port $held_ports {
  set_case_analysis 0 [get_ports $port]
}
estimate_parasitics -placement

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Checks and output
# ============================================================================

global_connect
check_design
report_stage 3_place
remove_dead_ties
write_stage $build/3_place.odb
