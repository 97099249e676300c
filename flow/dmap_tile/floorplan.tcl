# ============================================================================
# floorplan.tcl : dmap_tile outline, pins, taps and power grid
# ============================================================================

# ============================================================================
# Outline
# ============================================================================

# The width is the top's column pitch less the channel. The core height holds
# the synthesized cell area, flops counted as SDFHx1, at 58% utilization.
set die_width    48.1
set core_height  28.35
set core_margin  0.54
set die_height   [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Pins
# ============================================================================

set pin_depth    0.192
set m5_offset    0.012
set m5_pitch     0.048
set m4_offset    0.012
set m4_pitch     0.048

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc bits {bus first count} {
  set names {}
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend names "$bus\[$index\]"
  }
  return $names
}

# South pins west to east, centred on x, on M5 tracks
proc place_south_row {names center pitch} {
  set x [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $::pin_depth] \
      -location [list [on_track $x $::m5_offset $::m5_pitch] 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Data pins by lane in the spine order: symbol, label, LLRs
set lanes [expr {[llength [get_ports in_sym*]] / 24}]
set lane_span [expr {$die_width / $lanes}]
set middle [expr {$die_width / 2}]

for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [concat [bits in_sym [expr {24 * $lane}] 24] [bits label_data [expr {8 * $lane}] 8] [bits llr_data [expr {32 * $lane}] 32]]
  set center [expr {($lane + 0.5) * $lane_span}]
  if {$lane == 0} {
    set center [expr {$center - 1.5}]
  } elseif {$lane == $lanes - 1} {
    set center [expr {$center + 1.5}]
  }
  place_south_row $names $center 0.288
}

# Controls, clock and valids at the middle, clock in the centre
set controls [concat rst scan_en in_valid in_format [bits in_scale 0 8]]
set outputs  {label_valid llr_valid llr_format}
place_south_row [concat $controls clk $outputs] [expr {$middle - 0.192 * ([llength $controls] - [llength $outputs]) / 2.0}] 0.192

# Scan ports face each other across the channel between tiles
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set y [on_track [expr {$die_height * ($chain + 0.5) / $chains}] $m4_offset $m4_pitch]
  place_pin -pin_name "scan_in\[$chain\]" -layer M4 -pin_size [list $pin_depth 0.024] \
    -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M4 -pin_size [list $pin_depth 0.024] \
    -location [list $die_width $y] -force_to_die_boundary
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ============================================================================
# Power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
