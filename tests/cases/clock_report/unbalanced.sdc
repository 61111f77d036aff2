# ============================================================================
# unbalanced.sdc : clocks of the unbalanced clock tree case
# ============================================================================

create_clock -name clk_core -period 7.0765 [get_ports clk_core]
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_half_mux/X]

# Functional mode: the clock mux selects the divider
set_case_analysis 0 [get_ports scan_mode]

set_input_delay  1.0 -clock clk_core [get_ports data_in]
set_output_delay 1.0 -clock clk_core [get_ports data_out]
