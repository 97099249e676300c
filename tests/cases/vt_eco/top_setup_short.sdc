# ============================================================================
# top_setup_short.sdc : top func constraints with setup below the ECO margin
# ============================================================================

# Bad input of the top's Vt recovery ECO. With 100 ps more setup uncertainty
# on clk the closed top misses its setup margin at SS, so the ECO must refuse
# to start.
source constraints/dmap_top.func.sdc
set_clock_uncertainty -setup 130 [get_clocks clk]
