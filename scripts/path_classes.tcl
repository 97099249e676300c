# ============================================================================
# path_classes.tcl : worst path of each path class
# ============================================================================

# Run by scripts/path_classes.sh in sta, with LEVEL, MODE and CORNER, and
# BLOCK and BUILD. The slow corner is read for setup, the fast one for hold.
set check path_classes
source scripts/flat_design.tcl

array set corner_check {slow max fast min}
set delay $corner_check($corner)
set check_name [expr {$delay eq "max" ? "setup" : "hold"}]
set sram_master [expr {[info exists sram_lib] ? [file rootname [file tail $sram_lib]] : ""}]

# ============================================================================
# Kinds of start and end
# ============================================================================

set kind_cells {register {} tile {} sram {} gate {}}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set master [get_property $cell ref_name]
  if {$master eq "dmap_tile"} {
    set kind tile
  } elseif {$master eq $sram_master} {
    set kind sram
  } elseif {[string match ICG* $master]} {
    set kind gate
  } else {
    continue
  }
  dict lappend kind_cells $kind $cell
}
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {$master ne "dmap_tile" && $master ne $sram_master && ![string match ICG* $master]} {
    dict lappend kind_cells register $cell
  }
}
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

# Pins that only the scan chains use: their hops end on them
proc is_scan_end {pin} {
  if {[$pin is_top_level_port]} {
    return [string match scan_out* [get_full_name $pin]]
  }
  set name [get_property $pin lib_pin_name]
  set master [get_property [$pin instance] ref_name]
  if {$master eq "dmap_tile"} { return [string match scan_in* $name] }
  if {[string match SDF* $master]} { return [expr {$name in {SI SE}}] }
  return [string match scan_lockup_* [get_name [$pin instance]]]
}

proc kind_of {pin} {
  if {[$pin is_top_level_port]} {
    return [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
  }
  set cell [$pin instance]
  set master [get_property $cell ref_name]
  if {$master eq "dmap_tile"} { return tile }
  if {$master eq $::sram_master} { return sram }
  if {[string match ICG* $master]} { return gate }
  if {[lsearch -exact [dict get $::kind_cells register] $cell] >= 0} { return register }
  return ""
}

# ============================================================================
# Classes
# ============================================================================

# Every start and end kind falls in exactly one class, and the paths of the
# class are those from its starts to its ends.
set classes {
  reg_to_reg     "register to register"    {register}                  {register}
  in_to_reg      "input to register"       {input}                     {register}
  reg_to_out     "register to output"      {register}                  {output}
  in_to_out      "input to output"         {input}                     {output}
  into_tiles     "into the tiles"          {input register}            {tile}
  out_of_tiles   "out of the tiles"        {tile}                      {register output}
  into_srams     "into the SRAM pins"      {input register}            {sram}
  out_of_srams   "out of the SRAM pins"    {sram}                      {register output}
  into_gates     "into clock gate enables" {input register tile sram}  {gate}
  macro_to_macro "between macros"          {tile sram}                 {tile sram}
}

proc class_of {start end} {
  foreach {key label starts ends} $::classes {
    if {$start in $starts && $end in $ends} { return $key }
  }
  return ""
}

proc objects {kinds} {
  set found {}
  foreach kind $kinds {
    switch -- $kind {
      input  { set found [concat $found $::inputs] }
      output { set found [concat $found $::outputs] }
      default { set found [concat $found [dict get $::kind_cells $kind]] }
    }
  }
  return $found
}

# End pins of a class that no scan hop ends on
proc functional_ends {kinds} {
  set pins {}
  foreach kind $kinds {
    if {$kind eq "output"} {
      set candidates {}
      foreach port $::outputs { lappend candidates [sta::find_pin [get_full_name $port]] }
    } else {
      set candidates [get_pins -of_objects [dict get $::kind_cells $kind] -filter "direction == input"]
    }
    foreach pin $candidates {
      if {[get_property $pin is_register_clock] || [is_scan_end $pin]} continue
      lappend pins $pin
    }
  }
  return $pins
}

proc describe {path_end} {
  set start [get_property $path_end startpoint]
  set end [$path_end pin]
  return [list [expr {[$path_end slack] * 1e12}] [get_full_name $start] [get_full_name $end] \
    [expr {[is_scan_end $end] ? "scan" : "func"}]]
}

# The worst path from one set to another, described and written to the
# open report at once, since the next search frees it
proc worst_path {from to title} {
  if {![llength $from] || ![llength $to]} { return {} }
  set worst ""
  foreach path_end [find_timing_paths -from $from -to $to -path_delay $::delay -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
  }
  if {$worst eq ""} { return {} }
  puts "\n$title"
  sta::report_path_ends [list $worst]
  return [describe $worst]
}

# ============================================================================
# Worst path of each class
# ============================================================================

set rows {}
set class_worst ""
set report $reports/$session.rpt
sta::redirect_file_begin $report
puts "level        $level"
puts "mode         $mode"
puts "corner       $corner"
puts "check        $check_name"
puts "constraints  $sdc"
puts "tiles        $tile_source"
foreach {key label starts ends} $classes {
  set from [objects $starts]
  set all [worst_path $from [objects $ends] "$label, worst path"]
  set functional [worst_path $from [functional_ends $ends] "$label, worst path on no scan pin"]
  lappend rows [list $key $all $functional]
  foreach found [list $all $functional] {
    if {[llength $found] && ($class_worst eq "" || [lindex $found 0] < $class_worst)} {
      set class_worst [lindex $found 0]
    }
  }
}
sta::redirect_file_end

# ============================================================================
# Top 20 paths
# ============================================================================

set top {}
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  lappend top $path_end
}
set top [lrange [lsort -command {apply {{one two} {
  expr {[$one slack] < [$two slack] ? -1 : [$one slack] > [$two slack]}
}}} $top] 0 19]

set unclassified {}
set top_rows {}
foreach path_end $top {
  set start [get_property $path_end startpoint]
  set end [$path_end pin]
  set class [class_of [kind_of $start] [kind_of $end]]
  if {$class eq ""} {
    lappend unclassified "[get_full_name $start] ([kind_of $start]) to [get_full_name $end] ([kind_of $end])"
  }
  lappend top_rows [concat [list $class] [describe $path_end]]
}

# ============================================================================
# Tables
# ============================================================================

array set labels {}
foreach {key label starts ends} $classes { set labels($key) $label }

proc row_text {found} {
  if {![llength $found]} { return [list - - -] }
  lassign $found slack start end
  return [list [format %+.1f $slack] $start $end]
}

set table $reports/$session.classes.txt
set channel [open $table w]
puts $channel "# $check_name at $corner, $mode mode, tiles from their $tile_source"
puts $channel [format "%-24s %9s  %-44s %-44s %9s  %-44s %s" class slack start end "no scan" start end]
foreach row $rows {
  lassign $row key all functional
  lassign [row_text $all] slack start end
  lassign [row_text $functional] functional_slack functional_start functional_end
  puts $channel [format "%-24s %9s  %-44s %-44s %9s  %-44s %s" $labels($key) $slack $start $end \
    $functional_slack $functional_start $functional_end]
}
puts $channel ""
puts $channel "# top [llength $top_rows] paths"
puts $channel [format "%-4s %-24s %9s %-5s %-44s %s" rank class slack use start end]
set rank 0
foreach row $top_rows {
  lassign $row class slack start end use
  set label [expr {$class eq "" ? "unclassified" : $labels($class)}]
  puts $channel [format "%-4d %-24s %+9.1f %-5s %-44s %s" [incr rank] $label $slack $use $start $end]
}
close $channel

set channel [open $table]
puts -nonewline [read $channel]
close $channel

# ============================================================================
# Result
# ============================================================================

set overall [sta::worst_slack -$delay]
set failures {}
if {$unannotated_count} {
  lappend failures "$unannotated_count unannotated net(s), first [join [lrange $unannotated 0 4] {, }]"
}
if {[llength $unclassified]} {
  lappend failures "[llength $unclassified] of the top paths in no class, first [lindex $unclassified 0]"
}
# The classes together must hold the worst path of the design
if {$class_worst eq "" || abs($class_worst - $overall) > 0.01} {
  lappend failures [format "worst %s %+.1f ps lies outside every class (classes: %s)" $check_name $overall \
    [expr {$class_worst eq "" ? "none" : [format %+.1f $class_worst]}]]
}
puts [format "%s: %s worst %s %+.1f ps, table %s" $check $session $check_name $overall $table]
if {[llength $failures]} {
  fail [join $failures {; }]
}
puts "$check: $session pass"
