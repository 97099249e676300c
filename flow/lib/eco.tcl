# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$block/clock.tcl
if {[file exists flow/$block/shift.tcl]} {
  source flow/$block/shift.tcl
}

# A block without ECO rounds passes its routed database on unchanged
if {![info exists eco_rounds] || $eco_rounds < 1} {
  file copy -force $build/5_route.odb $build/5_3_eco.odb
  set channel [open $build/5_3_eco_$::env(ECO_ROUND).status w]
  puts $channel done
  close $channel
  exit
}

# Each round runs in an openroad session of its own (flow/lib/eco.sh starts
# them). Round N starts from round N-1's database and SPEF, round 1 from the
# routed database. On trial E3 of run R27 the session that ran every round
# stopped at the start of round 2 with a segmentation fault of the router
# (dbNet::getNonDefaultRule in GlobalRouter::startIncremental) after the
# port-skew trim had destroyed 22 buffers' nets; the same round in a session
# of its own, from round 1's database, ran through. The router's state from
# an earlier round is therefore never carried into the next one.
set round $::env(ECO_ROUND)
if {$round == 1} {
  set eco_start $build/5_route.odb
} else {
  set eco_start $build/5_3_eco_[expr {$round - 1}].odb
}
puts "eco: session of round $round from [file tail $eco_start]"
load_corners $eco_start 1
if {[info exists cell_padding]} {
  set_placement_padding -global -left $cell_padding -right $cell_padding
}
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}

# ============================================================================
# Extracted timing
# ============================================================================

# The same extraction as the finish stage, in a session of its own (see
# flow/lib/extract.tcl), each corner reading the SPEF on its own
proc read_extraction {stage odb} {
  exec env EXTRACT_DB=$odb EXTRACT_SPEF=$::build/$stage.spef \
    openroad -exit -no_init flow/lib/extract.tcl >& $::build/logs/${stage}_extract.log
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/$stage.spef
  }
  budgets_on_parasitics
}

# ============================================================================
# Clock leaf nets
# ============================================================================

# Sign-off bounds the slew at every clock pin at TT, a corner the flow does
# not load. Slews at SS read 6 to 22% above TT on the top's leaf nets, so a
# leaf net whose worst load is above eco_clock_slew at SS is split: loads
# more than eco_clock_reach from the driver are grouped by distance, and each
# group gets a copy of the driver at its centre, on the driver's input net.
# The copies' input wires load the net above, which the hold repair of the
# same round cannot see before they are routed (run R20: a leaf buffer went
# from 24 to 43 ps at FF), so a round that splits is followed by another.
if {![info exists eco_clock_slew]} {
  set eco_clock_slew  55
}
if {![info exists eco_clock_reach]} {
  set eco_clock_reach 15
}

# Clock nets whose worst load slew at the slow corner is over the bound
proc slow_clock_nets {} {
  set found [dict create]
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [$iterm getName]]
      if {![llength $pin]} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$worst > $::eco_clock_slew} { dict set found [$net getName] $worst }
  }
  return $found
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc split_clock_net {net} {
  set block [ord::get_db_block]
  set reach [expr {round($::eco_clock_reach * [$block getDbUnitsPerMicron])}]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set origin [list $x $y]
    } else {
      lappend loads [list $iterm [list $x $y]]
    }
  }
  if {$driver eq ""} {
    puts "eco: clock net [$net getName] is driven by a port, which is not split"
    return 0
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
    puts "eco: clock net [$net getName] is driven by [$master getName], which is not split"
    return 0
  }

  # Each copy loads the driver's input net. On the tile, a copy behind an
  # ICGx1 took the gate from 15 to 34 ps at FF, so only a buffer's or an
  # inverter's net takes copies.
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [[$iterm getNet] getFirstOutput]
    if {$source eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$source getInst] getMaster] getName]]} {
      puts "eco: clock net [$net getName] is fed through a net that no buffer drives, which is not split"
      return 0
    }
  }

  # Far loads grouped around the farthest one left
  set far {}
  foreach load $loads {
    if {[distance [lindex $load 1] $origin] > $reach} { lappend far $load }
  }
  set near [expr {[llength $loads] - [llength $far]}]
  set copies 0
  while {[llength $far]} {
    set seed ""
    set farthest -1
    foreach load $far {
      set span [distance [lindex $load 1] $origin]
      if {$span > $farthest} {
        set farthest $span
        set seed $load
      }
    }
    set group {}
    set rest {}
    foreach load $far {
      if {[distance [lindex $load 1] [lindex $seed 1]] <= 2 * $reach} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set far $rest

    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1 0]
      incr sum_y [lindex $load 1 1]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]

    # A driver with no load near it stays, since moving it would hang its
    # wire on the net above, which may be a trunk of the tree (the SRAM
    # clock buffers hang on nets near the root)
    if {$near == 0 && [llength $far] == 0} {
      puts "eco: clock net [$net getName] has no load near its driver, the last group stays on it"
      break
    }

    incr ::clock_copies
    set name clock_split_$::clock_copies
    set copy [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $centre_x $centre_y
    $copy setPlacementStatus PLACED
    incr copies
  }
  return $copies
}

proc split_clock_nets {} {
  if {![info exists ::clock_copies]} {
    set ::clock_copies 0
  }
  set nets [slow_clock_nets]
  set copies 0
  set block [ord::get_db_block]
  dict for {name slew} $nets {
    set added [split_clock_net [$block findNet $name]]
    puts [format "eco: clock net %s, worst load %.1f ps at SS, %d driver copies" $name $slew $added]
    incr copies $added
  }
  return $copies
}

# ============================================================================
# Port register skew
# ============================================================================

# The specification keeps each port register's clock within 30 ps of its
# clock's mean arrival over all registers. The clock-tree stage pads leaf
# groups towards the latest port group on estimated wires; on the routed top
# of run R20c the 64 llr_data output registers arrived 40.6 to 43.8 ps after
# the clk mean at SS, each behind a chain of leaf-balance buffers, and the
# driver copies of the clock split had added about 10 ps (R19: +33.2 ps).
# A leaf group with a port register later than eco_skew_bound at SS loses
# the last balance buffer ahead of it, if none of its port registers then
# falls below -eco_skew_bound. Only the clock ports and the held test
# controls (eco_skew_control) make no port register, since the sign-off's
# port skew also counts the scan chains' end flops and the reset
# synchronizers. In run R33 the flops behind scan_in[5] and scan_in[6] were
# left out of the trim. Round 1's driver copies took them from +23.2 and
# +25.6 ps to +47.0 and +49.0 ps, and the sign-off read +48.0 and +50.1 ps
# against its 47.05 ps.
if {![info exists eco_skew_bound]} {
  set eco_skew_bound 22
}
if {![info exists eco_skew_clocks]} {
  set eco_skew_clocks {clk ring_clk}
}
if {![info exists eco_skew_control]} {
  set eco_skew_control {^(clk|ring_clk|scan_en|test_mode)$}
}
if {![info exists eco_skew_buffers]} {
  set eco_skew_buffers {clock_balance_*}
}

# A late group behind a leaf driver that is no balance buffer is moved by the
# nearest buffer above it on its clock path that drives one load alone and
# whose name eco_skew_chain matches: the tree builder's insertion-delay
# buffers. On the routed top of run R21 the first round's split of the slow
# ring leaf nets moved the ring's inner register groups earlier (ring mean
# 368.5 to 340.8 ps at SS). The 32 input-data port registers, behind the
# ring input clock gate, then arrived +45.6 to +46.7 ps after the mean, with
# a delay buffer of 34 ps alone ahead of the gate, and ring_out_valid and
# input_valid +33.7 and +35.3 ps, behind a chain of five such buffers on the
# ungated register tree. Every port register below the buffer is weighed,
# not only the group's.
if {![info exists eco_skew_chain]} {
  set eco_skew_chain {delaybuf_*}
}

# Instance names of the registers that a data port reaches directly
proc skew_port_registers {} {
  set found [dict create]
  foreach port [all_inputs] {
    if {[regexp $::eco_skew_control [get_full_name $port]]} continue
    foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
      dict set found [get_full_name $cell] 1
    }
  }
  foreach port [all_outputs] {
    if {[regexp $::eco_skew_control [get_full_name $port]]} continue
    foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
      dict set found [get_full_name $cell] 1
    }
  }
  return $found
}

# Arrival of a rising clock edge at a pin at SS, in ps
proc slow_arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} { return "" }
  return [expr {[dict get $times $clock slow] * 1e12}]
}

# Nets that gained loads from a removed buffer, which the round routes
# again, and the removed buffers' output nets, whose guides are dropped
set skew_reconnected {}
set skew_destroyed {}

# Instance names of the cells that drive a clock pin's net and each net above
# it, nearest first, up to the port
proc clock_path_drivers {pin} {
  set drivers {}
  set net [$pin net]
  for {set level 0} {$level < 64 && $net ne "NULL" && $net ne ""} {incr level} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} break
    set inst [$driver instance]
    lappend drivers [get_full_name $inst]
    set next ""
    foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {[get_property $input lib_pin_name] in {A CLK}} { set next $input }
    }
    if {$next eq ""} break
    set net [$next net]
  }
  return $drivers
}

# The insertion-delay buffer that moves a group: the first on the path that
# eco_skew_chain matches, if it drives one load alone
proc chain_buffer {drivers} {
  set block [ord::get_db_block]
  foreach name [lrange $drivers 1 end] {
    if {![string match $::eco_skew_chain [lindex [split $name /] end]]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} { return "" }
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads != 1} { return "" }
    return $name
  }
  return ""
}

proc trim_port_skew {} {
  set block [ord::get_db_block]
  set registers [skew_port_registers]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set removed 0
  foreach clock $::eco_skew_clocks {
    if {![dict exists $latencies $clock]} continue
    set times {}
    set groups [dict create]
    set paths [dict create]
    dict for {pin corners} [dict get $latencies $clock] {
      if {![dict exists $corners slow]} continue
      set time [expr {[dict get $corners slow] * 1e12}]
      lappend times $time
      if {![dict exists $registers [get_full_name [$pin instance]]]} continue
      set drivers [clock_path_drivers $pin]
      if {![llength $drivers]} continue
      dict lappend groups [lindex $drivers 0] $time
      dict set paths [get_full_name $pin] [list $time $drivers]
    }
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set weighed {}
    dict for {name ports} $groups {
      set latest [expr {[tcl::mathfunc::max {*}$ports] - $mean}]
      set earliest [expr {[tcl::mathfunc::min {*}$ports] - $mean}]
      set worst [expr {max($worst, $latest)}]
      if {$latest <= $::eco_skew_bound} continue
      if {![string match $::eco_skew_buffers $name]} {
        # The group's clock path, from one of its port registers
        set chain ""
        set seen 0
        dict for {pin entry} $paths {
          set drivers [lindex $entry 1]
          if {[lindex $drivers 0] ne $name} continue
          foreach driver $drivers {
            if {$driver in $weighed} { set seen 1 }
          }
          if {!$seen} { set chain [chain_buffer $drivers] }
          break
        }
        # A group below a buffer that this pass has weighed is left
        if {$seen} continue
        if {$chain eq ""} {
          puts [format "eco: %s port registers behind %s at %+.1f ps, no balance or single-load delay buffer above them" $clock $name $latest]
          continue
        }
        lappend weighed $chain
        # Every port register below the buffer
        set below {}
        dict for {pin entry} $paths {
          if {$chain in [lindex $entry 1]} { lappend below [expr {[lindex $entry 0] - $mean}] }
        }
        set latest [tcl::mathfunc::max {*}$below]
        set earliest [tcl::mathfunc::min {*}$below]
        set name $chain
      }
      set inst [$block findInst $name]
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      set in_arrival [slow_arrival [get_pins $name/A] $clock]
      set out_arrival [slow_arrival [get_pins $name/Y] $clock]
      if {$in_arrival eq "" || $out_arrival eq ""} continue
      set delay [expr {$out_arrival - $in_arrival}]
      if {$earliest - $delay < -$::eco_skew_bound} {
        puts [format "eco: %s port registers behind %s at %+.1f to %+.1f ps keep it (%.1f ps)" $clock $name $earliest $latest $delay]
        continue
      }
      set in_net [$input getNet]
      set out_net [$output getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $in_net
      }
      odb::dbInst_destroy $inst
      lappend ::skew_destroyed [$out_net getName]
      odb::dbNet_destroy $out_net
      lappend ::skew_reconnected [$in_net getName]
      incr removed
      puts [format "eco: %s port registers behind %s at %+.1f to %+.1f ps, the buffer (%.1f ps) is removed" $clock $name $earliest $latest $delay]
    }
    puts [format "eco: %s mean %.1f ps at SS, latest port register %+.1f ps" $clock $mean $worst]
  }
  return $removed
}

# ============================================================================
# Last hold misses
# ============================================================================

# repair_timing -hold can stop with a few endpoints left (RSZ-0064). On the
# routed top it left the core reset synchronizer's clear pins at -25 ps at
# FF, and ring_out_data at -14 ps. Each endpoint (a register pin or an
# output port) still short then gets a delay cell of its own ahead of
# its pin, the largest whose delay at SS its setup or recovery slack can
# take: {cell, slack in ps that the cell needs}.
if {![info exists eco_mend_cells]} {
  set eco_mend_cells {
    HB4xp67_ASAP7_75t_R 150
    HB3xp67_ASAP7_75t_R 110
    HB2xp67_ASAP7_75t_R  80
    HB1xp67_ASAP7_75t_R  40
  }
}
if {![info exists eco_mend_passes]} {
  set eco_mend_passes 4
}

# The shift pass may take more passes. With test_mode high, ring_rst_n
# reaches the third ring reset flop through the bypass gate, a path that
# only the shift setting times, with 150 ps of hold uncertainty on
# ring_clk. In run R33's repair stage it read -164.0 ps at FF, and an HB4
# gives 35 to 41 ps there: round 1 put five HB4 in one chain on it, more
# than four passes give.
if {![info exists eco_shift_mend_passes]} {
  set eco_shift_mend_passes 12
}

# Port paths are mended to a margin of their own. The SDC sets the port
# budgets against the register nearest the clock's mean arrival, chosen when
# it is read: sign-off reads one corner a session and picks the register
# nearest the mean at that corner, while the flow, with both corners loaded,
# picks the one nearest at both. In run R20c the two choices were 6.6 ps
# apart at FF (u_packer/g_column[1].skid[16] at sign-off), and the flow read
# +4.6 ps of hold on the scan_in[5] path where sign-off read -1.7 ps.
if {![info exists eco_port_hold_margin]} {
  set eco_port_hold_margin 12
}

# Endpoints short of hold: {pin slack_ps}, every endpoint under 0 and each
# port path's endpoint under the port margin. A search frees the path ends of
# the one before it, so each is read out at once.
proc add_short_endpoints {short ends} {
  foreach end $ends {
    set name [get_full_name [$end pin]]
    if {![dict exists $short $name]} {
      dict set short $name [expr {[$end slack] * 1e12}]
    }
  }
  return $short
}

proc short_endpoints {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]] || [get_full_name $port] in $::held_ports} continue
    lappend inputs $port
  }
  set short [add_short_endpoints [dict create] \
    [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1]]
  set short [add_short_endpoints $short \
    [find_timing_paths -path_delay min -from $inputs -slack_max $::eco_port_hold_margin -group_path_count 500 -endpoint_path_count 1]]
  set short [add_short_endpoints $short \
    [find_timing_paths -path_delay min -to [all_outputs] -slack_max $::eco_port_hold_margin -group_path_count 500 -endpoint_path_count 1]]
  return $short
}

# Output pins and input ports that drive the net of a pin or port
proc net_drivers {pin} {
  set port [get_ports -quiet [get_full_name $pin]]
  if {[llength $port]} {
    set pin [sta::get_port_pin $port]
  }
  set net [get_nets -of_objects $pin]
  return [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
    [get_ports -quiet -of_objects $net -filter "direction == input"]]
}

# Worst setup in ps of the paths that a delay cell ahead of a load pin
# slows: the paths into the pin and those that leave its cell's outputs
# after passing the pin's net driver. The second set holds the paths that a
# clear pin starts through its flop (RESETN to QN to the next stage), which
# neither the pin's slack nor -through the pin reports (run R20c). Paths
# from the driver to the net's other loads keep their delay and are not
# read. With every path through the driver read, paths of rst_n's other
# loads at 14.7 ps of setup kept a delay cell from stage_2's clear pin,
# whose own paths had 67.3 ps, and its removal stayed at -0.9 ps at FF
# (run R31, round 1); with this reading the same round puts an HB1 there
# and reads +11.6 ps (trial R31a).
# In the shift pass it is read with the test mode at 1 and at 0: at 1 the
# func path from rst_n through stage_2's clear pin to stage_3 is blocked at
# the synchronizer's bypass gate, and a delay cell on stage_3 D that the
# shift reading allowed broke func setup by 164.8 ps (trial on run R20c).
set mend_guard_cases {}

# Output pins of the cell of a pin; none for a port
proc cell_outputs {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} { return {} }
  return [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
}

# Paths from the input ports keep eco_port_setup_margin above the cell. Flat
# timing sets the port budgets against the register nearest the mean of
# every register, the tiles' flops included, which arrived 13.2 ps after the
# top's own reference at SS in run R33 (435.4 against 422.2 ps), and it read
# -10.8 ps on rst_n through u_core_reset/stage_2's clear arc where the
# sign-off read +2.4 ps.
if {![info exists eco_port_setup_margin]} {
  set eco_port_setup_margin 20
}

proc data_inputs {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    lappend inputs $port
  }
  return $inputs
}

proc setup_guard {pin} {
  set cases $::mend_guard_cases
  if {![llength $cases]} { set cases {""} }
  set setup 1e30
  set outputs [cell_outputs $pin]
  set inputs [data_inputs]
  foreach value $cases {
    if {$value ne ""} { shift_ports_to $value }
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    # A search frees the path ends of the one before it: each is read at once
    set throughs [list [list $pin]]
    if {[llength $outputs]} {
      foreach driver [net_drivers $pin] { lappend throughs [list $driver $outputs] }
    }
    foreach through $throughs {
      set options {}
      foreach pins $through { lappend options -through $pins }
      foreach end [find_timing_paths -path_delay max {*}$options -group_path_count 1] {
        set setup [expr {min($setup, [$end slack] * 1e12)}]
      }
      foreach end [find_timing_paths -path_delay max -from $inputs {*}$options -group_path_count 1] {
        set setup [expr {min($setup, [$end slack] * 1e12 - $::eco_port_setup_margin)}]
      }
    }
  }
  if {[llength $::mend_guard_cases]} { shift_ports_to [lindex $::mend_guard_cases end] }
  return $setup
}

# Load pins of the shortest path to an endpoint, from the endpoint back to
# the startpoint, at most eco_mend_depth of them
if {![info exists eco_mend_depth]} {
  set eco_mend_depth 6
}

proc path_load_pins {endpoint} {
  set ends [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return [list $endpoint] }
  set loads {}
  # The path's pins run from the endpoint back through the launch clock's
  # network, which takes no delay cell
  foreach pin [[[lindex $ends 0] path] pins] {
    if {[llength $loads] >= $::eco_mend_depth || [sta::is_clock $pin]} break
    # Ports take no cell of their own: an output port's cell goes on the
    # input of the cell that drives it
    if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
    if {[get_property $pin direction] ne "input"} continue
    lappend loads $pin
  }
  return $loads
}

proc mend_hold {} {
  set mended 0
  set tried [dict create]
  for {set pass 1} {$pass <= $::eco_mend_passes} {incr pass} {

    # Path ends go stale once the netlist changes, so names come first
    set short [short_endpoints]
    if {![dict size $short]} break

    set inserted 0
    dict for {name hold} $short {
      # An endpoint whose hold a cell of the last pass did not raise is left
      if {[dict exists $tried $name] && $hold < [dict get $tried $name] + 1.0} {
        puts [format "eco: %s, hold %.1f ps, not raised by its last delay cell, is left" $name $hold]
        continue
      }
      set endpoint [get_ports -quiet $name]
      if {![llength $endpoint]} {
        set endpoint [get_pins $name]
      }
      # The cell goes on the load pin nearest the endpoint, along its
      # shortest path, whose setup allows one. A shift-only path can then
      # take it where the func paths do not pass (in run R20c, rst_n reached
      # stage_3 D in shift through the bypass gate, whose pin is constant in
      # func, while the func path through stage_2's clear pin had 19.6 ps of
      # setup at stage_3 D).
      set cell ""
      set best -1e30
      foreach pin [path_load_pins $endpoint] {
        # A clear pin also starts paths through its flop (RESETN to QN to
        # the next stage), which neither the pin's slack nor -through the pin
        # reported (run R20c). Setup is therefore also read through the
        # drivers of the pin's net, which every path into the pin passes.
        set setup [setup_guard $pin]
        set best [expr {max($best, $setup)}]
        foreach {candidate needed} $::eco_mend_cells {
          if {$setup >= $needed} {
            set cell $candidate
            break
          }
        }
        if {$cell ne ""} break
      }
      if {$cell eq ""} {
        puts [format "eco: %s, hold %.1f ps, keeps %.1f ps of setup at most and gets no delay cell" $name $hold $best]
        continue
      }
      dict set tried $name $hold
      incr ::mend_cells
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name mend_hold_$::mend_cells -net_name mend_hold_$::mend_cells
      puts [format "eco: %s, hold %.1f ps, setup %.1f ps, %s as mend_hold_%d at %s" $name $hold $setup $cell $::mend_cells [get_full_name $pin]]
      incr inserted
    }
    incr mended $inserted
    if {!$inserted} break
  }
  return $mended
}

# ============================================================================
# Slews after the delay cells
# ============================================================================

# repair_timing -hold and mend_hold add their cells after the round's
# repair_design, so no repair reads the slews that these cells and their
# wires give. Trial E3 of run R27 ended its repair stage with three slew
# misses at the scan inputs of ring node_data registers (327.5 ps at SS at
# sign-off against 320 ps), where the shift-mode hold repair puts its cells;
# the trial kept no record of the cells that drove them. The round therefore
# repairs slew, capacitance and fanout once more after the delay cells, with
# the same margin. repair_design adds buffers or sizes drivers up on the
# nets over the limits only.
proc repair_mended_slews {} {
  set before [sta::max_slew_violation_count]
  set cells [llength [[ord::get_db_block] getInsts]]
  foreach port $::held_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $::eco_slew_margin
  foreach port $::held_ports {
    set_case_analysis 0 [get_ports $port]
  }
  puts "eco: slew misses [format %d $before] before the second repair_design, [sta::max_slew_violation_count] after"
  return [expr {[llength [[ord::get_db_block] getInsts]] - $cells}]
}

# Pins over their slew limit in the round's report
proc report_slew_misses {} {
  utl::teeFileBegin $::reports/5_3_eco_slew_$::round.rpt
  puts "eco: [sta::max_slew_violation_count] slew misses after round $::round"
  report_check_types -max_slew -violators -verbose -digits 1
  utl::teeFileEnd
}

# ============================================================================
# Shift mode
# ============================================================================

# The flow reads the func constraints, in which the held ports (scan enable
# and test mode) are 0. In the shift mode they are 1, and the reset pins
# reach the resets directly past the synchronizers: in run R20c the path from
# rst_n through the clear pin of u_core_reset/stage_2 to stage_3 missed hold
# by 9.2 ps at FF in shift only. The shift constraints differ from func in
# clock periods and in the ports' max delays, so hold under func with the
# test mode at 1 is shift hold. A port whose minimum delay also differs gets
# its shift budget from the block's shift.tcl (shift_budgets), which the
# setting applies and takes back. The scan enable stays at 0: at 1 it holds
# the clock gates' SE pin, and OpenSTA then passes no edge through the gates,
# which would leave every gated register untimed (the scan inputs' hold
# checks do not depend on it).
if {![info exists eco_shift_ports]} {
  set eco_shift_ports {}
  foreach port $held_ports {
    if {$port ne $scan_enable} { lappend eco_shift_ports $port }
  }
}

proc shift_ports_to {value} {
  foreach port $::eco_shift_ports {
    set_case_analysis $value [get_ports $port]
  }
  if {[llength [info procs shift_budgets]]} {
    shift_budgets $value
  }
}

proc shift_hold {} {
  if {![llength $::eco_shift_ports]} { return 0.0 }
  shift_ports_to 1
  set hold [sta::worst_slack_cmd min]
  shift_ports_to 0
  return $hold
}

# Clock nets over the bound count only where the round can still split
# them: driver copies are made in round 1 alone. In build B of run R29 the
# 28 nets left after round 1 sent the stage into a third round that could
# not change them, with setup, hold and slew met after round 2.
proc timing_met {{with_clocks 1}} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set shift [shift_hold]
  set slew [sta::max_slew_violation_count]
  set clocks [dict size [slow_clock_nets]]
  puts [format "eco: setup %.1f ps, hold %.1f ps, shift hold %.1f ps, %d slew violations, %d clock nets over %.0f ps" \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] [expr {$shift * 1e12}] $slew $clocks $::eco_clock_slew]
  return [expr {$setup >= 0 && $hold >= 0 && $shift >= 0 && $slew == 0 && (!$with_clocks || $clocks == 0)}]
}

if {$round == 1} {
  read_extraction 5_route $build/5_route.odb
  report_corners 5_3_eco_before
} else {
  # The SPEF that the previous round's session extracted from its database
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco_[expr {$round - 1}].spef
  }
  budgets_on_parasitics
}

# ============================================================================
# Repair rounds
# ============================================================================

if {![info exists eco_route_retries]} {
  set eco_route_retries 3
}

# R19's extracted slews at SS passed the flow's repair and read up to
# 339 ps at sign-off against 320, so the round repairs to a tenth below.
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 10
}

# Each round repairs on extracted parasitics, moves only new and resized
# cells, and routes again the nets that changed. The fill goes out first and
# comes back after the route.
set fill_cells {}
foreach vt $vt_list {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt_lef_tag($vt)
  }
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# ----------------------------------------------------------------------------
# Routing of a round
# ----------------------------------------------------------------------------

# The incremental global route of a new session routes every net again, and
# the detailed router takes its guides for all of them: where a kept wire
# lies outside its net's new guide, the router routes that net a second time
# beside it (a test on the routed tile with 795 changed cells gave 113,496
# markers after the first iteration, against 1,079 for its first route). The
# router therefore gets the route stage's guides for every net whose wire is
# kept, and the new global route's guides only for the nets routed again.
proc read_guide_file {file} {
  set guides [dict create]
  set channel [open $file]
  set net ""
  set body {}
  while {[gets $channel line] >= 0} {
    if {$net eq ""} {
      set net $line
      set body [list $line]
    } else {
      lappend body $line
      if {$line eq ")"} {
        dict set guides $net [join $body \n]
        set net ""
      }
    }
  }
  close $channel
  if {$net ne ""} {
    error "$file: guide of $net is not closed"
  }
  return $guides
}

proc merge_guides {kept_file new_file rerouted merged_file} {
  set kept [read_guide_file $kept_file]
  set new [read_guide_file $new_file]
  set channel [open $merged_file w]
  set counts {0 0}
  dict for {net body} $new {
    if {[dict exists $kept $net] && $net ni $rerouted} {
      puts $channel [dict get $kept $net]
      lset counts 0 [expr {[lindex $counts 0] + 1}]
    } else {
      puts $channel $body
      lset counts 1 [expr {[lindex $counts 1] + 1}]
    }
  }
  dict for {net body} $kept {
    if {![dict exists $new $net] && $net ni $::skew_destroyed} {
      puts $channel $body
      lset counts 0 [expr {[lindex $counts 0] + 1}]
    }
  }
  close $channel
  puts "eco: guides of [lindex $counts 0] kept nets from [file tail $kept_file], [lindex $counts 1] from the new global route"
}

# The detailed router can stop on a pin without an access point (DRT-1231)
# on a net that kept its wire; that net then loses its wire too and the
# route starts again, at most eco_route_retries times.
proc eco_detailed_route {round rerouted} {
  set new_guides $::build/5_3_eco_$round.new.guide
  set merged $::build/5_3_eco_$round.guide
  set kept $::build/5_1_fill.guide
  if {$round > 1} {
    set kept $::build/5_3_eco_[expr {$round - 1}].guide
  }
  write_guides $new_guides
  merge_guides $kept $new_guides $rerouted $merged
  read_guides $merged
  set block [ord::get_db_block]
  for {set try 0} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::reports/5_3_eco_drc_$round.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$try >= $::eco_route_retries || ![llength $pins]} {
      error "eco: detailed route of round $round failed: $message"
    }
    # Every pin that the router reported, not only the first
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst_name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts "eco: pin $pin has no access point, net [$net getName] is routed again"
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
}

# Delay cells of earlier rounds keep their names
set mend_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^mend_hold_(\d+)} [$inst getName] -> index]} {
    set mend_cells [expr {max($mend_cells, $index)}]
  }
}

# The round's result for flow/lib/eco.sh: "next" for another round, "done"
# once the stage's database is written
proc round_status {status} {
  set channel [open $::build/5_3_eco_$::round.status w]
  puts $channel $status
  close $channel
}

proc finish_stage {} {
  report_slew_misses
  report_corners 5_3_eco
  check_design
  write_stage $::build/5_3_eco.odb
  round_status done
}

if {[timing_met [expr {$round == 1}]]} {
  puts "eco: round $round not needed, timing met"
  finish_stage
  exit
}
puts "eco: round $round"

remove_fillers

# The incremental global route of a new session routes the nets as they
# stand when it starts, and a net destroyed after that start stops its end
# (GRT-0234), so the buffers go before it
# A round that will copy clock drivers leaves the trim to the next one, which
# reads the routed copies: in run R33 round 1's copies on two trunk nets of
# clk made the flops behind scan_in[6] 23.4 ps later against the mean.
set splitting [expr {$round == 1 && [dict size [slow_clock_nets]] > 0}]
if {$splitting} {
  puts "eco: port skew trim waits for the clock split's route"
} else {
  puts "eco: [trim_port_skew] balance buffers removed ahead of late port registers"
}

set before [cell_states]
global_route -start_incremental
set copies 0
if {$round == 1} {
  set copies [split_clock_nets]
  puts "eco: $copies clock driver copies"
}
foreach port $held_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $eco_slew_margin
foreach port $held_ports {
  set_case_analysis 0 [get_ports $port]
}

# A round that copies clock drivers repairs slews only. Until the copies and
# their input wires are routed, the clock arrivals are estimates. In run R33
# round 1 read 91.3 ps of setup on rst_n through u_core_reset/stage_2's clear
# arc when it put an HB2 (55.8 ps at SS) on that clear pin. The routed
# database after the round read 9.4 ps on that path, and the sign-off read
# 19.2 ps of removal slack at the pin.
if {$copies == 0} {
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  puts "eco: [mend_hold] delay cells for the last hold misses"
  if {[llength $eco_shift_ports]} {
    # repair_timing would judge setup in the shift setting alone, so the
    # shift misses get delay cells only, guarded in both settings
    shift_ports_to 1
    set mend_guard_cases {0 1}
    set func_mend_passes $eco_mend_passes
    set eco_mend_passes $eco_shift_mend_passes
    puts "eco: [mend_hold] delay cells for the last hold misses in the shift mode"
    set eco_mend_passes $func_mend_passes
    set mend_guard_cases {}
    shift_ports_to 0
  }
  puts "eco: [repair_mended_slews] cells of the slew repair after the delay cells"
} else {
  puts "eco: timing repair waits for round [expr {$round + 1}], on the routed copies"
}

# Only new and resized cells move in legalization
set changed {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# The router keeps every wire it finds, so the nets of changed cells lose
# theirs and are routed again
set rerouted [dict create]
foreach name $skew_reconnected {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set rerouted $name $net }
}
set skew_reconnected {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] cells changed, [dict size $rerouted] nets routed again"

# A block may have the router start again from guides alone: every signal
# and clock net loses its wire, and the nets that kept their cells keep the
# route stage's guides. A second session's router finds pins without an
# access point on nets whose wires it kept (DRT-1231), which a route from
# guides alone does not meet.
if {[info exists eco_reroute_all] && $eco_reroute_all} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: every wire removed ($cleared nets), the router starts from the guides"
}

global_route -end_incremental
eco_detailed_route $round [dict keys $rerouted]

filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build/5_3_eco_$round.odb
read_extraction 5_3_eco_$round $build/5_3_eco_$round.odb

# A round that made driver copies is followed by another (see the clock
# leaf nets above); otherwise another round follows while timing is not
# met, up to eco_rounds rounds
set met [timing_met 0]
if {$copies > 0 || (!$met && $round < $eco_rounds)} {
  report_slew_misses
  round_status next
} else {
  if {!$met} {
    puts "eco: timing not met after round $round of at most $eco_rounds"
  }
  finish_stage
}
