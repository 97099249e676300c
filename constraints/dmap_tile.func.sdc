# ============================================================================
# dmap_tile.func.sdc : tile constraints in functional mode
# ============================================================================

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================

# Scan enable is low in functional mode
set_case_analysis 0 [get_ports scan_en]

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
# Data ports on clk
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs  [get_ports {rst in_valid in_format in_scale[*] in_sym[*]}]
set data_outputs [get_ports {label_valid label_data[*] llr_valid llr_format llr_data[*]}]

set_input_delay  {*}$outside -max 376 $data_inputs
set_input_delay  {*}$outside -min 0   $data_inputs
set_output_delay {*}$outside -max 376 $data_outputs
set_output_delay {*}$outside -min 0   $data_outputs

# ============================================================================
# Scan ports on clk
# ============================================================================

set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 470 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 470 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
