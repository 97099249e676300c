# dmap_tile: the specification's limits for the hardened tile
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the planned 24,000 cells

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% per-rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 58% utilization of the synthesized tile with every
# flop counted as a scan flop (771.5 um2 of cells), plus the core margin and
# row snapping; any aspect ratio
[[goal]]
figure = "die_area_um2"
max = 1440.0
