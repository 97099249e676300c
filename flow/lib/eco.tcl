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

# The same extraction as the finish stage, in a session of its own (see
# flow/lib/extract.tcl), each corner reading the SPEF on its own
proc read_extraction {stage odb} {
  exec env EXTRACT_DB=$odb EXTRACT_SPEF=$::build/$stage.spef \
    openroad -exit -no_init flow/lib/extract.tcl >& $::build/logs/${stage}_extract.log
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

read_extraction 5_route $build/5_route.odb
report_corners 5_3_eco_before

# ============================================================================
# Repair rounds
# ============================================================================

if {![info exists eco_route_retries]} {
  set eco_route_retries 3
}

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

# ----------------------------------------------------------------------------
# Routing of a round
# ----------------------------------------------------------------------------

# The incremental global route of a new session routes every net again, and
# the detailed router takes its guides for all of them: where a kept wire
# lies outside its net's new guide, the router routes that net a second time
# beside it (a test on the routed tile with 795 changed cells gave 113,496
# markers after the first iteration, against 1,079 for its first route). The
# router therefore gets the route stage's guides for every net whose wire is
# kept, and the new global route's guides only for the nets routed again.
proc read_guide_file {file} {
  set guides [dict create]
  set channel [open $file]
  set net ""
  set body {}
  while {[gets $channel line] >= 0} {
    if {$net eq ""} {
      set net $line
      set body [list $line]
    } else {
      lappend body $line
      if {$line eq ")"} {
        dict set guides $net [join $body \n]
        set net ""
      }
    }
  }
  close $channel
  if {$net ne ""} {
    error "$file: guide of $net is not closed"
  }
  return $guides
}

proc merge_guides {kept_file new_file rerouted merged_file} {
  set kept [read_guide_file $kept_file]
  set new [read_guide_file $new_file]
  set channel [open $merged_file w]
  set counts {0 0}
  dict for {net body} $new {
    if {[dict exists $kept $net] && $net ni $rerouted} {
      puts $channel [dict get $kept $net]
      lset counts 0 [expr {[lindex $counts 0] + 1}]
    } else {
      puts $channel $body
      lset counts 1 [expr {[lindex $counts 1] + 1}]
    }
  }
  dict for {net body} $kept {
    if {![dict exists $new $net]} {
      puts $channel $body
      lset counts 0 [expr {[lindex $counts 0] + 1}]
    }
  }
  close $channel
  puts "eco: guides of [lindex $counts 0] kept nets from the route stage, [lindex $counts 1] from the new global route"
}

# The detailed router can stop on a pin without an access point (DRT-1231)
# on a net that kept its wire; that net then loses its wire too and the
# route starts again, at most eco_route_retries times.
proc eco_detailed_route {round rerouted} {
  set new_guides $::build/5_3_eco_$round.new.guide
  set merged $::build/5_3_eco_$round.guide
  write_guides $new_guides
  merge_guides $::build/5_1_fill.guide $new_guides $rerouted $merged
  read_guides $merged
  set block [ord::get_db_block]
  for {set try 0} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::reports/5_3_eco_drc_$round.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$try >= $::eco_route_retries || ![llength $pins]} {
      error "eco: detailed route of round $round failed: $message"
    }
    # Every pin that the router reported, not only the first
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst_name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts "eco: pin $pin has no access point, net [$net getName] is routed again"
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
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
  eco_detailed_route $round [dict keys $rerouted]

  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  write_db $build/5_3_eco_$round.odb
  read_extraction 5_3_eco $build/5_3_eco_$round.odb
}
timing_met
report_corners 5_3_eco

# ============================================================================
# Checks and output
# ============================================================================

check_design
write_stage $build/5_3_eco.odb
