// ============================================================================
// rtl.f : dmap_tile source list
// ============================================================================
rtl/dmap_clock_gate.sv
rtl/dmap_metric.sv
rtl/dmap_search.sv
rtl/dmap_llr_tree.sv
rtl/dmap_llr_scale.sv
rtl/dmap_lane.sv
rtl/dmap_tile.sv
