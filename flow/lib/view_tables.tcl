# ============================================================================
# view_tables.tcl : timing model tables by slew, from the block's analysis
# ============================================================================

# write_timing_model writes each input constraint as a scalar at the slews
# that the session has at the ports, and it leaves out the derates of the
# SDC. The top derates the model's delay arcs but never a check arc, and the
# flat netlist sees the slews of the top's own wires. The tables below are
# therefore read from this session's analysis, one grid point at a time, and
# scripts/tile_view.py puts them into the model in place of its own.

# Union of the load axes of the model's table templates
proc model_loads {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set loads {}
  foreach {- index} [regexp -all -inline {lu_table_template\([^)]*\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    foreach value [split $index ,] {
      lappend loads [format %.5f [string trim $value]]
    }
  }
  if {![llength $loads]} {
    error "$file has no table template with a load axis"
  }
  return [lsort -real -unique $loads]
}

# A port's slack in ps, or "" where no path reaches it
proc port_slack {port property} {
  set slack [get_property $port $property]
  if {$slack eq "INF" || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

proc write_table_view {views name corner} {
  set clock [all_clocks]
  if {[llength $clock] != 1} {
    error "a table view needs one clock, found [llength $clock]"
  }
  set period      [get_property $clock period]
  set clock_names [get_full_name [get_property $clock sources]]
  set clock_ports [get_ports $clock_names]
  set inputs      {}
  # Inputs held by case analysis have no arcs in the model, although their
  # slack reads 0 rather than infinite.
  foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_names || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    lappend inputs $port
  }
  set outputs [all_outputs]

  # ==========================================================================
  # Model at the reference clock slew
  # ==========================================================================

  set_input_transition $::view_clock_slew($corner) $clock_ports
  set model $views/$name.model.lib
  write_timing_model -library_name $name -cell_name $::design $model
  set loads [model_loads $model]

  # Every port is timed against the clock edge with no delay and no
  # uncertainty, so a port's slack gives its constraint or arrival directly.
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  set_clock_uncertainty 0 $clock

  set tables $views/$name.tables
  set channel [open $tables w]
  puts $channel "axis clock_slew $::view_clock_slews"
  puts $channel "axis data_slew $::view_data_slews"
  puts $channel "axis load $loads"
  puts $channel "outputs $::view_outputs($corner)"

  # ==========================================================================
  # Input capacitance
  # ==========================================================================

  # The model gives each input the high end of its load, while flat timing
  # loads the top's driver with the low end in the early analysis, which made
  # hold into the tile read 0.4 ps better with the view. Each input gets the
  # range instead, in fF. The top adds an output's own capacitance to its
  # load, although the output's tables already carry the tile's wire to the
  # port. Without it setup out of the tile read up to 3.3 ps better than
  # flat at SS, and with it hold up to 0.4 ps better at FF, so each output
  # gets the range from none ("0 -") to the model's own.
  set scene [sta::cmd_scene]
  foreach port [all_inputs] {
    set net [sta::find_net [get_full_name $port]]
    if {$net eq "NULL"} {
      error "no net of the input [get_full_name $port]"
    }
    puts $channel [format "capacitance %s %.5f %.5f" [get_full_name $port] \
      [expr {[$net capacitance $scene min] * 1e15}] [expr {[$net capacitance $scene max] * 1e15}]]
  }
  foreach port $outputs {
    puts $channel "capacitance [get_full_name $port] 0 -"
  }

  # ==========================================================================
  # Input constraints
  # ==========================================================================

  # Setup from the late data against the early clock, hold the other way,
  # each with the SDC's derates
  set guard $::view_hold_guard($corner)
  foreach clock_slew $::view_clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $::view_data_slews {
      set_input_transition $data_slew $inputs
      foreach port $inputs {
        set port_name [get_full_name $port]
        foreach edge {rise fall} {
          set setup [port_slack $port slack_max_$edge]
          set hold  [port_slack $port slack_min_$edge]
          if {$setup ne ""} {
            puts $channel [format "setup %s %s %s %s %.5f" $port_name $edge $clock_slew $data_slew [expr {$period - $setup}]]
          }
          if {$hold ne ""} {
            puts $channel [format "hold %s %s %s %s %.5f" $port_name $edge $clock_slew $data_slew [expr {$guard - $hold}]]
          }
        }
      }
    }
  }

  # ==========================================================================
  # Clock-to-output arcs
  # ==========================================================================

  # Without derates, since the top applies its own to the whole arc
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set analysis $::view_outputs($corner)
  foreach clock_slew $::view_clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach load $loads {
      set_load $load $outputs
      foreach port $outputs {
        set port_name [get_full_name $port]
        foreach edge {rise fall} {
          set slack [port_slack $port slack_${analysis}_$edge]
          if {$slack eq ""} continue
          set delay [expr {$analysis eq "max" ? $period - $slack : $slack - $guard}]
          set slew  [get_property $port slew_${analysis}_$edge]
          puts $channel [format "delay %s %s %s %s %.5f" $port_name $edge $clock_slew $load $delay]
          puts $channel [format "slew %s %s %s %s %.5f" $port_name $edge $clock_slew $load $slew]
        }
      }
    }
  }
  close $channel

  exec python3 scripts/tile_view.py $model $tables $views/$name.lib >@ stdout 2>@ stderr
}
