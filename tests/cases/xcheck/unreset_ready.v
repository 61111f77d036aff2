// ============================================================================
// unreset_ready.v : dmt_ec netlist whose tone_ready flop is never reset
// ============================================================================

// tone_ready comes from a flop that only reloads its own output, so it stays
// unknown after reset. Every other output is tied low.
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

  wire high;
  wire ready_q;

  sg13g2_tiehi u_tie_high (.L_HI(high));

  sg13g2_dfrbpq_1 u_ready_reg (.CLK(clk_core), .D(ready_q), .RESET_B(high), .Q(ready_q));
  sg13g2_buf_2 u_ready_buf (.A(ready_q), .X(tone_ready));

  assign scan_out = 8'd0;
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
