# ============================================================================
# route.tcl : global route, repair and fill
# ============================================================================

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$block/clock.tcl
load_corners $build/4_cts.odb 1
if {[info exists cell_padding]} {
  set_placement_padding -global -left $cell_padding -right $cell_padding
}

# ============================================================================
# Global route
# ============================================================================

# A block may keep part of each layer's tracks free for the detailed router
if {[info exists layer_adjustments]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route \
  -guide_file             $build/5_route.guide \
  -congestion_report_file $reports/5_groute_congestion.rpt
estimate_parasitics -global_routing
report_corners 5_groute

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

global_route -start_incremental
foreach port $held_ports {
  unset_case_analysis [get_ports $port]
}
repair_design
foreach port $held_ports {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_groute_repair_congestion.rpt
estimate_parasitics -global_routing

# ============================================================================
# Fill
# ============================================================================

# Fill must match the Vt implant of its neighbours, so every flavour is
# offered. Decap cells carry M1 inside, which signals never use (M2 and up).
set fill_cells {}
foreach vt $vt_list {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt_lef_tag($vt)
  }
}

# A block fills ahead of detailed routing unless it sets fill_after_route.
# On a sparse block the fill and its M1 shapes would fill the router's
# region query.
if {![info exists fill_after_route] || !$fill_after_route} {
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}

# ============================================================================
# Output
# ============================================================================

# Detailed routing starts from this database and its guides
write_guides $build/5_1_fill.guide
write_stage $build/5_1_fill.odb

# Unless the block routes in a stage of its own, detailed routing goes on in
# this session
if {![info exists split_route] || !$split_route} {
  set route_session 1
  source flow/lib/droute.tcl
}
