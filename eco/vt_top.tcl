# ============================================================================
# vt_top.tcl : Vt recovery ECO on the closed top
# ============================================================================

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$block/clock.tcl

# ============================================================================
# Tile views
# ============================================================================

# The top's setup names the closed tile's views. The tile after its own Vt
# ECO keeps its pins and shapes but not its arcs, so the top is timed with
# that tile's views where they have been written. Only this session reads
# them in place of the setup's.
if {[info exists ::env(TILE_VIEWS)] && $::env(TILE_VIEWS) ne ""} {
  set tile_views $::env(TILE_VIEWS)
} elseif {[file exists build/dmap_tile_vt/views/dmap_tile_ss.lib]} {
  set tile_views build/dmap_tile_vt/views
}
foreach corner {ss tt ff} {
  set file $tile_views/dmap_tile_$corner.lib
  if {![file exists $file]} {
    error "tile view $file is missing"
  }
  set macro_libs($corner) [list $file $sram_lib]
}
set macro_lefs [list $tile_views/dmap_tile.lef $sram_lef]

# ============================================================================
# Closed top
# ============================================================================

# A Vt swap keeps every wire and pin shape, so the closed top's extraction
# holds for every round
set closed $::env(ECO_START)
load_corners $closed/6_final.odb 1
foreach corner {slow fast} {
  read_spef -corner $corner $closed/6_final.spef
}
# The port budgets are set against the register nearest the clock's mean
# arrival, picked when the constraints are read: read again after the SPEF,
# as the repair stage and the sign-off read them. Read before it, they gave
# R33's closed top -1.7 ps of setup at SS on a port path with the tile's Vt
# views, and the ECO refused the top; read after it, +5.3 ps.
budgets_on_parasitics
check_tile_views

# ============================================================================
# Settings
# ============================================================================

set vt_config       signoff/dmap_top_vt.toml
source eco/vt_common.tcl

# A data cell joins the first round's batch only with this much setup slack
# above the margin. Cells nearer the margin are tried one at a time.
set batch_guard     30

# The tile ECO's budget. The port registers, the tiles' clock pins and the
# SRAM advance were balanced on these arrivals, and the top's hand-off views
# carry its insertion delay, so a clock cell moves only if no register or
# macro clock pin moves by more than this, at SS or FF.
set arrival_budget  2.0

# ============================================================================
# Procedures
# ============================================================================

# Buffers, inverters and gates on the tree, and its dummy loads, as STA
# propagates the clocks rather than by the nets' signal type
proc clock_cell {inst} {
  set on_clock 0
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && [sta::is_clock $pin]} {
      set on_clock 1
    } elseif {$direction eq "output" && [llength [get_nets -quiet -of_objects $pin]] && ![sta::is_clock $pin]} {
      return 0
    }
  }
  return $on_clock
}

# Clock pins of the registers, the tiles and the SRAMs
proc clock_sinks {} {
  set pins [all_registers -clock_pins]
  foreach inst [get_cells *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

proc arrivals {} {
  set times {}
  foreach pin $::sinks {
    lappend times [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
  }
  return $times
}

# Hold endpoints under the margin at one corner, with their slack
proc short_holds {corner} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $::hold_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return $found
}

# An endpoint under the hold margin that was not under it at the start, or
# has lost slack since, or ""
proc hold_loss {corner} {
  dict for {pin slack} [short_holds $corner] {
    if {![dict exists $::start_holds($corner) $pin]} {
      return [format "%s newly at %.1f ps" $pin $slack]
    }
    set then [dict get $::start_holds($corner) $pin]
    if {$slack < $then} {
      return [format "%s from %.1f to %.1f ps" $pin $then $slack]
    }
  }
  return ""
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
    if {$hold >= $::hold_margin} continue
    if {$hold < $::hold_floor($corner)} {
      return [format "hold at %s (%.1f ps)" $corner $hold]
    }
    set loss [hold_loss $corner]
    if {$loss ne ""} {
      return "hold at $corner ($loss)"
    }
  }
  if {[electrical_violations] > $::start_electrical} {
    return "slew or capacitance"
  }
  return ""
}

# The whole batch to the lowest flavour at once. A batch that breaks a
# bound is moved back and tried again as two halves, down to single cells.
# A trial takes about 0.8 s on the top, which has over 2,000 data cells to
# move, and halving finds the few that can't move in far fewer trials.
proc batch_round {round cells clock} {
  set lowest [lindex $::flavours 0]
  set movable {}
  foreach inst $cells {
    if {[master_in $inst $lowest] ne ""} {
      lappend movable $inst
    }
  }
  if {[llength $movable] <= 1} {
    single_round $round $movable $clock
    return
  }
  set moved {}
  foreach inst $movable {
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
  puts "round $round: batch of [llength $movable] broke $reason, tried as two halves"
  foreach {inst from} $moved {
    set_flavour $inst $from
  }
  set half [expr {[llength $movable] / 2}]
  batch_round $round [lrange $movable 0 [expr {$half - 1}]] $clock
  batch_round $round [lrange $movable $half end] $clock
}

proc corner_figures {} {
  set figures {}
  foreach corner {slow fast} {
    lappend figures [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner] \
      [dict size [short_holds $corner]]
  }
  return $figures
}

# ============================================================================
# Start
# ============================================================================

set sinks            [clock_sinks]
set start_arrivals   [arrivals]
set start_electrical [electrical_violations]

# Setup must start with its margin. The closed top may miss hold by a few ps
# at FF, so hold is held to its own start where that is under the margin:
# no endpoint may fall under the margin that was not under it, and none
# under it may lose slack.
foreach corner {slow fast} {
  set hold_floor($corner)  [expr {min($hold_margin, [sta::worst_slack -min -scene $corner])}]
  set start_holds($corner) [short_holds $corner]
}
set reason [violation 0]
if {$reason ne ""} {
  error "the closed top already breaks $reason, so it is not closed for this ECO"
}

set masters [dict create]
foreach inst [get_cells *] {
  dict set masters [get_full_name $inst] [get_property $inst ref_name]
}

set move_keys {}
set leakage_at(start) [leakage]
set counts_at(start)  [vt_counts]
set figures_at(start) [corner_figures]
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
set figures_at(end) [corner_figures]

# Changed cells by name, as the frozen check's exceptions. Digits are folded
# where more than three cells share a pattern, but synthesized gates keep
# their own names.
set by_pattern [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[get_property $inst ref_name] eq [dict get $masters $name]} continue
  if {[regexp {(^|/)_[0-9]+_$} $name]} {
    dict lappend by_pattern $name $name
    continue
  }
  regsub -all {[0-9]+} $name * pattern
  dict lappend by_pattern $pattern $name
}
set changed [dict create]
dict for {pattern names} $by_pattern {
  if {[llength $names] > 3} {
    dict set changed $pattern [llength $names]
  } else {
    foreach name $names {
      dict set changed $name 1
    }
  }
}

utl::teeFileBegin $reports/eco_vt.rpt
puts "closed top  $closed"
puts "tile views  $tile_views"
puts ""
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
puts ""
puts [format "%-6s %-6s %12s %12s %14s" corner stage "setup ps" "hold ps" "hold < margin"]
foreach corner {slow fast} offset {0 3} {
  foreach stage {start end} {
    lassign [lrange $figures_at($stage) $offset [expr {$offset + 2}]] setup hold short
    puts [format "%-6s %-6s %12.1f %12.1f %14d" $corner $stage $setup $hold $short]
  }
}
puts ""
foreach corner {slow fast} {
  if {$hold_floor($corner) < $hold_margin} {
    puts [format "hold at %s starts at %.1f ps, under the %.0f ps margin: judged against the start, endpoint by endpoint" \
      $corner $hold_floor($corner) $hold_margin]
  }
}
puts [format "largest clock arrival move %.2f ps over %d clock pins" [arrival_move] [llength $sinks]]
puts ""
puts [format "%-40s %6s" "changed cells" count]
foreach pattern [lsort [dict keys $changed]] {
  puts [format "%-40s %6d" $pattern [dict get $changed $pattern]]
}
utl::teeFileEnd

report_corners eco_vt
write_stage $build/5_3_eco.odb
