# ============================================================================
# flat_design.tcl : one level's netlists, parasitics and constraints in sta
# ============================================================================

# Sourced in sta from the top of the repository, with LEVEL, MODE and CORNER
# set, and BLOCK and BUILD for the flow library. The caller names itself in
# check. At the top, TILE_SOURCE=views times the tiles by their Liberty view
# of the corner, as the sign-off does, in place of their netlist and SPEF.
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
  puts "$::check: $::session FAIL $message"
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
# A TILE_VIEW given alone times the tiles by that view
set given_view   [setting TILE_VIEW ""]
set tile_view    [setting TILE_VIEW build/dmap_tile/views/dmap_tile_$library_corner($corner).lib]
set tile_source  [setting TILE_SOURCE [expr {$given_view ne "" ? "views" : "netlist"}]]
set libraries    [liberty_files $library_corner($corner) $vt_list]

if {$tile_source ni {netlist views}} {
  fail "unknown tile source $tile_source, expected netlist or views"
}

switch -- $level {
  top {
    set design      dmap_top
    set top_netlist [setting TOP_NETLIST build/dmap_top/6_final.v]
    set design_spef [setting TOP_SPEF build/dmap_top/6_final.spef]
    lappend libraries $sram_lib
    if {$tile_source eq "views"} {
      set netlists [list $top_netlist]
      lappend libraries $tile_view
    } else {
      set netlists [list $tile_netlist $top_netlist]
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
if {$level eq "top" && $tile_source eq "netlist" && ![file readable $tile_spef]} {
  lappend missing $tile_spef
}
if {[llength $missing]} {
  fail "missing input(s): [join $missing {, }]"
}

puts "$check: $session level $level, design $design, tiles from their $tile_source"
puts "$check: $session netlists [join $netlists {, }]"
puts "$check: $session constraints $sdc"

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
puts "$check: $session $cells leaf cells, tiles: [expr {[llength $tiles] ? [join $tiles { }] : {none}}]"

# ============================================================================
# Parasitics
# ============================================================================

# The top SPEF goes first. Each tile SPEF is then merged into it at the tile
# boundary, whereas a top SPEF read last would replace the boundary nets.
strict "reading $design_spef" {
  read_spef $design_spef
}
foreach tile [expr {$tile_source eq "netlist" ? $tiles : {}}] {
  strict "reading $tile_spef at $tile" {
    read_spef -path $tile $tile_spef
  } open_tile_output
}
if {$accepted_warnings} {
  puts "$check: $session $accepted_warnings SPEF port nodes on open tile outputs"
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
puts "$check: $session $unannotated_count unannotated nets, [llength $unloaded] nets without loads left out"

