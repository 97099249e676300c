# dmap_top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 24000                      # ceiling: twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per-rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_128x64 = 2.5

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.150, 0.150]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.150, 0.150]

[[timing.port]]
name = ["slot_strobe"]
modes = ["func"]
input_ns = [0.0, 0.423]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["label_*"]
modes = ["func"]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 16.0

# outline at RTL freeze: 3:1, set by eight SRAM columns (a pair with its
# slice is 48.04 um) at about 50 um pitch plus the core margins and the
# halos of the outer SRAMs, which gives about 404 x 135 um; the tile row
# fits above with channels of at most 10 um
[[goal]]
figure = "die_area_um2"
max = 55000.0
