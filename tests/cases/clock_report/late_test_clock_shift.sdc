# ============================================================================
# late_test_clock_shift.sdc : shift mode of the late test clock case
# ============================================================================

create_clock -name clk_test -period 40.0 [get_ports clk_core]

# Shift mode: the clock mux selects the test clock input
set_case_analysis 1 [get_ports scan_mode]

set_input_delay  1.0 -clock clk_test [get_ports data_in]
set_output_delay 1.0 -clock clk_test [get_ports data_out]
