// ============================================================================
// ec_sram.sv : registered wrapper of one 256x64 SRAM macro
// ============================================================================

module ec_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        write_q;
  logic        read_q;
  logic        read_pending_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] wmask_q;
  logic [63:0] macro_dout;
  logic        store_active;
  logic        store_clock;

  // Request capture. The reset clears the flags at a clock edge, never
  // between edges, so that an access in flight completes and the macro
  // pins and the gate enable change only after the edge.
  always_ff @(posedge clk) begin
    write_q        <= rst_n & req & write;
    read_q         <= rst_n & req & ~write;
    read_pending_q <= rst_n & read_q;
  end

  // Clock gate: the request registers, the macro and the read data register
  // take an edge only in a cycle that requests, accesses the macro or
  // returns read data. The request flags stay on the free clock, so that
  // they clear after a request.
  assign store_active = req | write_q | read_q | read_pending_q;

  ec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (store_active),
    .test_enable (scan_en),
    .gated_clock (store_clock)
  );

  always_ff @(posedge store_clock) begin
    addr_q  <= addr;
    wdata_q <= wdata;
    wmask_q <= wmask;
  end

  // Macro
  RM_IHPSG13_1P_256x64_c2_bm_bist u_ram (
    .A_CLK       (store_clock),
    .A_MEN       (write_q | read_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask_q),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read data register
  always_ff @(posedge store_clock) begin
    if (read_pending_q) begin
      rdata <= macro_dout;
    end
  end

endmodule
