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

# Outline (specification, sections 7.1 and 8.1). The eight SRAM columns, each
# a pair with its slice (48.04 um), stand at a pitch of about 50 um, which the
# floorplan snaps to the M5 tracks (49.968 um). Seven pitches, one pair, the
# outer SRAMs' 2 um halos and the 1.08 um core margins give 403.98 um; 404.2
# leaves the outer halos 0.07 um inside the core on each side after the tile
# row is put on the M5 grid. The 3:1 outline gives the height.
set column_pitch       50.0
set die_width          404.2
set tile_halo_bottom   2.0

# The tile row stands at the top of the core, and the band below it holds the
# top logic and the SRAM pairs; its height is what the die leaves. The pairs
# stand low in the band, 10 um above the die edge, which leaves about 7 um of
# rows for the port registers along the south pins and the rest of the band
# for the gearboxes, packer and ring between the SRAM tops and the tile pins
# (run R13 set them at 6 um on the old outline: worst bin 73% against 89%).
set sram_y             10.0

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
