// ============================================================================
// ec_fir.sv : correction FIR on the transmit tap
// ============================================================================

module ec_fir
  import ec_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_qtr,
  input  logic                   dp_core_rst_n,
  input  logic                   dp_qtr_rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             phase,

  input  logic [15:0]            tap_data,
  input  logic [16*FIR_TAPS-1:0] fir_coef,
  output logic [15:0]            fir_data
);

  localparam int LANES       = FIR_TAPS / 4;
  localparam int LANE_WIDTH  = 32 + $clog2(LANES);
  localparam int HIGH_WIDTH  = 17 + $clog2(FIR_TAPS);
  localparam int QUIET_LIMIT = FIR_TAPS + 3;
  localparam int QUIET_WIDTH = $clog2(QUIET_LIMIT + 1);

  logic [15:0]             tap_q;
  logic [1:0]              slot;
  logic                    sample_cycle;
  logic                    sum_start;
  logic                    tap_active;
  logic [QUIET_WIDTH-1:0]  quiet_count;
  logic                    gate_enable;
  logic                    fir_clock;
  logic [15:0]             history [FIR_TAPS];
  logic signed [15:0]      lane_tap [LANES];
  logic signed [15:0]      lane_coef [LANES];
  logic signed [15:0]      operand_tap [LANES];
  logic signed [15:0]      operand_coef [LANES];
  logic signed [23:0]      partial_low [LANES];
  logic signed [23:0]      partial_high [LANES];
  logic signed [31:0]      product [LANES];
  logic [LANE_WIDTH-1:0]   lane_total;
  logic [LANE_WIDTH-1:0]   lane_sum;
  logic [14:0]             acc_low;
  logic                    acc_carry;
  logic [HIGH_WIDTH-1:0]   acc_high;
  logic [15:0]             low_sum;
  logic [HIGH_WIDTH-1:0]   scaled;
  logic [15:0]             saturated;

  // --------------------------------------------------------------------------
  // Tap port register, clk_qtr
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_qtr or negedge dp_qtr_rst_n) begin
    if (!dp_qtr_rst_n) begin
      tap_q <= '0;
    end else begin
      tap_q <= tap_data;
    end
  end

  // --------------------------------------------------------------------------
  // Lane slot
  // --------------------------------------------------------------------------

  // slot is the phase of the previous cycle, so lane l selects tap 4l + slot
  // in phases 1, 2, 3 and 0. The local register keeps the phase net from
  // the spine off the operand and accumulate paths.
  always_ff @(posedge clk or negedge dp_core_rst_n) begin
    if (!dp_core_rst_n) begin
      slot <= 2'd3;
    end else begin
      slot <= phase;
    end
  end

  assign sample_cycle = (slot == 2'd3);
  assign sum_start    = (slot == 2'd0);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // A nonzero tap enters the history at the end of its phase 0, and the
  // last register it changes is fir_data at the end of phase 1, 26 clk_qtr
  // cycles later. The gate therefore stays open until 27 zero taps in a row
  // have been taken. With zeros only, every gated register holds.
  assign tap_active = |tap_q;

  always_ff @(posedge clk or negedge dp_core_rst_n) begin
    if (!dp_core_rst_n) begin
      quiet_count <= QUIET_WIDTH'(QUIET_LIMIT);
    end else if (sample_cycle) begin
      if (tap_active) begin
        quiet_count <= '0;
      end else if (quiet_count != QUIET_WIDTH'(QUIET_LIMIT)) begin
        quiet_count <= quiet_count + 1'b1;
      end
    end
  end

  assign gate_enable = tap_active || (quiet_count != QUIET_WIDTH'(QUIET_LIMIT));

  ec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (fir_clock)
  );

  // --------------------------------------------------------------------------
  // Tap history
  // --------------------------------------------------------------------------

  // tap[t] is taken at the end of phase 0 of its own clk_qtr cycle
  always_ff @(posedge fir_clock or negedge dp_core_rst_n) begin
    if (!dp_core_rst_n) begin
      for (int index = 0; index < FIR_TAPS; index++) begin
        history[index] <= '0;
      end
    end else if (sample_cycle) begin
      history[0] <= tap_q;
      for (int index = 1; index < FIR_TAPS; index++) begin
        history[index] <= history[index-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Multiply lanes
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [15:0] tap_option [4];
    logic [15:0] coef_option [4];
    for (genvar index = 0; index < 4; index++) begin : g_option
      assign tap_option[index]  = history[4*lane+index];
      assign coef_option[index] = fir_coef[16*(4*lane+index) +: 16];
    end
    assign lane_tap[lane]  = tap_option[slot];
    assign lane_coef[lane] = coef_option[slot];

    // Operand registers keep the select tree off the multiplier
    always_ff @(posedge fir_clock or negedge dp_core_rst_n) begin
      if (!dp_core_rst_n) begin
        operand_tap[lane]  <= '0;
        operand_coef[lane] <= '0;
      end else begin
        operand_tap[lane]  <= lane_tap[lane];
        operand_coef[lane] <= lane_coef[lane];
      end
    end

    // Multiply 1: two 16x8 partial products
    always_ff @(posedge fir_clock or negedge dp_core_rst_n) begin
      if (!dp_core_rst_n) begin
        partial_low[lane]  <= '0;
        partial_high[lane] <= '0;
      end else begin
        partial_low[lane]  <= operand_coef[lane] * $signed({1'b0, operand_tap[lane][7:0]});
        partial_high[lane] <= operand_coef[lane] * $signed(operand_tap[lane][15:8]);
      end
    end

    // Multiply 2: product
    always_ff @(posedge fir_clock or negedge dp_core_rst_n) begin
      if (!dp_core_rst_n) begin
        product[lane] <= '0;
      end else begin
        product[lane] <= (32'(partial_high[lane]) <<< 8) + 32'(partial_low[lane]);
      end
    end

  end

  // --------------------------------------------------------------------------
  // Lane sum and accumulation
  // --------------------------------------------------------------------------

  always_comb begin
    lane_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_total = lane_total + LANE_WIDTH'(product[lane]);
    end
  end

  // The accumulator is split at bit 15, the rounding point, and the carry
  // out of the low part is added to the high part one cycle later, so that
  // no carry runs through all bits in one cycle. The products of tap slot 0
  // reach the accumulator in phase 1, which starts a new sum with the
  // rounding constant of rnd(v, 15). The last low carry of the old sum is
  // then still pending and goes into fir_data instead.
  assign low_sum = (sum_start ? 16'(1 << 14) : {1'b0, acc_low}) + {1'b0, lane_sum[14:0]};

  always_ff @(posedge fir_clock or negedge dp_core_rst_n) begin
    if (!dp_core_rst_n) begin
      lane_sum  <= '0;
      acc_low   <= '0;
      acc_carry <= 1'b0;
      acc_high  <= '0;
    end else begin
      lane_sum  <= lane_total;
      acc_low   <= low_sum[14:0];
      acc_carry <= low_sum[15];
      if (sum_start) begin
        acc_high <= HIGH_WIDTH'($signed(lane_sum[LANE_WIDTH-1:15]));
      end else begin
        acc_high <= acc_high + HIGH_WIDTH'($signed(lane_sum[LANE_WIDTH-1:15])) + HIGH_WIDTH'(acc_carry);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Saturation and hand-off
  // --------------------------------------------------------------------------

  assign scaled = acc_high + HIGH_WIDTH'(acc_carry);

  always_comb begin
    if (&scaled[HIGH_WIDTH-1:15] || ~|scaled[HIGH_WIDTH-1:15]) begin
      saturated = scaled[15:0];
    end else if (scaled[HIGH_WIDTH-1]) begin
      saturated = 16'h8000;
    end else begin
      saturated = 16'h7FFF;
    end
  end

  // fir[t] is complete in phase 1 of clk_qtr cycle t+2. The register changes
  // at the start of phase 2 and holds until the subtractor samples it at the
  // end of that clk_qtr cycle.
  always_ff @(posedge fir_clock or negedge dp_core_rst_n) begin
    if (!dp_core_rst_n) begin
      fir_data <= '0;
    end else if (sum_start) begin
      fir_data <= saturated;
    end
  end

endmodule
