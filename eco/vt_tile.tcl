# ============================================================================
# vt_tile.tcl : Vt recovery ECO on the closed tile
# ============================================================================

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$block/clock.tcl

# ============================================================================
# Closed tile
# ============================================================================

# A Vt swap keeps every wire and pin shape, so the closed tile's extraction
# holds for every round. It equals sign-off's own extraction line for line.
set closed $::env(ECO_START)
load_corners $closed/6_final.odb 1
foreach corner {slow fast} {
  read_spef -corner $corner $closed/6_final.spef
}

# ============================================================================
# Settings
# ============================================================================

set vt_config       signoff/dmap_tile_vt.toml
source eco/vt_common.tcl

# A data cell joins the first round's batch only with this much setup slack
# above the margin. Cells nearer the margin are tried one at a time.
set batch_guard     30

# The top is timed and its tree balanced against the tile's views, whose arcs
# hold the tile's insertion delay. A clock cell therefore moves only if no
# register's clock arrival moves by more than this, at SS or FF.
set arrival_budget  2.0

# ============================================================================
# Procedures
# ============================================================================

# Buffers, inverters and gates on the tree, and its dummy loads
proc clock_cell {inst} {
  set on_clock 0
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isOutputSignal] && [$net getSigType] ne "CLOCK"} {
      return 0
    }
    if {[$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  return $on_clock
}

proc arrivals {} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    lappend times [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
  }
  return $times
}

# The first bound that the current flavours break, or ""
proc violation {clock} {
  if {$clock} {
    set move [arrival_move]
    if {$move > $::arrival_budget} {
      return [format "clock arrival moved (%.1f ps)" $move]
    }
  }
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -scene $corner]
    if {$setup < $::setup_margin} {
      return [format "setup at %s (%.1f ps)" $corner $setup]
    }
    set hold [sta::worst_slack -min -scene $corner]
    if {$hold < $::hold_floor($corner)} {
      return [format "hold at %s (%.1f ps)" $corner $hold]
    }
  }
  if {[electrical_violations] > $::start_electrical} {
    return "slew or capacitance"
  }
  return ""
}

# The whole batch to the lowest flavour at once. If it breaks a bound, it is
# moved back and its cells are tried alone.
proc batch_round {round cells clock} {
  set lowest [lindex $::flavours 0]
  set moved {}
  foreach inst $cells {
    if {[master_in $inst $lowest] eq ""} continue
    lappend moved $inst [flavour $inst]
    set_flavour $inst $lowest
  }
  set reason [violation $clock]
  if {$reason eq ""} {
    foreach {inst from} $moved {
      note $round down $from $lowest "batch kept every bound"
    }
    return
  }
  puts "round $round: batch broke $reason, each cell is tried alone"
  foreach {inst from} $moved {
    set_flavour $inst $from
  }
  single_round $round [dict keys $moved] $clock
}

# ============================================================================
# Start
# ============================================================================

set start_arrivals   [arrivals]
set start_electrical [electrical_violations]

# Hold keeps the flow's margin, or the closed tile's own figure where that
# is lower (13.4 ps at FF). Setup must start with its margin.
foreach corner {slow fast} {
  set hold_floor($corner) [expr {min($hold_margin, [sta::worst_slack -min -scene $corner])}]
}
set reason [violation 0]
if {$reason ne ""} {
  error "the closed tile already breaks $reason, so it is not closed for this ECO"
}

set move_keys {}
set leakage_at(start) [leakage]
set counts_at(start)  [vt_counts]
report_corners eco_vt_start

# ============================================================================
# Rounds
# ============================================================================

# 1: data cells with ample slack, as one batch
set data [by_slack [candidates 0]]
set batch {}
foreach inst $data {
  if {[cell_slack $inst] >= $setup_margin + $batch_guard} {
    lappend batch $inst
  }
}
batch_round 1 $batch 0
set leakage_at(1) [leakage]
set counts_at(1)  [vt_counts]

# 2: every data cell left, alone, by slack
single_round 2 [by_slack [candidates 0]] 0
set leakage_at(2) [leakage]
set counts_at(2)  [vt_counts]

# 3: dummy loads on the tree, whose outputs drive nothing
set loads {}
set tree {}
foreach inst [candidates 1] {
  if {[drives_nothing $inst]} {
    lappend loads $inst
  } else {
    lappend tree $inst
  }
}
batch_round 3 $loads 1
set leakage_at(3) [leakage]
set counts_at(3)  [vt_counts]

# 4: buffers and gates of the tree, alone
single_round 4 [by_slack $tree] 1
set leakage_at(4) [leakage]
set counts_at(4)  [vt_counts]

# ============================================================================
# Checks and output
# ============================================================================

set reason [violation 1]
if {$reason ne ""} {
  error "the ECO ends with $reason"
}

utl::teeFileBegin $reports/eco_vt.rpt
puts [format "%-6s %-5s %-5s %-5s %6s  %s" round move from to cells reason]
foreach key $move_keys {
  lassign $key round direction from to reason
  puts [format "%-6s %-5s %-5s %-5s %6d  %s" $round $direction $from $to $moves($key) $reason]
}
puts ""
puts [format "%-6s %14s %8s %8s %8s" after "leakage SS uW" RVT LVT SLVT]
foreach stage {start 1 2 3 4} {
  puts [format "%-6s %14.3f %8d %8d %8d" $stage [expr {$leakage_at($stage) * 1e6}] {*}$counts_at($stage)]
}
puts [format "largest clock arrival move %.2f ps" [arrival_move]]
utl::teeFileEnd

report_corners eco_vt
write_stage $build/5_3_eco.odb
