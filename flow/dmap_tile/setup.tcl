# ============================================================================
# setup.tcl : dmap_tile design settings
# ============================================================================

set design           dmap_tile
set rtl_list         flow/dmap_tile/rtl.f
set flow_sdc         constraints/dmap_tile.func.sdc
set scan_enable      scan_en
set held_ports       {scan_en}
set max_route_layer  M6
