# ============================================================================
# clock_report.tcl : clock insertion and skew of one level
# ============================================================================

# Run with BLOCK, BUILD and CORNER (ss or ff) set, on the level's final
# database and SPEF, one corner a session.

source flow/lib/common.tcl
source scripts/spef_read.tcl

set corner $::env(CORNER)
set odb    $build/6_final.odb
set spef   $build/6_final.spef
foreach file [list $odb $spef] {
  if {![file exists $file]} { error "clock_report: $file is missing" }
}

read_libraries $corner
read_db $odb
set ::clock_tree_built 1
read_constraints $flow_sdc
read_spef_strict $spef
sta::worst_slack_cmd max

# ============================================================================
# Port registers
# ============================================================================

# Data port registers: those that a data port reaches directly, the
# clock, reset and test ports aside. Registers of every port: the same with
# the reset, test and scan ports (clock ports aside), which the sign-off's
# port-register set may hold as well.
set control {^(clk|ring_clk|scan_en|test_mode|rst_n|ring_rst_n|scan_in.*)$}
set clock_ports {^(clk|ring_clk)$}
set port_registers {}
set all_port_registers {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[regexp $clock_ports $name]} continue
  foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
    dict set all_port_registers [get_full_name $cell] 1
    if {![regexp $control $name]} { dict set port_registers [get_full_name $cell] 1 }
  }
}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    dict set all_port_registers [get_full_name $cell] 1
    if {![string match scan_out* $name]} { dict set port_registers [get_full_name $cell] 1 }
  }
}

# ============================================================================
# Insertion and skew
# ============================================================================

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
puts [format "%-9s %-6s %9s %9s %9s %9s %10s %10s %10s" clock corner registers "mean ps" "min ps" "max ps" "port regs" "port skew" "late group"]
foreach clock [dict keys $latencies] {
  set values {}
  set port_values {}
  set port_groups [dict create]
  dict for {pin corners} [dict get $latencies $clock] {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend values $time
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend port_values $time
      dict lappend port_groups [get_full_name [$pin net]] $time
    }
  }
  # Latest group of port registers on one leaf net, by its mean
  set late_group 0.0
  dict for {net times} $port_groups {
    set late_group [expr {max($late_group, [tcl::mathop::+ {*}$times] / [llength $times])}]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set clock_mean($clock) $mean
  set skew 0.0
  foreach time $port_values {
    if {abs($time - $mean) > abs($skew)} { set skew [expr {$time - $mean}] }
  }
  puts [format "%-9s %-6s %9d %9.1f %9.1f %9.1f %10d %+10.1f %10.1f" $clock $corner [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $port_values] $skew $late_group]
}

# Earliest and latest register of each set against the clock's mean over
# all registers, with their names
puts ""
puts [format "%-9s %-6s %-5s %5s %9s %-60s %9s %s" clock corner set regs "early ps" "earliest register" "late ps" "latest register"]
foreach clock [dict keys $latencies] {
  foreach {set_name registers} [list data $port_registers all $all_port_registers] {
    set early {1e9 ""}
    set late {-1e9 ""}
    set count 0
    dict for {pin corners} [dict get $latencies $clock] {
      set name [get_full_name [$pin instance]]
      if {![dict exists $registers $name]} continue
      incr count
      set offset [expr {[lindex [dict values $corners] 0] * 1e12 - $clock_mean($clock)}]
      if {$offset < [lindex $early 0]} { set early [list $offset $name] }
      if {$offset > [lindex $late 0]} { set late [list $offset $name] }
    }
    if {!$count} continue
    puts [format "%-9s %-6s %-5s %5d %+9.1f %-60s %+9.1f %s" $clock $corner $set_name $count \
      [lindex $early 0] [lindex $early 1] [lindex $late 0] [lindex $late 1]]
  }
}

# ============================================================================
# Clock cells without a load
# ============================================================================

# A cell that drives a clock net on which nothing loads
set idle {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { incr loads }
    }
    if {!$loads} { lappend idle [$inst getName] }
  }
}
puts ""
puts "clock cells without a load: [llength $idle] [lsort $idle]"

# ============================================================================
# Macro clock pins
# ============================================================================

# A tile is driven ahead of the top's registers by its own insertion, and
# an SRAM ahead of its launching registers by the advance that its hold needs.
foreach inst [macro_instances] {
  set master [[$inst getMaster] getName]
  set pin [get_pins -quiet [$inst getName]/clk]
  if {![llength $pin]} continue
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} continue
  set arrival [expr {[lindex [dict values [dict get $times clk]] 0] * 1e12}]
  set line [format "%-40s %-16s arrival %7.1f ps, %7.1f ps ahead of the clk mean" \
    [$inst getName] $master $arrival [expr {$clock_mean(clk) - $arrival}]]

  # An SRAM's advance on the registers that launch into its inputs
  if {![string match dmap_tile* $master]} {
    set launch {}
    set inputs [get_pins -quiet [$inst getName]/* -filter "direction == input"]
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {![llength $clock_pin]} continue
      set launch_times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
      if {[dict exists $launch_times clk]} {
        lappend launch [expr {[lindex [dict values [dict get $launch_times clk]] 0] * 1e12}]
      }
    }
    if {![llength $launch]} { error "clock_report: no launching register of [$inst getName]" }
    set launch_mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
    append line [format ", %7.1f ps ahead of its %d launching registers" [expr {$launch_mean - $arrival}] [llength $launch]]
  }
  puts $line
}
