// ============================================================================
// ec_cmul.sv : pipelined complex multiplier with selectable rounding
// ============================================================================

module ec_cmul (
  input  logic               clk,
  input  logic               tone_mode,
  input  logic signed [15:0] coef_i,
  input  logic signed [15:0] coef_q,
  input  logic signed [16:0] data_i,
  input  logic signed [16:0] data_q,
  output logic signed [17:0] product_i,
  output logic signed [17:0] product_q
);

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  logic               operand_tone;
  logic signed [15:0] operand_coef_i;
  logic signed [15:0] operand_coef_q;
  logic signed [16:0] operand_data_i;
  logic signed [16:0] operand_data_q;

  always_ff @(posedge clk) begin
    operand_tone   <= tone_mode;
    operand_coef_i <= coef_i;
    operand_coef_q <= coef_q;
    operand_data_i <= data_i;
    operand_data_q <= data_q;
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // The data operand is cut into four slices at bits 4, 8 and 12. The lower
  // three are taken unsigned and the top one signed, so the products
  // recombine as the sum of slice n shifted left by 4n.
  logic signed [4:0] slice_i [4];
  logic signed [4:0] slice_q [4];

  always_comb begin
    for (int slice = 0; slice < 3; slice++) begin
      slice_i[slice] = {1'b0, operand_data_i[4 * slice +: 4]};
      slice_q[slice] = {1'b0, operand_data_q[4 * slice +: 4]};
    end
    slice_i[3] = operand_data_i[16:12];
    slice_q[3] = operand_data_q[16:12];
  end

  logic               partial_tone;
  logic signed [20:0] ii [4];
  logic signed [20:0] qq [4];
  logic signed [20:0] iq [4];
  logic signed [20:0] qi [4];

  always_ff @(posedge clk) begin
    partial_tone <= operand_tone;
    for (int slice = 0; slice < 4; slice++) begin
      ii[slice] <= 21'(operand_coef_i) * 21'(slice_i[slice]);
      qq[slice] <= 21'(operand_coef_q) * 21'(slice_q[slice]);
      iq[slice] <= 21'(operand_coef_i) * 21'(slice_q[slice]);
      qi[slice] <= 21'(operand_coef_q) * 21'(slice_i[slice]);
    end
  end

  // --------------------------------------------------------------------------
  // Real and imaginary parts of each slice
  // --------------------------------------------------------------------------

  logic               slice_tone;
  logic signed [21:0] slice_sum_i [4];
  logic signed [21:0] slice_sum_q [4];

  always_ff @(posedge clk) begin
    slice_tone <= partial_tone;
    for (int slice = 0; slice < 4; slice++) begin
      slice_sum_i[slice] <= 22'(ii[slice]) - 22'(qq[slice]);
      slice_sum_q[slice] <= 22'(iq[slice]) + 22'(qi[slice]);
    end
  end

  // --------------------------------------------------------------------------
  // Slice pairs
  // --------------------------------------------------------------------------

  // The rounding constant goes into the lower pair, where it costs no extra
  // carry chain.
  logic signed [26:0] round_constant;
  logic               pair_tone;
  logic signed [26:0] low_i;
  logic signed [26:0] low_q;
  logic signed [26:0] high_i;
  logic signed [26:0] high_q;

  assign round_constant = slice_tone ? 27'sd128 : 27'sd16384;

  always_ff @(posedge clk) begin
    pair_tone <= slice_tone;
    low_i     <= 27'(slice_sum_i[0]) + (27'(slice_sum_i[1]) <<< 4) + round_constant;
    low_q     <= 27'(slice_sum_q[0]) + (27'(slice_sum_q[1]) <<< 4) + round_constant;
    high_i    <= 27'(slice_sum_i[2]) + (27'(slice_sum_i[3]) <<< 4);
    high_q    <= 27'(slice_sum_q[2]) + (27'(slice_sum_q[3]) <<< 4);
  end

  // --------------------------------------------------------------------------
  // Join and shift
  // --------------------------------------------------------------------------

  logic               join_tone;
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;

  always_ff @(posedge clk) begin
    join_tone <= pair_tone;
    sum_i     <= 26'(((35'(high_i) <<< 8) + 35'(low_i)) >>> 8);
    sum_q     <= 26'(((35'(high_q) <<< 8) + 35'(low_q)) >>> 8);
  end

  // --------------------------------------------------------------------------
  // Saturation
  // --------------------------------------------------------------------------

  // Tone products keep bits 23:8 of the full sum with saturation. Twiddle
  // products keep bits 32:15 unsaturated, which hold every rotation of a
  // 17-bit operand.
  logic signed [17:0] tone_i;
  logic signed [17:0] tone_q;

  always_comb begin
    tone_i = {{2{sum_i[15]}}, sum_i[15:0]};
    if (sum_i[25] && !(&sum_i[24:15])) begin
      tone_i = -18'sd32768;
    end else if (!sum_i[25] && (|sum_i[24:15])) begin
      tone_i = 18'sd32767;
    end

    tone_q = {{2{sum_q[15]}}, sum_q[15:0]};
    if (sum_q[25] && !(&sum_q[24:15])) begin
      tone_q = -18'sd32768;
    end else if (!sum_q[25] && (|sum_q[24:15])) begin
      tone_q = 18'sd32767;
    end
  end

  // Product register, six cycles after the operands are presented
  always_ff @(posedge clk) begin
    product_i <= join_tone ? tone_i : sum_i[24:7];
    product_q <= join_tone ? tone_q : sum_q[24:7];
  end

endmodule
