# ============================================================================
# cts.tcl : clock tree, repair at both corners and legalization
# ============================================================================

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$block/clock.tcl
load_corners $build/3_place.odb 0
if {[info exists cell_padding]} {
  set_placement_padding -global -left $cell_padding -right $cell_padding
}

# ============================================================================
# Scan-out buffers
# ============================================================================

# The chains are stitched after the ports were buffered, so each scan_out
# port still shares the last flop's QN net with logic. A buffer of its own
# isolates the port.
foreach port [get_ports scan_out*] {
  regexp {\[(\d+)\]} [get_full_name $port] -> chain
  insert_buffer -buffer_cell $scan_out_buffer -load_pins $port \
    -buffer_name scan_out_buffer_$chain -net_name scan_out_driver_$chain
}
detailed_placement

# ============================================================================
# Clock tree
# ============================================================================

# A block's clock.tcl may define steps that run around the tree
if {[llength [info procs before_clock_tree]]} {
  before_clock_tree
}

if {![info exists cts_options]} {
  set cts_options {}
}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root \
  -sink_clustering_enable \
  -repair_clock_nets \
  {*}$cts_options

# Reading the SDC again moves the port delays onto the tree's mean arrival
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

if {[llength [info procs after_clock_tree]]} {
  after_clock_tree
}
report_tree 4_cts

# ============================================================================
# Timing repair
# ============================================================================

repair_timing -setup -setup_margin $setup_margin
# A block may free delay cells for hold repair only
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Checks and output
# ============================================================================

global_connect
check_design
report_corners 4_cts
report_stage 4_cts
write_stage $build/4_cts.odb
