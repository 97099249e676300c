# ============================================================================
# groute.tcl : global route probe of the placed design
# ============================================================================

source flow/lib/common.tcl
load_stage $build/3_place.odb

# ============================================================================
# Global route
# ============================================================================

# The probe judges congestion and pin access before the clock tree, so that a
# floorplan change is seen at this stage and not after detailed routing.
global_route \
  -guide_file                $build/3_groute.guide \
  -congestion_report_file    $reports/3_groute_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_stage 3_groute
