# ============================================================================
# hold_causes.tcl : hold and leaf-balance buffers by the paths served
# ============================================================================

# Run with BLOCK=dmap_top, BUILD, ODB, CORNER (ss or ff) and, for a routed
# database, SPEF. One corner a session. Without SPEF the parasitics are
# estimated from placement, as the clock tree stage does.

source flow/lib/common.tcl
source scripts/spef_read.tcl
source flow/$block/clock.tcl

set corner $::env(CORNER)
set odb    $::env(ODB)
set spef   [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [concat [list $odb] $spef] {
  if {![file exists $file]} { error "hold_causes: $file is missing" }
}

read_libraries $corner
if {[catch {read_db $odb} message]} {
  error "hold_causes: $odb can't be read: $message"
}
set ::clock_tree_built 1
read_constraints $flow_sdc
set_parasitic_rc
if {$spef ne ""} {
  read_spef_strict $spef
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# ============================================================================
# Buffers
# ============================================================================

# Hold repair names its cells holdN and the leaf balancing clock_balance_N
set block_db [ord::get_db_block]
set dbu      [$block_db getDbUnitsPerMicron]
array set buffers {hold {} balance {}}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[regexp {(^|/)hold[0-9]+$} $name]} {
    dict set buffers(hold) $name $inst
  } elseif {[regexp {^clock_balance_[0-9]+$} $name]} {
    dict set buffers(balance) $name $inst
  }
}
# The timer names instances without the database's escapes
set hold_names {}
dict for {name inst} $buffers(hold) { dict set hold_names [string map {\\ {}} $name] 1 }
if {![dict size $buffers(hold)] && ![dict size $buffers(balance)]} {
  error "hold_causes: $odb has no hold or leaf-balance buffers"
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# The driver of an instance's input is another buffer of the same kind
proc fed_by {inst kind} {
  set net [[signal_iterm $inst 0] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $::buffers($kind) [[$iterm getInst] getName]]} { return 1 }
  }
  return 0
}

# {members tails loads}: the buffers from a head onwards, those whose output
# reaches a cell or port outside the chain, and those loads
proc trace_chain {head kind} {
  set members {}
  set tails {}
  set loads {}
  set queue [list $head]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    lappend members [$inst getName]
    set net [[signal_iterm $inst 1] getNet]
    set outside 0
    set inside 0
    if {$net eq "NULL"} { set net "" }
    foreach iterm [expr {$net eq "" ? {} : [$net getITerms]}] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $::buffers($kind) [$load getName]]} {
        lappend queue $load
        set inside 1
      } else {
        lappend loads [get_pins [$iterm getName]]
        set outside 1
      }
    }
    foreach bterm [expr {$net eq "" ? {} : [$net getBTerms]}] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      lappend loads [get_ports [$bterm getName]]
      set outside 1
    }
    if {$outside} { lappend tails [$inst getName] }
    if {!$outside && !$inside} { lappend ::dangling "$kind buffer [$inst getName] drives nothing" }
  }
  return [list $members $tails $loads]
}

proc chain_heads {kind} {
  set heads {}
  dict for {name inst} $::buffers($kind) {
    if {![fed_by $inst $kind]} { lappend heads $inst }
  }
  return $heads
}

# ============================================================================
# Register roles
# ============================================================================

proc macro_pins {master direction} {
  set pins {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach pin [get_pins -quiet [$inst getName]/* -filter "direction == $direction"] {
      if {[$pin liberty_port] eq "NULL" || ![llength [$pin vertices]]} continue
      if {[get_property $pin lib_pin_name] eq "clk"} continue
      lappend pins $pin
    }
  }
  return $pins
}

# Control ports are left out of the port registers, as in the clock report
set control_ports {^(clk|ring_clk|scan_en|test_mode|rst_n|ring_rst_n|scan_in.*)$}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {![regexp $control_ports [get_full_name $port]]} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [get_ports -filter "direction == output"] {
  if {![string match scan_out* [get_full_name $port]]} { lappend data_outputs $port }
}

set tile_inputs  [macro_pins dmap_tile input]
set tile_outputs [macro_pins dmap_tile output]
set sram_inputs  [macro_pins $sram_master input]
proc registers_beside {direction pins} {
  set found {}
  foreach pin $pins {
    if {$direction eq "fanin"} {
      set cells [get_fanin -to $pin -startpoints_only -only_cells -flat]
    } else {
      set cells [get_fanout -from $pin -endpoints_only -only_cells -flat]
    }
    foreach cell $cells { dict set found [get_full_name $cell] 1 }
  }
  return $found
}

set registers(input)    [registers_beside fanout $data_inputs]
set registers(output)   [registers_beside fanin $data_outputs]
set registers(tile_in)  [registers_beside fanin $tile_inputs]
set registers(tile_out) [registers_beside fanout $tile_outputs]
set registers(sram_in)  [registers_beside fanin $sram_inputs]

# Clock pins of every register by clock, with their latency at this corner
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set registers(ring) {}
dict for {pin corners} [dict get $latencies ring_clk] {
  dict set registers(ring) [get_full_name [$pin instance]] 1
}

proc in_role {role name} { return [dict exists $::registers($role) $name] }

# ============================================================================
# Classes
# ============================================================================

set classes {
  reset   "reset synchronizers"
  ring    "register ring (ring_clk)"
  input   "port inputs"
  output  "port outputs"
  sram_in "SRAM inputs"
  scan    "scan hops"
  tile_in "top registers into tile inputs"
  tile_out "tile outputs into top registers"
  tile_clock "tile clock pins"
  other   "top registers, other"
}
set reset_cells {u_core_reset/* u_ring_reset/* u_ring_reset_view/*}

proc is_reset_cell {name} {
  foreach pattern $::reset_cells {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc pin_cell {pin} {
  if {[$pin is_top_level_port]} { return "" }
  return [get_full_name [$pin instance]]
}

proc pin_master {pin} {
  if {[$pin is_top_level_port]} { return "" }
  return [get_property [$pin instance] ref_name]
}

proc is_scan_input {pin} {
  set name [get_property $pin lib_pin_name]
  set master [pin_master $pin]
  if {$master eq "dmap_tile"} { return [string match scan_in* $name] }
  return [expr {$name eq "SI" && [string match SDF* $master]}]
}

# First match wins
proc hold_class {start end clock} {
  if {[is_reset_cell [pin_cell $start]] || [is_reset_cell [pin_cell $end]]} { return reset }
  if {$clock eq "ring_clk"} { return ring }
  if {[$start is_top_level_port]} { return input }
  if {[$end is_top_level_port]} { return output }
  if {[pin_master $end] eq $::sram_master} { return sram_in }
  if {[is_scan_input $end]} { return scan }
  if {[pin_master $end] eq "dmap_tile"} { return tile_in }
  if {[pin_master $start] eq "dmap_tile"} { return tile_out }
  return other
}

# A leaf group takes the class of its most constrained register
proc balance_class {sinks} {
  set names {}
  foreach pin $sinks {
    if {[pin_master $pin] eq "dmap_tile"} { return tile_clock }
    lappend names [pin_cell $pin]
  }
  foreach role {ring reset input output sram_in tile_in tile_out} {
    foreach name $names {
      if {$role eq "reset" ? [is_reset_cell $name] : [in_role $role $name]} { return $role }
    }
  }
  if {[llength $names]} { return other }
  return ""
}

# ============================================================================
# Hold chains
# ============================================================================

# {slack buffered start end clock}: the worst hold path through the chain
# and the delay of the hold buffers on it
proc chain_path {members tails loads} {
  set head [lindex $members 0]
  set outputs {}
  foreach tail $tails { lappend outputs [get_pins $tail/Y] }
  set ends [get_fanout -from $outputs -endpoints_only -flat]
  set candidates {}
  if {[llength $ends]} {
    set candidates [find_timing_paths -to $ends -path_delay min -group_path_count 1 -endpoint_path_count 1]
  }
  set found [worst_through $candidates $members]
  if {![llength $found]} {
    set found [worst_through [find_timing_paths -through [get_pins $head/A] -path_delay min] $members]
  }
  return $found
}

# Removing the buffers would take away the cell delay of every hold buffer
# on the path. Their wires stay, so the bare slack is an estimate.
proc worst_through {path_ends members} {
  set members [string map {\\ {}} $members]
  set best {}
  foreach path_end $path_ends {
    set through 0
    set buffered 0.0
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [$point arrival]
      if {![$pin is_top_level_port]} {
        set name [get_full_name [$pin instance]]
        if {$name in $members} { set through 1 }
        if {[dict exists $::hold_names $name] && [$pin is_driver] && $previous ne ""} {
          set buffered [expr {$buffered + $arrival - $previous}]
        }
      }
      set previous $arrival
    }
    if {!$through} continue
    set slack [$path_end slack]
    if {[llength $best] && $slack >= [lindex $best 0]} continue
    set clock [$path_end target_clk]
    set clock_name [expr {$clock eq "NULL" ? "" : [get_name $clock]}]
    set best [list $slack $buffered [get_property $path_end startpoint] [$path_end pin] $clock_name]
  }
  return $best
}

foreach {key label} $classes {
  set count(hold,$key)    0
  set count(balance,$key) 0
  set cell_area(hold,$key)    0.0
  set cell_area(balance,$key) 0.0
  set chains($key)        0
}
set unclassified {}
set dangling {}

foreach head [chain_heads hold] {
  lassign [trace_chain $head hold] members tails loads
  set class ""
  if {[llength $loads]} {
    set found [chain_path $members $tails $loads]
    if {[llength $found]} {
      lassign $found slack delay start end clock
      set class [hold_class $start $end $clock]
    }
  }
  if {$class eq ""} {
    lappend unclassified "hold chain from [$head getName] ([llength $members] cells, [llength $loads] loads)"
    continue
  }
  incr chains($class)
  foreach name $members {
    incr count(hold,$class)
    set cell_area(hold,$class) [expr {$cell_area(hold,$class) + [area [dict get $buffers(hold) $name]]}]
  }
  set slack_ps [expr {$slack * 1e12}]
  set without_ps [expr {($slack - $delay) * 1e12}]
  if {![info exists worst($class)] || $slack_ps < $worst($class)} { set worst($class) $slack_ps }
  if {![info exists bare($class)] || $without_ps < $bare($class)} { set bare($class) $without_ps }
}

foreach head [chain_heads balance] {
  lassign [trace_chain $head balance] members tails loads
  set class [balance_class $loads]
  if {$class eq ""} {
    lappend unclassified "balance chain from [$head getName] ([llength $members] cells, no register behind it)"
    continue
  }
  foreach name $members {
    incr count(balance,$class)
    set cell_area(balance,$class) [expr {$cell_area(balance,$class) + [area [dict get $buffers(balance) $name]]}]
  }
}

# ============================================================================
# Table
# ============================================================================

puts "database $odb, corner $corner, parasitics [expr {$spef eq "" ? "from placement" : $spef}]"
puts [format "%-32s %7s %6s %9s %8s %9s %8s %10s %10s" class chains hold "area um2" balance "area um2" total "hold ps" "bare ps"]
set totals {0 0 0.0 0 0.0}
foreach {key label} $classes {
  set hold_count $count(hold,$key)
  set balance_count $count(balance,$key)
  set worst_text [expr {[info exists worst($key)] ? [format %+.1f $worst($key)] : "-"}]
  set bare_text  [expr {[info exists bare($key)] ? [format %+.1f $bare($key)] : "-"}]
  puts [format "%-32s %7d %6d %9.1f %8d %9.1f %8d %10s %10s" $label $chains($key) $hold_count \
    $cell_area(hold,$key) $balance_count $cell_area(balance,$key) [expr {$hold_count + $balance_count}] $worst_text $bare_text]
  lassign $totals total_chains total_hold total_hold_area total_balance total_balance_area
  set totals [list [expr {$total_chains + $chains($key)}] [expr {$total_hold + $hold_count}] \
    [expr {$total_hold_area + $cell_area(hold,$key)}] [expr {$total_balance + $balance_count}] \
    [expr {$total_balance_area + $cell_area(balance,$key)}]]
}
lassign $totals total_chains total_hold total_hold_area total_balance total_balance_area
puts [format "%-32s %7d %6d %9.1f %8d %9.1f %8d" total $total_chains $total_hold $total_hold_area \
  $total_balance $total_balance_area [expr {$total_hold + $total_balance}]]
puts "found: [dict size $buffers(hold)] hold buffers, [dict size $buffers(balance)] balance buffers"

# ============================================================================
# Clock arrivals
# ============================================================================

# Midway between early and late, rising edge, in ps
proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} { error "hold_causes: no clk arrival at [get_full_name $pin]" }
  return [expr {[lindex [dict values [dict get $times clk]] 0] * 1e12}]
}

proc spread {values} {
  if {![llength $values]} { error "hold_causes: no arrivals to summarize" }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%4d %8.1f %8.1f %8.1f" [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set register_times {}
set port_times {}
dict for {pin corners} [dict get $latencies clk] {
  set time [expr {[lindex [dict values $corners] 0] * 1e12}]
  lappend register_times $time
  set name [get_full_name [$pin instance]]
  if {[in_role input $name] || [in_role output $name]} { lappend port_times $time }
}
set clock_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]

set gate_times {}
foreach inst [$block_db getInsts] {
  if {![regexp {u_gearbox/u_[a-z]+_gate/u_icg$} [$inst getName]]} continue
  lappend gate_times [arrival [get_pins [$inst getName]/CLK]]
}

puts ""
puts [format "%-32s %4s %8s %8s %8s" "clk arrivals, ps" count mean min max]
puts [format "%-32s %s" "registers" [spread $register_times]]
puts [format "%-32s %s" "port registers" [spread $port_times]]
puts [format "%-32s %s" "gearbox clock gates" [spread $gate_times]]

foreach file $macro_libs($corner) {
  if {[string match *dmap_tile_* [file tail $file]]} { lassign [tile_insertion $file] shortest longest }
}
puts ""
puts [format "tile insertion at %s from its view: %.1f to %.1f ps" $corner $shortest $longest]
# The tree builder's own arrival at a tile is at the input of the leaf
# balancing's first buffer ahead of it
proc tree_input {iterm} {
  set stages 0
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![dict exists $::buffers(balance) [$driver getName]]} break
    incr stages
    set iterm [signal_iterm $driver 0]
  }
  return [list [get_pins [$iterm getName]] $stages]
}

puts [format "%-10s %8s %8s %10s %10s %10s %8s %8s %8s" tile "pin ps" "ahead" "flops min" "flops max" "vs mean" "stages" "tree ps" "ahead"]
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ne "dmap_tile"} continue
  set pin [arrival [get_pins [$inst getName]/clk]]
  set middle [expr {$pin + ($shortest + $longest) / 2.0 - $clock_mean}]
  lassign [tree_input [$inst findITerm clk]] tree stages
  set tree [arrival $tree]
  puts [format "%-10s %8.1f %8.1f %10.1f %10.1f %+10.1f %8d %8.1f %8.1f" [$inst getName] $pin [expr {$clock_mean - $pin}] \
    [expr {$pin + $shortest}] [expr {$pin + $longest}] $middle $stages $tree [expr {$clock_mean - $tree}]]
}
puts ""

set unclassified [concat $dangling $unclassified]
if {[llength $unclassified]} {
  puts "unclassified:"
  foreach line [lrange $unclassified 0 19] { puts "  $line" }
  error "hold_causes: [llength $unclassified] chains left unclassified"
}
if {$total_hold != [dict size $buffers(hold)] || $total_balance != [dict size $buffers(balance)]} {
  error "hold_causes: the table counts $total_hold hold and $total_balance balance buffers of [dict size $buffers(hold)] and [dict size $buffers(balance)]"
}
