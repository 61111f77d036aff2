// ============================================================================
// ec_subtract.sv : east sample ports and saturating subtraction
// ============================================================================

module ec_subtract (
  input  logic        clk_qtr,
  input  logic        dp_qtr_rst_n,

  // East ports
  input  logic [15:0] rx_data,
  input  logic        rx_sym,
  output logic [15:0] cln_data,
  output logic        cln_sym,
  output logic        cln_clipped,

  // Replica and correction
  input  logic [15:0] replica_data,
  input  logic [15:0] fir_data,
  output logic        rx_sym_q
);

  logic [15:0] rx_q;
  logic [15:0] rx_delay [2];
  logic [1:0]  sym_delay;
  logic [17:0] difference;
  logic [15:0] cleaned;
  logic        clipping;

  // Port registers and alignment delay
  always_ff @(posedge clk_qtr or negedge dp_qtr_rst_n) begin
    if (!dp_qtr_rst_n) begin
      rx_q        <= '0;
      rx_sym_q    <= 1'b0;
      rx_delay[0] <= '0;
      rx_delay[1] <= '0;
      sym_delay   <= '0;
    end else begin
      rx_q        <= rx_data;
      rx_sym_q    <= rx_sym;
      rx_delay[0] <= rx_q;
      rx_delay[1] <= rx_delay[0];
      sym_delay   <= {sym_delay[0], rx_sym_q};
    end
  end

  // cln = sat16(rx - w - fir)
  assign difference = {{2{rx_delay[1][15]}}, rx_delay[1]}
                    - {{2{replica_data[15]}}, replica_data}
                    - {{2{fir_data[15]}}, fir_data};

  assign clipping = difference[17:15] != 3'b000 && difference[17:15] != 3'b111;

  always_comb begin
    if (!clipping) begin
      cleaned = difference[15:0];
    end else if (difference[17]) begin
      cleaned = 16'h8000;
    end else begin
      cleaned = 16'h7FFF;
    end
  end

  // Output register
  always_ff @(posedge clk_qtr or negedge dp_qtr_rst_n) begin
    if (!dp_qtr_rst_n) begin
      cln_data    <= '0;
      cln_sym     <= 1'b0;
      cln_clipped <= 1'b0;
    end else begin
      cln_data    <= cleaned;
      cln_sym     <= sym_delay[1];
      cln_clipped <= clipping;
    end
  end

endmodule
