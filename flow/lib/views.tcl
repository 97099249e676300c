# ============================================================================
# views.tcl : abstract LEF or one corner's timing model
# ============================================================================

source flow/lib/common.tcl

set view     $::env(VIEW)
set source   $::env(VIEW_SOURCE)
set views    $build/views
file mkdir $views

if {$view eq "lef"} {

  # ==========================================================================
  # Abstract
  # ==========================================================================

  read_db $source
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

} else {

  # ==========================================================================
  # Timing model
  # ==========================================================================

  # One corner a session, so that no other corner's clock-to-output leaks
  # into the view. Input drivers are left out because write_timing_model
  # would add the clock driver's delay to every arc.
  read_libraries $view
  read_db $source

  set channel [open $flow_sdc]
  set text [read $channel]
  close $channel
  regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
  set sdc $views/$design.$view.sdc
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel

  # A database from the clock tree on has its clock propagated, and a routed
  # one is extracted rather than estimated. For a view with tables the port
  # budgets are read against the bare clock, because the tables set each
  # port's delay again and a reference pin would not allow that. The budgets
  # do not enter the model.
  regexp {(\d)_\w+\.odb$} $source -> stage
  set ::clock_tree_built [expr {$stage >= 4 && !$view_tables}]
  read_constraints $sdc
  if {$stage >= 4} {
    set_propagated_clock [all_clocks]
  }
  set_parasitic_rc
  if {$stage >= 5} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

    # extract_parasitics fills the database only. The SPEF is read back so
    # that the model's arcs and clock insertion carry the tile's wires.
    write_parasitics $views/$design.$view.spef
    read_spef $views/$design.$view.spef
  } else {
    estimate_parasitics -placement
  }
  if {$view_tables} {
    source flow/lib/view_tables.tcl
    write_table_view $views ${design}_$view $view
  } else {
    write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
  }
}
