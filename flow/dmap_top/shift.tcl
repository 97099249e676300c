# ============================================================================
# shift.tcl : ring reset budget in the repair stage's shift setting
# ============================================================================

# In the shift constraints ring_rst_n has the ring inputs' budget against the
# register nearest ring_clk's mean arrival, and no 941 ps bound. The SDC
# helpers refuse to take a reference pin off a port again in one session, so
# the shift setting gives the pin a plain minimum delay of 90% of the mean
# arrival at FF. The sign-off's reference is a register near that mean with
# the 5% early derate, so this reads at least as much hold as the sign-off
# at FF, and far more at SS, where the bypass then takes more delay than it
# needs. The bound becomes the shift period. Leaving the setting restores
# the func constraints' zero delay and bound.
proc shift_budgets {value} {
  set port [get_ports ring_rst_n]
  if {$value} {
    if {![info exists ::ring_shift_min]} {
      set ::ring_shift_min [expr {0.9 * [mean_clock_arrival ring_clk fast]}]
      puts [format "eco: ring_rst_n in the shift setting, minimum input delay %.1f ps" $::ring_shift_min]
    }
    set_input_delay $::ring_shift_min -min -clock ring_clk $port
    set_input_delay 5000 -max -clock ring_clk $port
    set_max_delay 10000 -ignore_clock_latency -from $port
  } else {
    set_input_delay 0 -clock ring_clk $port
    set_max_delay 941 -ignore_clock_latency -from $port
  }
}
