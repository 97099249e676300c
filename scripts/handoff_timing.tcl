# ============================================================================
# handoff_timing.tcl : port slacks of the hand-off netlist or timing model
# ============================================================================

# Run by scripts/handoff_check.sh in sta, from the top of the repository,
# with ROLE (netlist or model), CORNER (ss or ff), HANDOFF, OUT and BLOCK
# set, and TILE_VT for the tile views that the netlist instantiates.
#
# Both roles get the same constraints, which name the ports alone: each
# clock at its port, every data port's input and output delay 0 against its
# clock, the load of the func constraints on every output, the func mode's
# case analysis, the design's false hold path from the asynchronous ring
# reset, and no derate, since the model is written without
# one (run R20c's model matched the netlist's setup at every data port but
# the two resets to 1.2 ps without derates, and was 20 to 50 ps apart with
# them). The netlist role times dmap_top.v with its SPEF and propagated
# clocks; the model role times an instance of the Liberty cell, whose clock
# pins carry the block's clock insertion, with the corner's view for setup
# and its min-analysis companion for hold. Each writes, for every data port, the worst setup and
# hold slack of the paths from or to it, in ps.
if {[info exists ::env(TILE_VT)] && $::env(TILE_VT) ne ""} {
  source eco/use_tile_vt.tcl
}
source flow/lib/common.tcl

set role    $::env(ROLE)
set corner  $::env(CORNER)
set handoff $::env(HANDOFF)
set out     $::env(OUT)
set session $role.$corner

proc fail {message} {
  puts "handoff_timing: $::session FAIL $message"
  exit 1
}

# Periods of the specification, in ps
array set period {clk 941 ring_clk 5000}
set ring_ports {^ring_}
set held       {scan_en test_mode}

switch -- $role {
  netlist {
    foreach file [concat [liberty_files $corner $vt_list] $macro_libs($corner)] {
      if {![file exists $file]} { fail "$file is missing" }
      read_liberty $file
    }
    read_verilog $handoff/$design.v
    link_design $design
    read_spef $handoff/$design.spef
  }
  model {
    # The corner's view for the late analysis, its min-analysis companion
    # (scripts/min_view.py) for the early one
    set lib $handoff/${design}_$corner.lib
    set min_lib $handoff/${design}_${corner}_min.lib
    foreach file [list $lib $min_lib] {
      if {![file exists $file]} { fail "$file is missing" }
    }
    read_liberty -max $lib
    read_liberty -min $min_lib
    # A wrapper with the netlist's port declarations around one instance
    # The header ends at the first wire; the netlist's body is not read,
    # since a regular expression over it took 28 minutes
    set channel [open $handoff/$design.v]
    set text ""
    while {[gets $channel line] >= 0 && ![regexp {^\s*wire\M} $line]} {
      append text $line \n
    }
    close $channel
    if {![regexp {module\s+dmap_top\s*\(([^;]*)\);(.*)$} $text -> names body]} {
      fail "no module header in $handoff/$design.v"
    }
    set ports [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $names]
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s.*;$} $body]
    set connections {}
    foreach port $ports { lappend connections ".$port\($port\)" }
    set wrapper $out/${design}_model.v
    set channel [open $wrapper w]
    puts $channel "module ${design}_model ([join $ports {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $design u_$design ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${design}_model
  }
  default { fail "unknown role $role" }
}

# ============================================================================
# Constraints
# ============================================================================

foreach clock {clk ring_clk} {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
}
# The model carries the clock insertion as its clock pins' clock-tree-path
# arcs, which count only for a propagated clock
set_propagated_clock [all_clocks]
foreach port $held {
  set_case_analysis 0 [get_ports $port]
}
set_load 5 [all_outputs]

# ring_rst_n is the ring's asynchronous reset, synchronized on ring_clk. The
# design's func constraints declare its hold false at the synchronizer's
# clear pins and through their clear arcs, and with test_mode at 0 the
# bypass gate blocks its path to the third flop, so the view, written from
# them, has no removal or hold arc for it; both roles take the same
# exception.
set_false_path -hold -from [get_ports ring_rst_n]

set data_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[info exists period($name)] || $name in $held} continue
  set clock [expr {[regexp $ring_ports $name] ? "ring_clk" : "clk"}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  lappend data_ports $port
}

# ============================================================================
# Port slacks
# ============================================================================

# The netlist role asks for each port's worst path. In the model each data
# port meets one check or one arc of the cell, so one search over every
# endpoint gives them all (a search for each port took 28 minutes there).
proc model_slacks {delay} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    set name [get_full_name [$end pin]]
    if {![llength [get_ports -quiet $name]]} {
      set name [get_full_name [lindex [[$end path] pins] end]]
    }
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  return $found
}

proc worst {port delay} {
  if {$::role eq "model"} {
    set name [get_full_name $port]
    if {![dict exists $::model_slack($delay) $name]} { return "-" }
    return [format %.2f [dict get $::model_slack($delay) $name]]
  }
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $ends]} { return "-" }
  return [format %.2f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

if {$role eq "model"} {
  foreach delay {max min} {
    set model_slack($delay) [model_slacks $delay]
  }
}
set channel [open $out/$session.tsv w]
set timed 0
foreach port $data_ports {
  set setup [worst $port max]
  set hold [worst $port min]
  puts $channel "[get_full_name $port]\t$setup\t$hold"
  if {$setup ne "-"} { incr timed }
}
close $channel
puts "handoff_timing: $session wrote [llength $data_ports] ports, $timed with a setup path"
