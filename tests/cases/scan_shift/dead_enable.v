// ============================================================================
// dead_enable.v : scan-stitched dmt_ec netlist with one dead scan enable
// ============================================================================

// Eight short chains on a clock tree of uneven depth. u_chain5_1 has its SCE
// tied low, so it loads its functional input while the chain shifts.
module dmt_ec (clk_core, rst_n, div_align, scan_mode, scan_en, scan_in, scan_out,
    tone_valid, tone_ready, tone_data, tone_sos, err_valid, err_data,
    rx_data, rx_sym, tap_data, cln_data, cln_sym,
    s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready,
    s_axi_wdata, s_axi_wstrb, s_axi_bvalid, s_axi_bready, s_axi_bresp,
    s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_rvalid, s_axi_rready,
    s_axi_rdata, s_axi_rresp);
  input clk_core;
  input rst_n;
  input div_align;
  input scan_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input tone_valid;
  output tone_ready;
  input [15:0] tone_data;
  input tone_sos;
  input err_valid;
  input [27:0] err_data;
  input [15:0] rx_data;
  input rx_sym;
  input [15:0] tap_data;
  output [15:0] cln_data;
  output cln_sym;
  input s_axi_awvalid;
  output s_axi_awready;
  input [11:0] s_axi_awaddr;
  input s_axi_wvalid;
  output s_axi_wready;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  output s_axi_bvalid;
  input s_axi_bready;
  output [1:0] s_axi_bresp;
  input s_axi_arvalid;
  output s_axi_arready;
  input [11:0] s_axi_araddr;
  output s_axi_rvalid;
  input s_axi_rready;
  output [31:0] s_axi_rdata;
  output [1:0] s_axi_rresp;

  wire low;
  wire clock_a;
  wire clock_b;
  wire clock_c;
  wire chain0_0, chain0_1, chain0_2;
  wire chain1_0, chain1_1;
  wire chain2_0, chain2_1, chain2_2, chain2_3;
  wire chain3_0, chain3_0_n, chain3_1, chain3_2;
  wire chain4_0, chain4_0_b, chain4_1, chain4_2;
  wire chain5_0, chain5_1, chain5_2;
  wire chain6_0;
  wire chain7_0_n, chain7_1;

  sg13g2_tielo u_tie_low (.L_LO(low));

  // Clock tree
  sg13g2_buf_4 u_clock_a (.A(clk_core), .X(clock_a));
  sg13g2_buf_4 u_clock_b (.A(clock_a), .X(clock_b));
  sg13g2_buf_4 u_clock_c (.A(clock_b), .X(clock_c));

  // Chain 0
  sg13g2_sdfrbpq_1 u_chain0_0 (.CLK(clock_c), .D(low), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(chain0_0));
  sg13g2_sdfrbpq_1 u_chain0_1 (.CLK(clk_core), .D(low), .SCD(chain0_0), .SCE(scan_en), .RESET_B(rst_n), .Q(chain0_1));
  sg13g2_sdfrbpq_1 u_chain0_2 (.CLK(clock_b), .D(low), .SCD(chain0_1), .SCE(scan_en), .RESET_B(rst_n), .Q(chain0_2));

  // Chain 1
  sg13g2_sdfrbpq_1 u_chain1_0 (.CLK(clock_a), .D(low), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(chain1_0));
  sg13g2_sdfrbpq_1 u_chain1_1 (.CLK(clock_c), .D(chain1_0), .SCD(chain1_0), .SCE(scan_en), .RESET_B(rst_n), .Q(chain1_1));

  // Chain 2
  sg13g2_sdfrbpq_1 u_chain2_0 (.CLK(clk_core), .D(low), .SCD(scan_in[2]), .SCE(scan_en), .RESET_B(rst_n), .Q(chain2_0));
  sg13g2_sdfrbpq_1 u_chain2_1 (.CLK(clock_a), .D(low), .SCD(chain2_0), .SCE(scan_en), .RESET_B(rst_n), .Q(chain2_1));
  sg13g2_sdfrbpq_1 u_chain2_2 (.CLK(clock_b), .D(low), .SCD(chain2_1), .SCE(scan_en), .RESET_B(rst_n), .Q(chain2_2));
  sg13g2_sdfrbpq_1 u_chain2_3 (.CLK(clock_c), .D(low), .SCD(chain2_2), .SCE(scan_en), .RESET_B(rst_n), .Q(chain2_3));

  // Chain 3, with an inverter
  sg13g2_sdfrbpq_1 u_chain3_0 (.CLK(clock_b), .D(low), .SCD(scan_in[3]), .SCE(scan_en), .RESET_B(rst_n), .Q(chain3_0));
  sg13g2_inv_1 u_chain3_inv (.A(chain3_0), .Y(chain3_0_n));
  sg13g2_sdfrbpq_1 u_chain3_1 (.CLK(clock_c), .D(low), .SCD(chain3_0_n), .SCE(scan_en), .RESET_B(rst_n), .Q(chain3_1));
  sg13g2_sdfrbpq_1 u_chain3_2 (.CLK(clk_core), .D(low), .SCD(chain3_1), .SCE(scan_en), .RESET_B(rst_n), .Q(chain3_2));

  // Chain 4, with a hold buffer
  sg13g2_sdfrbpq_1 u_chain4_0 (.CLK(clk_core), .D(low), .SCD(scan_in[4]), .SCE(scan_en), .RESET_B(rst_n), .Q(chain4_0));
  sg13g2_dlygate4sd3_1 u_chain4_hold (.A(chain4_0), .X(chain4_0_b));
  sg13g2_sdfrbpq_1 u_chain4_1 (.CLK(clock_a), .D(low), .SCD(chain4_0_b), .SCE(scan_en), .RESET_B(rst_n), .Q(chain4_1));
  sg13g2_sdfrbpq_1 u_chain4_2 (.CLK(clock_c), .D(low), .SCD(chain4_1), .SCE(scan_en), .RESET_B(rst_n), .Q(chain4_2));

  // Chain 5, whose middle flop never shifts
  sg13g2_sdfrbpq_1 u_chain5_0 (.CLK(clock_a), .D(low), .SCD(scan_in[5]), .SCE(scan_en), .RESET_B(rst_n), .Q(chain5_0));
  sg13g2_sdfrbpq_1 u_chain5_1 (.CLK(clock_b), .D(low), .SCD(chain5_0), .SCE(low), .RESET_B(rst_n), .Q(chain5_1));
  sg13g2_sdfrbpq_1 u_chain5_2 (.CLK(clock_c), .D(low), .SCD(chain5_1), .SCE(scan_en), .RESET_B(rst_n), .Q(chain5_2));

  // Chain 6
  sg13g2_sdfrbpq_1 u_chain6_0 (.CLK(clock_b), .D(low), .SCD(scan_in[6]), .SCE(scan_en), .RESET_B(rst_n), .Q(chain6_0));

  // Chain 7, through an inverted output
  sg13g2_sdfrbp_1 u_chain7_0 (.CLK(clock_c), .D(low), .SCD(scan_in[7]), .SCE(scan_en), .RESET_B(rst_n), .Q(), .Q_N(chain7_0_n));
  sg13g2_sdfrbpq_1 u_chain7_1 (.CLK(clk_core), .D(low), .SCD(chain7_0_n), .SCE(scan_en), .RESET_B(rst_n), .Q(chain7_1));

  // Outputs
  sg13g2_buf_2 u_scan_out0 (.A(chain0_2), .X(scan_out[0]));
  assign scan_out[1] = chain1_1;
  assign scan_out[2] = chain2_3;
  assign scan_out[3] = chain3_2;
  assign scan_out[4] = chain4_2;
  assign scan_out[5] = chain5_2;
  assign scan_out[6] = chain6_0;
  assign scan_out[7] = chain7_1;

  assign tone_ready = 1'b0;
  assign cln_data = 16'd0;
  assign cln_sym = 1'b0;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_bresp = 2'd0;
  assign s_axi_arready = 1'b0;
  assign s_axi_rvalid = 1'b0;
  assign s_axi_rdata = 32'd0;
  assign s_axi_rresp = 2'd0;
endmodule
