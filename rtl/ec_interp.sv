// ============================================================================
// ec_interp.sv : two-stage halfband 4x replica interpolator
// ============================================================================

module ec_interp (
  input  logic        clk_qtr,
  input  logic        dp_qtr_rst_n,

  // Played samples from the replica reader, clk_core registers
  input  logic [15:0] played_data,
  input  logic        played_load,
  input  logic        interp_clear,

  // Interpolated replica to the subtractor
  output logic [15:0] replica_data
);

  // --------------------------------------------------------------------------
  // Coefficients and schedules
  // --------------------------------------------------------------------------

  // Stage 1 adds four symmetric pairs in each of the 4 cycles of a frame and
  // stage 2 three pairs in each of its 2 cycles. Pairs are grouped by digit
  // count so that few digit slots stay idle. Pair 15 of stage 1 and pair 5
  // of stage 2 are empty slots with a zero coefficient.
  localparam int STAGE1_DIGITS = 6;
  localparam int STAGE2_DIGITS = 5;

  function automatic int stage1_coef(logic [3:0] pair);
    case (pair)
      4'd0:    return 20805;
      4'd1:    return -6789;
      4'd2:    return 3902;
      4'd3:    return -2612;
      4'd4:    return 1860;
      4'd5:    return -1361;
      4'd6:    return 1003;
      4'd7:    return -735;
      4'd8:    return 532;
      4'd9:    return -376;
      4'd10:   return 258;
      4'd11:   return -169;
      4'd12:   return 103;
      4'd13:   return -57;
      4'd14:   return 26;
      default: return 0;
    endcase
  endfunction

  function automatic int stage2_coef(logic [2:0] pair);
    case (pair)
      3'd0:    return 20292;
      3'd1:    return -5391;
      3'd2:    return 1984;
      3'd3:    return -600;
      3'd4:    return 85;
      default: return 0;
    endcase
  endfunction

  function automatic int stage1_pair_index(logic [1:0] adder, logic [1:0] cycle);
    case ({adder, cycle})
      4'h0:    return 0;
      4'h1:    return 1;
      4'h2:    return 3;
      4'h3:    return 5;
      4'h4:    return 2;
      4'h5:    return 4;
      4'h6:    return 6;
      4'h7:    return 7;
      4'h8:    return 11;
      4'h9:    return 12;
      4'hA:    return 8;
      4'hB:    return 9;
      4'hC:    return 13;
      4'hD:    return 14;
      4'hE:    return 10;
      default: return 15;
    endcase
  endfunction

  function automatic int stage2_pair_index(logic [1:0] adder, logic cycle);
    case ({adder, cycle})
      3'h0:    return 0;
      3'h1:    return 1;
      3'h2:    return 3;
      3'h3:    return 4;
      3'h4:    return 2;
      default: return 5;
    endcase
  endfunction

  // Each coefficient is a sum of signed powers of two in canonical signed
  // digit form. csd_digit returns digit n as +(shift + 1), -(shift + 1) or 0.
  function automatic int csd_digit(int value, int index);
    int remain;
    int found;
    int digit;
    remain = value;
    found  = 0;
    for (int shift = 0; shift < 18; shift++) begin
      if ((remain & 1) != 0) begin
        digit = 2 - (remain & 3);
        if (found == index) begin
          return digit * (shift + 1);
        end
        found  = found + 1;
        remain = remain - digit;
      end
      remain = remain >>> 1;
    end
    return 0;
  endfunction

  // Negative digits are added as the complement, so each cycle adds one
  // carry per negative digit.
  function automatic int stage1_carry(logic [1:0] cycle);
    int carry;
    carry = 0;
    for (int adder = 0; adder < 4; adder++) begin
      for (int digit = 0; digit < STAGE1_DIGITS; digit++) begin
        if (csd_digit(stage1_coef(4'(stage1_pair_index(2'(adder), 2'(cycle)))), digit) < 0) begin
          carry = carry + 1;
        end
      end
    end
    return carry;
  endfunction

  function automatic int stage2_carry(logic cycle);
    int carry;
    carry = 0;
    for (int adder = 0; adder < 3; adder++) begin
      for (int digit = 0; digit < STAGE2_DIGITS; digit++) begin
        if (csd_digit(stage2_coef(3'(stage2_pair_index(2'(adder), 1'(cycle)))), digit) < 0) begin
          carry = carry + 1;
        end
      end
    end
    return carry;
  endfunction

  localparam logic [32:0] ROUND1 = 33'(1 << 14);
  localparam logic [31:0] ROUND2 = 32'(1 << 14);

  logic [15:0]        stream [30];
  logic [15:0]        stage2_stream [10];
  logic [1:0]         frame;
  logic               stage2_cycle;
  logic [7:0]         clear_count;
  logic signed [16:0] stage1_pair [4];
  logic signed [32:0] stage1_term [4][STAGE1_DIGITS];
  logic [32:0]        stage1_sum;
  logic [32:0]        stage1_acc;
  logic [15:0]        stage1_odd;
  logic signed [16:0] stage2_pair [3];
  logic signed [31:0] stage2_term [3][STAGE2_DIGITS];
  logic [31:0]        stage2_sum;
  logic [31:0]        stage2_acc;
  logic [15:0]        stage2_odd;

  function automatic logic [15:0] saturate(logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end else if (value[17]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Input stream and frame
  // --------------------------------------------------------------------------

  // stream[0] holds u[j+15] in frame j, so u[j-d] = stream[15+d] and
  // u[j+1+d] = stream[14-d]. A frame is the 4 clk_qtr cycles after a load.
  always_ff @(posedge clk_qtr or negedge dp_qtr_rst_n) begin
    if (!dp_qtr_rst_n) begin
      for (int index = 0; index < 30; index++) begin
        stream[index] <= '0;
      end
      frame <= '0;
    end else begin
      if (played_load) begin
        stream[0] <= played_data;
        for (int index = 1; index < 30; index++) begin
          stream[index] <= stream[index-1];
        end
      end
      frame <= played_load ? 2'd0 : frame + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: v[2j+1] over frame j
  // --------------------------------------------------------------------------

  for (genvar adder = 0; adder < 4; adder++) begin : g_stage1_pair
    logic [15:0] older [4];
    logic [15:0] newer [4];
    for (genvar cycle = 0; cycle < 4; cycle++) begin : g_cycle
      localparam int PAIR = stage1_pair_index(2'(adder), 2'(cycle));
      if (PAIR < 15) begin : g_used
        assign older[cycle] = stream[15+PAIR];
        assign newer[cycle] = stream[14-PAIR];
      end else begin : g_empty
        assign older[cycle] = '0;
        assign newer[cycle] = '0;
      end
    end
    assign stage1_pair[adder] = $signed(older[frame]) + $signed(newer[frame]);
  end

  for (genvar adder = 0; adder < 4; adder++) begin : g_stage1_term
    for (genvar digit = 0; digit < STAGE1_DIGITS; digit++) begin : g_digit
      logic signed [32:0] option [4];
      for (genvar cycle = 0; cycle < 4; cycle++) begin : g_cycle
        localparam int PAIR  = stage1_pair_index(2'(adder), 2'(cycle));
        localparam int DIGIT = csd_digit(stage1_coef(4'(PAIR)), digit);
        if (DIGIT > 0) begin : g_plus
          assign option[cycle] = 33'(stage1_pair[adder]) <<< (DIGIT - 1);
        end else if (DIGIT < 0) begin : g_minus
          assign option[cycle] = ~(33'(stage1_pair[adder]) <<< (-DIGIT - 1));
        end else begin : g_none
          assign option[cycle] = '0;
        end
      end
      assign stage1_term[adder][digit] = option[frame];
    end
  end

  always_comb begin
    stage1_sum = (frame == 2'd0) ? ROUND1 : stage1_acc;
    case (frame)
      2'd0:    stage1_sum = stage1_sum + 33'(stage1_carry(0));
      2'd1:    stage1_sum = stage1_sum + 33'(stage1_carry(1));
      2'd2:    stage1_sum = stage1_sum + 33'(stage1_carry(2));
      default: stage1_sum = stage1_sum + 33'(stage1_carry(3));
    endcase
    for (int adder = 0; adder < 4; adder++) begin
      for (int digit = 0; digit < STAGE1_DIGITS; digit++) begin
        stage1_sum = stage1_sum + stage1_term[adder][digit];
      end
    end
  end

  always_ff @(posedge clk_qtr or negedge dp_qtr_rst_n) begin
    if (!dp_qtr_rst_n) begin
      stage1_acc <= '0;
    end else begin
      stage1_acc <= stage1_sum;
    end
  end

  // stage1_acc holds the sum of frame j-1 during cycle 0 of frame j
  assign stage1_odd = saturate(stage1_acc[32:15]);

  // --------------------------------------------------------------------------
  // Stage 2 stream
  // --------------------------------------------------------------------------

  // v[2j-1] enters at the end of frame cycle 0 and v[2j] = u[j] at the end of
  // cycle 2. stage2_stream[0] then holds v[n+5] for the output pair
  // w[2n], w[2n+1].
  always_ff @(posedge clk_qtr or negedge dp_qtr_rst_n) begin
    if (!dp_qtr_rst_n) begin
      for (int index = 0; index < 10; index++) begin
        stage2_stream[index] <= '0;
      end
    end else if (!frame[0]) begin
      stage2_stream[0] <= (frame == 2'd0) ? stage1_odd : stream[15];
      for (int index = 1; index < 10; index++) begin
        stage2_stream[index] <= stage2_stream[index-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: w[2n+1] over two cycles
  // --------------------------------------------------------------------------

  // Cycle 0 of stage 2 follows each load of stage2_stream
  assign stage2_cycle = !frame[0];

  for (genvar adder = 0; adder < 3; adder++) begin : g_stage2_pair
    logic [15:0] older [2];
    logic [15:0] newer [2];
    for (genvar cycle = 0; cycle < 2; cycle++) begin : g_cycle
      localparam int PAIR = stage2_pair_index(2'(adder), 1'(cycle));
      if (PAIR < 5) begin : g_used
        assign older[cycle] = stage2_stream[5+PAIR];
        assign newer[cycle] = stage2_stream[4-PAIR];
      end else begin : g_empty
        assign older[cycle] = '0;
        assign newer[cycle] = '0;
      end
    end
    assign stage2_pair[adder] = $signed(older[stage2_cycle]) + $signed(newer[stage2_cycle]);
  end

  for (genvar adder = 0; adder < 3; adder++) begin : g_stage2_term
    for (genvar digit = 0; digit < STAGE2_DIGITS; digit++) begin : g_digit
      logic signed [31:0] option [2];
      for (genvar cycle = 0; cycle < 2; cycle++) begin : g_cycle
        localparam int PAIR  = stage2_pair_index(2'(adder), 1'(cycle));
        localparam int DIGIT = csd_digit(stage2_coef(3'(PAIR)), digit);
        if (DIGIT > 0) begin : g_plus
          assign option[cycle] = 32'(stage2_pair[adder]) <<< (DIGIT - 1);
        end else if (DIGIT < 0) begin : g_minus
          assign option[cycle] = ~(32'(stage2_pair[adder]) <<< (-DIGIT - 1));
        end else begin : g_none
          assign option[cycle] = '0;
        end
      end
      assign stage2_term[adder][digit] = option[stage2_cycle];
    end
  end

  always_comb begin
    if (stage2_cycle) begin
      stage2_sum = stage2_acc + 32'(stage2_carry(1));
    end else begin
      stage2_sum = ROUND2 + 32'(stage2_carry(0));
    end
    for (int adder = 0; adder < 3; adder++) begin
      for (int digit = 0; digit < STAGE2_DIGITS; digit++) begin
        stage2_sum = stage2_sum + stage2_term[adder][digit];
      end
    end
  end

  always_ff @(posedge clk_qtr or negedge dp_qtr_rst_n) begin
    if (!dp_qtr_rst_n) begin
      stage2_acc <= '0;
    end else begin
      stage2_acc <= stage2_sum;
    end
  end

  assign stage2_odd = saturate({stage2_sum[31], stage2_sum[31:15]});

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // An unexpected rx_sym clears the interpolator, and the reader then plays
  // zeros for at least a symbol. The clear forces the output to zero until
  // those zeros have pushed the old samples out of both stages (at most 30
  // frames plus 10 stage 2 loads), which avoids a clear on all 640 stream
  // registers. A missing rx_sym clears nothing.
  always_ff @(posedge clk_qtr or negedge dp_qtr_rst_n) begin
    if (!dp_qtr_rst_n) begin
      clear_count <= '0;
    end else if (interp_clear) begin
      clear_count <= 8'd160;
    end else if (clear_count != 8'd0) begin
      clear_count <= clear_count - 8'd1;
    end
  end

  always_ff @(posedge clk_qtr or negedge dp_qtr_rst_n) begin
    if (!dp_qtr_rst_n) begin
      replica_data <= '0;
    end else if (clear_count != 8'd0) begin
      replica_data <= '0;
    end else if (stage2_cycle) begin
      replica_data <= stage2_odd;
    end else begin
      replica_data <= stage2_stream[5];
    end
  end

endmodule
