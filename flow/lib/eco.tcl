# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$block/clock.tcl

# A block without ECO rounds passes its routed database on unchanged
if {![info exists eco_rounds] || $eco_rounds < 1} {
  file copy -force $build/5_route.odb $build/5_3_eco.odb
  exit
}

load_corners $build/5_route.odb 1
if {[info exists cell_padding]} {
  set_placement_padding -global -left $cell_padding -right $cell_padding
}
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}

# ============================================================================
# Extracted timing
# ============================================================================

# The same extraction as the finish stage, each corner reading the SPEF on
# its own
proc read_extraction {stage} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/$stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/$stage.spef
  }
}

proc timing_met {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew violations" [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew]
  return [expr {$setup >= 0 && $hold >= 0 && $slew == 0}]
}

define_process_corner -ext_model_index 0 X
read_extraction 5_route
report_corners 5_3_eco_before

# ============================================================================
# Repair rounds
# ============================================================================

# Each round repairs on extracted parasitics, moves only new and resized
# cells, and routes again the nets that changed. The fill goes out first and
# comes back after the route.
set fill_cells {}
foreach vt $vt_list {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt_lef_tag($vt)
  }
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {[timing_met]} break
  puts "eco: round $round"

  remove_fillers
  set before [cell_states]
  global_route -start_incremental
  foreach port $held_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach port $held_ports {
    set_case_analysis 0 [get_ports $port]
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin

  # Only new and resized cells move in legalization
  set changed {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  # The router keeps every wire it finds, so the nets of changed cells lose
  # theirs and are routed again
  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      dict set rerouted [$net getName] $net
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [llength $changed] cells changed, [dict size $rerouted] nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $reports/5_3_eco_drc_$round.rpt -verbose 1

  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  read_extraction 5_3_eco
}
timing_met
report_corners 5_3_eco

# ============================================================================
# Checks and output
# ============================================================================

check_design
write_stage $build/5_3_eco.odb
