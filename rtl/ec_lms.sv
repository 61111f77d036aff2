// ============================================================================
// ec_lms.sv : error windows and LMS coefficient update
// ============================================================================

module ec_lms (
  input  logic        clk,
  input  logic        clk_half,
  input  logic        dp_core_clear_n,
  input  logic        dp_half_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  phase,

  // Error port, clk_half
  input  logic        err_valid,
  input  logic [27:0] err_data,

  // Control, clk_half
  input  logic        ctrl_adapt,
  input  logic [4:0]  ctrl_step,

  // Receive symbol ends
  input  logic        window_event,
  input  logic        window_cancelled,
  input  logic [1:0]  window_tag,

  // History state
  input  logic [1:0]  sym_valid,
  input  logic [1:0]  sym_tag0,
  input  logic [1:0]  sym_tag1,
  input  logic [10:0] bank_count0,
  input  logic [10:0] bank_count1,

  // History read, phase 3 slot
  output logic        lms_hist_req,
  output logic        lms_hist_bank,
  output logic [7:0]  lms_hist_addr,
  input  logic [63:0] hist0_rdata,
  input  logic [63:0] hist1_rdata,

  // Coefficient read, phase 0 slot, and write, phase 2 slot
  output logic        lms_rd_req,
  output logic        lms_rd_sel,
  output logic [7:0]  lms_rd_addr,
  output logic        lms_wr_req,
  output logic        lms_wr_sel,
  output logic [7:0]  lms_wr_addr,
  output logic [63:0] lms_wr_data,
  output logic [63:0] lms_wr_mask,
  output logic [1:0]  lms_open_valid,
  output logic [9:0]  lms_open_index0,
  output logic [9:0]  lms_open_index1,
  input  logic [63:0] coef0_rdata,
  input  logic [63:0] coef1_rdata,

  // Events
  output logic        late_event,
  output logic        stray_event,
  output logic        applied_event
);

  logic               sample;

  // Port and control
  logic               err_valid_q;
  logic [27:0]        err_data_q;
  logic               adapt_q;
  logic [4:0]         step_q;

  // Window
  logic               window_open_q;
  logic [1:0]         window_tag_q;
  logic [9:0]         window_count_q;
  logic               window_passed_q;
  logic               opening;
  logic               open_now;
  logic [1:0]         tag_now;
  logic [9:0]         count_now;
  logic               next_held;
  logic               passed_now;
  logic               take;
  logic               accept;

  // Stage A, error in window
  logic               a_valid_q;
  logic [9:0]         a_index_q;
  logic [1:0]         a_tag_q;
  logic               a_passed_q;
  logic [27:0]        a_error_q;

  // Late rule
  logic [1:0]         store_tag;
  logic [10:0]        store_count;
  logic               store_valid;
  logic               holds_symbol;
  logic               holds_next;
  logic               on_time;

  // Stage B, applied error waiting for its tone
  logic               b_valid_q;
  logic [9:0]         b_index_q;
  logic               b_bank_q;
  logic [27:0]        b_error_q;

  // Stage C, operands of the four products
  logic [63:0]        hist_word;
  logic [15:0]        tone;
  logic               c_valid_q;
  logic [9:0]         c_index_q;
  logic [27:0]        c_error_q;
  logic [8:0]         c_x_i_q;
  logic [8:0]         c_x_q_q;
  logic [4:0]         c_step_q;

  // Shared multiplier and accumulator
  logic signed [13:0] factor_error_q;
  logic signed [8:0]  factor_tone_q;
  logic signed [17:0] product_low_q;
  logic signed [18:0] product_high_q;
  logic               accumulate_q;
  logic               gradient_load_q;
  logic signed [23:0] c_round_q;
  logic signed [23:0] addend;
  logic signed [23:0] sum;
  logic signed [23:0] accumulator_q;
  logic signed [23:0] gradient_i_q;
  logic [4:0]         gradient_step_q;

  // Open coefficients, read group and write group
  logic               read_valid_q;
  logic [9:0]         read_index_q;
  logic               write_valid_q;
  logic [9:0]         write_index_q;
  logic [63:0]        coef_word;
  logic [31:0]        coef_read;
  logic [31:0]        coef_q;

  // Stage W, updated coefficient
  logic signed [23:0] d_i;
  logic signed [23:0] d_q;
  logic signed [16:0] d_i_q;
  logic signed [16:0] d_q_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic               w_valid_q;
  logic [9:0]         w_index_q;
  logic [31:0]        w_coef_q;

  logic               pipe_enable;
  logic               pipe_clock;

  // clk_half signals are sampled at the end of phase 0 or 2 only
  assign sample = ~phase[0];

  // --------------------------------------------------------------------------
  // Error port registers, clk_half
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_half or negedge dp_half_rst_n) begin
    if (!dp_half_rst_n) begin
      err_valid_q <= 1'b0;
    end else begin
      err_valid_q <= err_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    if (err_valid) begin
      err_data_q <= err_data;
    end
  end

  // --------------------------------------------------------------------------
  // Control copies
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!dp_core_clear_n) begin
      adapt_q <= 1'b0;
      step_q  <= 5'd0;
    end else if (sample) begin
      adapt_q <= ctrl_adapt;
      step_q  <= ctrl_step;
    end
  end

  // --------------------------------------------------------------------------
  // Error windows
  // --------------------------------------------------------------------------

  // Every receive symbol end closes the open window. It opens the next one
  // when the symbol was cancelled and ADAPT is set. An error tone taken in
  // the same cycle belongs to the new window.
  assign opening   = window_event & window_cancelled & adapt_q;
  assign open_now  = window_event ? opening : window_open_q;
  assign tag_now   = window_event ? window_tag : window_tag_q;
  assign count_now = window_event ? 10'd0 : window_count_q;
  assign take      = sample & err_valid_q;
  assign accept    = take & open_now;

  // Tags repeat after four symbols, so the window also notes whether its
  // store has held symbol n+2. After that a store tagged n holds n+4.
  assign next_held  = sym_valid[tag_now[0]] & ((tag_now[0] ? sym_tag1 : sym_tag0) == (tag_now + 2'd2));
  assign passed_now = (window_passed_q & ~window_event) | next_held;

  always_ff @(posedge clk) begin
    if (!dp_core_clear_n) begin
      window_open_q   <= 1'b0;
      window_tag_q    <= 2'd0;
      window_count_q  <= 10'd0;
      window_passed_q <= 1'b0;
      stray_event     <= 1'b0;
    end else begin
      window_open_q   <= open_now & ~(accept & (&count_now));
      window_tag_q    <= tag_now;
      window_count_q  <= count_now + 10'(accept);
      window_passed_q <= passed_now;
      stray_event     <= take & ~open_now;
    end
  end

  // --------------------------------------------------------------------------
  // History read and late rule
  // --------------------------------------------------------------------------

  // Tone k of symbol n stays in its store until tone k of symbol n+2 is
  // written. bank_count includes every tone write up to phase 2, so the
  // check made in the phase 3 read slot matches the data read.
  assign store_tag    = a_tag_q[0] ? sym_tag1 : sym_tag0;
  assign store_count  = a_tag_q[0] ? bank_count1 : bank_count0;
  assign store_valid  = sym_valid[a_tag_q[0]];
  assign holds_symbol = store_tag == a_tag_q;
  assign holds_next   = store_tag == (a_tag_q + 2'd2);
  assign on_time      = store_valid & ((holds_symbol & ~a_passed_q) | (holds_next & (store_count <= {1'b0, a_index_q})));

  assign lms_hist_req  = a_valid_q;
  assign lms_hist_bank = a_tag_q[0];
  assign lms_hist_addr = a_index_q[9:2];

  always_ff @(posedge clk) begin
    if (!dp_core_clear_n) begin
      a_valid_q     <= 1'b0;
      b_valid_q     <= 1'b0;
      late_event    <= 1'b0;
      applied_event <= 1'b0;
    end else begin
      if (accept) begin
        a_valid_q <= 1'b1;
      end else if (phase == 2'd3) begin
        a_valid_q <= 1'b0;
      end
      if (phase == 2'd3) begin
        b_valid_q <= a_valid_q & on_time;
      end
      late_event    <= (phase == 2'd3) & a_valid_q & ~on_time;
      applied_event <= (phase == 2'd3) & a_valid_q & on_time;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient read and open marks
  // --------------------------------------------------------------------------

  // Each applied error takes the multiplier for one group of four cycles,
  // reads its coefficient in the phase 0 slot of the next group and writes
  // it in the phase 2 slot of the group after. A coefficient is open from
  // that read through that write.
  always_ff @(posedge clk) begin
    if (!dp_core_clear_n) begin
      c_valid_q     <= 1'b0;
      read_valid_q  <= 1'b0;
      write_valid_q <= 1'b0;
      w_valid_q     <= 1'b0;
    end else begin
      if (phase == 2'd2) begin
        c_valid_q <= b_valid_q;
      end
      if (phase == 2'd3) begin
        read_valid_q  <= c_valid_q;
        write_valid_q <= read_valid_q;
      end else if (phase == 2'd2) begin
        write_valid_q <= 1'b0;
      end
      if (phase == 2'd0) begin
        w_valid_q <= write_valid_q;
      end
    end
  end

  assign lms_rd_req      = c_valid_q;
  assign lms_rd_sel      = c_index_q[9];
  assign lms_rd_addr     = c_index_q[8:1];
  assign lms_open_valid  = {write_valid_q, read_valid_q};
  assign lms_open_index0 = read_index_q;
  assign lms_open_index1 = write_index_q;

  // --------------------------------------------------------------------------
  // Data pipeline, gated clock
  // --------------------------------------------------------------------------

  // Open in reset as well, for simulations that start in reset
  assign pipe_enable = err_valid_q | a_valid_q | b_valid_q | c_valid_q | read_valid_q | write_valid_q
                     | ~dp_core_clear_n;

  ec_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clock (pipe_clock)
  );

  // Stage A at the end of phase 0 or 2, stage B at the end of phase 3
  always_ff @(posedge pipe_clock) begin
    if (accept) begin
      a_index_q  <= count_now;
      a_tag_q    <= tag_now;
      a_passed_q <= passed_now;
      a_error_q  <= err_data_q;
    end
    if (phase == 2'd3 && a_valid_q) begin
      b_index_q <= a_index_q;
      b_bank_q  <= a_tag_q[0];
      b_error_q <= a_error_q;
    end
  end

  // Stage C takes the tone in the phase 2 cycle after the history read
  assign hist_word = b_bank_q ? hist1_rdata : hist0_rdata;
  assign tone      = hist_word[16*b_index_q[1:0] +: 16];

  always_ff @(posedge pipe_clock) begin
    if (phase == 2'd2 && b_valid_q) begin
      c_index_q <= b_index_q;
      c_error_q <= b_error_q;
      c_x_i_q   <= (tone[15:8] == 8'h80) ? 9'd0 : {tone[15:8], 1'b1};
      c_x_q_q   <= (tone[7:0] == 8'h80) ? 9'd0 : {tone[7:0], 1'b1};
      c_step_q  <= step_q;
      c_round_q <= (step_q == 5'd0) ? 24'sd0 : (24'sd1 <<< (step_q - 5'd1));
    end
  end

  // Products in phases 3, 0, 1 and 2: E_I x_I, E_Q x_Q, E_Q x_I, -E_I x_Q.
  // The factors are loaded one cycle ahead, so that no phase decode and no
  // history read data lie ahead of the multiplier. x_Q is negated for the
  // last product, which lets the accumulator always add.
  always_ff @(posedge pipe_clock) begin
    case (phase)
      2'd2: begin
        factor_error_q <= b_error_q[27:14];
        factor_tone_q  <= (tone[15:8] == 8'h80) ? 9'd0 : {tone[15:8], 1'b1};
      end
      2'd3: begin
        factor_error_q <= c_error_q[13:0];
        factor_tone_q  <= c_x_q_q;
      end
      2'd0: begin
        factor_error_q <= c_error_q[13:0];
        factor_tone_q  <= c_x_i_q;
      end
      default: begin
        factor_error_q <= c_error_q[27:14];
        factor_tone_q  <= 9'd0 - c_x_q_q;
      end
    endcase
  end

  // The tone factor is cut at bit 4 and the two slice products are summed
  // in the accumulator, because the whole 14x9 product with its carry chain
  // misses the clk_core period once routed.
  always_ff @(posedge pipe_clock) begin
    if (c_valid_q) begin
      product_low_q  <= factor_error_q * $signed({1'b0, factor_tone_q[3:0]});
      product_high_q <= factor_error_q * $signed(factor_tone_q[8:4]);
    end
  end

  // Accumulator controls for phases 1 and 3, and the G_I capture in phase 1
  always_ff @(posedge clk) begin
    if (!dp_core_clear_n) begin
      accumulate_q    <= 1'b0;
      gradient_load_q <= 1'b0;
    end else begin
      accumulate_q    <= ~phase[0];
      gradient_load_q <= (phase == 2'd0);
    end
  end

  // The rounding constant enters with the first product of each component,
  // phase 1 leaves G_I + constant and phase 3 leaves G_Q + constant. It is
  // registered with the step, because its decode ahead of the 24-bit adder
  // made this the slowest path of the block.
  assign addend = accumulate_q ? accumulator_q : c_round_q;
  assign sum    = addend + 24'(product_low_q) + (24'(product_high_q) <<< 4);

  always_ff @(posedge pipe_clock) begin
    if (read_valid_q) begin
      accumulator_q <= sum;
      if (gradient_load_q) begin
        gradient_i_q    <= sum;
        gradient_step_q <= c_step_q;
      end
    end
  end

  // Coefficient in phase 3. The previous update is written after this read
  // was made, so its result is taken from stage W.
  assign coef_word = read_index_q[9] ? coef1_rdata : coef0_rdata;
  assign coef_read = read_index_q[0] ? coef_word[63:32] : coef_word[31:0];

  always_ff @(posedge pipe_clock) begin
    if (phase == 2'd3 && c_valid_q) begin
      read_index_q <= c_index_q;
    end
    if (phase == 2'd3 && read_valid_q) begin
      write_index_q <= read_index_q;
      coef_q        <= (w_valid_q && w_index_q == read_index_q) ? w_coef_q : coef_read;
    end
  end

  // Shift in phase 0 and saturating update in phase 1, ahead of the
  // phase 2 write slot. |G| < 2^22, so every step above 22 rounds to zero.
  // D is clamped to 17 bits, which keeps every saturated result, so the
  // update is an 18-bit add.
  assign d_i   = (gradient_step_q > 5'd22) ? 24'sd0 : (gradient_i_q >>> gradient_step_q);
  assign d_q   = (gradient_step_q > 5'd22) ? 24'sd0 : (accumulator_q >>> gradient_step_q);
  assign sum_i = 18'(signed'(coef_q[31:16])) + 18'(d_i_q);
  assign sum_q = 18'(signed'(coef_q[15:0])) + 18'(d_q_q);

  always_ff @(posedge pipe_clock) begin
    if (phase == 2'd0 && write_valid_q) begin
      w_index_q <= write_index_q;
      d_i_q     <= clamp(d_i);
      d_q_q     <= clamp(d_q);
    end
    if (phase == 2'd1 && w_valid_q) begin
      w_coef_q <= {saturate(sum_i), saturate(sum_q)};
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient write, phase 2 slot
  // --------------------------------------------------------------------------

  assign lms_wr_req  = w_valid_q;
  assign lms_wr_sel  = w_index_q[9];
  assign lms_wr_addr = w_index_q[8:1];
  assign lms_wr_data = {w_coef_q, w_coef_q};
  assign lms_wr_mask = w_index_q[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [16:0] clamp(input logic signed [23:0] value);
    if (value > 24'sd65535) begin
      return 17'sd65535;
    end else if (value < -24'sd65536) begin
      return -17'sd65536;
    end
    return value[16:0];
  endfunction

endmodule
