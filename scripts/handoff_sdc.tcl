# ============================================================================
# handoff_sdc.tcl : plain hand-off SDC of one mode, and its check
# ============================================================================

# Run by scripts/handoff_sdc.sh in openroad, from the top of the repository,
# with MODE, CORNER, ROLE (sourced or plain) and OUT set, and BLOCK and BUILD
# for the flow library. With TILE_VT set, the tiles are timed with the views
# of the tile after its Vt ECO in that folder.
if {[info exists ::env(TILE_VT)] && $::env(TILE_VT) ne ""} {
  source eco/use_tile_vt.tcl
}
source flow/lib/common.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode    $::env(MODE)
set corner  $::env(CORNER)
set role    $::env(ROLE)
set out     $::env(OUT)
set session $mode.$corner.$role

proc fail {message} {
  puts "handoff_sdc: $::session FAIL $message"
  exit 1
}

# The port budgets are resolved in the SS session, so that they count from
# the register that sign-off times the setup budgets against at SS.
# -reference_pin carries that register's own arrival to the other corners,
# where sign-off may pick another register a few ps away.
set budget_corner ss

# Allowed for rounding, in ps. Values are written to 0.001 ps.
set rounding 0.1

set top_odb    [setting TOP_ODB build/dmap_top/6_final.odb]
set top_spef   [setting TOP_SPEF build/dmap_top/6_final.spef]
set source_sdc constraints/$design.$mode.sdc
set plain_sdc  [setting PLAIN_SDC $out/$design.$mode.sdc]
set figures    $out/$mode.$corner.$role.tsv
set writing    [expr {$role eq "sourced" && $corner eq $budget_corner && [setting PLAIN_SDC ""] eq ""}]

if {$role ni {sourced plain}} {
  fail "unknown role $role, expected sourced or plain"
}
if {![info exists corner_tag($corner)]} {
  fail "unknown corner $corner, expected ss, tt or ff"
}
set missing {}
foreach file [list $top_odb $top_spef $source_sdc {*}[liberty_files $corner $vt_list] {*}$macro_libs($corner)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {$role eq "plain"} {
  foreach file [list $plain_sdc $out/$mode.$corner.sourced.tsv] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
}
if {[llength $missing]} {
  fail "missing input(s): [join $missing {, }]"
}
file mkdir $out

# ============================================================================
# Reasons carried over from the source SDC
# ============================================================================

# Commands of an SDC file, each as {lines command}, where lines are the raw
# lines since the previous command
proc sdc_commands {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  set lines {}
  set command ""
  foreach line [split [string trimright $text \n] \n] {
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
      lappend lines $line
      continue
    }
    append command $line \n
    if {[info complete $command] && ![regexp {\\$} $line]} {
      lappend found [list $lines [string trimright $command \n]]
      set lines {}
      set command ""
    }
  }
  if {$command ne ""} {
    error "$file ends inside a command"
  }
  lappend found [list $lines ""]
  return $found
}

# The comment lines right above a command, without section titles
proc reason {lines} {
  set reason {}
  foreach line $lines {
    if {[regexp {^\s*$} $line] || [regexp {^\s*#\s*[-=#]{10,}} $line]} {
      set reason {}
    } else {
      lappend reason [string trim $line]
    }
  }
  return $reason
}

# A key for what a command sets, the same for the source's form and
# write_sdc's: objects by full name, numbers rounded, options sorted.
set reader [interp create -safe]
$reader eval {
  proc unknown {args} {
    lappend ::calls $args
    return ""
  }
}
# write_sdc gives a list of objects as [list [get_pins {a}] [get_pins {b}]],
# where the source has one get_pins with both: both read as one sorted list
$reader eval {
  proc list {args} {
    lsort [concat {*}$args]
  }
}
foreach command {get_ports get_pins get_clocks get_cells get_nets get_lib_cells} {
  $reader alias $command reader_objects $command
}
proc reader_objects {command args} {
  lsort [lmap object [$command {*}$args] { get_full_name $object }]
}

set value_options {-from -to -through -rise_from -fall_from -rise_to -fall_to
  -clock -reference_pin -lib_cell -library -pin -name -period -waveform
  -input_transition_rise -input_transition_fall -pin_load -source -master_clock}

proc command_key {text} {
  if {[regexp {^\s*set\s+(sta_\w+)\s+(\S+)\s*$} $text -> name value]} {
    return [list set $name $value]
  }
  $::reader eval {set ::calls {}}
  if {[catch {$::reader eval $text}]} {
    return ""
  }
  set calls [$::reader eval {set ::calls}]
  if {[llength $calls] != 1} {
    return ""
  }
  set words [lassign [lindex $calls 0] command]
  set options {}
  set positions {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $::value_options} {
      incr index
      lappend options "$word=[key_value [lindex $words $index]]"
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      if {$word ne "-add_delay"} {
        lappend options $word
      }
    } else {
      lappend positions [key_value $word]
    }
  }
  return [list $command [lsort $options] $positions]
}

proc key_value {word} {
  if {[string is double -strict $word]} {
    return [format %.3f $word]
  }
  return $word
}

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
  set_case_analysis set_disable_timing set_clock_groups set_sense set_clock_sense
  set_logic_zero set_logic_one set_logic_dc}

# write_sdc's output with a header and the source's reasons put back above
# the commands they explain. Every exception must get one.
proc compose {written target} {
  array set reasons {}
  set previous {}
  foreach item [sdc_commands $::source_sdc] {
    lassign $item lines text
    set reason [reason $lines]
    # A command right below another one shares its reason
    if {![llength $lines]} {
      set reason $previous
    }
    set previous $reason
    if {$text eq "" || ![llength $reason]} continue
    set key [command_key $text]
    if {$key ne ""} {
      set reasons($key) $reason
    }
  }

  set clocks {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    lappend clocks "$clock ($pin)"
  }
  if {![llength $clocks]} {
    error "the source SDC chose no reference register, so the layout has no clock tree"
  }

  set body {}
  set unexplained {}
  foreach item [sdc_commands $written] {
    lassign $item lines text
    foreach line $lines {
      if {![regexp {^# Created by write_sdc} $line]} {
        lappend body $line
      }
    }
    if {$text eq ""} continue
    set key [command_key $text]
    if {$key ne "" && [info exists reasons($key)]} {
      lappend body {*}$reasons($key)
    } elseif {[regexp {^\s*(\S+)} $text -> command] && $command in $::exception_commands} {
      lappend unexplained [lindex [split $text \n] 0]
    }
    lappend body $text
  }
  if {[llength $unexplained]} {
    error "no reason in $::source_sdc for [join $unexplained {; }]"
  }
  # The banner of write_sdc loses its middle line
  regsub {^#+\n#+\n} [join $body \n] {} body

  set rule [string repeat = 76]
  set channel [open $target w]
  puts $channel "# $rule"
  puts $channel "# [file tail $target] : $::design $::mode mode constraints, values resolved"
  puts $channel "# $rule"
  puts $channel ""
  puts $channel "# Generated by scripts/handoff_sdc.tcl from $::source_sdc."
  puts $channel "# Port budgets count from the clock pin of the register nearest its"
  puts $channel "# clock's mean arrival, chosen at [string toupper $::budget_corner] on $::top_odb and its SPEF:"
  foreach clock $clocks {
    puts $channel "#   $clock"
  }
  puts $channel "# The reference pin follows that register's arrival at every corner."
  puts $channel "# sta_preset_clear_arcs_enabled is a variable of OpenSTA, and another"
  puts $channel "# timer needs its own setting to time through preset and clear pins."
  puts $channel ""
  puts $channel "set_units -time ps -capacitance fF"
  puts $channel $body
  close $channel
}

# ============================================================================
# Libraries, layout and constraints
# ============================================================================

read_libraries $corner
read_db $top_odb
read_spef $top_spef

set time_unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
set capacitance_unit [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]
if {$time_unit ne "ps" || $capacitance_unit ne "fF"} {
  fail "the session's units are not ps and fF"
}

if {$role eq "sourced"} {
  set ::clock_tree_built 1
  set sdc $source_sdc
} else {
  set sdc $plain_sdc
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set found [regexp -all -inline -line {^\s*(source|proc|namespace|if|foreach|for|while)\M.*$|at_mean_arrival|mean_clock_arrival|clock_arrival::} $text]
  if {[llength $found]} {
    fail "$sdc is not plain SDC: [lindex $found 0]"
  }
}
if {[catch {read_constraints $sdc} message]} {
  fail $message
}

# The SPEF is read again, because a load set after the SDC has asked for a
# clock arrival is timed wrongly until then.
read_spef $top_spef

if {$writing} {
  set raw $out/$mode.write_sdc.sdc
  write_sdc -no_timestamp -digits 3 $raw
  if {[catch {compose $raw $plain_sdc} message]} {
    fail "writing $plain_sdc: $message"
  }
  file delete $raw
  puts "handoff_sdc: $session wrote $plain_sdc"
}

# ============================================================================
# Figures
# ============================================================================

proc slack_text {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

set channel [open $figures w]
puts $channel "source\t$sdc"
foreach side {max min} {
  puts $channel "worst\t$side\t[slack_text [sta::worst_slack -$side]]"
  puts $channel "tns\t$side\t[format %.3f [sta::total_negative_slack -$side]]"
}

# Each warning of check_setup is a heading with its count and the objects
# indented below it.
utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
foreach line [split $log \n] {
  if {[regexp {^(\[WARNING STA-\d+\] |Warning: )There (?:is|are) (\d+) (.*?)\.?$} $line -> _ count what]} {
    puts $channel "check\t$what\t$count"
  } elseif {![regexp {^(\s+\S.*)?$} $line]} {
    close $channel
    fail "unread line of check_setup: $line"
  }
}

foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output bidirect}} continue
  puts $channel [format "port\t%s\t%s\t%s\t%s" [get_full_name $port] $direction \
    [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
}

if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts $channel "reference\t$clock\t$pin"
  }
}
puts $channel end
close $channel

if {$role eq "sourced"} {
  puts "handoff_sdc: $session figures in $figures"
  exit 0
}

# ============================================================================
# Comparison with the sourced SDC
# ============================================================================

proc read_figures {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines end] ne "end"} {
    fail "$file is incomplete"
  }
  set figures {}
  foreach line [lrange $lines 0 end-1] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      source    {}
      worst     -
      tns       { dict set figures [lrange $fields 0 1] [lindex $fields 2] }
      check     { dict set figures [lrange $fields 0 1] [lindex $fields 2] }
      port      { dict set figures [list port [lindex $fields 1]] [lrange $fields 2 4] }
      reference { dict lappend figures [list reference [lindex $fields 1]] [lindex $fields 2] }
      default   { fail "unread line of $file: $line" }
    }
  }
  return $figures
}

set sourced [read_figures $out/$mode.$corner.sourced.tsv]
set plain   [read_figures $figures]

# Outside the budget corner the source SDC's register nearest the mean may
# be another one. A port's slack may then move by the difference of the two
# registers' clock arrivals at this corner for each clock of its budgets,
# and a clock port's or the worst slack by that of any clock.
set plain_references {}
foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set plain_references $clock $pin 1
}
set port_clocks {}
foreach {- clock port} [regexp -all -inline -line {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} $text] {
  dict set port_clocks $port $clock 1
}

set shift {}
set shift_any 0.0
dict for {clock pins} $plain_references {
  if {![dict exists $sourced [list reference $clock]]} {
    fail "the plain SDC counts $clock budgets from a register, the source SDC from the clock edge"
  }
  set chosen [lindex [dict get $sourced [list reference $clock]] 0]
  dict set shift $clock 0.0
  foreach pin [dict keys $pins] {
    foreach property {arrival_max_rise arrival_min_rise} {
      set apart [expr {abs([get_property [get_pins $pin] $property] - [get_property [get_pins $chosen] $property])}]
      dict set shift $clock [expr {max([dict get $shift $clock], $apart)}]
    }
  }
  set shift_any [expr {max($shift_any, [dict get $shift $clock])}]
}
dict for {key pin} $sourced {
  if {[lindex $key 0] eq "reference" && ![dict exists $plain_references [lindex $key 1]]} {
    fail "the source SDC counts [lindex $key 1] budgets from a register, the plain SDC from the clock edge"
  }
}

proc tolerance {key} {
  if {[lindex $key 0] ne "port" || ![dict exists $::port_clocks [lindex $key 1]]} {
    return [expr {$::rounding + $::shift_any}]
  }
  set largest 0.0
  foreach clock [dict keys [dict get $::port_clocks [lindex $key 1]]] {
    if {[dict exists $::shift $clock]} {
      set largest [expr {max($largest, [dict get $::shift $clock])}]
    }
  }
  expr {$::rounding + $largest}
}

# The difference that comes closest to its tolerance, as {difference tolerance key}
set differences {}
set closest {0.0 0.0 none}
foreach key [lsort -unique [concat [dict keys $sourced] [dict keys $plain]]] {
  if {[lindex $key 0] eq "reference"} continue
  if {![dict exists $sourced $key] || ![dict exists $plain $key]} {
    lappend differences "$key only in the [expr {[dict exists $plain $key] ? {plain} : {sourced}}] SDC's session"
    continue
  }
  set before [dict get $sourced $key]
  set after  [dict get $plain $key]
  switch -- [lindex $key 0] {
    check {
      if {$before != $after} {
        lappend differences "check_setup $key: $before sourced, $after plain"
      }
    }
    worst -
    port {
      if {[lindex $key 0] eq "port" && [lindex $before 0] ne [lindex $after 0]} {
        lappend differences "$key: direction [lindex $before 0] sourced, [lindex $after 0] plain"
        continue
      }
      set allowed [tolerance $key]
      foreach first [lrange $before end-1 end] second [lrange $after end-1 end] {
        if {$first eq "none" || $second eq "none"} {
          if {$first ne $second} {
            lappend differences "$key: $before sourced, $after plain"
            break
          }
          continue
        }
        set apart [expr {abs($first - $second)}]
        if {[lindex $closest 2] eq "none" || $apart - $allowed > [lindex $closest 0] - [lindex $closest 1]} {
          set closest [list $apart $allowed $key]
        }
        if {$apart > $allowed} {
          lappend differences [format "%s: %s sourced, %s plain, tolerance %.2f ps" $key $before $after $allowed]
          break
        }
      }
    }
  }
}

# Worst slack of each port group, by bus name and direction
set groups {}
set count {}
dict for {key values} $sourced {
  if {[lindex $key 0] ne "port" || ![dict exists $plain $key]} continue
  lassign $values direction setup hold
  lassign [dict get $plain $key] - plain_setup plain_hold
  regsub {\[\d+\]$} [lindex $key 1] {} group
  set group "$group $direction"
  dict incr count $group
  foreach name {setup hold plain_setup plain_hold} {
    set value [set $name]
    if {$value eq "none"} continue
    if {![dict exists $groups $group $name] || $value < [dict get $groups $group $name]} {
      dict set groups $group $name $value
    }
  }
}
set report $out/$mode.$corner.compare.rpt
set channel [open $report w]
puts $channel "mode         $mode"
puts $channel "corner       $corner"
puts $channel "source       $source_sdc"
puts $channel "plain        $plain_sdc"
puts $channel "layout       $top_odb, $top_spef"
set shifts [lmap {clock value} $shift { format "%s %.2f ps" $clock $value }]
puts $channel "tolerance    rounding $rounding ps, reference registers apart by [expr {[llength $shifts] ? [join $shifts {, }] : {nothing}}]"
lassign $closest apart allowed key
puts $channel [format "closest      %.3f ps against %.2f ps, %s" $apart $allowed $key]
puts $channel [format "worst setup  %s sourced, %s plain" [dict get $sourced {worst max}] [dict get $plain {worst max}]]
puts $channel [format "worst hold   %s sourced, %s plain" [dict get $sourced {worst min}] [dict get $plain {worst min}]]
puts $channel [format "setup tns    %s sourced, %s plain" [dict get $sourced {tns max}] [dict get $plain {tns max}]]
puts $channel [format "hold tns     %s sourced, %s plain" [dict get $sourced {tns min}] [dict get $plain {tns min}]]
foreach side {sourced plain} {
  set checks [lmap key [dict keys [set $side]] { if {[lindex $key 0] ne "check"} continue; set key }]
  puts $channel "check_setup  $side: [expr {[llength $checks] ? [join [lmap key $checks { list [lindex $key 1] [dict get [set $side] $key] }] {; }] : {clean}}]"
}
puts $channel ""
puts $channel "Worst slack of each port group (ps)"
puts $channel [format "%-22s %-7s %6s %11s %11s %11s %11s" group direction ports "setup src" "setup plain" "hold src" "hold plain"]
foreach group [lsort -dictionary [dict keys $groups]] {
  set row [list [lindex $group 0] [lindex $group 1] [dict get $count $group]]
  foreach name {setup plain_setup hold plain_hold} {
    lappend row [expr {[dict exists $groups $group $name] ? [dict get $groups $group $name] : "none"}]
  }
  puts $channel [format "%-22s %-7s %6s %11s %11s %11s %11s" {*}$row]
}
puts $channel ""
puts $channel "Differences beyond the tolerance: [llength $differences]"
foreach difference $differences {
  puts $channel "  $difference"
}
close $channel

set ports [llength [lmap key [dict keys $plain] { if {[lindex $key 0] ne "port"} continue; set key }]]
set summary [format "%d ports, closest to its tolerance %.3f ps against %.2f ps" $ports $apart $allowed]
if {[llength $differences]} {
  fail "[llength $differences] difference(s) beyond the tolerance, first: [join [lrange $differences 0 2] {; }] ($summary, see $report)"
}
puts "handoff_sdc: $session pass, $summary"
