# ============================================================================
# dmt_ec_shift.sdc : scan shift mode constraints of dmt_ec
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set test_period 40.0

create_clock -name clk_test -period $test_period [get_ports clk_core]

set_clock_uncertainty -setup 1.2  [get_clocks clk_test]
set_clock_uncertainty -hold  0.05 [get_clocks clk_test]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the clock muxes select the test clock feed, so clk_test
# drives all three trees. scan_en stays free to time shift and capture.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Ports, all on clk_test
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set port_budget [expr {0.4 * $test_period}]

set outside [at_mean_arrival clk_test]
set_input_delay  {*}$outside -max $port_budget $data_inputs
set_input_delay  {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
