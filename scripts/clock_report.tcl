# ============================================================================
# clock_report.tcl : clock insertion and skew of one level
# ============================================================================

# Run with BLOCK, BUILD and CORNER (ss or ff) set, on the level's final
# database and SPEF, one corner a session.

source flow/lib/common.tcl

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
read_spef $spef
sta::worst_slack_cmd max

# ============================================================================
# Port registers
# ============================================================================

set control {^(clk|ring_clk|scan_en|test_mode|rst_n|ring_rst_n|scan_in.*)$}
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  if {[regexp $control [get_full_name $port]]} continue
  foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach port [get_ports -filter "direction == output"] {
  if {[string match scan_out* [get_full_name $port]]} continue
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    dict set port_registers [get_full_name $cell] 1
  }
}

# ============================================================================
# Insertion and skew
# ============================================================================

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
puts [format "%-9s %-6s %9s %9s %9s %9s %10s %10s" clock corner registers "mean ps" "min ps" "max ps" "port regs" "port skew"]
foreach clock [dict keys $latencies] {
  set values {}
  set port_values {}
  dict for {pin corners} [dict get $latencies $clock] {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend values $time
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend port_values $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set clock_mean($clock) $mean
  set skew 0.0
  foreach time $port_values {
    if {abs($time - $mean) > abs($skew)} { set skew [expr {$time - $mean}] }
  }
  puts [format "%-9s %-6s %9d %9.1f %9.1f %9.1f %10d %+10.1f" $clock $corner [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $port_values] $skew]
}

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
  puts [format "%-40s %-16s arrival %7.1f ps, %7.1f ps ahead of the clk mean" \
    [$inst getName] $master $arrival [expr {$clock_mean(clk) - $arrival}]]
}
