// ============================================================================
// ec_fft.sv : replica engine, tone products, split step and IFFT
// ============================================================================

module ec_fft
  import ec_pkg::*;
(
  input  logic        clk,
  input  logic        clear_n,
  input  logic        scan_en,
  input  logic [1:0]  phase,

  input  logic [1:0]  sym_pending,
  input  logic        sym_oldest,
  input  logic [1:0]  sym_tag0,
  input  logic [1:0]  sym_tag1,
  output logic [1:0]  hist_release,
  input  logic [1:0]  playing,

  output logic        pass_coef0_req,
  output logic [7:0]  pass_coef0_addr,
  output logic        pass_coef1_req,
  output logic [7:0]  pass_coef1_addr,
  input  logic [63:0] coef0_rdata,
  input  logic [63:0] coef1_rdata,

  output logic        pass_hist_req,
  output logic        pass_hist_bank,
  output logic [7:0]  pass_hist_addr,
  input  logic [63:0] hist0_rdata,
  input  logic [63:0] hist1_rdata,

  output logic        ifft0_req,
  output logic        ifft0_write,
  output logic [7:0]  ifft0_addr,
  output logic [63:0] ifft0_wdata,
  output logic [63:0] ifft0_wmask,
  input  logic [63:0] ifft0_rdata,
  output logic        ifft1_req,
  output logic        ifft1_write,
  output logic [7:0]  ifft1_addr,
  output logic [63:0] ifft1_wdata,
  output logic [63:0] ifft1_wmask,
  input  logic [63:0] ifft1_rdata,

  output logic [3:0]  repl_wr_req,
  output logic [7:0]  repl_wr_addr,
  output logic [63:0] repl_wr_data,

  output logic        pass_start,
  output logic        pass_done,
  output logic        pass_buffer,
  output logic [1:0]  pass_tag,
  output logic        engine_busy
);

  // Reads are loaded on even and writes on odd steps, so the two alternate at
  // the stores. A stage lasts until its last write has been presented, which
  // drains the butterfly loop before the next stage reads the same words.
  localparam logic [9:0] STAGE_LAST   = 10'd523;
  localparam logic [9:0] OUTPUT_LAST  = 10'd518;
  localparam logic [9:0] LAST_PAIR    = 10'(TONE_PAIRS - 1);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_TONE,
    STATE_IFFT,
    STATE_OUTPUT,
    STATE_DONE
  } state_t;

  state_t     state;
  logic [3:0] stage;
  logic [9:0] step;

  // ==========================================================================
  // Pass start and clock gate
  // ==========================================================================

  logic running;
  logic start_buffer;
  logic start_request;
  logic gated_clock;

  assign start_buffer  = (&sym_pending) ? sym_oldest : sym_pending[1];
  assign start_request = (state == STATE_IDLE) && (|sym_pending) && !playing[start_buffer];

  // The gate is open in reset, so that the synchronous clear reaches every
  // register behind it.
  ec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running | engine_busy | start_request | ~clear_n),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // ==========================================================================
  // Pass sequencer
  // ==========================================================================

  logic       tone_phase;
  logic       ifft_phase;
  logic       output_phase;
  logic       store_valid;
  logic [9:0] store_pair;

  assign ifft_phase   = (state == STATE_IFFT);
  assign output_phase = (state == STATE_OUTPUT);

  // tone_phase is a register of its own, set and cleared with STATE_TONE,
  // because it selects the split arithmetic on the engine's longest path.
  always_ff @(posedge gated_clock) begin
    if (!clear_n) begin
      state       <= STATE_IDLE;
      tone_phase  <= 1'b0;
      stage       <= 4'd0;
      step        <= 10'd0;
      running     <= 1'b0;
      pass_start  <= 1'b0;
      pass_done   <= 1'b0;
      pass_buffer <= 1'b0;
      pass_tag    <= 2'd0;
    end else begin
      pass_start <= 1'b0;
      pass_done  <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (start_request) begin
            state       <= STATE_TONE;
            tone_phase  <= 1'b1;
            running     <= 1'b1;
            pass_start  <= 1'b1;
            pass_buffer <= start_buffer;
            pass_tag    <= start_buffer ? sym_tag1 : sym_tag0;
          end
        end

        STATE_TONE: begin
          if (phase == PHASE_3 && store_valid && store_pair == LAST_PAIR) begin
            state      <= STATE_IFFT;
            tone_phase <= 1'b0;
            stage      <= 4'd0;
            step       <= 10'd0;
          end
        end

        STATE_IFFT: begin
          if (step == STAGE_LAST) begin
            step <= 10'd0;
            if (stage == 4'd9) begin
              state <= STATE_OUTPUT;
            end else begin
              stage <= stage + 4'd1;
            end
          end else begin
            step <= step + 10'd1;
          end
        end

        STATE_OUTPUT: begin
          if (step == OUTPUT_LAST) begin
            state     <= STATE_DONE;
            pass_done <= 1'b1;
          end else begin
            step <= step + 10'd1;
          end
        end

        default: begin
          state   <= STATE_IDLE;
          running <= 1'b0;
        end
      endcase
    end
  end

  // engine_busy is read on clk_half, so it follows running at the end of
  // phase 0 or 2 only. The clock gate stays open until it has caught up.
  always_ff @(posedge gated_clock) begin
    if (!clear_n) begin
      engine_busy <= 1'b0;
    end else if (!phase[0]) begin
      engine_busy <= running;
    end
  end

  // ==========================================================================
  // Tone pair pipeline
  // ==========================================================================

  // Pair k moves one stage per four cycles at the end of phase 0: fetch
  // (reads presented in phase 1), product (words captured in phase 1, tone
  // products in phases 2 and 3), hold (Y[k] held in phase 0), split (A and B
  // in phase 1, twiddle product in phase 0), rotate (twiddle product in
  // flight) and store (butterfly in phase 2, Z[k] written in phase 0 and
  // Z[1024-k] in phase 1).
  logic       tone_advance;
  logic [9:0] issue_pair;
  logic       issue_active;
  logic       fetch_valid;
  logic [9:0] fetch_pair;
  logic       product_valid;
  logic [9:0] product_pair;
  logic       hold_valid;
  logic [9:0] hold_pair;
  logic       split_valid;
  logic [9:0] split_pair;
  logic       split_first;
  logic       split_last;
  logic       rotate_valid;
  logic [9:0] rotate_pair;

  assign tone_advance = tone_phase && (phase == PHASE_0);

  always_ff @(posedge gated_clock) begin
    if (!clear_n) begin
      issue_pair    <= 10'd0;
      issue_active  <= 1'b0;
      fetch_valid   <= 1'b0;
      fetch_pair    <= 10'd0;
      product_valid <= 1'b0;
      product_pair  <= 10'd0;
      hold_valid    <= 1'b0;
      hold_pair     <= 10'd0;
      split_valid   <= 1'b0;
      split_pair    <= 10'd0;
      split_first   <= 1'b0;
      split_last    <= 1'b0;
      rotate_valid  <= 1'b0;
      rotate_pair   <= 10'd0;
      store_valid   <= 1'b0;
      store_pair    <= 10'd0;
    end else if (start_request) begin
      issue_pair    <= 10'd0;
      issue_active  <= 1'b1;
      fetch_valid   <= 1'b0;
      product_valid <= 1'b0;
      hold_valid    <= 1'b0;
      split_valid   <= 1'b0;
      rotate_valid  <= 1'b0;
      store_valid   <= 1'b0;
    end else if (tone_advance) begin
      issue_pair    <= issue_pair + 10'd1;
      issue_active  <= issue_active && (issue_pair != LAST_PAIR);
      fetch_valid   <= issue_active;
      fetch_pair    <= issue_pair;
      product_valid <= fetch_valid;
      product_pair  <= fetch_pair;
      hold_valid    <= product_valid;
      hold_pair     <= product_pair;
      split_valid   <= hold_valid;
      split_pair    <= hold_pair;
      split_first   <= (hold_pair == 10'd0);
      split_last    <= (hold_pair == LAST_PAIR);
      rotate_valid  <= split_valid;
      rotate_pair   <= split_pair;
      store_valid   <= rotate_valid;
      store_pair    <= rotate_pair;
    end
  end

  // ==========================================================================
  // Coefficient and history reads
  // ==========================================================================

  // u_coef0 word k/2 serves pairs k and k+1. u_coef1 holds H[1024-k] at word
  // (512-k)/2, read on odd k. History words are read once going up for X[k]
  // and once going down for X[1024-k], which also covers X[512].
  always_ff @(posedge gated_clock) begin
    if (!clear_n) begin
      pass_coef0_req  <= 1'b0;
      pass_coef0_addr <= 8'd0;
      pass_coef1_req  <= 1'b0;
      pass_coef1_addr <= 8'd0;
      pass_hist_req   <= 1'b0;
      pass_hist_addr  <= 8'd0;
    end else if (tone_advance) begin
      pass_coef0_req  <= issue_active && !issue_pair[0] && !issue_pair[9];
      pass_coef0_addr <= issue_pair[8:1];
      pass_coef1_req  <= issue_active && issue_pair[0];
      pass_coef1_addr <= ~issue_pair[8:1];
      pass_hist_req   <= issue_active && ((issue_pair[1:0] == 2'd0 && !issue_pair[9]) || issue_pair[1:0] == 2'd1);
      pass_hist_addr  <= issue_pair[0] ? ~issue_pair[9:2] : issue_pair[9:2];
    end
  end

  assign pass_hist_bank = pass_buffer;

  // Read data is taken one cycle after it first appears, in the phase 1 that
  // follows the request, where every slot owner still holds it.
  logic        capture_slot;
  logic [63:0] hist_rdata;
  logic [63:0] coef_up;
  logic [63:0] coef_down;
  logic [63:0] history_up;
  logic [63:0] history_down;

  assign capture_slot = tone_phase && (phase == PHASE_1) && product_valid;
  assign hist_rdata   = pass_buffer ? hist1_rdata : hist0_rdata;

  always_ff @(posedge gated_clock) begin
    if (capture_slot && !product_pair[0] && !product_pair[9]) begin
      coef_up <= coef0_rdata;
    end
    if (capture_slot && product_pair[0]) begin
      coef_down <= coef1_rdata;
    end
    if (capture_slot && product_pair[1:0] == 2'd0 && !product_pair[9]) begin
      history_up <= hist_rdata;
    end
    if (capture_slot && product_pair[1:0] == 2'd1) begin
      history_down <= hist_rdata;
    end
  end

  // ==========================================================================
  // Tone operands
  // ==========================================================================

  function automatic logic signed [16:0] tone_axis(input logic [7:0] axis);
    // u = -128 marks an unloaded tone, x = 2u + 1 otherwise
    if (axis == 8'h80) begin
      return 17'sd0;
    end
    return 17'($signed({axis, 1'b1}));
  endfunction

  logic [1:0]  lane_up;
  logic [1:0]  lane_down;
  logic [31:0] coef_own;
  logic [31:0] coef_partner;
  logic [15:0] tone_own;
  logic [15:0] tone_partner;

  assign lane_up      = product_pair[1:0];
  assign lane_down    = 2'd0 - product_pair[1:0];
  assign coef_own     = product_pair[0] ? coef_up[63:32] : coef_up[31:0];
  assign coef_partner = product_pair[0] ? coef_down[63:32] : coef_down[31:0];
  assign tone_own     = history_up[16 * lane_up +: 16];
  assign tone_partner = history_down[16 * lane_down +: 16];

  // ==========================================================================
  // IFFT addressing
  // ==========================================================================

  // Read n of stage s fetches the word pair of butterflies (m, m+h) and
  // (m+1, m+1+h). m is n with a zero inserted at sample bit s, so its bank
  // (parity of m[9:1]) is the parity of n, and the partner word lies in the
  // other bank. Stages 0 and 1 read both words of address n.
  function automatic logic [7:0] butterfly_address(input logic [7:0] count, input logic [3:0] level);
    logic [3:0] position;
    logic [7:0] below;
    position = (level == 4'd0) ? 4'd0 : level - 4'd1;
    below    = (8'd1 << position) - 8'd1;
    return (count & ~below) | ((count >> 1) & (below >> 1));
  endfunction

  function automatic logic [7:0] partner_address(input logic [7:0] address, input logic [3:0] level);
    if (level < 4'd2) begin
      return address;
    end
    return address | (8'd1 << (level - 4'd2));
  endfunction

  logic [7:0] read_count;
  logic       read_bank;
  logic [7:0] read_first;
  logic [7:0] read_second;
  logic [7:0] twiddle_count;
  logic [9:0] twiddle_index;
  logic [7:0] operand_count;
  logic       operand_bank;
  logic [7:0] write_count;
  logic       write_bank;
  logic [7:0] write_first;
  logic [7:0] write_second;

  assign read_count    = step[8:1];
  assign read_bank     = ^read_count;
  assign read_first    = butterfly_address(read_count, stage);
  assign read_second   = partner_address(read_first, stage);

  // Twiddle j*2^(10-s) for j = m mod h on odd steps and j+1 on even steps.
  // The table takes three cycles, so the index of each step is formed in
  // the step before it.
  assign twiddle_count = 8'((step - 10'd2) >> 1);
  assign twiddle_index = 10'({2'b00, twiddle_count} << (4'd11 - stage))
                       | (step[0] ? 10'(11'd1 << (4'd10 - stage)) : 10'd0);

  assign operand_count = 8'((step - 10'd5) >> 1);
  assign operand_bank  = ^operand_count;

  assign write_count   = 8'((step - 10'd13) >> 1);
  assign write_bank    = ^write_count;
  assign write_first   = butterfly_address(write_count, stage);
  assign write_second  = partner_address(write_first, stage);

  logic read_slot;
  logic transport_slot;
  logic result_slot;
  logic write_slot;

  assign read_slot      = ifft_phase && !step[0] && !step[9];
  assign transport_slot = ifft_phase && !step[0] && step >= 10'd4 && step <= 10'd514;
  assign result_slot    = ifft_phase && !step[0];
  assign write_slot     = ifft_phase && step[0] && step >= 10'd13;

  // ==========================================================================
  // Transport registers
  // ==========================================================================

  logic [63:0] transport0;
  logic [63:0] transport1;

  always_ff @(posedge gated_clock) begin
    if (transport_slot || (output_phase && step >= 10'd4)) begin
      transport0 <= ifft0_rdata;
      transport1 <= ifft1_rdata;
    end
  end

  // ==========================================================================
  // Twiddle table
  // ==========================================================================

  logic signed [15:0] twiddle_cosine;
  logic signed [15:0] twiddle_sine;

  // split_pair holds for the four cycles up to the split product in phase 0,
  // which covers the table latency without an early index.
  ec_twiddle_rom u_twiddle_rom (
    .clk    (gated_clock),
    .index  (tone_phase ? split_pair : twiddle_index),
    .cosine (twiddle_cosine),
    .sine   (twiddle_sine)
  );

  // ==========================================================================
  // Multiplier operands
  // ==========================================================================

  logic signed [16:0] split_sum_i;
  logic signed [16:0] split_sum_q;
  logic signed [16:0] split_difference_i;
  logic signed [16:0] split_difference_q;

  logic [63:0]        first_word;
  logic [63:0]        second_word;
  logic [31:0]        operand_p;
  logic [31:0]        operand_q;
  logic               multiply_tone;
  logic signed [15:0] multiply_coef_i;
  logic signed [15:0] multiply_coef_q;
  logic signed [16:0] multiply_data_i;
  logic signed [16:0] multiply_data_q;
  logic signed [16:0] companion_i;
  logic signed [16:0] companion_q;

  assign first_word  = operand_bank ? transport1 : transport0;
  assign second_word = operand_bank ? transport0 : transport1;

  // Odd steps feed the first butterfly of a read and even steps the second.
  // Stage 0 pairs the two samples of one word, later stages pair the same
  // half of the first and second word.
  always_comb begin
    if (step[0]) begin
      operand_p = first_word[31:0];
      operand_q = (stage == 4'd0) ? first_word[63:32] : second_word[31:0];
    end else begin
      operand_p = (stage == 4'd0) ? second_word[31:0] : first_word[63:32];
      operand_q = second_word[63:32];
    end
  end

  always_comb begin
    multiply_tone   = 1'b0;
    multiply_coef_i = twiddle_cosine;
    multiply_coef_q = twiddle_sine;
    multiply_data_i = 17'($signed(operand_q[31:16]));
    multiply_data_q = 17'($signed(operand_q[15:0]));
    companion_i     = 17'($signed(operand_p[31:16]));
    companion_q     = 17'($signed(operand_p[15:0]));

    if (tone_phase) begin
      multiply_data_i = split_difference_i;
      multiply_data_q = split_difference_q;
      companion_i     = split_sum_i;
      companion_q     = split_sum_q;
    end

    if (tone_phase && phase == PHASE_2) begin
      multiply_tone   = 1'b1;
      multiply_coef_i = coef_own[31:16];
      multiply_coef_q = coef_own[15:0];
      multiply_data_i = tone_axis(tone_own[15:8]);
      multiply_data_q = tone_axis(tone_own[7:0]);
    end

    if (tone_phase && phase == PHASE_3) begin
      multiply_tone   = 1'b1;
      multiply_coef_i = coef_partner[31:16];
      multiply_coef_q = coef_partner[15:0];
      multiply_data_i = tone_axis(tone_partner[15:8]);
      multiply_data_q = tone_axis(tone_partner[7:0]);
    end
  end

  logic signed [17:0] product_i;
  logic signed [17:0] product_q;

  ec_cmul u_cmul (
    .clk       (gated_clock),
    .tone_mode (multiply_tone),
    .coef_i    (multiply_coef_i),
    .coef_q    (multiply_coef_q),
    .data_i    (multiply_data_i),
    .data_q    (multiply_data_q),
    .product_i (product_i),
    .product_q (product_q)
  );

  // The companion operand (A of the split step, a[p] of a butterfly) is
  // delayed by the six-cycle multiplier latency.
  logic [5:0][33:0] companion_line;

  always_ff @(posedge gated_clock) begin
    companion_line <= {companion_line[4:0], companion_i, companion_q};
  end

  // ==========================================================================
  // Split step
  // ==========================================================================

  // Y[k] is held from phase 0. P = Y[1024-k] arrives in phase 1, is 0 for
  // k = 0 and is Y[512] itself for k = 512. Both cases are decoded one stage
  // ahead to keep the pair compare out of the sum path.
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;
  logic signed [16:0] own_i;
  logic signed [16:0] own_q;
  logic signed [16:0] partner_i;
  logic signed [16:0] partner_q;

  always_ff @(posedge gated_clock) begin
    if (tone_phase && phase == PHASE_0) begin
      held_i <= product_i[15:0];
      held_q <= product_q[15:0];
    end
  end

  assign own_i     = split_last ? 17'(product_i) : 17'(held_i);
  assign own_q     = split_last ? 17'(product_q) : 17'(held_q);
  assign partner_i = split_first ? 17'sd0 : 17'(product_i);
  assign partner_q = split_first ? 17'sd0 : 17'(product_q);

  always_ff @(posedge gated_clock) begin
    if (tone_phase && phase == PHASE_1) begin
      split_sum_i        <= own_i + partner_i;
      split_sum_q        <= own_q - partner_q;
      split_difference_i <= own_i - partner_i;
      split_difference_q <= own_q + partner_q;
    end
  end

  // ==========================================================================
  // Butterfly
  // ==========================================================================

  // IFFT: a[p] + t and a[p] - t. Split: A + jV and conj(A - jV). The +1 of
  // half() is folded into each sum.
  function automatic logic signed [15:0] half_saturate(input logic signed [18:0] value);
    logic signed [17:0] shifted;
    shifted = 18'(value >>> 1);
    if (shifted > 18'sd32767) begin
      return 16'sd32767;
    end
    if (shifted < -18'sd32768) begin
      return -16'sd32768;
    end
    return shifted[15:0];
  endfunction

  logic               split_mode;
  logic signed [18:0] base_i;
  logic signed [18:0] base_q;
  logic signed [18:0] wide_i;
  logic signed [18:0] wide_q;
  logic signed [18:0] butterfly1_i;
  logic signed [18:0] butterfly1_q;
  logic signed [18:0] butterfly2_i;
  logic signed [18:0] butterfly2_q;
  logic signed [18:0] split1_i;
  logic signed [18:0] split1_q;
  logic signed [18:0] split2_i;
  logic signed [18:0] split2_q;

  assign split_mode = tone_phase;
  assign base_i     = 19'($signed(companion_line[5][33:17]));
  assign base_q     = 19'($signed(companion_line[5][16:0]));
  assign wide_i     = 19'(product_i);
  assign wide_q     = 19'(product_q);

  // Both forms of every sum are built and the mode selects between the
  // saturated results, which keeps split_mode and its fanout off the
  // carry chains.
  assign butterfly1_i = base_i + wide_i + 19'sd1;
  assign butterfly1_q = base_q + wide_q + 19'sd1;
  assign butterfly2_i = base_i - wide_i + 19'sd1;
  assign butterfly2_q = base_q - wide_q + 19'sd1;

  assign split1_i = base_i - wide_q + 19'sd1;
  assign split1_q = base_q + wide_i + 19'sd1;
  assign split2_i = base_i + wide_q + 19'sd1;
  assign split2_q = wide_i - base_q + 19'sd1;

  // The butterfly has a register of its own, and the first butterfly of a
  // pair is held until the second one is ready.
  logic [31:0] out1;
  logic [31:0] out2;
  logic [31:0] first_out1;
  logic [31:0] first_out2;

  always_ff @(posedge gated_clock) begin
    if (split_mode) begin
      out1 <= {half_saturate(split1_i), half_saturate(split1_q)};
      out2 <= {half_saturate(split2_i), half_saturate(split2_q)};
    end else begin
      out1 <= {half_saturate(butterfly1_i), half_saturate(butterfly1_q)};
      out2 <= {half_saturate(butterfly2_i), half_saturate(butterfly2_q)};
    end
  end

  always_ff @(posedge gated_clock) begin
    if ((tone_phase && phase == PHASE_3) || result_slot) begin
      first_out1 <= out1;
      first_out2 <= out2;
    end
  end

  // ==========================================================================
  // IFFT store requests
  // ==========================================================================

  function automatic logic [9:0] bit_reverse(input logic [9:0] value);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      bit_reverse[bit_index] = value[9 - bit_index];
    end
  endfunction

  logic [9:0]  tone_sample;
  logic [31:0] tone_value;
  logic        tone_write;
  logic [63:0] stage_first;
  logic [63:0] stage_second;

  // Z[k] is loaded in phase 3 and Z[1024-k] in phase 0, each as a 32-bit
  // masked write of a[bitrev10(k)]
  always_comb begin
    tone_write  = 1'b0;
    tone_sample = bit_reverse(store_pair);
    tone_value  = out1;
    if (tone_phase && phase == PHASE_3 && store_valid) begin
      tone_write = 1'b1;
    end
    if (tone_phase && phase == PHASE_0 && store_valid && store_pair != 10'd0 && store_pair != LAST_PAIR) begin
      tone_write  = 1'b1;
      tone_sample = bit_reverse(10'd0 - store_pair);
      tone_value  = first_out2;
    end
  end

  always_comb begin
    if (stage == 4'd0) begin
      stage_first  = {first_out2, first_out1};
      stage_second = {out2, out1};
    end else begin
      stage_first  = {out1, first_out1};
      stage_second = {out2, first_out2};
    end
  end

  logic [1:0]  next_req;
  logic        next_write;
  logic [7:0]  next_addr0;
  logic [7:0]  next_addr1;
  logic [63:0] next_wdata0;
  logic [63:0] next_wdata1;
  logic [1:0]  next_mask0;
  logic [1:0]  next_mask1;
  logic [8:0]  output_word;

  assign output_word = step[8:0];

  always_comb begin
    next_req    = 2'b00;
    next_write  = 1'b0;
    next_addr0  = read_bank ? read_second : read_first;
    next_addr1  = read_bank ? read_first : read_second;
    next_wdata0 = write_bank ? stage_second : stage_first;
    next_wdata1 = write_bank ? stage_first : stage_second;
    next_mask0  = 2'b11;
    next_mask1  = 2'b11;

    if (tone_write) begin
      next_req[0] = !(^tone_sample[9:1]);
      next_req[1] = ^tone_sample[9:1];
      next_write  = 1'b1;
      next_addr0  = tone_sample[9:2];
      next_addr1  = tone_sample[9:2];
      next_wdata0 = {tone_value, tone_value};
      next_wdata1 = {tone_value, tone_value};
      next_mask0  = {tone_sample[0], !tone_sample[0]};
      next_mask1  = {tone_sample[0], !tone_sample[0]};
    end

    if (read_slot) begin
      next_req = 2'b11;
    end

    if (write_slot) begin
      next_req    = 2'b11;
      next_write  = 1'b1;
      next_addr0  = write_bank ? write_second : write_first;
      next_addr1  = write_bank ? write_first : write_second;
    end

    if (output_phase && !step[9]) begin
      next_req[0] = !(^output_word);
      next_req[1] = ^output_word;
      next_addr0  = output_word[8:1];
      next_addr1  = output_word[8:1];
    end
  end

  logic [1:0] ifft0_mask;
  logic [1:0] ifft1_mask;

  logic ifft_write;

  always_ff @(posedge gated_clock) begin
    if (!clear_n) begin
      ifft0_req  <= 1'b0;
      ifft1_req  <= 1'b0;
      ifft_write <= 1'b0;
    end else begin
      ifft0_req  <= next_req[0];
      ifft1_req  <= next_req[1];
      ifft_write <= next_write;
    end
  end

  assign ifft0_write = ifft_write;
  assign ifft1_write = ifft_write;

  always_ff @(posedge gated_clock) begin
    if (next_req[0]) begin
      ifft0_addr  <= next_addr0;
      ifft0_wdata <= next_wdata0;
      ifft0_mask  <= next_mask0;
    end
    if (next_req[1]) begin
      ifft1_addr  <= next_addr1;
      ifft1_wdata <= next_wdata1;
      ifft1_mask  <= next_mask1;
    end
  end

  assign ifft0_wmask = {{32{ifft0_mask[1]}}, {32{ifft0_mask[0]}}};
  assign ifft1_wmask = {{32{ifft1_mask[1]}}, {32{ifft1_mask[0]}}};

  // ==========================================================================
  // Replica writes
  // ==========================================================================

  // IFFT word {a[2w+1], a[2w]} = {I1, Q1, I0, Q0} becomes replica word
  // w = {Q1, I1, Q0, I0}, words 0 to 255 in u_repl(2b) and the rest in
  // u_repl(2b+1).
  logic [8:0]  replica_word;
  logic        replica_slot;
  logic [63:0] replica_source;

  assign replica_word   = 9'(step - 10'd5);
  assign replica_slot   = output_phase && step >= 10'd5 && step <= 10'd516;
  assign replica_source = (^replica_word) ? transport1 : transport0;

  always_ff @(posedge gated_clock) begin
    if (!clear_n) begin
      repl_wr_req  <= 4'd0;
      repl_wr_addr <= 8'd0;
    end else begin
      repl_wr_req <= 4'd0;
      if (replica_slot) begin
        repl_wr_req  <= 4'd1 << {pass_buffer, replica_word[8]};
        repl_wr_addr <= replica_word[7:0];
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (replica_slot) begin
      repl_wr_data <= {replica_source[47:32], replica_source[63:48], replica_source[15:0], replica_source[31:16]};
    end
  end

  // ==========================================================================
  // History release
  // ==========================================================================

  // Released once the words of the last pair are captured
  always_ff @(posedge gated_clock) begin
    if (!clear_n) begin
      hist_release <= 2'b00;
    end else begin
      hist_release <= 2'b00;
      if (capture_slot && product_pair == LAST_PAIR) begin
        hist_release <= pass_buffer ? 2'b10 : 2'b01;
      end
    end
  end

endmodule
