# ============================================================================
# dmap_tile.shift.sdc : tile constraints in scan shift mode
# ============================================================================

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================

# Scan enable is high while shifting
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Every port on clk at half the shift period
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max 5000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0    $outputs
