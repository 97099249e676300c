# ============================================================================
# dmap_tile_unknown_port.sdc : tile constraints naming a missing port
# ============================================================================

source constraints/dmap_tile.func.sdc

# The tile has in_sym, not in_symbol
set_input_delay -clock clk -max 376 [get_ports in_symbol*]
