# ============================================================================
# vt_top_views.tcl : hand-off views of the top after its Vt ECO
# ============================================================================

# The views stage (abstract LEF or one corner's timing model), with the tile
# after its own Vt ECO in place of the closed one, so that the top's timing
# model carries that tile's arcs
source eco/use_tile_vt.tcl
source flow/lib/views.tcl
