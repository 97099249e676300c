# ============================================================================
# setup.tcl : dmap_top design settings
# ============================================================================

set design           dmap_top
set rtl_list         flow/dmap_top/rtl.f
set flow_sdc         constraints/dmap_top.func.sdc
set scan_enable      scan_en
set held_ports       {scan_en test_mode}
set max_route_layer  M7

# ============================================================================
# Macros
# ============================================================================

set tile_views       build/dmap_tile/views
set sram_lef         $platform_dir/lef/fakeram7_128x64.lef
set sram_lib         $platform_dir/lib/NLDM/fakeram7_128x64.lib

# Tiles and SRAMs enter synthesis as Liberty cells. A blackboxed tile RTL
# would carry its internal parameters into the netlist, which OpenROAD
# cannot read.
set synth_libs       [list $tile_views/dmap_tile_ss.lib $sram_lib]
set macro_lefs       [list $tile_views/dmap_tile.lef $sram_lef]

# The SRAM has a typical view only, which serves every corner.
foreach corner {ss tt ff} {
  set macro_libs($corner) [list $tile_views/dmap_tile_$corner.lib $sram_lib]
}

# ============================================================================
# Floorplan
# ============================================================================

set pin_order          flow/dmap_top/pin_order.csv
set tile_columns       8
set tile_column_width  48.1
set tile_channel       10.0
set tile_halo_bottom   2.0
set band_height        55.0

# Placement. The top's cells fill about a third of the band's free area, but
# the first routes (R08, R09) failed in bins packed to 90-100% once the tree
# and hold buffers came in. A lower target density spreads the gearboxes and
# a site of padding on each side of every cell keeps room for pin access.
set place_density      0.55
set cell_padding       1

# Synchronizer flops stay out of the scan chains.
set scan_exclude       {*u_core_reset* *u_ring_reset* *u_request_sync* *u_acknowledge_sync*}

# Core chain k runs from scan_in[k] through the band and chain k of every
# tile to scan_out[k]. The ring has a chain of its own, since no chain mixes
# clocks.
set scan_blocks        dmap_tile
set scan_ring_clock    ring_clk
set scan_ring_chain    8
set slice_width        14.6
set sram_halo          2.0

# Falling-edge flop put between two rising-edge flops of the ring chain
set scan_lockup_cell   DFFLQNx1_ASAP7_75t_R
