# ============================================================================
# setup_short.sdc : func constraints with setup slack below the ECO margin
# ============================================================================

# Bad input of the Vt recovery ECO. With 100 ps more setup uncertainty the
# closed tile misses setup at SS by 7 ps, so the ECO must refuse to start.
source constraints/dmap_tile.func.sdc
set_clock_uncertainty -setup 130 [get_clocks clk]
