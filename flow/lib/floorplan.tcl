# ============================================================================
# floorplan.tcl : netlist to floorplan with scan flops, pins and grid
# ============================================================================

source flow/lib/common.tcl

# ============================================================================
# Netlist
# ============================================================================

read_lef $tech_lef
foreach file [concat [cell_lefs $vt_list] $macro_lefs] {
  read_lef $file
}
read_libraries $place_corner
read_verilog $build/1_synth.v
link_design $design
read_constraints $flow_sdc
set_parasitic_rc
set_dont_use $dont_use_cells

# ============================================================================
# Tie cells
# ============================================================================

foreach {cell pin} [list $tie_low L $tie_high H] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

# ============================================================================
# Scan flops
# ============================================================================

# scan_replace fails on ASAP7, so each plain flop is rebuilt as its scan twin
# of the same Vt and name. SI hangs on one tie cell, after the tie repair so
# that it stays one, until the chains are stitched after global placement.
set db          [ord::get_db]
set top         [ord::get_db_block]
set enable_net  [[$top findBTerm $scan_enable] getNet]
set tie_net     [odb::dbNet_create $top scan_tie_low]
set tie_inst    [odb::dbInst_create $top [$db findMaster $tie_low] scan_tie_low]
[$tie_inst findITerm L] connect $tie_net

set swapped 0
foreach inst [$top getInsts] {
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> cell suffix]} continue
  if {![info exists scan_twin($cell)]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} continue

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $top [$db findMaster $scan_twin($cell)_ASAP7_75t_$suffix] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  [$scan findITerm SI] connect $tie_net
  incr swapped
}
puts "scan flops: $swapped"

# ============================================================================
# Block floorplan
# ============================================================================

source flow/$block/floorplan.tcl
set_layers

# ============================================================================
# Checks and output
# ============================================================================

global_connect
check_design
report_stage 2_floorplan
write_stage $build/2_floorplan.odb
