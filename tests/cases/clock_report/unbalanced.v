// ============================================================================
// unbalanced.v : two-clock netlist with a long clk_half tree
// ============================================================================

// The clk_half tree is five delay cells deep and the clk_core tree one, so
// clk_half misses the insertion limit and the crossings miss the skew limit.
module unbalanced (clk_core, rst_n, scan_mode, data_in, data_out);
  input clk_core;
  input rst_n;
  input scan_mode;
  input data_in;
  output data_out;

  wire core_clock;
  wire half_clock;
  wire half_divider;
  wire half_next;
  wire half_leaf_1;
  wire half_leaf_2;
  wire half_leaf_3;
  wire half_leaf_4;
  wire half_leaf_5;
  wire core_q;
  wire half_q;
  wire sum;
  wire result_q;

  // Clock roots
  sg13g2_dfrbpq_1 u_half_divider (.CLK(clk_core), .D(half_next), .RESET_B(rst_n), .Q(half_divider));
  sg13g2_inv_1 u_half_toggle (.A(half_divider), .Y(half_next));
  sg13g2_dlygate4sd1_1 u_core_delay (.A(clk_core), .X(core_clock));
  sg13g2_mux2_2 u_half_mux (.A0(half_divider), .A1(core_clock), .S(scan_mode), .X(half_clock));

  // Long clk_half tree
  sg13g2_dlygate4sd3_1 u_half_tree_1 (.A(half_clock), .X(half_leaf_1));
  sg13g2_dlygate4sd3_1 u_half_tree_2 (.A(half_leaf_1), .X(half_leaf_2));
  sg13g2_dlygate4sd3_1 u_half_tree_3 (.A(half_leaf_2), .X(half_leaf_3));
  sg13g2_dlygate4sd3_1 u_half_tree_4 (.A(half_leaf_3), .X(half_leaf_4));
  sg13g2_dlygate4sd3_1 u_half_tree_5 (.A(half_leaf_4), .X(half_leaf_5));

  // Registers
  sg13g2_dfrbpq_1 u_core_reg (.CLK(core_clock), .D(data_in), .RESET_B(rst_n), .Q(core_q));
  sg13g2_dfrbpq_1 u_half_reg (.CLK(half_leaf_5), .D(core_q), .RESET_B(rst_n), .Q(half_q));
  sg13g2_xor2_1 u_sum (.A(half_q), .B(core_q), .X(sum));
  sg13g2_dfrbpq_1 u_result_reg (.CLK(core_clock), .D(sum), .RESET_B(rst_n), .Q(result_q));
  sg13g2_buf_2 u_output (.A(result_q), .X(data_out));
endmodule
