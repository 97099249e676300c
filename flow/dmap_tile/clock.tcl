# ============================================================================
# clock.tcl : dmap_tile settings from clock tree to routing
# ============================================================================

# Clock tree
set clock_buffers    {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root       BUFx12_ASAP7_75t_L

# Port buffers
set scan_out_buffer  BUFx2_ASAP7_75t_R

# Repair margins in ps. The hold margin is the larger, so that the tile
# keeps hold when it is timed flat in the top, where it reads a few ps worse.
set setup_margin     10
set hold_margin      15
