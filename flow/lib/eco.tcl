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

# ============================================================================
# Clock leaf nets
# ============================================================================

# Sign-off bounds the slew at every clock pin at TT, a corner the flow does
# not load. Slews at SS read 6 to 22% above TT on the top's leaf nets, so a
# leaf net whose worst load is above eco_clock_slew at SS is split: loads
# more than eco_clock_reach from the driver are grouped by distance, and each
# group gets a copy of the driver at its centre, on the driver's input net.
# The copies' input wires load the net above, which the hold repair of the
# same round cannot see before they are routed (run R20: a leaf buffer went
# from 24 to 43 ps at FF), so a round that splits is followed by another.
if {![info exists eco_clock_slew]} {
  set eco_clock_slew  55
}
if {![info exists eco_clock_reach]} {
  set eco_clock_reach 15
}

# Clock nets whose worst load slew at the slow corner is over the bound
proc slow_clock_nets {} {
  set found [dict create]
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [$iterm getName]]
      if {![llength $pin]} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$worst > $::eco_clock_slew} { dict set found [$net getName] $worst }
  }
  return $found
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc split_clock_net {net} {
  set block [ord::get_db_block]
  set reach [expr {round($::eco_clock_reach * [$block getDbUnitsPerMicron])}]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set origin [list $x $y]
    } else {
      lappend loads [list $iterm [list $x $y]]
    }
  }
  if {$driver eq ""} {
    puts "eco: clock net [$net getName] is driven by a port, which is not split"
    return 0
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
    puts "eco: clock net [$net getName] is driven by [$master getName], which is not split"
    return 0
  }

  # Each copy loads the driver's input net. On the tile, a copy behind an
  # ICGx1 took the gate from 15 to 34 ps at FF, so only a buffer's or an
  # inverter's net takes copies.
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [[$iterm getNet] getFirstOutput]
    if {$source eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$source getInst] getMaster] getName]]} {
      puts "eco: clock net [$net getName] is fed through a net that no buffer drives, which is not split"
      return 0
    }
  }

  # Far loads grouped around the farthest one left
  set far {}
  foreach load $loads {
    if {[distance [lindex $load 1] $origin] > $reach} { lappend far $load }
  }
  set near [expr {[llength $loads] - [llength $far]}]
  set copies 0
  while {[llength $far]} {
    set seed ""
    set farthest -1
    foreach load $far {
      set span [distance [lindex $load 1] $origin]
      if {$span > $farthest} {
        set farthest $span
        set seed $load
      }
    }
    set group {}
    set rest {}
    foreach load $far {
      if {[distance [lindex $load 1] [lindex $seed 1]] <= 2 * $reach} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set far $rest

    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1 0]
      incr sum_y [lindex $load 1 1]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]

    # A driver with no load near it stays, since moving it would hang its
    # wire on the net above, which may be a trunk of the tree (the SRAM
    # clock buffers hang on nets near the root)
    if {$near == 0 && [llength $far] == 0} {
      puts "eco: clock net [$net getName] has no load near its driver, the last group stays on it"
      break
    }

    incr ::clock_copies
    set name clock_split_$::clock_copies
    set copy [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $centre_x $centre_y
    $copy setPlacementStatus PLACED
    incr copies
  }
  return $copies
}

proc split_clock_nets {} {
  if {![info exists ::clock_copies]} {
    set ::clock_copies 0
  }
  set nets [slow_clock_nets]
  set copies 0
  set block [ord::get_db_block]
  dict for {name slew} $nets {
    set added [split_clock_net [$block findNet $name]]
    puts [format "eco: clock net %s, worst load %.1f ps at SS, %d driver copies" $name $slew $added]
    incr copies $added
  }
  return $copies
}

# ============================================================================
# Last hold misses
# ============================================================================

# repair_timing -hold can stop with a few endpoints left (RSZ-0064). On the
# routed top it left the core reset synchronizer's clear pins at -25 ps at
# FF, and ring_out_data at -14 ps. Each endpoint (a register pin or an
# output port) still short then gets a delay cell of its own ahead of
# its pin, the largest whose delay at SS its setup or recovery slack can
# take: {cell, slack in ps that the cell needs}.
if {![info exists eco_mend_cells]} {
  set eco_mend_cells {
    HB4xp67_ASAP7_75t_R 150
    HB3xp67_ASAP7_75t_R 110
    HB2xp67_ASAP7_75t_R  80
    HB1xp67_ASAP7_75t_R  40
  }
}
if {![info exists eco_mend_passes]} {
  set eco_mend_passes 4
}

proc mend_hold {} {
  set mended 0
  for {set pass 1} {$pass <= $::eco_mend_passes} {incr pass} {

    # Path ends go stale once the netlist changes, so names come first
    set short {}
    foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
      lappend short [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
    }
    if {![llength $short]} break

    set inserted 0
    foreach {name hold} $short {
      set pin [get_ports -quiet $name]
      if {![llength $pin]} {
        set pin [get_pins $name]
      }
      # Note that a clear pin also starts paths through its flop (RESETN to
      # QN to the next stage). Neither the pin's slack nor -through reported
      # them in R20c, where the next round's setup repair absorbed a delay
      # cell on such a pin.
      set setup [get_property $pin slack_max]
      foreach end [find_timing_paths -path_delay max -through $pin -group_path_count 1] {
        set setup [expr {min($setup, [$end slack] * 1e12)}]
      }
      set cell ""
      foreach {candidate needed} $::eco_mend_cells {
        if {$setup >= $needed} {
          set cell $candidate
          break
        }
      }
      if {$cell eq ""} {
        puts [format "eco: %s, hold %.1f ps, keeps %.1f ps of setup only and gets no delay cell" $name $hold $setup]
        continue
      }
      incr ::mend_cells
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name mend_hold_$::mend_cells -net_name mend_hold_$::mend_cells
      puts [format "eco: %s, hold %.1f ps, setup %.1f ps, %s as mend_hold_%d" $name $hold $setup $cell $::mend_cells]
      incr inserted
    }
    incr mended $inserted
    if {!$inserted} break
  }
  return $mended
}

proc timing_met {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set clocks [dict size [slow_clock_nets]]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew violations, %d clock nets over %.0f ps" \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $clocks $::eco_clock_slew]
  return [expr {$setup >= 0 && $hold >= 0 && $slew == 0 && $clocks == 0}]
}

read_extraction 5_route $build/5_route.odb
report_corners 5_3_eco_before

# ============================================================================
# Repair rounds
# ============================================================================

if {![info exists eco_route_retries]} {
  set eco_route_retries 3
}

# R19's extracted slews at SS passed the flow's repair and read up to
# 339 ps at sign-off against 320, so the round repairs to a tenth below.
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 10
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
  puts "eco: guides of [lindex $counts 0] kept nets from [file tail $kept_file], [lindex $counts 1] from the new global route"
}

# The detailed router can stop on a pin without an access point (DRT-1231)
# on a net that kept its wire; that net then loses its wire too and the
# route starts again, at most eco_route_retries times.
proc eco_detailed_route {round rerouted} {
  set new_guides $::build/5_3_eco_$round.new.guide
  set merged $::build/5_3_eco_$round.guide
  set kept $::build/5_1_fill.guide
  if {$round > 1} {
    set kept $::build/5_3_eco_[expr {$round - 1}].guide
  }
  write_guides $new_guides
  merge_guides $kept $new_guides $rerouted $merged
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

set mend_cells 0
set last_round $eco_rounds
for {set round 1} {$round <= $last_round} {incr round} {
  if {[timing_met]} break
  puts "eco: round $round"

  remove_fillers
  set before [cell_states]
  global_route -start_incremental
  if {$round == 1} {
    set copies [split_clock_nets]
    puts "eco: $copies clock driver copies"
    if {$copies > 0} {
      set last_round [expr {max($last_round, 2)}]
    }
  }
  foreach port $held_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $eco_slew_margin
  foreach port $held_ports {
    set_case_analysis 0 [get_ports $port]
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  puts "eco: [mend_hold] delay cells for the last hold misses"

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

  # A block may have the router start again from guides alone: every signal
  # and clock net loses its wire, and the nets that kept their cells keep the
  # route stage's guides. A second session's router finds pins without an
  # access point on nets whose wires it kept (DRT-1231), which a route from
  # guides alone does not meet.
  if {[info exists eco_reroute_all] && $eco_reroute_all} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco: every wire removed ($cleared nets), the router starts from the guides"
  }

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
