// ============================================================================
// ec_sync.sv : two-flop synchronizer with asynchronous clear
// ============================================================================

module ec_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      q       <= 1'b0;
    end else begin
      first_q <= d;
      q       <= first_q;
    end
  end

endmodule
