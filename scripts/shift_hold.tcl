# ============================================================================
# shift_hold.tcl : hold of every scan hop in shift mode
# ============================================================================

# Run by scripts/shift_hold.sh in sta, with LEVEL, CORNER and HOPS (the hop
# list of scripts/scan_shift.py --hops), and BLOCK and BUILD.
set check shift_hold
set ::env(MODE) shift
source scripts/flat_design.tcl

set hop_file [setting HOPS $build/hops.txt]
if {![file readable $hop_file]} {
  fail "missing hop list $hop_file"
}

# ============================================================================
# Hop list
# ============================================================================

set hops {}
set chain_sizes {}
set line_number 0
set channel [open $hop_file]
while {[gets $channel line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
  switch -- [lindex $words 0] {
    design {
      if {[llength $words] != 2 || [lindex $words 1] ne $design} {
        fail "$hop_file:$line_number: the list is for [lindex $words 1], not $design"
      }
    }
    netlist {}
    chain {
      if {[llength $words] != 3 || ![string is integer -strict [lindex $words 2]]} {
        fail "$hop_file:$line_number: unparsed line '$line'"
      }
      dict set chain_sizes [lindex $words 1] [lindex $words 2]
    }
    hop {
      if {[llength $words] != 8 || [lindex $words 3] ni {port flop lockup tile}} {
        fail "$hop_file:$line_number: unparsed line '$line'"
      }
      lappend hops [lrange $words 1 end]
    }
    default {
      fail "$hop_file:$line_number: unparsed line '$line'"
    }
  }
}
close $channel

if {![dict size $chain_sizes]} {
  fail "$hop_file holds no chain"
}
dict for {chain size} $chain_sizes {
  set count 0
  foreach hop $hops {
    if {[lindex $hop 0] eq $chain} { incr count }
  }
  if {$count != $size + 1} {
    fail "$hop_file: chain $chain has $size elements and $count hops"
  }
}
puts "$check: $session [llength $hops] hops of [dict size $chain_sizes] chains from $hop_file"

# ============================================================================
# Hops in the timing graph
# ============================================================================

proc instance_of {name} {
  if {[regexp {^scan_(in|out)\[\d+\]$} $name]} { return "" }
  return [string range $name 0 [string last / $name]-1]
}

# Every hop must be a connection in the graph, whatever the clocks: the
# launching pin must be among the capturing pin's start points.
set capture_pins {}
foreach hop $hops {
  lassign $hop chain index kind from to
  foreach name [list $from $to] {
    if {[sta::find_pin $name] eq "NULL"} {
      fail "hop $chain.$index: $name is not in the timing graph"
    }
  }
  set starts {}
  foreach start [get_fanin -to [sta::find_pin $to] -startpoints_only -flat -trace_arcs all] {
    lappend starts [get_full_name $start]
  }
  if {$from ni $starts} {
    fail "hop $chain.$index: no path from $from to $to in the timing graph"
  }
  lappend capture_pins [sta::find_pin $to]
}

# Every chain flop must be shifting, with its SE pin at 1 by the constraints.
# With SE at 0 the SI pin keeps its plain hold check, but the checks that
# the library conditions on SE drop out.
set not_shifting {}
foreach hop $hops {
  set to [lindex $hop 4]
  if {![string match */SI $to]} continue
  if {[sta::pin_sim_logic_value [sta::find_pin [instance_of $to]/SE]] ne "1"} {
    lappend not_shifting [instance_of $to]
  }
}
if {[llength $not_shifting]} {
  fail "[llength $not_shifting] chain flop(s) not shifting (SE not at 1) with $sdc, first [lindex $not_shifting 0]"
}

# ============================================================================
# Hold of each hop
# ============================================================================

# {slack start} of the worst hold path into each capturing pin
proc hold_paths {pins} {
  set found {}
  foreach path_end [find_timing_paths -to $pins -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[dict exists $found $end] && [lindex [dict get $found $end] 0] <= $slack} continue
    dict set found $end [list $slack [get_full_name [get_property $path_end startpoint]]]
  }
  return $found
}

# The slack of one hop, or "" when no timed path joins its ends. Only a
# capturing pin whose worst path starts elsewhere is searched again.
proc hop_slack {paths from to} {
  if {![dict exists $paths $to]} { return "" }
  lassign [dict get $paths $to] slack start
  if {$start eq $from} { return $slack }
  set path_ends [find_timing_paths -from [sta::find_pin $from] -to [sta::find_pin $to] -path_delay min -endpoint_path_count 1]
  if {![llength $path_ends]} { return "" }
  return [expr {[[lindex $path_ends 0] slack] * 1e12}]
}

# A register is clocked when its active edge reaches its clock pin. With
# its SE pin held at 1 an ICG passes the falling edge alone.
proc is_clocked {instance} {
  if {$instance eq ""} { return 1 }
  set pin [sta::find_pin $instance/CLK]
  set edge [expr {[regexp {^(SDF|DFF)L} [get_property [$pin instance] ref_name]] ? "fall" : "rise"}]
  return [expr {![string match *INF [get_property $pin arrival_min_$edge]]}]
}

set paths [hold_paths $capture_pins]
set results {}
set untimed {}
foreach hop $hops {
  lassign $hop chain index kind from to
  set slack [hop_slack $paths $from $to]
  lappend results $slack
  if {$slack eq ""} { lappend untimed $hop }
}
puts "$check: $session [llength $untimed] of [llength $hops] hops untimed with $sdc"

# ============================================================================
# Gated registers
# ============================================================================

set gated {}
foreach hop $hops {
  lassign $hop chain index kind from to from_gate to_gate
  if {$from_gate ne "-"} { dict set gated [instance_of $from] [list $from_gate [is_clocked [instance_of $from]]] }
  if {$to_gate ne "-"} { dict set gated [instance_of $to] [list $to_gate [is_clocked [instance_of $to]]] }
}

# An untimed hop is explained only by a gated register that is unclocked
set reasons {}
set gated_hops {}
foreach hop $untimed {
  lassign $hop chain index kind from to from_gate to_gate
  set reason "no timed path between clocked registers"
  foreach end [list $from $to] gate [list $from_gate $to_gate] {
    if {[is_clocked [instance_of $end]]} continue
    if {$gate eq "-"} {
      set reason "register unclocked, behind no clock gate"
      break
    }
    set reason "gated register unclocked"
  }
  dict set reasons $chain.$index $reason
  if {$reason eq "gated register unclocked"} { lappend gated_hops $hop }
}

# An ICG whose SE pin is held at 1 passes no rising edge in OpenSTA, so the
# hops of the registers behind it are timed again with scan_en released and
# case analysis 1 on every scan flop's SE pin instead. The gates' SE pins are
# then free, and the timer passes the clock through them as the gate does
# in silicon while shifting.
set released {}
set released_clocked {}
if {[llength $gated_hops]} {
  set scan_enable_pins {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [$pin instance] ref_name]]} {
      lappend scan_enable_pins $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enable_pins
  puts "$check: $session scan_en released, case analysis 1 on [llength $scan_enable_pins] scan flop SE pins"

  set pins {}
  foreach hop $gated_hops {
    lappend pins [sta::find_pin [lindex $hop 4]]
  }
  set paths [hold_paths $pins]
  foreach hop $gated_hops {
    lassign $hop chain index kind from to
    dict set released $chain.$index [hop_slack $paths $from $to]
  }
  dict for {register state} $gated {
    dict set released_clocked $register [is_clocked $register]
  }
}

# ============================================================================
# Report
# ============================================================================

proc slack_text {slack} {
  if {$slack eq ""} { return untimed }
  return [format %+.1f $slack]
}

set report $reports/$session.rpt
set channel [open $report w]
puts $channel "level        $level"
puts $channel "corner       $corner"
puts $channel "constraints  $sdc"
puts $channel "hop list     $hop_file"
puts $channel "hops         [llength $hops]"
puts $channel ""
puts $channel "Hold of every hop (ps): with the constraints, and with the clock gates' SE released"
puts $channel [format "%-5s %6s %-6s %10s %10s  %s" chain hop kind hold released "launch > capture"]

set worst ""
set constrained_worst ""
set negative {}
set still_untimed {}
array set chain_worst {}
array set chain_untimed {}
foreach hop $hops slack $results {
  lassign $hop chain index kind from to
  set final $slack
  set second ""
  if {[dict exists $released $chain.$index]} {
    set second [dict get $released $chain.$index]
    set final $second
  }
  if {$final eq ""} {
    lappend still_untimed $hop
  } else {
    if {$final < 0} { lappend negative $hop }
    if {$worst eq "" || $final < [lindex $worst 0]} { set worst [list $final $chain $index $from $to] }
    if {![info exists chain_worst($chain)] || $final < $chain_worst($chain)} { set chain_worst($chain) $final }
  }
  if {$slack eq ""} {
    incr chain_untimed($chain)
  } elseif {$constrained_worst eq "" || $slack < [lindex $constrained_worst 0]} {
    set constrained_worst [list $slack $chain $index]
  }
  puts $channel [format "%-5s %6d %-6s %10s %10s  %s > %s" $chain $index $kind [slack_text $slack] \
    [expr {[dict exists $released $chain.$index] ? [slack_text $second] : "-"}] $from $to]
}
puts $channel ""
puts $channel "Gated registers (behind an ICG): clocked in shift and scan hops timed, with the constraints and with SE released"
puts $channel [format "%-64s %-8s %-6s %-8s %-6s %s" register clocked timed clocked timed gate]
set untimed_registers {}
foreach hop $untimed {
  dict set untimed_registers [instance_of [lindex $hop 3]] 1
  dict set untimed_registers [instance_of [lindex $hop 4]] 1
}
set still_untimed_registers {}
foreach hop $still_untimed {
  dict set still_untimed_registers [instance_of [lindex $hop 3]] 1
  dict set still_untimed_registers [instance_of [lindex $hop 4]] 1
}
set gated_unclocked 0
dict for {register state} $gated {
  lassign $state gate is
  if {!$is} { incr gated_unclocked }
  set later [expr {[dict exists $released_clocked $register] ? [dict get $released_clocked $register] : $is}]
  puts $channel [format "%-64s %-8s %-6s %-8s %-6s %s" $register [expr {$is ? "yes" : "no"}] \
    [expr {[dict exists $untimed_registers $register] ? "no" : "yes"}] [expr {$later ? "yes" : "no"}] \
    [expr {[dict exists $still_untimed_registers $register] ? "no" : "yes"}] $gate]
}
close $channel

# ============================================================================
# Result
# ============================================================================

set by_reason {}
dict for {key reason} $reasons {
  dict incr by_reason $reason
}
puts [format "%-6s %6s %8s %10s" chain hops untimed "worst ps"]
dict for {chain size} $chain_sizes {
  puts [format "%-6s %6d %8d %10s" $chain [expr {$size + 1}] \
    [expr {[info exists chain_untimed($chain)] ? $chain_untimed($chain) : 0}] \
    [expr {[info exists chain_worst($chain)] ? [format %+.1f $chain_worst($chain)] : "-"}]]
}
puts "$check: $session [dict size $gated] gated registers, $gated_unclocked of them unclocked with $sdc"
dict for {reason count} $by_reason {
  puts "$check: $session $count hops untimed with the constraints: $reason"
}
if {$constrained_worst ne ""} {
  puts [format "%s: %s worst hop timed with the constraints %+.1f ps, chain %s hop %s" $check $session {*}$constrained_worst]
}
# Flat timing reads the same constraints in sta and leaves the same hops
# out. The sign-off times the gated registers in its own shift mode, and the
# scan shift simulation shifts them at zero delay.
if {[dict size $released]} {
  puts "$check: $session [expr {[llength $untimed] - [llength $still_untimed]}] of [llength $untimed] untimed hops timed with the clock gates' SE released"
  puts "$check: $session these hops are not in flat timing's shift sessions, which read the same constraints"
}
if {$worst ne ""} {
  lassign $worst slack chain index from to
  puts [format "%s: %s worst hop %+.1f ps, chain %s hop %s, %s > %s" $check $session $slack $chain $index $from $to]
}
puts "$check: $session report $report"

set failures {}
if {$unannotated_count} {
  lappend failures "$unannotated_count unannotated net(s), first [join [lrange $unannotated 0 4] {, }]"
}
if {[llength $still_untimed]} {
  set names {}
  foreach hop [lrange $still_untimed 0 4] {
    set key [lindex $hop 0].[lindex $hop 1]
    set reason [expr {[dict exists $released $key] ? "no timed path with the gates open" : [dict get $reasons $key]}]
    lappend names "$key ($reason)"
  }
  lappend failures "[llength $still_untimed] hop(s) untimed, first [join $names {, }]"
}
foreach reason [dict keys $by_reason] {
  if {$reason ne "gated register unclocked"} {
    lappend failures "[dict get $by_reason $reason] hop(s) untimed with the constraints: $reason"
  }
}
if {[llength $negative]} {
  lappend failures "[llength $negative] hop(s) below 0 ps"
}
if {[llength $failures]} {
  fail [join $failures {; }]
}
puts "$check: $session pass"
