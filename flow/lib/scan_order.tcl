# ============================================================================
# scan_order.tcl : core chain order by clock leaf after the tree
# ============================================================================

# The chains are stitched by location before the tree exists, so a hop
# often joins two leaves of the tree and its hold repair pays for their
# skew. Once the leaves are balanced, each column's segments of the core
# chains are stitched again: the column's scan flops are grouped by the
# net on their clock pin, the groups are dealt to the segments by height,
# and each segment takes its groups west to east. The chain count, the
# west-to-east path and the tile segments stay as they are.

# Scan flop that drives a net through its QN, or "" for any other driver
proc scan_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {[$inst findITerm SI] eq "NULL" || [[$driver getMTerm] getName] ne "QN"} { return "" }
  return $inst
}

# {start flops}: the net that starts a segment and its flops in chain
# order, traced back from the scan input of the block instance that ends it
proc chain_segment {block_inst chain} {
  set net [[$block_inst findITerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[set inst [scan_driver $net]] ne ""} {
    set flops [linsert $flops 0 $inst]
    set net [[$inst findITerm SI] getNet]
  }
  return [list $net $flops]
}

proc mean_x {insts} {
  set total 0.0
  foreach inst $insts { set total [expr {$total + [centre_x $inst]}] }
  return [expr {$total / [llength $insts]}]
}

proc mean_y {insts} {
  set total 0.0
  foreach inst $insts { set total [expr {$total + [centre_y $inst]}] }
  return [expr {$total / [llength $insts]}]
}

# Clock arrival at FF of an element's launching or capturing flops: a scan
# flop's own, or a tile's pin plus its mean insertion
proc element_arrival {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [expr {[clock_arrival [get_pins [$inst getName]/clk] clk fast] + [tile_insertion_mean fast]}]
  }
  return [clock_arrival [get_pins [$inst getName]/CLK] clk fast]
}

proc element_clock_net {inst} {
  set pin [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
  return [[$inst findITerm $pin] getNet]
}

# A falling-edge lockup flop goes into a hop whose capturing clock arrives
# later than the launching one by more than one hold buffer covers, where
# both are rising-edge elements. It is
# clocked from the launching element's clock net and placed beside it, so
# the hop keeps half a cycle of hold margin.
proc falling_edge {inst} {
  return [string match SDFL* [[$inst getMaster] getName]]
}

proc lockup_hop {launch capture net} {
  if {$launch eq "" || [falling_edge $launch] || [falling_edge $capture]} {
    return $net
  }
  if {[element_arrival $capture] - [element_arrival $launch] <= $::scan_lockup_skew} {
    return $net
  }
  incr ::scan_core_lockups
  set block [ord::get_db_block]
  set lockup [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_lockup_cell] scan_core_lockup_$::scan_core_lockups]
  [$lockup findITerm CLK] connect [element_clock_net $launch]
  [$lockup findITerm D] connect $net
  # A Verilog module has one name space for instances and nets, so the
  # lockup's output net must not take the lockup's own name: the sign-off's
  # gate simulation of build B in run R29 stopped on scan_core_lockup_1.
  set output [odb::dbNet_create $block scan_core_lockup_net_$::scan_core_lockups]
  [$lockup findITerm QN] connect $output
  $lockup setLocation [[$launch getBBox] xMin] [[$launch getBBox] yMin]
  $lockup setPlacementStatus PLACED
  return $output
}

# Element that drives a segment's start net: a scan flop, a tile, or "" for
# a port
proc start_element {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [$inst findITerm SI] ne "NULL"} { return $inst }
  return ""
}

proc order_core_chains {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set ::scan_core_lockups 0
  set blocks [lsort -command by_x [macro_instances_of $::scan_blocks]]
  set hops 0
  set crossings_before 0
  set crossings_after 0
  foreach block_inst $blocks {
    set starts {}
    set sizes {}
    set groups [dict create]
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
      lassign [chain_segment $block_inst $chain] start flops
      lappend starts $start
      lappend sizes [llength $flops]
      set previous ""
      foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend groups $leaf $inst
        if {$previous ne "" && $leaf ne $previous} { incr crossings_before }
        set previous $leaf
      }
    }

    # Groups by height, dealt to the segments in turn
    set ordered {}
    dict for {leaf insts} $groups {
      lappend ordered [list [mean_y $insts] [mean_x $insts] $insts]
    }
    set ordered [lsort -real -index 0 $ordered]
    set segments {}
    set chain 0
    set current {}
    set count 0
    foreach group $ordered {
      lappend current $group
      incr count [llength [lindex $group 2]]
      if {$chain < $::scan_chains - 1 && $count >= [lindex $sizes $chain]} {
        lappend segments $current
        set current {}
        set count 0
        incr chain
      }
    }
    lappend segments $current
    while {[llength $segments] < $::scan_chains} { lappend segments {} }

    # Each segment west to east, group by group
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
      set net [lindex $starts $chain]
      set launch [start_element $net]
      set previous ""
      foreach group [lsort -real -index 1 [lindex $segments $chain]] {
        foreach inst [lsort -command by_x [lindex $group 2]] {
          move_pin [$inst findITerm SI] [lockup_hop $launch $inst $net]
          set net [[$inst findITerm QN] getNet]
          set leaf [[[$inst findITerm CLK] getNet] getName]
          if {$previous ne "" && $leaf ne $previous} { incr crossings_after }
          set previous $leaf
          set launch $inst
          incr hops
        }
      }
      move_pin [$block_inst findITerm "scan_in\[$chain\]"] [lockup_hop $launch $block_inst $net]
    }
  }
  puts "scan order: $hops core flops, hops between clock leaves $crossings_before before, $crossings_after after, $::scan_core_lockups lockups"
}
