# ============================================================================
# vt_top_finish.tcl : finish stage of the top on the Vt-ECO tile
# ============================================================================

# The finish stage reads the tile's views and GDS from the top's setup and
# clock files, which name the closed tile. Every setting of them is turned
# to the tile after its own Vt ECO as it is made, so that the top's GDS
# holds that tile. The settings can't be changed after the sourcing,
# because the stage reads them at once.
set tile_vt $::env(TILE_VT)
foreach file [list $tile_vt/6_final.gds $tile_vt/views/dmap_tile.lef] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

proc use_tile_vt {name element operation} {
  upvar #0 $name value
  set map [list build/dmap_tile/ $::tile_vt/]
  if {$element ne ""} {
    set value($element) [string map $map $value($element)]
  } else {
    set value [string map $map $value]
  }
}

foreach name {macro_lefs macro_libs macro_gds} {
  trace add variable ::$name write use_tile_vt
}

source flow/lib/finish.tcl
