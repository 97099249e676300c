# ============================================================================
# flat_timing.tcl : flat timing of one mode at one corner
# ============================================================================

# Run by scripts/flat_timing.sh in sta, from the top of the repository, with
# LEVEL, MODE and CORNER set, and BLOCK and BUILD for the flow library.
# scripts/view_against_flat.py runs it with TILE_VIEW, which times the tiles
# by that Liberty view as the top's sign-off does, and PIN_SLACKS, a file for
# the worst slack through each tile pin.
set check flat_timing
source scripts/flat_design.tcl

# ============================================================================
# Timing
# ============================================================================

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

set reference {}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    lappend reference [format "%s mean %.1f ps, nearest %s" $clock [mean_clock_arrival $clock] $pin]
  }
}

# ============================================================================
# Reports
# ============================================================================

set report $reports/$session.rpt
sta::redirect_file_begin $report
puts "level        $level"
puts "mode         $mode"
puts "corner       $corner"
puts "netlists     [join $netlists { }]"
puts "constraints  $sdc"
puts "leaf cells   $cells"
puts "tiles        [llength $tiles]"
puts "unannotated  $unannotated_count"
puts "reference    [join $reference {; }]"
puts [format "setup wns    %.1f" $setup_wns]
puts [format "setup tns    %.1f" $setup_tns]
puts [format "hold wns     %.1f" $hold_wns]
puts [format "hold tns     %.1f" $hold_tns]
puts ""
puts "Unannotated nets, by driver"
foreach name [lrange $unannotated 0 199] {
  puts "  $name"
}
puts "Nets without loads and without parasitics, by driver"
foreach name [lrange $unloaded 0 199] {
  puts "  $name"
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1

# Paths across the tile boundary, which only the flat timing sees whole
if {[llength $tiles]} {
  set boundary [get_pins -of_objects [get_cells $tiles]]
  puts "Paths through the tile boundary"
  report_checks -path_delay max -through $boundary -group_path_count 5 -format end
  report_checks -path_delay min -through $boundary -group_path_count 5 -format end
  report_checks -path_delay max -through $boundary -fields {fanout capacitance slew} -digits 1
  report_checks -path_delay min -through $boundary -fields {fanout capacitance slew} -digits 1
}
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end

# ============================================================================
# Tile pins
# ============================================================================

# Slack and slew of a pin, or "-" where nothing reaches it
proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e20} {
    return -
  }
  return [format %.3f $value]
}

proc worst_of {values side} {
  set found [lsearch -all -inline -not -exact $values -]
  if {![llength $found]} {
    return -
  }
  return [tcl::mathfunc::$side {*}$found]
}

# A view's pin is a pin of the macro. Flat it is a hierarchical pin, and the
# paths through it are those through the pins on its far side: the loads
# inside the tile for an input, and for an output the loads and ports
# outside, with the slew taken at the tile's own driver.
proc tile_pin_row {tile pin} {
  set direction [get_property $pin direction]
  if {![get_property $pin is_hierarchical]} {
    set far [list $pin]
    set near [list $pin]
  } else {
    set far {}
    set near {}
    set inside "[get_full_name $tile]/"
    set connected [[sta::find_pin [get_full_name $pin]] connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_hierarchical]} continue
      set within [string match $inside* [get_full_name $other]]
      set other_direction [sta::pin_direction $other]
      if {$direction eq "input" && $within && $other_direction eq "input"} {
        lappend far $other
        lappend near $other
      } elseif {$direction eq "output" && $within && $other_direction eq "output"} {
        lappend near $other
      } elseif {$direction eq "output" && !$within && ($other_direction eq "input" || [$other is_top_level_port])} {
        lappend far $other
      }
    }
    $connected finish
  }
  set values {}
  foreach {pins property side} [list $far slack_max min $far slack_min min $near slew_max max $near slew_min min] {
    set found {}
    foreach other $pins {
      lappend found [pin_value $other $property]
    }
    lappend values [worst_of $found $side]
  }
  return [list [get_full_name $tile] [get_property $pin lib_pin_name] $direction {*}$values]
}

# The timer gives a pin inside a path the required time of the worst path
# through it with that path's CRPR credit, which can read another path's
# slack up to 40 ps high. CRPR is turned off for the pin table in both
# analyses, so a pin's slack is that of its worst path. Paths from and to
# the top's ports are left out, because their budgets count from the mean
# clock arrival of all registers, which takes in the tiles' flops flat but
# not with views.
set pin_slacks [setting PIN_SLACKS ""]
if {$pin_slacks ne ""} {
  set sta_crpr_enabled 0
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set data_ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_ports $port }
  }
  set_false_path -from $data_ports
  set_false_path -to [all_outputs]

  set channel [open $pin_slacks w]
  puts $channel "tile\tpin\tdirection\tsetup\thold\tslew_max\tslew_min"
  set rows 0
  foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
      if {[get_property $pin lib_pin_name] in {VDD VSS}} continue
      puts $channel [join [tile_pin_row [get_cells $tile] $pin] \t]
      incr rows
    }
  }
  puts $channel "end $rows"
  close $channel
  puts "flat_timing: $session $rows tile pins written to $pin_slacks"
}

# ============================================================================
# Result
# ============================================================================

set failures {}
if {$unannotated_count} {
  lappend failures "$unannotated_count unannotated net(s), first [join [lrange $unannotated 0 4] {, }]"
}
if {$setup_wns < 0} {
  lappend failures [format "setup WNS %.1f ps" $setup_wns]
}
# Hold inside a tile reads 4 to 6 ps worse flat than in the tile's own
# timing, so a tile hold margin below 6 ps can fail here alone.
if {$hold_wns < 0} {
  lappend failures [format "hold WNS %.1f ps" $hold_wns]
}
set status [expr {[llength $failures] ? "FAIL" : "pass"}]

# The wrapper reads this file for its table, and a session that stops
# early leaves none behind.
set channel [open $reports/$session.result w]
puts $channel [format "%s %s %.1f %.1f %.1f %.1f %d %d %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns $unannotated_count [expr {[clock seconds] - $started}] $status]
close $channel

puts [format "flat_timing: %s setup %.1f / %.1f, hold %.1f / %.1f, %d unannotated, %d s" $session \
  $setup_wns $setup_tns $hold_wns $hold_tns $unannotated_count [expr {[clock seconds] - $started}]]
puts "flat_timing: $session reference [join $reference {; }]"
if {[llength $failures]} {
  fail [join $failures {, }]
}
puts "flat_timing: $session pass"
