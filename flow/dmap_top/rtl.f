// ============================================================================
// rtl.f : dmap_top source list
// ============================================================================
// The tiles and SRAMs enter synthesis as Liberty cells, so the tile's own
// sources are left out.
rtl/dmap_clock_gate.sv
rtl/dmap_sync.sv
rtl/dmap_reset_sync.sv
rtl/dmap_sram_128x64.sv
rtl/dmap_gearbox.sv
rtl/dmap_packer.sv
rtl/dmap_feeder.sv
rtl/dmap_label_port.sv
rtl/dmap_ring_commit.sv
rtl/dmap_ring_scale_node.sv
rtl/dmap_ring_slot_node.sv
rtl/dmap_ring.sv
rtl/dmap_commit_core.sv
rtl/dmap_top.sv
