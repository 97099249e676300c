# ============================================================================
# vt_common.tcl : flavour swaps shared by both Vt recovery ECOs
# ============================================================================

# Flavours from the lowest leakage up (BUFx2 at TT: 139, 1,365, 13,667 pW)
set flavours        {RVT LVT SLVT}
array set flavour_of {R RVT L LVT SL SLVT}

# ============================================================================
# Cells the ECO may move
# ============================================================================

# The ECO moves only cells that the sign-off configuration's [frozen]
# exceptions name, so that the two cannot drift apart: a synthesized gate
# that repair left in a faster flavour keeps it. Run R21's ECO moved eight
# such gates, whose names a rebuild changes, and its configuration had to
# name them by hand.
proc frozen_exceptions {config} {
  set channel [open $config]
  set text [read $channel]
  close $channel
  regsub -all -line {#.*$} $text {} text
  if {![regexp {\[frozen\](.*?)(\n\[|$)} $text -> section]
      || ![regexp {except\s*=\s*\[([^\]]*)\]} $section -> list]} {
    error "$config has no \[frozen\] except list"
  }
  set patterns [regexp -all -inline {"[^"]*"} $list]
  if {![llength $patterns]} {
    error "$config: \[frozen\] except list is empty"
  }
  return [lmap pattern $patterns { string trim $pattern \" }]
}

set frozen_except [frozen_exceptions $vt_config]
puts "vt rule: cells matching $frozen_except"

# ============================================================================
# Procedures
# ============================================================================

proc flavour {inst} {
  regexp {_ASAP7_75t_(\w+)$} [get_property $inst ref_name] -> tag
  return $::flavour_of($tag)
}

# The same cell in another flavour, or "" where the kit has none
proc master_in {inst vt} {
  regsub {_ASAP7_75t_\w+$} [get_property $inst ref_name] _ASAP7_75t_$::vt_lef_tag($vt) name
  if {![llength [get_lib_cells -quiet */$name]]} {
    return ""
  }
  return $name
}

proc set_flavour {inst vt} {
  replace_cell $inst [master_in $inst $vt]
}

proc drives_nothing {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc arrival_move {} {
  set worst 0.0
  foreach now [arrivals] then $::start_arrivals {
    set worst [expr {max($worst, abs($now - $then))}]
  }
  return $worst
}

# A swap leaves fanout as it was, so only slew and load are counted
proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc leakage {} {
  lindex [sta::design_power [sta::find_scene slow]] 2
}

# Moves and reasons of one round
proc note {round direction from to reason} {
  set key [list $round $direction $from $to $reason]
  if {![info exists ::moves($key)]} {
    set ::moves($key) 0
    lappend ::move_keys $key
  }
  incr ::moves($key)
}

# Each cell alone to the lowest flavour that keeps every bound, trying the
# lowest first. A trial that breaks a bound is moved back at once.
proc single_round {round cells clock} {
  foreach inst $cells {
    set from [flavour $inst]
    foreach vt $::flavours {
      if {$vt eq $from} break
      if {[master_in $inst $vt] eq ""} continue
      set_flavour $inst $vt
      set reason [violation $clock]
      if {$reason eq ""} {
        note $round down $from $vt "bounds kept"
        break
      }
      set_flavour $inst $from
      puts "round $round: [get_full_name $inst] $from to $vt moved back, $reason"
      regsub { \(.*\)$} $reason {} kind
      note $round up $vt $from "moved back, $kind"
    }
  }
}

# Timed cells above the lowest flavour, on the tree or off it
proc movable {inst} {
  set name [get_full_name $inst]
  foreach pattern $::frozen_except {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc candidates {clock} {
  set lowest [lindex $::flavours 0]
  set found {}
  foreach inst [get_cells *] {
    set name [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_} $name] || ![llength [get_lib_cells -quiet */$name]]} continue
    if {[flavour $inst] eq $lowest || [clock_cell $inst] != $clock || ![movable $inst]} continue
    lappend found $inst
  }
  return $found
}

proc by_slack {cells} {
  set pairs {}
  foreach inst $cells {
    lappend pairs [list $inst [cell_slack $inst]]
  }
  set sorted {}
  foreach pair [lsort -real -decreasing -index 1 $pairs] {
    lappend sorted [lindex $pair 0]
  }
  return $sorted
}

proc vt_counts {} {
  array set count {RVT 0 LVT 0 SLVT 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> tag]} {
      incr count($::flavour_of($tag))
    }
  }
  return [list $count(RVT) $count(LVT) $count(SLVT)]
}
