// ============================================================================
// xcheck_tb.sv : four-state check of outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD = 7.0765;

  // div_align is pulsed in reset, at least 8 cycles before the release
  localparam int ALIGN_CYCLE   = 4;
  localparam int RELEASE_CYCLE = 20;

  // The release passes ec_sync (2 cycles) and waits at most 4 cycles for an
  // aligned edge, and the ports follow within one clk_qtr cycle, 10 cycles
  // in all. Outputs are judged from 16 cycles after the release.
  int settle_cycles = 16;
  int run_cycles    = 400;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        rst_n    = 1'b0;
  logic        div_align = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;
  logic        tone_valid = 1'b0;
  logic        tone_ready;
  logic [15:0] tone_data = '0;
  logic        tone_sos  = 1'b0;
  logic        err_valid = 1'b0;
  logic [27:0] err_data  = '0;
  logic [15:0] rx_data   = '0;
  logic        rx_sym    = 1'b0;
  logic [15:0] tap_data  = '0;
  logic [15:0] cln_data;
  logic        cln_sym;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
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
    .tone_valid    (tone_valid),
    .tone_ready    (tone_ready),
    .tone_data     (tone_data),
    .tone_sos      (tone_sos),
    .err_valid     (err_valid),
    .err_data      (err_data),
    .rx_data       (rx_data),
    .rx_sym        (rx_sym),
    .tap_data      (tap_data),
    .cln_data      (cln_data),
    .cln_sym       (cln_sym),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Inputs change on the falling edge, away from the sampling edge
  initial begin
    repeat (ALIGN_CYCLE) @(negedge clk_core);
    div_align = 1'b1;
    @(negedge clk_core);
    div_align = 1'b0;
    repeat (RELEASE_CYCLE - ALIGN_CYCLE - 1) @(negedge clk_core);
    rst_n = 1'b1;
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  // Checked outputs
  localparam int OUTPUTS = 11;

  string names [OUTPUTS] = '{
    "tone_ready", "cln_sym", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
    "s_axi_arready", "s_axi_rvalid", "cln_data", "s_axi_bresp", "s_axi_rresp",
    "scan_out"};

  int          widths [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 1, 16, 2, 2, 8};
  logic [15:0] values [OUTPUTS];

  always_comb begin
    values[0]  = {15'd0, tone_ready};
    values[1]  = {15'd0, cln_sym};
    values[2]  = {15'd0, s_axi_awready};
    values[3]  = {15'd0, s_axi_wready};
    values[4]  = {15'd0, s_axi_bvalid};
    values[5]  = {15'd0, s_axi_arready};
    values[6]  = {15'd0, s_axi_rvalid};
    values[7]  = cln_data;
    values[8]  = {14'd0, s_axi_bresp};
    values[9]  = {14'd0, s_axi_rresp};
    values[10] = {8'd0, scan_out};
  end

  int failures = 0;
  int checked  = 0;
  bit reported [OUTPUTS];

  function automatic string bits(input logic [15:0] value, input int width);
    string text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      case (value[bit_index])
        1'b0:    text = {text, "0"};
        1'b1:    text = {text, "1"};
        1'bz:    text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    return text;
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("settle=%d", settle_cycles));

    wait (rst_n === 1'b1);
    repeat (settle_cycles) @(posedge clk_core);

    // Sampled just before each rising edge
    while (cycle < RELEASE_CYCLE + settle_cycles + run_cycles) begin
      @(negedge clk_core);
      #(CORE_PERIOD / 2.0 - 0.1);
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(values[index])) begin
          failures++;
          if (!reported[index]) begin
            reported[index] = 1'b1;
            $display("XCHECK FAIL: %s is %s at cycle %0d (%0.1f ns), %0d cycles after reset release",
                     names[index], bits(values[index], widths[index]), cycle,
                     $realtime, cycle - RELEASE_CYCLE);
          end
        end
      end
      checked++;
    end

    $write("XCHECK values at the end:");
    for (int index = 0; index < OUTPUTS; index++) begin
      $write(" %s=%s", names[index], bits(values[index], widths[index]));
    end
    $write("\n");

    if (failures == 0) begin
      $display("XCHECK PASS: %0d outputs known in %0d cycles from %0d cycles after reset release",
               OUTPUTS, checked, settle_cycles);
    end else begin
      $display("XCHECK FAIL: %0d unknown output samples", failures);
    end
    $finish;
  end

endmodule
