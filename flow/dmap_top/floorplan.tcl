# ============================================================================
# floorplan.tcl : dmap_top outline, pins, macros and power grid
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Instances of one master, by name
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# ============================================================================
# Outline
# ============================================================================

# The die width comes from the SRAM columns (setup.tcl) and the 3:1 outline
# sets the height. The tile keeps its 48.1 um width; its row is checked
# below, once every tile and SRAM is placed, to lie inside the core.
set tile_master [[ord::get_db] findMaster dmap_tile]
if {$tile_master eq "NULL"} {
  error "floorplan: no dmap_tile master; the tile views are missing"
}
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
if {abs($tile_width - $tile_column_width) > 0.001} {
  error "floorplan: dmap_tile is $tile_width um wide, the column plan needs $tile_column_width um"
}

set die_height   [expr {round($die_width / 3.0 * 1000) / 1000.0}]

# Four rows of margin keep the rows clear of the pins.
set core_margin 1.08
set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$die_width - $core_margin}]
set core_top    [expr {$die_height - $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site      $site

source $platform_dir/openRoad/make_tracks.tcl

# The core ends on whole rows and sites.
set core_top [microns [[$block getCoreArea] yMax]]

# ============================================================================
# Pins
# ============================================================================

# Pins on horizontal layers along the south edge are out of reach of the pin
# placer, so every pin is placed from the pin-order file.
set pin_file [open $pin_order r]
set placed_pins {}
while {[gets $pin_file line] >= 0} {
  if {[string match "#*" $line] || [string match "pin,*" $line] || $line eq ""} continue
  lassign [split $line ,] name edge layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: $pin_order names $name, which dmap_top does not have"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed_pins $name
}
close $pin_file

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_pins} {
    error "floorplan: [$bterm getName] is missing from $pin_order"
  }
}

# ============================================================================
# Tile row
# ============================================================================

set tiles {}
foreach inst [instances_of dmap_tile] {
  if {![regexp {tile_(\d+)$} [$inst getName] -> index]} {
    error "floorplan: tile instance [$inst getName] has no index"
  }
  lappend tiles [list $index $inst]
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != $tile_columns} {
  error "floorplan: [llength $tiles] dmap_tile instances, expected $tile_columns"
}

# Tiles step by a whole number of M5 tracks so that their pins stay on the
# top's tracks. Vertically they sit on a common multiple of the M4 and M6
# pitches, at the top of the core.
set tile_grid_x  0.048
set tile_grid_y  0.192
set tile_pitch [snap_down $column_pitch $tile_grid_x]
set row_width  [expr {($tile_columns - 1) * $tile_pitch + $tile_width}]
set tile_left  [snap_down [expr {($die_width - $row_width) / 2.0}] $tile_grid_x]

# The band is what the die leaves below the tile row and its halo.
set tile_y     [snap_down [expr {$core_top - $tile_height}] $tile_grid_y]
set band_top   [expr {$tile_y - $tile_halo_bottom}]
puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um at y %.3f, channel %.3f um, band %.3f um" \
  $die_width $die_height $tile_width $tile_height $tile_y [expr {$tile_pitch - $tile_width}] $band_top]

set tile_x {}
foreach entry $tiles {
  lassign $entry index inst
  set x [expr {$tile_left + $index * $tile_pitch}]
  lappend tile_x $x
  place_macro -macro_name [$inst getName] -location [list $x $tile_y] -orientation R0 -exact
}

# ============================================================================
# SRAM pairs
# ============================================================================

# Column t holds the wrappers u_sram_a and u_sram_b of the packer's column t.
array set sram {}
foreach inst [instances_of fakeram7_128x64] {
  set name [$inst getName]
  if {![regexp {(\d+)[^0-9]*sram_([ab])} $name -> column side]} {
    error "floorplan: SRAM $name does not name its column and side"
  }
  if {[info exists sram($column,$side)]} {
    error "floorplan: SRAM $name and [$sram($column,$side) getName] claim column $column side $side"
  }
  set sram($column,$side) $inst
}
for {set column 0} {$column < $tile_columns} {incr column} {
  foreach side {a b} {
    if {![info exists sram($column,$side)]} {
      error "floorplan: column $column has no SRAM $side"
    }
  }
}
if {[array size sram] != 2 * $tile_columns} {
  error "floorplan: [array size sram] SRAMs, expected [expr {2 * $tile_columns}]"
}

# A is mirrored and B upright, so that both pin edges face the slice between
# them. place_macro puts their M4 pins on the M4 tracks. The pairs stand low
# in the band, with the port registers in the rows below and the gearboxes,
# packer and ring nodes in the rows above.
set sram_master [[ord::get_db] findMaster fakeram7_128x64]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set sram_y      [snap_down $sram_y 0.048]
if {$sram_y + $sram_height + $sram_halo > $band_top} {
  error "floorplan: SRAMs at y $sram_y um do not fit below the band top at $band_top um"
}

for {set column 0} {$column < $tile_columns} {incr column} {
  set centre [expr {[lindex $tile_x $column] + $tile_width / 2.0}]
  set a_x [expr {$centre - $slice_width / 2.0 - $sram_width}]
  set b_x [expr {$centre + $slice_width / 2.0}]
  place_macro -macro_name [$sram($column,a) getName] -location [list $a_x $sram_y] -orientation MY
  place_macro -macro_name [$sram($column,b) getName] -location [list $b_x $sram_y] -orientation R0
}

# Every tile and SRAM, with its halo, lies inside the core.
set core_box [$block getCoreArea]
foreach inst [concat [instances_of dmap_tile] [instances_of fakeram7_128x64]] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "dmap_tile"} {
    set reach_x 0.0
  } else {
    set reach_x $sram_halo
  }
  set reach [expr {round($reach_x * $dbu)}]
  if {[$box xMin] - $reach < [$core_box xMin] || [$box xMax] + $reach > [$core_box xMax]
      || [$box yMin] < [$core_box yMin] || [$box yMax] > [$core_box yMax]} {
    error [format "floorplan: %s (%.3f to %.3f um, halo %.1f um) is not inside the core (%.3f to %.3f um)" \
      [$inst getName] [microns [$box xMin]] [microns [$box xMax]] $reach_x \
      [microns [$core_box xMin]] [microns [$core_box xMax]]]
  }
}

# ============================================================================
# Keep-outs
# ============================================================================

# Tile halos fill the channels, which carry wires only.
set side_halo [expr {($tile_pitch - $tile_width) / 2.0}]
set side   [expr {round($side_halo * $dbu)}]
set bottom [expr {round($tile_halo_bottom * $dbu)}]
foreach inst [instances_of dmap_tile] {
  $inst setHalo $side $bottom $side $bottom 0
}

set halo [expr {round($sram_halo * $dbu)}]
foreach inst [instances_of fakeram7_128x64] {
  $inst setHalo $halo $halo $halo $halo 0
}

# The slice keeps only the registers placed there on purpose.
for {set column 0} {$column < $tile_columns} {incr column} {
  set a_box [$sram($column,a) getBBox]
  set b_box [$sram($column,b) getBBox]
  set blockage [odb::dbBlockage_create $block [$a_box xMax] [$a_box yMin] [$b_box xMin] [$a_box yMax]]
  $blockage setSoft
}

foreach inst [concat [instances_of dmap_tile] [instances_of fakeram7_128x64]] {
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Rows and taps
# ============================================================================

# Rows stand only in the band. North of it the top places no cell (the tile
# halos cover the channels), and rows there would only carry taps, fill and
# rails that the router reads in every pass.
#
# The band's M5 and M6 straps end at the tile halo. A row whose top rail lies
# on that edge shares only a few nanometres with the straps, too little for a
# V2 to V4 stack, so that rail floats: run R19 read 170.7% static drop on VSS
# at (383.2, 102.06 um), the rail of the row that ended 4 nm below the band
# top. The top row therefore ends at least one row height below the halo.
set row_height   [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set band_top_dbu [expr {round(($band_top - $row_height) * $dbu)}]
set cut_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $band_top_dbu} {
    odb::dbRow_destroy $row
    incr cut_rows
  }
}
puts "floorplan: [llength [$block getRows]] rows in the band, $cut_rows rows north of it removed"

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $sram_halo \
  -halo_width_y   $sram_halo

# ============================================================================
# Power grid
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps feed the band. M7 runs over the whole die, tying the
# band's M6 and the tiles' M6 pins to the M8/M9 mesh, which carries the power.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 5.0

# The M1 and M2 rails overlap along every row, and a full via array there
# gave 3.35 million V1 cuts, two thirds of the router's shapes (run R15).
# A cut every 0.54 um (ten sites) still joins every cell to both rails.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the via spacing rule, and default V8 arrays the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles are reached only by vias from the M7 straps to their M6 pins.
define_pdn_grid -name tile -macro -cells dmap_tile -voltage_domains CORE \
  -halo [list $side_halo $tile_halo_bottom $side_halo $tile_halo_bottom]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAM supply rails on M4 are picked up by the band's M5 straps.
define_pdn_grid -name sram -macro -cells fakeram7_128x64 -voltage_domains CORE \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
