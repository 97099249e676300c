# ============================================================================
# vt_top_finish.tcl : finish stage of the top on the Vt-ECO tile
# ============================================================================

# The finish stage, with the tile after its own Vt ECO in place of the
# closed one, so that the top's GDS holds that tile
source eco/use_tile_vt.tcl
source flow/lib/finish.tcl
