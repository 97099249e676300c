# ============================================================================
# clock_tree_arrivals.tcl : clock tree cells and sinks with arrival
# ============================================================================

# Run with BLOCK, BUILD, CORNER and OUT set, on the level's final database
# and SPEF, one corner a session. BUILD is only read, except that
# common.tcl makes its reports folder, which a final build already has.

foreach name {BUILD CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock_tree_arrivals: $name is not set" }
}
foreach file [list $::env(BUILD)/6_final.odb $::env(BUILD)/6_final.spef] {
  if {![file exists $file]} { error "clock_tree_arrivals: $file is missing" }
}

source flow/lib/common.tcl
source scripts/spef_read.tcl

set corner $::env(CORNER)
set out    $::env(OUT)

read_libraries $corner
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
read_spef_strict $build/6_final.spef
sta::worst_slack_cmd max

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

# ============================================================================
# Procedures
# ============================================================================

proc timing_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "clock_tree_arrivals: the timer has no pin $name" }
  return $pin
}

# Instance or port that drives the net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  error "clock_tree_arrivals: clock net [$net getName] has no driver"
}

# {clock ps} of a rise at the pin, midway between early and late
proc rise_arrivals {pin} {
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    lappend found $clock [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  return $found
}

# Quoted only where a name holds a comma or a quote
proc csv_field {text} {
  if {[string first , $text] < 0 && [string first \" $text] < 0} { return $text }
  return "\"[string map {\" \"\"} $text]\""
}

# ============================================================================
# Tree cells and sinks
# ============================================================================

# A tree cell is a standard cell whose output drives a clock net, and a sink
# is a register clock pin or a macro pin on a clock net.
set clock_nets {}
set tree_cells {}
foreach net [$db_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} { dict set tree_cells [$inst getName] $iterm }
  }
}
if {![llength $clock_nets]} { error "clock_tree_arrivals: $build/6_final.odb has no net of type CLOCK" }

# Each point: kind, instance, pin, driver of the net at its clock input
set points {}
dict for {name output} $tree_cells {
  set driver ""
  foreach iterm [[$output getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[sta::is_clock [timing_pin $iterm]]} {
      set driver [net_driver [$iterm getNet]]
      break
    }
  }
  if {$driver eq ""} { error "clock_tree_arrivals: tree cell $name has no clock on an input" }
  lappend points [list cell $name $output $driver]
}

# The dummy loads of the tree (clkload cells, output open) are counted and
# left out.
set register_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set register_clock_pins $pin 1
}
set other_loads {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $tree_cells [$inst getName]]} continue
    if {![[$inst getMaster] isBlock] && ![dict exists $register_clock_pins [timing_pin $iterm]]} {
      dict incr other_loads [[$inst getMaster] getName]
      continue
    }
    lappend points [list sink [$inst getName] $iterm [net_driver $net]]
  }
}
if {[dict size $other_loads]} {
  puts "clock_tree_arrivals: loads on clock nets that are neither tree cells nor sinks, left out: $other_loads"
}

# ============================================================================
# CSV
# ============================================================================

set rows {}
set unclocked {}
foreach point $points {
  lassign $point kind name iterm driver
  set location [$iterm getAvgXY]
  if {[lindex $location 0]} {
    lassign $location -> x y
  } else {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set arrivals [rise_arrivals [timing_pin $iterm]]
  if {![llength $arrivals]} {
    lappend unclocked "$name/[[$iterm getMTerm] getName]"
    continue
  }
  foreach {clock arrival} $arrivals {
    lappend rows [list $kind $name $clock [format %.3f [expr {double($x) / $dbu}]] \
      [format %.3f [expr {double($y) / $dbu}]] [format %.2f $arrival] $driver]
  }
}
if {[llength $unclocked]} {
  puts "clock_tree_arrivals: [llength $unclocked] clock net pins without a clock arrival: [lrange [lsort $unclocked] 0 9]"
}
if {![llength $rows]} { error "clock_tree_arrivals: no clock net pin has a clock arrival at $corner" }

# Written beside OUT and renamed at the end, so that a failed run leaves no
# partial file behind
file mkdir [file dirname $out]
set channel [open $out.part w]
puts $channel "kind,instance,clock,x_um,y_um,arrival_ps,driver"
foreach row [lsort -index 0 [lsort -index 1 $rows]] {
  puts $channel [join [lmap field $row {csv_field $field}] ,]
}
close $channel
file rename -force $out.part $out

set cells [llength [lsearch -all -index 0 $rows cell]]
puts "clock_tree_arrivals: $out, $cells cell rows and [expr {[llength $rows] - $cells}] sink rows at $corner"
