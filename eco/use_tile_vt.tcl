# ============================================================================
# use_tile_vt.tcl : read the tile after its Vt ECO in place of the closed one
# ============================================================================

# The top's setup and clock files name the closed tile's views and GDS. A
# session that sources this file first turns every setting of macro_lefs,
# macro_libs and macro_gds to the tile in TILE_VT as it is made. The
# settings can't be changed after the sourcing of common.tcl, because the
# stages read them at once.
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
