// ============================================================================
// scan_shift_tb.sv : shift test of the eight scan chains
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real TEST_PERIOD = 40.0;
  localparam int  CHAINS      = 8;
  localparam int  MAX_BITS    = 65536;

  // Bits shifted beyond the longest chain, all compared
  int extra_bits = 96;

  int lengths  [CHAINS];
  bit inverted [CHAINS];

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk_core  = 1'b0;
  logic        rst_n     = 1'b1;
  logic        div_align = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;
  logic        tone_ready;
  logic [15:0] cln_data;
  logic        cln_sym;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  dmt_ec dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .div_align     (div_align),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tone_valid    (1'b0),
    .tone_ready    (tone_ready),
    .tone_data     (16'd0),
    .tone_sos      (1'b0),
    .err_valid     (1'b0),
    .err_data      (28'd0),
    .rx_data       (16'd0),
    .rx_sym        (1'b0),
    .tap_data      (16'd0),
    .cln_data      (cln_data),
    .cln_sym       (cln_sym),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  always #(TEST_PERIOD / 2.0) clk_core = ~clk_core;

  // ==========================================================================
  // Shift
  // ==========================================================================

  bit        sent     [CHAINS][MAX_BITS];
  logic      received [CHAINS][MAX_BITS];
  bit [31:0] state [CHAINS];

  int total_bits;
  int longest;
  int failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no +length%0d given", chain);
        $finish;
      end
      lengths[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      inverted[chain] = value[0];
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      state[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end
    void'($value$plusargs("extra=%d", extra_bits));
    total_bits = longest + extra_bits;
    if (total_bits > MAX_BITS) begin
      $display("SCAN FAIL: %0d bits exceed the bench's %0d", total_bits, MAX_BITS);
      $finish;
    end

    // Each bit goes in on the falling edge. scan_out is read just before the
    // rising edge that captures the next bit.
    for (int cycle = 0; cycle < total_bits; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[chain][cycle] = state[chain][7];
        scan_in[chain] = sent[chain][cycle];
      end
      #(TEST_PERIOD / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
      end
    end

    // ========================================================================
    // Compare
    // ========================================================================

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      mismatches = 0;
      first = -1;
      for (int cycle = lengths[chain]; cycle < total_bits; cycle++) begin
        if (received[chain][cycle] !== (sent[chain][cycle - lengths[chain]] ^ inverted[chain])) begin
          mismatches++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      $display("SCAN chain %0d: length %0d, inverted %0d, %0d bits compared, %0d mismatches",
               chain, lengths[chain], inverted[chain], total_bits - lengths[chain], mismatches);
      if (mismatches > 0) begin
        failures++;
        $display("SCAN FAIL: chain %0d, bit %0d came out as %b after %0d cycles, %b expected",
                 chain, first - lengths[chain], received[chain][first], lengths[chain],
                 sent[chain][first - lengths[chain]] ^ inverted[chain]);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains shift their length exactly", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
