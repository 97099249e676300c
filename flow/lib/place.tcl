# ============================================================================
# place.tcl : timing-driven global placement, repair and legalization
# ============================================================================

source flow/lib/common.tcl
load_stage $build/2_floorplan.odb

# ============================================================================
# Global placement
# ============================================================================

# Synthesis buffers are rebuilt by repair from placed wire lengths
remove_buffers
buffer_ports
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# ============================================================================
# Electrical repair
# ============================================================================

repair_design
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
write_stage $build/3_place.odb
