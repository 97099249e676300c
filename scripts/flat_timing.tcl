# ============================================================================
# flat_timing.tcl : flat timing of one mode at one corner
# ============================================================================

# Run by scripts/flat_timing.sh in sta, from the top of the repository, with
# LEVEL, MODE and CORNER set, and BLOCK and BUILD for the flow library.
# scripts/view_against_flat.py runs it with TILE_VIEW, which times the tiles
# by that Liberty view as the top's sign-off does, and PIN_SLACKS, a file for
# the worst slack through each tile pin.
source flow/lib/common.tcl

set level   $::env(LEVEL)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set session $mode.$corner
set started [clock seconds]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat_timing: $::session FAIL $message"
  exit 1
}

# Runs a reading step and stops on any STA warning it raises, so that a
# mismatched file is an error and not a quiet gap in the timing. A warning
# that the accept command returns true for is counted instead.
set accepted_warnings 0
proc strict {step script {accept ""}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  set warnings {}
  foreach line [regexp -all -inline -line {^Warning \d+:.*$} $log] {
    if {$accept ne "" && [$accept $line]} {
      incr ::accepted_warnings
    } else {
      lappend warnings $line
    }
  }
  if {$failed} {
    fail "$step: $message; [join [lrange $warnings 0 4] {; }]"
  }
  if {[llength $warnings]} {
    fail "$step: [llength $warnings] warning(s); [join [lrange $warnings 0 4] {; }]"
  }
}

# Tiles 1 to 7 leave label_valid, llr_valid and llr_format open at the top.
# The tile SPEF still ends those nets on the port, which has no net outside.
proc open_tile_output {line} {
  if {![regexp {^Warning 1655: .* not connected to net (\S+)\.$} $line -> name]} {
    return 0
  }
  set pin [sta::find_pin $name]
  return [expr {$pin ne "NULL" && [$pin net] eq "NULL"}]
}

# ============================================================================
# Inputs
# ============================================================================

array set library_corner {slow ss fast ff}
if {![info exists library_corner($corner)]} {
  fail "unknown corner $corner, expected slow or fast"
}

set tile_netlist [setting TILE_NETLIST build/dmap_tile/6_final.v]
set tile_spef    [setting TILE_SPEF build/dmap_tile/6_final.spef]
set tile_view    [setting TILE_VIEW ""]
set libraries    [liberty_files $library_corner($corner) $vt_list]

switch -- $level {
  top {
    set design      dmap_top
    set netlists    [list $tile_netlist [setting TOP_NETLIST build/dmap_top/6_final.v]]
    set design_spef [setting TOP_SPEF build/dmap_top/6_final.spef]
    # Tiles are timed from their own netlist, so only the SRAM is a macro
    lappend libraries $sram_lib
    if {$tile_view ne ""} {
      set netlists [lrange $netlists 1 end]
      lappend libraries $tile_view
    }
  }
  tile {
    set design      dmap_tile
    set netlists    [list $tile_netlist]
    set design_spef $tile_spef
  }
  default {
    fail "unknown level $level, expected top or tile"
  }
}
set sdc [setting SDC constraints/$design.$mode.sdc]

set missing {}
foreach file [concat $libraries $netlists [list $design_spef $sdc]] {
  if {$file eq "" || ![file readable $file]} {
    lappend missing $file
  }
}
if {$level eq "top" && $tile_view eq "" && ![file readable $tile_spef]} {
  lappend missing $tile_spef
}
if {[llength $missing]} {
  fail "missing input(s): [join $missing {, }]"
}

puts "flat_timing: $session level $level, design $design"
puts "flat_timing: $session netlists [join $netlists {, }]"
puts "flat_timing: $session constraints $sdc"
if {$tile_view ne ""} {
  puts "flat_timing: $session tiles timed by $tile_view"
}

# ============================================================================
# Libraries and netlists
# ============================================================================

suppress_msg 1212
foreach file $libraries {
  read_liberty $file
}

strict "reading netlists" {
  foreach file $netlists {
    read_verilog $file
  }
}
strict "linking $design" {
  if {![link_design -no_black_boxes $design]} {
    error "link failed"
  }
}

set tiles {}
if {$level eq "top"} {
  foreach cell [get_cells -filter "ref_name == dmap_tile" *] {
    lappend tiles [get_full_name $cell]
  }
  set tiles [lsort -dictionary $tiles]
  if {![llength $tiles]} {
    fail "no dmap_tile instance in $design"
  }
}
set cells 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    incr cells
  }
}
puts "flat_timing: $session $cells leaf cells, tiles: [expr {[llength $tiles] ? [join $tiles { }] : {none}}]"

# ============================================================================
# Parasitics
# ============================================================================

# The top SPEF goes first. Each tile SPEF is then merged into it at the tile
# boundary, whereas a top SPEF read last would replace the boundary nets.
strict "reading $design_spef" {
  read_spef $design_spef
}
foreach tile [expr {$tile_view eq "" ? $tiles : {}}] {
  strict "reading $tile_spef at $tile" {
    read_spef -path $tile $tile_spef
  } open_tile_output
}
if {$accepted_warnings} {
  puts "flat_timing: $session $accepted_warnings SPEF port nodes on open tile outputs"
}

# ============================================================================
# Constraints
# ============================================================================

# The SDC sets its port budgets against the registers' mean clock arrival
# after the tree, which it takes from clock_tree_built. Flat, the mean takes
# in the tiles' flops and the SRAMs, which the top's own timing leaves out as
# macros, so the mean and the register nearest it are reported.
set ::clock_tree_built 1
strict "reading $sdc" {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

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
# Annotation
# ============================================================================

proc has_loads {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found [$edges has_next]
  $edges finish
  return $found
}

# A clock load cell's output has no net, and a net without loads is on no
# path, so neither counts as an unannotated net. The second kind is listed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unloaded {}
set partial 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) partially unannotated} $line -> count]} {
    set partial $count
    set section partial
    continue
  }
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
    continue
  }
  set name [string trim $line]
  if {$section ne "unannotated" || $name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend unannotated $name
  } elseif {[$pin net] eq "NULL"} {
    continue
  } elseif {[has_loads $pin]} {
    lappend unannotated $name
  } else {
    lappend unloaded $name
  }
}
set unannotated_count [expr {[llength $unannotated] + $partial}]
puts "flat_timing: $session $unannotated_count unannotated nets, [llength $unloaded] nets without loads left out"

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
