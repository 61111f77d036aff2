// ============================================================================
// late_test_clock.v : two-clock netlist with a late test clock input
// ============================================================================

// Both functional trees are one cell deep, but the clock mux takes the test
// clock through seven delay cells, so only shift mode misses the insertion
// limit.
module late_test_clock (clk_core, rst_n, scan_mode, data_in, data_out);
  input clk_core;
  input rst_n;
  input scan_mode;
  input data_in;
  output data_out;

  wire core_clock;
  wire half_clock;
  wire half_divider;
  wire half_next;
  wire test_1;
  wire test_2;
  wire test_3;
  wire test_4;
  wire test_5;
  wire test_6;
  wire test_7;
  wire core_q;
  wire half_q;
  wire sum;
  wire result_q;

  // Clock roots
  sg13g2_dfrbpq_1 u_half_divider (.CLK(clk_core), .D(half_next), .RESET_B(rst_n), .Q(half_divider));
  sg13g2_inv_1 u_half_toggle (.A(half_divider), .Y(half_next));
  sg13g2_dlygate4sd1_1 u_core_delay (.A(clk_core), .X(core_clock));
  sg13g2_mux2_2 u_half_mux (.A0(half_divider), .A1(test_7), .S(scan_mode), .X(half_clock));

  // Late test clock input
  sg13g2_dlygate4sd3_1 u_test_delay_1 (.A(clk_core), .X(test_1));
  sg13g2_dlygate4sd3_1 u_test_delay_2 (.A(test_1), .X(test_2));
  sg13g2_dlygate4sd3_1 u_test_delay_3 (.A(test_2), .X(test_3));
  sg13g2_dlygate4sd3_1 u_test_delay_4 (.A(test_3), .X(test_4));
  sg13g2_dlygate4sd3_1 u_test_delay_5 (.A(test_4), .X(test_5));
  sg13g2_dlygate4sd3_1 u_test_delay_6 (.A(test_5), .X(test_6));
  sg13g2_dlygate4sd3_1 u_test_delay_7 (.A(test_6), .X(test_7));

  // Registers
  sg13g2_dfrbpq_1 u_core_reg (.CLK(core_clock), .D(data_in), .RESET_B(rst_n), .Q(core_q));
  sg13g2_dfrbpq_1 u_half_reg (.CLK(half_clock), .D(core_q), .RESET_B(rst_n), .Q(half_q));
  sg13g2_xor2_1 u_sum (.A(half_q), .B(core_q), .X(sum));
  sg13g2_dfrbpq_1 u_result_reg (.CLK(core_clock), .D(sum), .RESET_B(rst_n), .Q(result_q));
  sg13g2_buf_2 u_output (.A(result_q), .X(data_out));
endmodule
