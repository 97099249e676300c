# ============================================================================
# scan.tcl : scan chain stitching by location
# ============================================================================

# Clock port that reaches a register's CLK pin through gates and buffers
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net on an instance pin, created when the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_port_$name"]
    $bterm connect $net
  }
  return $net
}

# Moves a pin onto a net. A net left behind is kept for remove_dead_ties,
# because destroying it while the timer holds its parasitics crashes the tool.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::scan_left_nets $old
  }
  $iterm connect $net
}

# Removes the tie cells that drive nothing since the stitch, and their nets.
# Run it after the last timing command of the stage. The nets go in name
# order, because each removal frees a database slot that a later stage's new
# cell or net takes, and an order by object handle follows memory addresses,
# which shift with the environment.
proc remove_dead_ties {} {
  set left [dict create]
  foreach net $::scan_left_nets {
    dict set left [$net getName] $net
  }
  set removed 0
  foreach name [lsort [dict keys $left]] {
    set net [dict get $left $name]
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        }
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
        incr removed
      }
      odb::dbNet_destroy $net
    }
  }
  set ::scan_left_nets {}
  puts "scan: $removed tie cells removed"
}

set scan_left_nets {}

# Splits a list of instances into groups of near-equal size
proc split_even {items groups} {
  set result {}
  set count [llength $items]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * $count / $groups}]
    set last  [expr {($group + 1) * $count / $groups - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

proc by_x {one two} {
  return [expr {[centre_x $one] - [centre_x $two]}]
}

proc by_y {one two} {
  return [expr {[centre_y $one] - [centre_y $two]}]
}

# Connects a chain: scan_in[chain] through the elements to scan_out[chain].
# An element is a scan flop, or a block instance whose own chain of the same
# index passes through it.
proc stitch_chain {chain elements} {
  set net [port_net "scan_in\[$chain\]"]
  foreach element $elements {
    set master [$element getMaster]
    if {[$master isBlock]} {
      move_pin [$element findITerm "scan_in\[$chain\]"] $net
      set net [pin_net $element "scan_out\[$chain\]"]
    } elseif {[$element findITerm SI] eq "NULL"} {
      # A lockup flop has no scan input
      move_pin [$element findITerm D] $net
      set net [pin_net $element QN]
    } else {
      move_pin [$element findITerm SI] $net
      set net [pin_net $element QN]
    }
  }
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    lappend ::scan_left_nets $old
  }
  $bterm connect $net
}

# Stitches the block's chains by location. Core chains run west to east:
# in each column the scan flops are cut into one band per chain by height,
# and the chain passes its band and then the column's block instance. The
# ring chain alternates rising-edge and falling-edge flops, each list taken
# west to east, so that every hop moves data by half a cycle and none needs
# hold buffers against the ring clock's uncertainty. A rising-edge flop heads
# it, because scan_in[8] arrives at half the period, too late for a falling
# edge, and one ends it, because scan_out[8] is due at half the period. Each
# falling-edge flop then holds the bit of the rising-edge flop before it, so
# the chain shifts one bit for each such pair. Where one edge has more flops,
# the surplus is stitched on at the end with same-edge hops.
proc stitch_scan_chains {} {
  set core {}
  set ring {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port_of $inst]
    if {$port eq $::scan_core_clock} {
      lappend core $inst
    } elseif {$port ne "" && $port eq $::scan_ring_clock} {
      lappend ring $inst
    } else {
      error "scan: [$inst getName] is clocked from '$port', which no chain serves"
    }
  }

  set blocks [lsort -command by_x [macro_instances_of $::scan_blocks]]
  set columns [expr {max(1, [llength $blocks])}]
  set column_flops [split_by_columns $core $columns]

  set chains {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    lappend chains {}
  }
  for {set column 0} {$column < $columns} {incr column} {
    set bands [split_even [lsort -command by_y [lindex $column_flops $column]] $::scan_chains]
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
      set part [lsort -command by_x [lindex $bands $chain]]
      if {[llength $blocks]} {
        lappend part [lindex $blocks $column]
      }
      lset chains $chain [concat [lindex $chains $chain] $part]
    }
  }
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    stitch_chain $chain [lindex $chains $chain]
  }

  if {[llength $ring]} {
    set falling {}
    set rising {}
    foreach inst [lsort -command by_x $ring] {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set order {}
    set pairs [expr {min([llength $rising], [llength $falling])}]
    for {set index 0} {$index < $pairs} {incr index} {
      lappend order [lindex $rising $index] [lindex $falling $index]
    }
    set surplus_rising  [lrange $rising $pairs end]
    set surplus_falling [lrange $falling $pairs end]
    if {[llength $surplus_rising]} {
      set order [concat $order $surplus_rising]
    } elseif {[llength $order]} {
      # The chain must end on a rising edge, so the last rising-edge flop
      # moves behind the surplus of falling-edge ones
      set last [lindex $order end-1]
      set order [concat [lreplace $order end-1 end-1] $surplus_falling [list $last]]
    }
    stitch_chain $::scan_ring_chain [with_lockups $order]
    puts "scan: ring chain of [llength $rising] rising-edge and [llength $falling] falling-edge flops, [expr {abs([llength $rising] - [llength $falling])}] surplus"
  }
  puts "scan: [llength $core] core flops in $::scan_chains chains, [llength $ring] ring flops in one chain"
}

# Puts a falling-edge lockup flop into each hop between two rising-edge
# flops of a chain. The lockup is clocked from the launching flop's clock
# net and placed on it, so each hop keeps half a cycle of hold margin. The
# lockup has no scan input, and with scan_en at 0 it drives nothing but the
# next flop's scan input.
proc with_lockups {order} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_lockup_cell]
  if {$master eq "NULL"} {
    error "scan: no lockup cell $::scan_lockup_cell"
  }
  set result {}
  set previous ""
  set count 0
  foreach inst $order {
    set rising [expr {![string match SDFL* [[$inst getMaster] getName]]}]
    if {$previous ne "" && $rising && ![string match SDFL* [[$previous getMaster] getName]]} {
      incr count
      set lockup [odb::dbInst_create $block $master scan_lockup_$count]
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      $lockup setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
      $lockup setPlacementStatus PLACED
      lappend result $lockup
    }
    lappend result $inst
    set previous $inst
  }
  puts "scan: $count lockup flops on the ring chain"
  return $result
}

proc macro_instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Flops grouped by the column of the die they stand in
proc split_by_columns {flops columns} {
  set die [[ord::get_db_block] getDieArea]
  set width [expr {double([$die dx]) / $columns}]
  set result {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend result {}
  }
  foreach inst $flops {
    set column [expr {min($columns - 1, int(([centre_x $inst] - [$die xMin]) / $width))}]
    lset result $column [concat [lindex $result $column] [list $inst]]
  }
  return $result
}
