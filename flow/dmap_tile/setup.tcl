# ============================================================================
# setup.tcl : dmap_tile design settings
# ============================================================================

set design           dmap_tile
set rtl_list         flow/dmap_tile/rtl.f
set flow_sdc         constraints/dmap_tile.func.sdc
set scan_enable      scan_en
set held_ports       {scan_en}
set max_route_layer  M6

# ============================================================================
# Timing views
# ============================================================================

# The top times the tiles by their views and flat timing by their netlists,
# so the views are written with tables (flow/lib/view_tables.tcl): each
# clock-to-output arc by the clock slew at clk and the load, each input
# constraint by the clock slew and the data slew at the pin, with the tile's
# derates in the constraints. The axes span what the top delivers (run R24:
# clk 15 to 33 ps at SS and 8 to 22 ps at FF, data pins up to 322 ps).
set view_tables       1
set view_clock_slews  {4 6 8 10 13 16 20 25 30 40 60}
set view_data_slews   {4 8 12 16 20 30 40 60 80 120 160 240 320 480}

# The clock insertion of the views (their clock-tree-path values) is taken
# at the mean clock slew of the eight tile pins in run R24, since the top's
# tree balances every tile pin by one insertion. Four tiles receive about
# 15 ps at SS and four about 32 ps. TT, which the top does not time, takes
# the midpoint of the other two.
array set view_clock_slew {ss 23 tt 18 ff 14}

# One view serves a corner. The SS view is read for setup, so its output
# arcs come from the late analysis, and the FF view, read for hold, takes
# the early one.
array set view_outputs {ss max tt max ff min}

# Hold guard in ps, added to each hold constraint and taken from each early
# clock-to-output arc. A net that crosses the tile edge ends in a pin
# capacitance in the view but runs on into the tile flat, and in run R24's
# comparison this left hold at FF up to 0.06 ps better with the view.
array set view_hold_guard {ss 0 tt 0 ff 0.1}
