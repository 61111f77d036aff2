# ============================================================================
# dmt_ec_integration.sdc : dmt_ec ports against the chip's clocks
# ============================================================================

# The commands name the block's ports, as in a top whose ports carry the
# same names. A chip applies them to the pins of the dmt_ec instance.

set mode func
if {[info exists ::dmt_ec_mode]} {
    set mode $::dmt_ec_mode
}
if {$mode ni {func shift}} {
    error "dmt_ec_mode must be func or shift, not $mode"
}

# ----------------------------------------------------------------------------
# Tree insertion
# ----------------------------------------------------------------------------

# The neighbors' registers are clocked at the block's mean insertion delay
# after the clk_core pin edge, so every budget counts from there. The views
# give the means of each corner and mode in dmt_ec_<corner>_insertion.tcl
# and dmt_ec_shift_<corner>_insertion.tcl, which set ::dmt_ec_insertion.
set insertion_clocks [expr {$mode eq "func" ? {clk_core clk_half clk_qtr} : {clk_test}}]
foreach clock $insertion_clocks {
    if {![info exists ::dmt_ec_insertion($clock)]} {
        error "source the views' insertion file of the corner before dmt_ec_integration.sdc"
    }
    set insertion($clock) $::dmt_ec_insertion($clock)
}

if {$mode eq "func"} {

# ============================================================================
# Functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 7.0765

create_clock -name clk_core -period $core_period [get_ports clk_core]

# The model's arcs hold the block's own trees. Under an ideal clock the
# model's insertion delay arcs would be taken off the checks once more.
set_propagated_clock [get_clocks clk_core]

# The divided clocks leave no pin. div_align makes the chip's clk_half and
# clk_qtr rise on the clk_core edge at which the block's own dividers rise,
# which the timing model's arcs count from.
create_clock -name clk_half -period [expr {2 * $core_period}]
create_clock -name clk_qtr  -period [expr {4 * $core_period}]

# The model checks every port at the clk_core pin, so the uncertainty of
# the divided clock that really captures is given for each pair.
set_clock_uncertainty -setup 0.2123 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05   [get_clocks {clk_core clk_half clk_qtr}]
foreach {divided setup} {clk_half 0.4246 clk_qtr 0.8492} {
    foreach {from to} [list $divided clk_core clk_core $divided] {
        set_clock_uncertainty -setup $setup -from [get_clocks $from] -to [get_clocks $to]
        set_clock_uncertainty -hold  0.05   -from [get_clocks $from] -to [get_clocks $to]
    }
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The clock pin gets no driving cell. The insertion delays count from the
# pin, and the chip's own tree sets the clock's arrival there.
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: clock muxes select the dividers, scan shift is off
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# scan_in and scan_out carry data only in shift mode
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# West: tones and error tones on clk_half
# ----------------------------------------------------------------------------

# A port of a divided clock is captured or launched at the clk_core pin on
# the edge that starts the divided cycle. The setup check is moved to the
# end of that cycle and the hold check back to its start.
set west_inputs  [get_ports {tone_valid tone_data[*] tone_sos err_valid err_data[*]}]
set west_outputs [get_ports tone_ready]

set_input_delay  -clock clk_half -max [expr {5.7 + $insertion(clk_half)}] $west_inputs
set_input_delay  -clock clk_half -min $insertion(clk_half) $west_inputs
set_output_delay -clock clk_half -max [expr {5.7 - $insertion(clk_half)}] $west_outputs
set_output_delay -clock clk_half -min [expr {-$insertion(clk_half)}] $west_outputs

set_multicycle_path -setup -end 2   -from $west_inputs
set_multicycle_path -hold  -end 1   -from $west_inputs
set_multicycle_path -setup -start 2 -to $west_outputs
set_multicycle_path -hold  -start 1 -to $west_outputs

# ----------------------------------------------------------------------------
# North: AXI4-Lite on clk_half
# ----------------------------------------------------------------------------

set axi_inputs [get_ports {
    s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {
    s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
    s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

set_input_delay  -clock clk_half -max [expr {7.8 + $insertion(clk_half)}] $axi_inputs
set_input_delay  -clock clk_half -min $insertion(clk_half) $axi_inputs
set_output_delay -clock clk_half -max [expr {7.8 - $insertion(clk_half)}] $axi_outputs
set_output_delay -clock clk_half -min [expr {-$insertion(clk_half)}] $axi_outputs

set_multicycle_path -setup -end 2   -from $axi_inputs
set_multicycle_path -hold  -end 1   -from $axi_inputs
set_multicycle_path -setup -start 2 -to $axi_outputs
set_multicycle_path -hold  -start 1 -to $axi_outputs

# ----------------------------------------------------------------------------
# East: receive, tap and cleaned samples on clk_qtr
# ----------------------------------------------------------------------------

set east_inputs  [get_ports {rx_data[*] rx_sym tap_data[*]}]
set east_outputs [get_ports {cln_data[*] cln_sym}]

set_input_delay  -clock clk_qtr -max [expr {14.2 + $insertion(clk_qtr)}] $east_inputs
set_input_delay  -clock clk_qtr -min $insertion(clk_qtr) $east_inputs
set_output_delay -clock clk_qtr -max [expr {14.2 - $insertion(clk_qtr)}] $east_outputs
set_output_delay -clock clk_qtr -min [expr {-$insertion(clk_qtr)}] $east_outputs

set_multicycle_path -setup -end 4   -from $east_inputs
set_multicycle_path -hold  -end 3   -from $east_inputs
set_multicycle_path -setup -start 4 -to $east_outputs
set_multicycle_path -hold  -start 3 -to $east_outputs

# ----------------------------------------------------------------------------
# South: alignment strobe on clk_core
# ----------------------------------------------------------------------------

set south_budget [expr {0.5 * $core_period}]

set_input_delay -clock clk_core -max [expr {$south_budget + $insertion(clk_core)}] [get_ports div_align]
set_input_delay -clock clk_core -min $insertion(clk_core) [get_ports div_align]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and the block synchronizes it on clk_core
set_false_path -from [get_ports rst_n]

} else {

# ============================================================================
# Scan shift mode
# ============================================================================

set test_period 40.0

create_clock -name clk_test -period $test_period [get_ports clk_core]
set_propagated_clock [get_clocks clk_test]

set_clock_uncertainty -setup 1.2  [get_clocks clk_test]
set_clock_uncertainty -hold  0.05 [get_clocks clk_test]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The clock pin gets no driving cell. The insertion delays count from the
# pin, and the chip's own tree sets the clock's arrival there.
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the clock muxes select the test clock feed, so clk_test
# drives all three trees
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Ports, all on clk_test
# ----------------------------------------------------------------------------

set port_budget [expr {0.4 * $test_period}]

set_input_delay  -clock clk_test -max [expr {$port_budget + $insertion(clk_test)}] $data_inputs
set_input_delay  -clock clk_test -min $insertion(clk_test) $data_inputs
set_output_delay -clock clk_test -max [expr {$port_budget - $insertion(clk_test)}] [all_outputs]
set_output_delay -clock clk_test -min [expr {-$insertion(clk_test)}] [all_outputs]

}
