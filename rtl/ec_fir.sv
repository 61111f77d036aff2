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
  localparam int DEPTH       = FIR_TAPS - 1;
  localparam int LOW_WIDTH   = 21;
  localparam int HIGH_WIDTH  = 23;
  localparam int QUIET_LIMIT = FIR_TAPS + 3;
  localparam int QUIET_WIDTH = $clog2(QUIET_LIMIT + 1);

  logic [15:0]             tap_q;
  logic [1:0]              slot;
  logic                    sample_cycle;
  logic                    sum_start;
  logic                    round_cycle;
  logic                    tap_active;
  logic [QUIET_WIDTH-1:0]  quiet_count;
  logic                    gate_enable;
  logic                    fir_clock;
  logic [15:0]             history [DEPTH];
  logic signed [15:0]      lane_tap [LANES];
  logic signed [15:0]      lane_coef [LANES];
  logic signed [15:0]      operand_tap [LANES];
  logic signed [15:0]      operand_coef [LANES];
  logic signed [19:0]      slice_product [LANES][4];
  logic signed [23:0]      partial_low [LANES];
  logic signed [23:0]      partial_high [LANES];
  logic [15:0]             field_low [LANES];
  logic signed [17:0]      field_high [LANES];
  logic [LOW_WIDTH-1:0]    slot_low_total;
  logic [HIGH_WIDTH-1:0]   slot_high_total;
  logic [LOW_WIDTH-1:0]    slot_low;
  logic [HIGH_WIDTH-1:0]   slot_high;
  logic [15:0]             newest_low;
  logic [HIGH_WIDTH-1:0]   newest_high;
  logic [LOW_WIDTH-1:0]    acc_low;
  logic [HIGH_WIDTH-1:0]   acc_high;
  logic [LOW_WIDTH-16:0]   total_carry;
  logic [HIGH_WIDTH-1:0]   total_high;
  logic [HIGH_WIDTH-1:0]   scaled;
  logic [15:0]             saturated;
  logic [15:0]             fir_core_q;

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

  // slot is loaded with the next phase, so it equals the phase of the
  // current cycle and lane l selects tap 4l + slot. The local register keeps
  // the phase net from the spine off the operand and accumulate paths.
  always_ff @(posedge clk or negedge dp_core_rst_n) begin
    if (!dp_core_rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= phase + 2'd1;
    end
  end

  assign sample_cycle = (slot == 2'd0);
  assign sum_start    = (slot == 2'd1);
  assign round_cycle  = (slot == 2'd2);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // A nonzero tap enters the history at the end of its phase 0 and is last
  // used for fir[t+FIR_TAPS-1], which reaches fir_core_q in phase 2 of clk_qtr
  // cycle t+FIR_TAPS. One more sample of zeros sets every gated register to
  // its value for an all-zero history, so the gate stays open until
  // FIR_TAPS + 3 zero taps in a row have been taken.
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
      for (int index = 0; index < DEPTH; index++) begin
        history[index] <= '0;
      end
    end else if (sample_cycle) begin
      history[0] <= tap_q;
      for (int index = 1; index < DEPTH; index++) begin
        history[index] <= history[index-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Multiply lanes
  // --------------------------------------------------------------------------

  // While tap[t] is newest, tap i >= 1 is multiplied with tap[t+1-i] for
  // fir[t+1], so only f[0]·tap[t] is left for fir[t] once tap[t] arrives.
  // This keeps the hand-off to the clk_qtr output register inside one
  // clk_qtr cycle. Slot 0 loads in phase 0, before the history shift, so
  // f[0] takes tap[t] straight from the port register and the older taps
  // sit one place lower in the history.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [15:0] tap_option [4];
    logic [15:0] coef_option [4];
    for (genvar index = 1; index < 4; index++) begin : g_option
      localparam int TAP = 4 * lane + index;
      assign tap_option[index]  = history[TAP-1];
      assign coef_option[index] = fir_coef[16*TAP +: 16];
    end
    if (lane == 0) begin : g_newest
      assign tap_option[0] = tap_q;
    end else begin : g_older
      assign tap_option[0] = history[4*lane-2];
    end
    assign coef_option[0] = fir_coef[16*4*lane +: 16];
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

    // Multiply 1: four 16x4 slice products. The lower three slices are
    // unsigned and the top one signed, so slice n has weight 2^(4n).
    always_ff @(posedge fir_clock or negedge dp_core_rst_n) begin
      if (!dp_core_rst_n) begin
        for (int slice = 0; slice < 4; slice++) begin
          slice_product[lane][slice] <= '0;
        end
      end else begin
        for (int slice = 0; slice < 3; slice++) begin
          slice_product[lane][slice] <= 20'(operand_coef[lane]) * 20'($signed({1'b0, operand_tap[lane][4*slice +: 4]}));
        end
        slice_product[lane][3] <= 20'(operand_coef[lane]) * 20'($signed(operand_tap[lane][15:12]));
      end
    end

    // Multiply 2: slice pairs, the products by the low and high tap bytes
    always_ff @(posedge fir_clock or negedge dp_core_rst_n) begin
      if (!dp_core_rst_n) begin
        partial_low[lane]  <= '0;
        partial_high[lane] <= '0;
      end else begin
        partial_low[lane]  <= 24'(slice_product[lane][0]) + (24'(slice_product[lane][1]) <<< 4);
        partial_high[lane] <= 24'(slice_product[lane][2]) + (24'(slice_product[lane][3]) <<< 4);
      end
    end

    // Multiply 3: the product split at bit 15, the rounding point, into an
    // unsigned low field and a signed high field, without a carry between
    always_ff @(posedge fir_clock or negedge dp_core_rst_n) begin
      if (!dp_core_rst_n) begin
        field_low[lane]  <= '0;
        field_high[lane] <= '0;
      end else begin
        field_low[lane]  <= {1'b0, partial_low[lane][14:0]} + {1'b0, partial_high[lane][6:0], 8'd0};
        field_high[lane] <= 18'($signed(partial_low[lane][23:15])) + 18'($signed(partial_high[lane][23:7]));
      end
    end

  end

  // --------------------------------------------------------------------------
  // Slot sum
  // --------------------------------------------------------------------------

  // Lane 0 of slot 0 carries f[0]·tap[t] and is kept apart for fir[t]
  always_comb begin
    slot_low_total  = '0;
    slot_high_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 0 || !sample_cycle) begin
        slot_low_total  = slot_low_total + LOW_WIDTH'(field_low[lane]);
        slot_high_total = slot_high_total + HIGH_WIDTH'(field_high[lane]);
      end
    end
  end

  always_ff @(posedge fir_clock or negedge dp_core_rst_n) begin
    if (!dp_core_rst_n) begin
      slot_low    <= '0;
      slot_high   <= '0;
      newest_low  <= '0;
      newest_high <= '0;
    end else begin
      slot_low  <= slot_low_total;
      slot_high <= slot_high_total;
      if (sample_cycle) begin
        newest_low  <= field_low[0];
        newest_high <= HIGH_WIDTH'(field_high[0]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulation and final sum
  // --------------------------------------------------------------------------

  // The low fields are summed apart from the high fields, and the low sum
  // starts with the rounding constant of rnd(v, 15). Because the low sum is
  // never negative, rnd(v, 15) is the high sum plus the low sum above bit 14.
  always_ff @(posedge fir_clock or negedge dp_core_rst_n) begin
    if (!dp_core_rst_n) begin
      acc_low     <= '0;
      acc_high    <= '0;
      total_carry <= '0;
      total_high  <= '0;
    end else begin
      if (sum_start) begin
        acc_low     <= LOW_WIDTH'(1 << 14) + slot_low;
        acc_high    <= slot_high;
        total_carry <= (LOW_WIDTH-15)'((acc_low + LOW_WIDTH'(newest_low)) >> 15);
        total_high  <= acc_high + newest_high;
      end else begin
        acc_low  <= acc_low + slot_low;
        acc_high <= acc_high + slot_high;
      end
    end
  end

  assign scaled = total_high + HIGH_WIDTH'(total_carry);

  always_comb begin
    if (&scaled[HIGH_WIDTH-1:15] || ~|scaled[HIGH_WIDTH-1:15]) begin
      saturated = scaled[15:0];
    end else if (scaled[HIGH_WIDTH-1]) begin
      saturated = 16'h8000;
    end else begin
      saturated = 16'h7FFF;
    end
  end

  // --------------------------------------------------------------------------
  // Hand-off to clk_qtr
  // --------------------------------------------------------------------------

  // fir[t] is complete in phase 2 of clk_qtr cycle t+1 and changes
  // fir_core_q at the start of phase 3. The clk_qtr register takes it at
  // the end of that cycle, so the subtractor sees it from a clk_qtr
  // register for all of cycle t+2.
  always_ff @(posedge fir_clock or negedge dp_core_rst_n) begin
    if (!dp_core_rst_n) begin
      fir_core_q <= '0;
    end else if (round_cycle) begin
      fir_core_q <= saturated;
    end
  end

  always_ff @(posedge clk_qtr or negedge dp_qtr_rst_n) begin
    if (!dp_qtr_rst_n) begin
      fir_data <= '0;
    end else begin
      fir_data <= fir_core_q;
    end
  end

endmodule
