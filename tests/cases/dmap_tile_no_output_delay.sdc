# ============================================================================
# dmap_tile_no_output_delay.sdc : tile clock and inputs, outputs unconstrained
# ============================================================================

create_clock -name clk -period 941 [get_ports clk]
set_input_delay -clock clk 376 [all_inputs -no_clocks]
