# ============================================================================
# dmap_top.func.sdc : dmap_top functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 150 [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan flops take their functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Reset assertion
# ----------------------------------------------------------------------------

# rst_n reaches the third reset flop through the clear pins of the first two,
# and those arcs are not timed by default. Timing them checks that an
# assertion within the rst_n budget resets the core on the third edge.
set sta_preset_clear_arcs_enabled 1

# At an assertion of rst_n, the first synchronizer flop's clear arc moves the
# second flop's D while rst_n clears the second flop itself, which then
# ignores D until rst_n is released; a release does not pass a clear arc.
# That D check is false (proof in the integration notes, section 6.1). The
# release stays checked as recovery and removal at both flops, and the
# assertion through the second flop's clear to the third.
set_false_path -from [get_ports rst_n] -through [get_pins {u_core_reset/stage_1*/QN}] -to [get_pins {u_core_reset/stage_2*/D}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical Liberty only, so its delays carry 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

set symbol_inputs [get_ports {sym_valid sym_data[*]}]
set_input_delay {*}$outside -max 376 $symbol_inputs
set_input_delay {*}$outside -min 0 $symbol_inputs

set_input_delay {*}$outside -max 423 [get_ports slot_strobe]
set_input_delay {*}$outside -min 0 [get_ports slot_strobe]

set_input_delay {*}$outside -max 470 [get_ports llr_gap]
set_input_delay {*}$outside -min 0 [get_ports llr_gap]

# Release and assertion of rst_n are synchronous to clk and checked as recovery and removal at the first synchronizer flop.
set_input_delay {*}$outside -max 470 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

set label_outputs [get_ports {label_valid label_data[*]}]
set_output_delay {*}$outside -max 376 $label_outputs
set_output_delay {*}$outside -min 0 $label_outputs

set llr_outputs [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$outside -max 470 $llr_outputs
set_output_delay {*}$outside -min 0 $llr_outputs

# Core scan chains and their controls get half of the clk period.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -max 470 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -max 470 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------

# The ring's port stages are rising-edge flops, because a falling-edge stage would leave nothing of the 2.5 ns budgets.
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[8]}]
set_input_delay {*}$ring_outside -max 2500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set_output_delay {*}$ring_outside -max 2500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# ----------------------------------------------------------------------------
# Asynchronous ring reset
# ----------------------------------------------------------------------------

# ring_rst_n has no budget outside. The zero input delay only names its clock, and the bound below replaces the recovery check on its wire to the synchronizer.
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# ring_rst_n is synchronized on ring_clk, so its wire to the synchronizer is bounded by one core period.
set_max_delay 941 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n clears the synchronizer's first two flops asynchronously to
# ring_clk: their removal checks, and the paths that an assertion starts
# through their clear arcs, have no hold requirement, and a release that
# falls in the recovery window costs one ring cycle (interface
# specification, section 7.2). With test_mode high the pin reaches the
# third flop through the bypass gate, a path synchronous to ring_clk whose
# hold stays timed; with test_mode low that gate blocks it.
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins {u_ring_reset/stage_1*/RESETN u_ring_reset/stage_2*/RESETN}]
set_false_path -hold -from [get_ports ring_rst_n] -through [get_pins {u_ring_reset/stage_1*/QN u_ring_reset/stage_2*/QN}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The commit request and the ring reset view reach clk only through two-flop synchronizers, and shadows are sampled only after the synchronized request, so one core period bounds every crossing.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same handshakes make hold between the asynchronous clocks meaningless.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledge and the core reset view reach ring_clk only through two-flop synchronizers, and status is sampled only after the synchronized acknowledge, so one core period bounds every crossing.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same handshake makes hold between the asynchronous clocks meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
