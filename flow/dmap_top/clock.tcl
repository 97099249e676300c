# ============================================================================
# clock.tcl : dmap_top settings from clock tree to GDS
# ============================================================================

source flow/lib/scan.tcl
source flow/lib/scan_order.tcl

# Clock tree
set clock_buffers    {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root       BUFx12_ASAP7_75t_L

# The tree builder's dummy loads slow the leaves that it balances, and the
# leaf balancing below then pads every other group up to the later target.
# Its leaf buffers and the balance buffers drive 1 to 15 clock pins, which
# a BUFx4 serves. On the placed top of run R28 the two changes took the clk
# balance target from 429.4 to 416.7 ps at SS, the balance buffers from 873
# to 262 and the tree's power at TT from 5.98 to 4.44 mW (placement
# parasitics, default activity).
set cts_options      {-dont_use_dummy_load -sink_clustering_buffer BUFx4_ASAP7_75t_L}

# Scan hop skew at FF in ps above which the core chain order puts a lockup
# flop into the hop (flow/lib/scan_order.tcl). In run R27's trials each scan
# hop that still needed hold repair took one buffer, for 13.9 ps on average.
set scan_lockup_skew 20

# Port buffers
set scan_out_buffer  BUFx2_ASAP7_75t_R

# Repair margins in ps. Hold is repaired at the clock tree stage to the
# repair stage's own 5 ps, which that stage then holds on extracted
# parasitics. With the tree above, 10 ps put 1,922 hold buffers into the
# placed top of run R28 and 5 ps put 1,764.
set setup_margin     10
set hold_margin      5

# Hold repair may use the platform's delay cells, which the fractional-drive
# rule of the cell list otherwise bars: one gives the delay of several
# buffers, so fewer cells crowd the scan hops and port registers.
set hold_cells       {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}

# Fill goes in after detailed routing. The band is 40% full, so ahead of the
# route 125,438 fill cells put 1.37 million M1 shapes into the router's
# region query (run R15).
set fill_after_route 1

# Detailed routing is a stage of its own, restarted from the global route
set split_route      1

# Repair rounds on the routed and extracted database, margins in ps. In R18
# the round's detailed route reported 326,064 markers at 30% of its first
# iteration (extraction in the router's session); in R19, with extraction in
# a session of its own, it stopped twice on pins without an access point on
# nets that kept their wires. The round therefore routes every net again
# from its guides (the route stage's for nets whose cells did not change).
# A round that copies clock drivers is followed by another; otherwise
# another round follows while setup, hold, shift hold or slew miss, up to
# eco_rounds rounds, each in a session of its own.
# The setup margin leaves room for the top's Vt ECO, which starts only from
# 10 ps of setup at SS read with the tile's Vt views (eco/vt_top.tcl): R33's
# repair stage ended at +5.3 ps with the tile's views, and the Vt ECO read
# -1.7 ps on the same top with the tile's Vt views.
set eco_rounds       3
set eco_reroute_all  1
set eco_setup_margin 20
set eco_hold_margin  5

# Global routing may fill only part of each layer's tracks. R15's router,
# with none kept free, left 5,976 of its 12,186 markers after the first
# iteration on M2 (end-of-line keep-outs, shorts, spacing) and 2,682 on M3,
# and put 63% of the wire on M2 and M3.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# SRAM clock branch, advance and allowance for its buffer and wire in ps
set sram_master      fakeram7_128x64
set sram_clock       clk
set sram_buffer      BUFx12_ASAP7_75t_L
set sram_corner      fast
set sram_advance     60
set sram_wire_margin 30

# An advance beyond the target costs setup into the SRAM, so a tap 2 ps
# earlier than needed is taken only if it is at least 1 um nearer.
set sram_extra_cost  0.5

# ============================================================================
# Tile insertion delay
# ============================================================================

# Each tile is clocked ahead of the top's registers by the insertion delay
# in its Liberty view. A view written before the tile's own tree gives 0 at
# the shortest path and the unbuffered clock net at the longest, which would
# clock the tiles far too early, so such a view stops the stage.
proc tile_insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set insertion {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $text -> value]} {
      error "$file has no $type on its clock pin"
    }
    lappend insertion $value
  }
  lassign $insertion shortest longest
  if {$shortest <= 0.0} {
    error "$file has no clock tree inside (insertion $shortest to $longest ps): write the tile's views from its clock tree or later"
  }
  return $insertion
}

proc check_tile_views {} {
  foreach corner {ss ff} {
    foreach file $::macro_libs($corner) {
      if {![string match *dmap_tile_* [file tail $file]]} continue
      lassign [tile_insertion $file] shortest longest
      puts [format "tile insertion %s %6.1f to %6.1f ps" $corner $shortest $longest]
    }
  }
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would put the SRAMs on the macro tree of the clock gates
# and clock them well before or after their registers. Their clock pins are
# taken off the net ahead of the tree and hung on it afterwards.
proc detach_sram_clocks {} {
  set ::sram_clocks {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [$inst getName]
    $pin disconnect
  }
  puts "detached [llength $::sram_clocks] SRAM clock pins"
}

# Arrival at a clock pin, midway between early and late, in ps
proc clock_arrival {pin clock corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    error "no $clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

# Clock pins of the registers that launch into an SRAM's inputs
proc sram_launch_pins {name} {
  set inputs [get_pins -quiet $name/* -filter "direction == input"]
  set pins {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin]} { lappend pins $pin }
  }
  return $pins
}

# Free-running nets of the SRAM clock's tree, each with one load pin and
# the load pins' locations. The tree builder names them clknet_*_clk, or
# clknet_*_clk_regs on the register tree, and the SRAM spine's nets are
# sram_spine_*, while nets behind a clock gate carry the gate's net name and
# are left out.
proc free_clock_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {$name ne $::sram_clock && ![regexp "^clknet_\[0-9_\]+_${::sram_clock}(_regs)?\$" $name] && ![string match sram_spine_* $name]} continue
    set points {}
    set load ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend points [$iterm getAvgXY]
      if {$load eq ""} { set load [get_pins [$iterm getName]] }
    }
    if {$load ne ""} { lappend found $net $load $points }
  }
  return $found
}

# Mean arrival of an SRAM's launching registers, and the SRAM's advance on
# them, in ps
proc launch_mean {name corner} {
  set total 0.0
  set launch [sram_launch_pins $name]
  foreach pin $launch {
    set total [expr {$total + [clock_arrival $pin $::sram_clock $corner]}]
  }
  return [expr {$total / [llength $launch]}]
}

proc sram_advance {name corner} {
  set mean [launch_mean $name $corner]
  set clock [clock_arrival [get_pins $name/clk] $::sram_clock $corner]
  return [list $mean [expr {$mean - $clock}]]
}

# The tap of an SRAM's clock buffer: a nearby free-running net of the tree
# that arrives the margin ahead of the launching registers' mean. The nets
# near the root span the band, so the choice weighs the wire to the tap
# against extra advance.
proc sram_tap {name target candidates} {
  set pin [[[ord::get_db_block] findInst $name] findITerm clk]
  lassign [$pin getAvgXY] ok x y
  set tap {}
  set best 1e12
  foreach {candidate arrival points} $candidates {
    if {$arrival > $target} continue
    foreach point $points {
      lassign $point ok px py
      set distance [expr {(abs($px - $x) + abs($py - $y)) / 1000.0}]
      set cost [expr {$distance + $::sram_extra_cost * ($target - $arrival)}]
      if {$cost < $best} {
        set best $cost
        set tap [list $candidate $px $py $distance]
      }
    }
  }
  if {![llength $tap]} {
    error "no clock net reaches $name $::sram_advance ps ahead of its registers"
  }
  return $tap
}

# {net arrival points} of every free-running net at one corner
proc tap_candidates {corner} {
  set candidates {}
  foreach {net load points} [free_clock_nets] {
    lappend candidates $net [clock_arrival $load $::sram_clock $corner] $points
  }
  return $candidates
}

# A buffer that drives a macro's clock pin alone, its input still open
proc clock_pin_buffer {name master prefix index} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_buffer_$index]
  set wire [odb::dbNet_create $block ${prefix}_$index]
  $wire setSigType CLOCK
  [$buffer findITerm Y] connect $wire
  [[$block findInst $name] findITerm clk] connect $wire
  return $buffer
}

# Each SRAM gets a buffer of its own at the tap, which keeps the wire to
# the SRAM off the tree's net. The advance is judged at the fast corner,
# where the hold of the SRAM inputs is tightest, and an SRAM that falls
# short once the buffers are in is moved to an earlier tap.
proc attach_sram_clocks {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set candidates [tap_candidates $::sram_corner]
  set index 0
  foreach name $::sram_clocks {
    incr index
    set margin($name) $::sram_wire_margin
    set buffers($name) [clock_pin_buffer $name $::sram_buffer sram_clock $index]
  }

  for {set pass 1} {$pass <= 4} {incr pass} {
    set moved 0
    foreach name $::sram_clocks {
      if {$pass > 1} {
        lassign [sram_advance $name $::sram_corner] mean advance
        if {$advance >= $::sram_advance} continue
        set margin($name) [expr {$margin($name) + $::sram_advance - $advance + 5}]
      } else {
        set mean [launch_mean $name $::sram_corner]
      }
      set target [expr {$mean - $::sram_advance - $margin($name)}]
      lassign [sram_tap $name $target $candidates] branch x y distance
      set input [$buffers($name) findITerm A]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $branch
      $buffers($name) setLocation $x $y
      $buffers($name) setPlacementStatus PLACED
      set branches($name) [list [$branch getName] $distance]
      incr moved
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    puts "SRAM clock taps, pass $pass: $moved placed"
    if {!$moved} break
  }

  set ::sram_branches {}
  foreach name $::sram_clocks {
    lappend ::sram_branches $name {*}$branches($name)
  }
  report_sram_clocks
}

proc report_sram_clocks {} {
  sta::worst_slack_cmd max
  utl::teeFileBegin $::reports/4_cts.sram.rpt
  puts [format "%-42s %-28s %6s %8s %8s %8s %8s" SRAM branch "um" "ff regs" "ff adv" "ss regs" "ss adv"]
  foreach {name branch distance} $::sram_branches {
    set line [format "%-42s %-28s %6.1f" $name $branch $distance]
    foreach corner {fast slow} {
      append line [format " %8.1f %8.1f" {*}[sram_advance $name $corner]]
    }
    puts $line
  }
  utl::teeFileEnd
}

# ============================================================================
# Clock head and SRAM spine
# ============================================================================

set sram_spine_buffer BUFx12_ASAP7_75t_L
set sram_spine_y      5.0

# The clock port is modelled with a weak driving cell, and the tree's root
# stands 60 um from the pin. A buffer at the pin drives the root and the
# SRAM spine.
set clock_head_buffer BUFx12_ASAP7_75t_L

proc insert_clock_head {} {
  set block [ord::get_db_block]
  set port [$block findBTerm $::sram_clock]
  set loads {}
  set first ""
  foreach iterm [[$port getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads [get_pins [$iterm getName]]
    if {$first eq ""} { set first $iterm }
  }
  insert_buffer -buffer_cell $::clock_head_buffer -load_pins $loads \
    -buffer_name clock_head_buffer -net_name clock_head
  lassign [[lindex [$port getBPins] 0] getBoxes] box
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {round($::sram_spine_y * [$block getDbUnitsPerMicron])}]
  set net [$first getNet]
  set ::clock_head_net [$net getName]
  set buffer [[$net getFirstOutput] getInst]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock head: [llength $loads] loads"
}

# The tree's branches reach the outer SRAM pairs through 100 um or more of
# wire, and with the tiles off the tree no branch arrives there early enough
# for their advance. A chain of buffers from the clock head runs along the
# SRAM row, one at each pair, and its nets join the candidate taps.
proc build_sram_spine {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::sram_spine_buffer]
  set dbu [$block getDbUnitsPerMicron]
  set head_net [$block findNet $::clock_head_net]
  lassign [[lindex [[$block findBTerm $::sram_clock] getBPins] 0] getBoxes] box
  set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pairs {}
  foreach name $::sram_clocks {
    regexp {g_column\\?\[(\d+)\\?\]} $name -> column
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] ok x y
    dict lappend pairs $column $x
  }
  set west {}
  set east {}
  foreach column [lsort -integer [dict keys $pairs]] {
    set xs [dict get $pairs $column]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    if {$x < $root_x} { set west [linsert $west 0 [list $column $x]] } else { lappend east [list $column $x] }
  }
  set y [expr {round($::sram_spine_y * $dbu)}]
  foreach side [list $west $east] {
    set driver $head_net
    foreach entry $side {
      lassign $entry column x
      set buffer [odb::dbInst_create $block $master sram_spine_buffer_$column]
      set net [odb::dbNet_create $block sram_spine_$column]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $driver
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set driver $net
    }
  }
  puts "SRAM spine: [llength $west] buffers west, [llength $east] east of the clock pin"
}

# The spine is built to the outermost SRAM pair on each side before the
# SRAMs choose their taps, so an end buffer can be left without a load: in
# trial E3 of run R27 no SRAM took sram_spine_0 or sram_spine_7, and their
# buffers drove nothing. Once every SRAM is hung, spine buffers whose output
# net has no load are removed, from the chain's ends inwards.
proc trim_sram_spine {} {
  set block [ord::get_db_block]
  set removed {}
  while {1} {
    set idle {}
    foreach inst [$block getInsts] {
      if {![string match sram_spine_buffer_* [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        incr loads [llength [$net getBTerms]]
      }
      if {!$loads} { lappend idle $inst }
    }
    if {![llength $idle]} break
    foreach inst $idle {
      set net [[$inst findITerm Y] getNet]
      lappend removed [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
  }
  puts "SRAM spine: [llength $removed] buffers without a load removed: [lsort $removed]"
  return [llength $removed]
}

# ============================================================================
# Long clock leaves
# ============================================================================

# The router keeps a clock net that drives only buffers on M4 and above,
# but routes a leaf net, which reaches register pins, on the signal layers.
# The ring's registers stand in one row across the die, and the tree
# builder gave the four leaf buffers of its register tree sinks up to 78 um
# away. Build B of run R29 routed the longest of those leaves mostly on M2,
# and its twelve clock pins read up to 92.6 ps of slew at TT in the
# sign-off, against the specification's 60 ps. The repair stage's clock
# split could not help: it copies a leaf's driver for far groups but leaves
# the last group on a driver that has no load near it, and that leaf had
# none. Here, before the leaf balancing, sinks farther than leaf_reach from
# their leaf's driver are grouped by place, each group no wider or taller
# than twice that reach. Each group gets a copy of the driver at its centre,
# on the driver's input net, which is a net of the tree that drives only
# buffers; if no sink is near the driver, the driver itself moves to the
# last group. The sinks' arrival then changes by a wire, not by a stage.
set split_clocks {ring_clk}
set leaf_reach   30

# Centre of an instance in um
proc inst_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Places an instance with its centre at x y in um
proc place_centre {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc split_long_leaves {clock} {
  set block [ord::get_db_block]
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set leaves {}
  dict for {pin corners} $registers {
    dict lappend leaves [sta::sta_to_db_net [$pin net]] $pin
  }
  set split 0
  set copies 0
  set moved 0
  dict for {net pins} $leaves {
    set name [$net getName]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    lassign [inst_centre $inst] dx dy
    set far {}
    set near 0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [inst_centre [$iterm getInst]] x y
      if {abs($x - $dx) + abs($y - $dy) > $::leaf_reach} {
        lappend far [list $x $y $iterm]
      } else {
        incr near
      }
    }
    if {![llength $far]} continue
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      puts "$clock leaf $name: [llength $far] sinks beyond $::leaf_reach um of its driver [$master getName], which is not copied"
      continue
    }
    incr split
    set groups {}
    set group {}
    foreach sink [lsort -real -index 0 $far] {
      lassign $sink x y
      if {[llength $group]} {
        set ys [concat [lmap s $group {lindex $s 1}] $y]
        if {$x - [lindex $group 0 0] > 2 * $::leaf_reach || \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > 2 * $::leaf_reach} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $sink
    }
    lappend groups $group
    set last [expr {[llength $groups] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
      set group [lindex $groups $index]
      set cx [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 0}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]] / [llength $group]}]
      if {$near == 0 && $index == $last} {
        place_centre $inst $cx $cy
        incr moved
        puts [format "$clock leaf %s: driver moved from (%.1f, %.1f) to its %d sinks at (%.1f, %.1f)" \
          $name $dx $dy [llength $group] $cx $cy]
        continue
      }
      incr copies
      set copy [odb::dbInst_create $block $master clock_leaf_copy_$copies]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block clock_leaf_copy_${copies}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      place_centre $copy $cx $cy
      puts [format "$clock leaf %s: %d sinks beyond %d um of its driver at (%.1f, %.1f), copy clock_leaf_copy_%d at (%.1f, %.1f)" \
        $name [llength $group] $::leaf_reach $dx $dy $copies $cx $cy]
    }
  }
  puts "$clock long leaves: $split split with $copies driver copies and $moved drivers moved"
}

# ============================================================================
# Leaf balancing
# ============================================================================

# The tree builder balances the gated branches of clk only coarsely, and
# their registers arrive up to 110 ps apart at SS, while port registers must
# lie within 30 ps of the mean. Loads are grouped by leaf net and active
# edge, and each group that arrives early gets a buffer ahead of it, one
# stage a round. The target is the latest group in the first round that
# holds a port register or a tile clock pin. Such groups are brought within
# 10 ps of it, and other groups within 30 ps, which keeps the mean within
# reach of the port registers. Padding every group to 10 ps of the latest
# put 2,075 buffers on the leaves in run R17, most of them on groups without
# a port register, and lengthened the unshared clock paths that the scan
# hops' hold repair pays for. The edges are kept apart because a falling edge
# leaves the tree up to 40 ps after the rising one. A tile's clock pin counts
# as a group that arrives at the pin plus the tile's mean insertion.
set balance_clocks          {clk ring_clk}
set balance_corner          slow
set balance_buffer          BUFx4_ASAP7_75t_L
set balance_tolerance       10
set balance_inner_tolerance 30
set balance_rounds          10

# Clock pins of the registers that a data port reaches directly
proc port_register_pins {} {
  set ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk} || $name in $::held_ports} continue
    lappend ports $port
  }
  set pins {}
  foreach cell [get_fanout -from $ports -endpoints_only -only_cells -flat] {
    lappend pins [get_full_name $cell]/CLK
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    lappend pins [get_full_name $cell]/CLK
  }
  return [lsort -unique $pins]
}

proc tile_insertion_mean {corner} {
  set tag [dict get {slow ss fast ff} $corner]
  foreach file $::macro_libs($tag) {
    if {[string match *dmap_tile_* [file tail $file]]} {
      lassign [tile_insertion $file] shortest longest
      return [expr {($shortest + $longest) / 2.0}]
    }
  }
  error "no tile view at $corner"
}

# {{net edge} {arrival pins}}: the mean arrival of each group in ps
proc leaf_arrivals {clock} {
  set insertion [tile_insertion_mean $::balance_corner]
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set times {}
  dict for {pin corners} $registers {
    if {![dict exists $corners $::balance_corner]} continue
    set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    set group [list [get_full_name [$pin net]] $edge]
    dict lappend times $group [expr {[dict get $corners $::balance_corner] * 1e12}] $pin
  }
  foreach inst [macro_instances] {
    if {$clock ne "clk" || [[$inst getMaster] getName] ne "dmap_tile"} continue
    if {[[$inst findITerm clk] getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/clk]
    set arrival [clock_arrival $pin $clock $::balance_corner]
    dict lappend times [list [get_full_name [$pin net]] tile] [expr {$arrival + $insertion}] $pin
  }
  set leaves {}
  dict for {group values} $times {
    set total 0.0
    set pins {}
    set port [expr {[lindex $group 1] eq "tile"}]
    foreach {time pin} $values {
      set total [expr {$total + $time}]
      lappend pins $pin
      if {[dict exists $::port_registers [get_full_name $pin]]} { set port 1 }
    }
    dict set leaves $group [list [expr {$total / [llength $pins]}] $pins $port]
  }
  return $leaves
}

proc balance_clock_leaves {clock} {
  estimate_parasitics -placement
  set leaves [leaf_arrivals $clock]
  set target -1e12
  dict for {group leaf} $leaves {
    if {[lindex $leaf 2]} { set target [expr {max($target, [lindex $leaf 0])}] }
  }
  for {set round 1} {$round <= $::balance_rounds} {incr round} {
    set early {}
    set earliest 1e12
    set latest -1e12
    dict for {group leaf} $leaves {
      lassign $leaf arrival pins port
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
      set tolerance [expr {$port ? $::balance_tolerance : $::balance_inner_tolerance}]
      if {$arrival < $target - $tolerance} { lappend early $pins }
    }
    puts [format "$clock leaf balance, round %d: %d groups %.1f to %.1f ps, target %.1f, %d early" \
      $round [dict size $leaves] $earliest $latest $target [llength $early]]
    if {![llength $early]} break
    foreach pins $early {
      incr ::balance_buffers
      insert_buffer -buffer_cell $::balance_buffer -load_pins $pins \
        -buffer_name clock_balance_$::balance_buffers -net_name clock_balance_$::balance_buffers
    }
    estimate_parasitics -placement
    set leaves [leaf_arrivals $clock]
  }
}

# ============================================================================
# Tile clock pins
# ============================================================================

set tile_buffer      BUFx12_ASAP7_75t_L
set tile_wire_margin 40

proc detach_tile_clocks {} {
  set ::tile_clocks {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ne "dmap_tile"} continue
    [$inst findITerm clk] disconnect
    lappend ::tile_clocks [$inst getName]
  }
  puts "detached [llength $::tile_clocks] tile clock pins"
}

# The tree builder put the tiles on one macro tree with the 133 clock gates
# and balanced every branch to the tiles' insertion from their views, which
# made every register wait for the tile row (run R22: clk at 472 ps at SS).
# The tiles are taken off the net ahead of the tree, and each gets a buffer
# at a tap that arrives its insertion plus a wire allowance ahead of the
# latest port group at SS. The leaf balancing then brings the tile group
# within its tolerance.
proc attach_tile_clocks {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set leaves [leaf_arrivals clk]
  set target -1e12
  dict for {group leaf} $leaves {
    if {[lindex $leaf 2]} { set target [expr {max($target, [lindex $leaf 0])}] }
  }
  set insertion [tile_insertion_mean $::balance_corner]
  set tap_target [expr {$target - $insertion - $::tile_wire_margin}]
  puts [format "tile taps: port target %.1f ps, insertion %.1f ps, tap target %.1f ps" $target $insertion $tap_target]
  set candidates [tap_candidates $::balance_corner]
  set index 0
  foreach name $::tile_clocks {
    incr index
    set buffer [clock_pin_buffer $name $::tile_buffer tile_clock $index]
    lassign [sram_tap $name $tap_target $candidates] branch x y distance
    [$buffer findITerm A] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "tile tap %s: %s, %.1f um" $name [$branch getName] $distance]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach name $::tile_clocks {
    puts [format "tile %s clk arrival %.1f ps" $name [clock_arrival [get_pins $name/clk] clk $::balance_corner]]
  }
}

# ============================================================================
# Supply rails
# ============================================================================

# A rail that ends level with the tiles' halo gets no via stacks to the M5
# straps, whose landing would reach into the halo, and is cut off (signoff's
# grid check on run R11's filled database: 706 VDD pins). The floorplan now
# ends the rows a row height below the halo. Any rail height still without
# stacks gets those of the rail below, moved up, before the clock tree is
# built. Note that a height counts as joined once any stack stands on it.

# M2 rails of a supply net, as {y xmin xmax} in database units
proc supply_rails {net} {
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M2"} continue
      lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
    }
  }
  return $rails
}

# Via boxes of a supply net from M2 up to M5, by the y of their origin
proc supply_vias {net} {
  set vias [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      if {[[$via getBottomLayer] getName] ni {M2 M3 M4}} continue
      lassign [$box getViaXY] x y
      dict lappend vias $y [list $swire $box $x]
    }
  }
  return $vias
}

proc connect_rails {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set pitch [expr {round(0.54 * [$block getDbUnitsPerMicron])}]
  set vias [supply_vias $net]
  set added 0
  foreach rail [supply_rails $net] {
    lassign $rail y
    if {[dict exists $vias $y]} continue
    set below [expr {$y - $pitch}]
    if {![dict exists $vias $below]} {
      error "rails: $net_name rail at [expr {$y / 1000.0}] um has no connected rail below it"
    }
    # The stacks of the rail below, moved up by one rail pitch
    foreach entry [dict get $vias $below] {
      lassign $entry swire box x
      odb::dbSBox_create $swire [$box getBlockVia] $x $y [$box getWireShapeType]
      incr added
    }
    # M5 straps that end at the rail below reach the new stacks
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        set overhang [expr {[$box yMax] - $below}]
        if {$overhang < 0 || $overhang > $pitch / 2} continue
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [expr {$y + $overhang}] [$box getWireShapeType]
      }
    }
    puts [format "rails: %s rail at %.3f um joined to the M5 straps by %d vias" $net_name [expr {$y / 1000.0}] $added]
  }
  return $added
}

# ============================================================================
# Stage procedures
# ============================================================================

proc before_clock_tree {} {
  connect_rails VDD
  connect_rails VSS
  check_tile_views
  detach_sram_clocks
  detach_tile_clocks
}

proc after_clock_tree {} {
  set ::balance_buffers 0
  set ::port_registers [dict create]
  foreach pin [port_register_pins] { dict set ::port_registers $pin 1 }
  puts "leaf balance: [dict size $::port_registers] port registers"
  insert_clock_head
  build_sram_spine
  attach_tile_clocks
  foreach clock $::split_clocks {
    split_long_leaves $clock
  }
  foreach clock $::balance_clocks {
    balance_clock_leaves $clock
  }
  puts "leaf balance: $::balance_buffers buffers"
  detailed_placement
  order_core_chains
  estimate_parasitics -placement
  attach_sram_clocks
  if {[trim_sram_spine]} {
    estimate_parasitics -placement
    report_sram_clocks
  }
}

# ============================================================================
# Finish
# ============================================================================

# The SRAM model ships with a LEF and a Liberty view but no layout
set macro_gds       [list build/dmap_tile/6_final.gds]
set gds_allow_empty {fakeram7_.*}
