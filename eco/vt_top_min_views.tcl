# ============================================================================
# vt_top_min_views.tcl : min-analysis timing model of the top after its Vt ECO
# ============================================================================

# Run as the views stage (VIEW is the corner, VIEW_SOURCE the database), with
# BUILD a folder of its own and MIN_CAPS_DIR a folder for the Liberty copies.
#
# write_timing_model gives each clock-to-output arc one table, from the late
# (max) analysis. The cell libraries give each input pin a capacitance range,
# and sta's early (min) analysis loads every net with the low end of it: in
# run R21's views check the top's outputs arrived 4.5 to 17.6 ps earlier at
# FF in the netlist's hold analysis than in the view, 10.8 ps of it in the
# clock tree ahead of llr_data[108]'s register. This session reads copies of
# every Liberty file with each rise and fall capacitance range closed to its
# low end, so that the model's late analysis gives the early analysis's
# delays; scripts/min_view.py takes its clock-to-output arcs into a copy of
# the corner's view, read with read_liberty -min.

set min_caps_dir $::env(MIN_CAPS_DIR)
file mkdir $min_caps_dir

# A copy of a Liberty file whose capacitance ranges are closed to their low
# end, written once a session
proc min_caps_copy {file} {
  set name [file tail $file]
  if {[string match *.gz $name]} { set name [file rootname $name] }
  set copy $::min_caps_dir/$name
  set channel [open $file rb]
  set data [read $channel]
  close $channel
  if {[string match *.gz $file]} { set data [zlib gunzip $data] }
  set number {[-+0-9.eE]+}
  set count [regsub -all "(rise|fall)_capacitance_range\\s*\\(\\s*($number)\\s*,\\s*($number)\\s*\\)" \
    $data {\1_capacitance_range (\2, \2)} data]
  set channel [open $copy wb]
  puts -nonewline $channel $data
  close $channel
  puts "min_caps: $file, $count ranges closed"
  return $copy
}

rename read_liberty min_caps_read_liberty
proc read_liberty {args} {
  set file [lindex $args end]
  min_caps_read_liberty {*}[lrange $args 0 end-1] [min_caps_copy $file]
}

source eco/use_tile_vt.tcl
source flow/lib/views.tcl
