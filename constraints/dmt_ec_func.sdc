# ============================================================================
# dmt_ec_func.sdc : functional mode constraints of dmt_ec
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 7.0765

create_clock -name clk_core -period $core_period [get_ports clk_core]

# Divided clocks on the scan clock mux outputs. The dividers run from the
# clk_core port, so all three clocks form one synchronous group.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_clock_reset.u_half_mux/X]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 \
    [get_pins u_clock_reset.u_qtr_mux/X]

# Setup uncertainty is 3% of the capturing period, rounded up
set_clock_uncertainty -setup 0.2123 [get_clocks clk_core]
set_clock_uncertainty -setup 0.4246 [get_clocks clk_half]
set_clock_uncertainty -setup 0.8492 [get_clocks clk_qtr]
set_clock_uncertainty -hold  0.05   [get_clocks {clk_core clk_half clk_qtr}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The flow sets scan_controls_free to time shift paths with the functional
# clocks, so that they get hold repair.
if {![info exists scan_controls_free]} {
    # Functional mode: clock muxes select the dividers, scan shift is off
    set_case_analysis 0 [get_ports scan_mode]
    # Functional mode: every scan flop takes its functional input
    set_case_analysis 0 [get_ports scan_en]
}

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
# West: tones and error tones on clk_half
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set west_inputs  [get_ports {tone_valid tone_data[*] tone_sos err_valid err_data[*]}]
set west_outputs [get_ports tone_ready]

set outside [at_mean_arrival clk_half]
set_input_delay  {*}$outside -max 5.7 $west_inputs
set_input_delay  {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 5.7 $west_outputs
set_output_delay {*}$outside -min 0.0 $west_outputs

# ----------------------------------------------------------------------------
# North: AXI4-Lite on clk_half
# ----------------------------------------------------------------------------

set axi_inputs [get_ports {
    s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {
    s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
    s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

set_input_delay  {*}$outside -max 7.8 $axi_inputs
set_input_delay  {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 7.8 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# ----------------------------------------------------------------------------
# East: receive, tap and cleaned samples on clk_qtr
# ----------------------------------------------------------------------------

set east_inputs  [get_ports {rx_data[*] rx_sym tap_data[*]}]
set east_outputs [get_ports {cln_data[*] cln_sym}]

set outside [at_mean_arrival clk_qtr]
set_input_delay  {*}$outside -max 14.2 $east_inputs
set_input_delay  {*}$outside -min 0.0  $east_inputs
set_output_delay {*}$outside -max 14.2 $east_outputs
set_output_delay {*}$outside -min 0.0  $east_outputs

# ----------------------------------------------------------------------------
# South: alignment strobe and scan ports on clk_core
# ----------------------------------------------------------------------------

set south_inputs  [get_ports {div_align scan_mode scan_en scan_in[*]}]
set south_outputs [get_ports {scan_out[*]}]
set south_budget  [expr {0.5 * $core_period}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max $south_budget $south_inputs
set_input_delay  {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max $south_budget $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# ----------------------------------------------------------------------------
# Replica read hand-off
# ----------------------------------------------------------------------------

# The replica store read data and the reader's store select settle two
# clk_core cycles ahead of every load of played_data, as the reader's
# assertion checks, and their nets run around the replica macros. Setup
# gets two cycles and hold stays at the launch edge.
set replica_words [get_cells {repl*_rdata* u_replica_reader.source_store*}]
set played_words  [get_cells {played_data*}]
set_multicycle_path -setup 2 -from $replica_words -to $played_words
set_multicycle_path -hold 1 -from $replica_words -to $played_words

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the first stage of the clk_core
# synchronizer, which every reset assertion and release follows. The port
# has no clock, so its path keeps a bound of one clk_core period and no
# hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
