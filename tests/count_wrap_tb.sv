// ============================================================================
// count_wrap_tb.sv : four-state check of a counter past 16 bits from power-up
// ============================================================================

// Every register starts unknown, as at power-up, and rst_n is the only
// reset (interface specification, section 1; specification, section 2.4).
// The bench then offers 65,537 error tones with no window open, one every
// two clk_half cycles, the fastest rate that the error port allows
// (interface specification, section 2.2). No rx_sym comes and CTRL.ADAPT
// keeps its reset value 0, so every tone is counted in STRAY_COUNT
// (specification, section 7). STRAY_COUNT must read 0xFFFF after 65,535
// tones and 0x0001_0001 after 65,537 (interface specification, section 3:
// the counters are 32 bits and saturate only at 0xFFFF_FFFF), and the other
// counters must read 0.
//
// The two-state bench starts from zeros, so a register that rst_n leaves
// untouched holds the same value there as in a reset design. Here it stays
// unknown, and a counter whose saturation state is not reset stops at
// 0xFFFF or reads unknown bits once its low half is full.
//
// Only STRAY_COUNT is taken past 16 bits: the other counters count at most
// one event per symbol or need error windows, and 65,536 of them do not
// fit in a short run.

`timescale 1ns / 1ps

module count_wrap_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD = 7.0765;

  // Inputs change at the falling edge before the clk_core edge named by
  // `cycle`. rst_n falls before edge 2 and div_align is sampled at edge 12,
  // so that every edge with an index divisible by 4 is aligned and clk_half
  // rises at every even edge (interface specification, section 1). rst_n
  // rises before edge 32, 20 cycles after div_align.
  localparam int RESET_CYCLE   = 2;
  localparam int ALIGN_CYCLE   = 12;
  localparam int RELEASE_CYCLE = 32;

  // The datapath reset releases at most 10 cycles after the first edge that
  // samples rst_n high (specification, section 2.4); the bench waits 64.
  localparam int SETTLE_CYCLES = 64;

  // STRAY_COUNT shows an error tone 4 cycles after its sampling edge
  // (interface specification, section 3); the bench waits 16 before a read.
  localparam int COUNT_LATENCY = 16;

  localparam int ERROR_SPACING = 4;
  localparam int AXI_TIMEOUT   = 64;

  localparam logic [11:0] REG_MISS_COUNT      = 12'h010;
  localparam logic [11:0] REG_LATE_COUNT      = 12'h014;
  localparam logic [11:0] REG_STRAY_COUNT     = 12'h018;
  localparam logic [11:0] REG_REPLICA_COUNT   = 12'h01C;
  localparam logic [11:0] REG_REPLICA_CYCLES  = 12'h020;
  localparam logic [11:0] REG_REPLICA_LATENCY = 12'h024;
  localparam logic [11:0] REG_APPLIED_COUNT   = 12'h028;

  localparam logic [1:0] OKAY = 2'b00;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        rst_n    = 1'b1;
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
  // Clock and edge count
  // ==========================================================================

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // At a falling edge, `cycle` is the index of the next rising edge
  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("COUNT_WRAP FAIL: %s", message);
  endtask

  task automatic to_cycle(input int target);
    @(negedge clk_core);
    while (cycle < target)
      @(negedge clk_core);
  endtask

  // The falling edge before the next clk_half edge
  task automatic to_half_drive();
    @(negedge clk_core);
    while (cycle % 2 != 0)
      @(negedge clk_core);
  endtask

  // ==========================================================================
  // AXI4-Lite read on clk_half
  // ==========================================================================

  // The handshakes are judged 0.1 ns before each clk_half edge
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit address_done;
    bit address_now;
    bit data_done;
    int count;
    logic [1:0] response;
    to_half_drive();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_rready  = 1'b1;
    address_done  = 1'b0;
    data_done     = 1'b0;
    data          = 'x;
    response      = 'x;
    count         = 0;
    while (!data_done) begin
      #(CORE_PERIOD / 2.0 - 0.1);
      address_now = s_axi_arvalid && s_axi_arready === 1'b1;
      if (s_axi_rvalid === 1'b1 && address_done) begin
        data      = s_axi_rdata;
        response  = s_axi_rresp;
        data_done = 1'b1;
      end else if ($isunknown(s_axi_rvalid)) begin
        fail($sformatf("s_axi_rvalid is unknown in the read of 0x%03h", address));
        data_done = 1'b1;
      end
      if (address_now)
        address_done = 1'b1;
      count++;
      if (count > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h not completed in %0d clk_half cycles", address, AXI_TIMEOUT));
        data_done = 1'b1;
      end
      to_half_drive();
      if (address_done)
        s_axi_arvalid = 1'b0;
      if (data_done)
        s_axi_rready = 1'b0;
    end
    if (response !== OKAY)
      fail($sformatf("read of 0x%03h: response %b", address, response));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
    else
      $display("COUNT_WRAP %s reads 0x%08h at cycle %0d", name, data, cycle);
  endtask

  // ==========================================================================
  // Error tones
  // ==========================================================================

  int tones_sent = 0;

  // One error tone every two clk_half cycles, each held for one clk_half
  // cycle
  task automatic send_stray(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_core);
      while (cycle % ERROR_SPACING != 0)
        @(negedge clk_core);
      err_valid = 1'b1;
      err_data  = {14'(tones_sent * 37 + 5), ~14'(tones_sent * 37 + 5)};
      to_half_drive();
      err_valid = 1'b0;
      tones_sent++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // rst_n starts high so that its fall is an edge for every asynchronously
    // reset register; div_align is pulsed 10 cycles after it falls
    to_cycle(RESET_CYCLE);
    rst_n = 1'b0;
    to_cycle(ALIGN_CYCLE);
    div_align = 1'b1;
    @(negedge clk_core);
    div_align = 1'b0;
    to_cycle(RELEASE_CYCLE);
    rst_n = 1'b1;
    to_cycle(RELEASE_CYCLE + SETTLE_CYCLES);

    // Counters after reset
    expect_reg(REG_STRAY_COUNT, 32'd0, "STRAY_COUNT after reset");

    // The low half full
    send_stray(65535);
    to_cycle(cycle + COUNT_LATENCY);
    expect_reg(REG_STRAY_COUNT, 32'h0000_FFFF, "STRAY_COUNT after 65,535 error tones");

    // The high half steps
    send_stray(2);
    to_cycle(cycle + COUNT_LATENCY);
    expect_reg(REG_STRAY_COUNT, 32'h0001_0001, "STRAY_COUNT after 65,537 error tones");

    // The other counters saw no event
    expect_reg(REG_MISS_COUNT,      32'd0, "MISS_COUNT");
    expect_reg(REG_LATE_COUNT,      32'd0, "LATE_COUNT");
    expect_reg(REG_REPLICA_COUNT,   32'd0, "REPLICA_COUNT");
    expect_reg(REG_REPLICA_CYCLES,  32'd0, "REPLICA_CYCLES");
    expect_reg(REG_REPLICA_LATENCY, 32'd0, "REPLICA_LATENCY");
    expect_reg(REG_APPLIED_COUNT,   32'd0, "APPLIED_COUNT");

    if (failures == 0)
      $display("COUNT_WRAP PASS: %0d error tones counted from an unknown power-up state", tones_sent);
    else
      $display("COUNT_WRAP FAIL: %0d failed checks", failures);
    $finish;
  end

endmodule
