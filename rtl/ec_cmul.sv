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

  // Each 16x17 product is split at bit 8 of the data operand. The low byte is
  // taken unsigned and the upper nine bits signed, so the two registered
  // halves recombine as high * 256 + low.
  logic signed [8:0]  data_i_low;
  logic signed [8:0]  data_q_low;
  logic signed [8:0]  data_i_high;
  logic signed [8:0]  data_q_high;

  assign data_i_low  = $signed({1'b0, operand_data_i[7:0]});
  assign data_q_low  = $signed({1'b0, operand_data_q[7:0]});
  assign data_i_high = operand_data_i[16:8];
  assign data_q_high = operand_data_q[16:8];

  logic               partial_tone;
  logic signed [24:0] ii_low;
  logic signed [24:0] ii_high;
  logic signed [24:0] qq_low;
  logic signed [24:0] qq_high;
  logic signed [24:0] iq_low;
  logic signed [24:0] iq_high;
  logic signed [24:0] qi_low;
  logic signed [24:0] qi_high;

  always_ff @(posedge clk) begin
    partial_tone <= operand_tone;
    ii_low       <= 25'(operand_coef_i) * 25'(data_i_low);
    ii_high      <= 25'(operand_coef_i) * 25'(data_i_high);
    qq_low       <= 25'(operand_coef_q) * 25'(data_q_low);
    qq_high      <= 25'(operand_coef_q) * 25'(data_q_high);
    iq_low       <= 25'(operand_coef_i) * 25'(data_q_low);
    iq_high      <= 25'(operand_coef_i) * 25'(data_q_high);
    qi_low       <= 25'(operand_coef_q) * 25'(data_i_low);
    qi_high      <= 25'(operand_coef_q) * 25'(data_i_high);
  end

  // --------------------------------------------------------------------------
  // Real and imaginary parts of each half
  // --------------------------------------------------------------------------

  // The upper and lower halves are summed apart and joined in the next
  // stage, which keeps each stage to one carry chain.
  logic signed [25:0] round_constant;
  logic               join_tone;
  logic signed [25:0] high_i;
  logic signed [25:0] high_q;
  logic signed [25:0] low_i;
  logic signed [25:0] low_q;

  assign round_constant = partial_tone ? 26'sd128 : 26'sd16384;

  always_ff @(posedge clk) begin
    join_tone <= partial_tone;
    high_i    <= 26'(ii_high) - 26'(qq_high);
    high_q    <= 26'(iq_high) + 26'(qi_high);
    low_i     <= 26'(ii_low) - 26'(qq_low) + round_constant;
    low_q     <= 26'(iq_low) + 26'(qi_low) + round_constant;
  end

  // --------------------------------------------------------------------------
  // Join, shift and saturation
  // --------------------------------------------------------------------------

  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;

  assign sum_i = 26'(((34'(high_i) <<< 8) + 34'(low_i)) >>> 8);
  assign sum_q = 26'(((34'(high_q) <<< 8) + 34'(low_q)) >>> 8);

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

  // Product register, four cycles after the operands are presented
  always_ff @(posedge clk) begin
    product_i <= join_tone ? tone_i : sum_i[24:7];
    product_q <= join_tone ? tone_q : sum_q[24:7];
  end

endmodule
