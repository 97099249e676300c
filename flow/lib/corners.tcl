# ============================================================================
# corners.tcl : slow and fast corners in one session
# ============================================================================

# The platform's FF RVT SIMPLE library is a later release that splits the XOR
# and half-adder arcs by sense, so the warning about unmatched arc groups
# between the two corners is expected.
proc read_corners {} {
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners slow fast
  foreach {corner tag} {slow ss fast ff} {
    foreach file [concat [liberty_files $tag $::vt_list] $::macro_libs($tag)] {
      read_liberty -corner $corner $file
    }
  }
}

# After the tree the SDC sets the port budgets against the registers' mean
# clock arrival, so it must see clock_tree_built before it is read.
proc load_corners {odb tree_built} {
  read_corners
  read_db $odb
  set ::clock_tree_built $tree_built
  read_constraints $::flow_sdc
  set_parasitic_rc
  set_layers
  set_dont_use $::dont_use_cells
}

# The SDC sets each port budget against the register nearest the clock's
# mean arrival (at_mean_arrival), which it picks when it is read. Read
# before any parasitics, as load_corners does, it picks on arrivals without
# wires, while the sign-off reads its SPEF first. In run R30 the two chose
# different registers for rst_n: the repair stage read the removal of the
# first reset synchronizer flop at +2.8 ps, the finish stage at -9.4 ps and
# the sign-off at -5.6 ps at FF; the final database read with its SPEF and
# then the SDC gave the sign-off's register and -5.58 ps. A session that
# has read a SPEF therefore reads the SDC again, which sets every budget
# anew against the register picked on extracted wires.
proc budgets_on_parasitics {} {
  read_constraints $::flow_sdc
}

proc count_instances {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { incr count }
  }
  return $count
}

# Setup and hold of each corner, with its worst paths
proc report_corners {stage} {
  set file $::reports/$stage.corners.rpt
  utl::teeFileBegin $file
  puts [format "%-8s %12s %12s %12s %12s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
  foreach corner {slow fast} {
    puts [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  puts "hold buffers [count_instances hold*]"
  utl::teeFileEnd

  utl::redirectFileAppendBegin $file
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 2 -fields {fanout capacitance slew} -digits 1
    report_checks -path_delay max -scenes $corner -group_path_count 2 -fields {fanout capacitance slew} -digits 1
  }
  utl::redirectFileEnd
}

# Insertion delay and skew of the tree at each corner
proc report_tree {stage} {
  utl::redirectFileBegin $::reports/$stage.tree.rpt
  foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
  report_clock_min_period
  utl::redirectFileEnd
}
