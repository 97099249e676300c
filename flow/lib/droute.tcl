# ============================================================================
# droute.tcl : detailed route and late fill
# ============================================================================

# A block that routes in one session sources this file from route.tcl
if {![info exists route_session]} {
  source flow/lib/common.tcl
  source flow/lib/corners.tcl
  source flow/$block/clock.tcl
  load_corners $build/5_1_fill.odb 1
  read_guides $build/5_1_fill.guide
}

# ============================================================================
# Detailed route
# ============================================================================

# A block may bound the router's iterations, so that a route that does not
# converge still ends with its violations reported.
set route_args {}
if {[info exists route_iterations]} {
  lappend route_args -droute_end_iter $route_iterations
}
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1 -drc_report_iter_step 1 {*}$route_args

# ============================================================================
# Late fill
# ============================================================================

# Signals route on M2 and up, so the decap cells' M1 cannot touch a wire
if {[info exists fill_after_route] && $fill_after_route} {
  set fill_cells {}
  foreach vt $vt_list {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt_lef_tag($vt)
    }
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}

# ASAP7's technology LEF has no antenna rules, so this check can only confirm
# that none are broken.
check_antennas -report_file $reports/5_route_antenna.rpt

# ============================================================================
# Checks and output
# ============================================================================

check_design
write_stage $build/5_route.odb
