// ============================================================================
// ec_tone_intake.sv : transmit tone port and tone history slots
// ============================================================================

module ec_tone_intake (
  input  logic        clk,
  input  logic        clk_half,
  input  logic        dp_core_clear_n,
  input  logic        dp_half_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  phase,

  // Tone port, clk_half
  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic [15:0] tone_data,
  input  logic        tone_sos,

  // Engine
  input  logic [1:0]  hist_release,
  input  logic        pass_hist_req,
  input  logic        pass_hist_bank,
  input  logic [7:0]  pass_hist_addr,

  // LMS
  input  logic        lms_hist_req,
  input  logic        lms_hist_bank,
  input  logic [7:0]  lms_hist_addr,

  // Store u_hist0
  output logic        hist0_req,
  output logic        hist0_write,
  output logic [7:0]  hist0_addr,
  output logic [63:0] hist0_wdata,
  output logic [63:0] hist0_wmask,

  // Store u_hist1
  output logic        hist1_req,
  output logic        hist1_write,
  output logic [7:0]  hist1_addr,
  output logic [63:0] hist1_wdata,
  output logic [63:0] hist1_wmask,

  // Symbol state
  output logic [1:0]  sym_pending,
  output logic        sym_oldest,
  output logic [1:0]  sym_valid,
  output logic [1:0]  sym_tag0,
  output logic [1:0]  sym_tag1,
  output logic [10:0] bank_count0,
  output logic [10:0] bank_count1,
  output logic        last_tone,
  output logic [1:0]  last_tone_tag
);

  logic        sample;

  // Port, clk_half
  logic        transfer;
  logic        port_valid_q;
  logic [15:0] port_data_q;
  logic        port_sos_q;
  logic        completes;
  logic        busy_after;
  logic        store_after;
  logic [1:0]  pending_seen_q;

  // Symbol sequence
  logic        in_progress_q;
  logic [9:0]  position_q;
  logic [1:0]  next_tag_q;
  logic        at_last;

  // Write stage
  logic        w_valid_q;
  logic [9:0]  w_index_q;
  logic [1:0]  w_tag_q;
  logic        w_first_q;
  logic        w_last_q;
  logic [15:0] w_data_q;
  logic        w_bank;
  logic [7:0]  w_addr;
  logic [10:0] w_count;
  logic [10:0] w_bank_count;
  logic [10:0] bank_count_q [2];
  logic [1:0]  sym_tag_q [2];
  logic [63:0] lane_mask;

  logic        write_enable;
  logic        write_clock;
  logic [1:0]  pending_set;
  logic [1:0]  pending_after_release;

  // clk_half signals are sampled at the end of phase 0 or 2 only
  assign sample = ~phase[0];

  // --------------------------------------------------------------------------
  // Tone port, clk_half
  // --------------------------------------------------------------------------

  // The sequence registers below change at the start of phase 1 or 3 and
  // include every tone taken before this clk_half edge. The tone taken at
  // this edge is added here, so tone_ready is 0 in time for a tone_sos that
  // would enter a pending store.
  assign transfer    = tone_valid & tone_ready;
  assign at_last     = &position_q;
  assign completes   = transfer & ~tone_sos & in_progress_q & at_last;
  assign busy_after  = (transfer & tone_sos) | (in_progress_q & ~completes);
  assign store_after = next_tag_q[0] ^ completes;

  always_ff @(posedge clk_half or negedge dp_half_rst_n) begin
    if (!dp_half_rst_n) begin
      port_valid_q <= 1'b0;
      tone_ready   <= 1'b0;
    end else begin
      port_valid_q <= transfer;
      tone_ready   <= busy_after | ~pending_seen_q[store_after];
    end
  end

  always_ff @(posedge clk_half) begin
    if (transfer) begin
      port_data_q <= tone_data;
      port_sos_q  <= tone_sos;
    end
  end

  // --------------------------------------------------------------------------
  // Symbol sequence and write stage, gated clock
  // --------------------------------------------------------------------------

  // Open in reset as well, so that the synchronous clear reaches the
  // registers behind the gate
  assign write_enable = port_valid_q | w_valid_q | ~dp_core_clear_n;

  ec_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  // A tone_sos tone restarts at tone 0 in the same store and tag. A tone
  // without tone_sos outside a symbol is dropped.
  always_ff @(posedge write_clock) begin
    if (!dp_core_clear_n) begin
      in_progress_q <= 1'b0;
      position_q    <= 10'd0;
      next_tag_q    <= 2'd0;
      w_valid_q     <= 1'b0;
    end else if (sample) begin
      w_valid_q <= port_valid_q & (port_sos_q | in_progress_q);
      if (port_valid_q && port_sos_q) begin
        in_progress_q <= 1'b1;
        position_q    <= 10'd1;
      end else if (port_valid_q && in_progress_q) begin
        position_q <= position_q + 10'd1;
        if (at_last) begin
          in_progress_q <= 1'b0;
          next_tag_q    <= next_tag_q + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge write_clock) begin
    if (sample && port_valid_q) begin
      w_index_q <= port_sos_q ? 10'd0 : position_q;
      w_tag_q   <= next_tag_q;
      w_first_q <= port_sos_q & ~in_progress_q;
      w_last_q  <= ~port_sos_q & at_last;
      w_data_q  <= port_data_q;
    end
  end

  // --------------------------------------------------------------------------
  // Store state at the tone write
  // --------------------------------------------------------------------------

  // bank_count keeps the highest tone written since the tag was set, so a
  // restarted symbol still marks the tones that its first attempt overwrote.
  assign w_bank       = w_tag_q[0];
  assign w_addr       = w_index_q[9:2];
  assign w_count      = {1'b0, w_index_q} + 11'd1;
  assign w_bank_count = bank_count_q[w_bank];

  always_ff @(posedge write_clock) begin
    if (!dp_core_clear_n) begin
      sym_valid       <= 2'b00;
      sym_tag_q[0]    <= 2'd0;
      sym_tag_q[1]    <= 2'd0;
      bank_count_q[0] <= 11'd0;
      bank_count_q[1] <= 11'd0;
    end else if (sample && w_valid_q) begin
      if (w_first_q) begin
        sym_valid[w_bank]    <= 1'b1;
        sym_tag_q[w_bank]    <= w_tag_q;
        bank_count_q[w_bank] <= w_count;
      end else if (w_count > w_bank_count) begin
        bank_count_q[w_bank] <= w_count;
      end
    end
  end

  assign sym_tag0    = sym_tag_q[0];
  assign sym_tag1    = sym_tag_q[1];
  assign bank_count0 = bank_count_q[0];
  assign bank_count1 = bank_count_q[1];

  // --------------------------------------------------------------------------
  // Pending symbols
  // --------------------------------------------------------------------------

  assign pending_set           = (sample & w_valid_q & w_last_q) ? (2'b01 << w_bank) : 2'b00;
  assign pending_after_release = sym_pending & ~hist_release;

  always_ff @(posedge clk) begin
    if (!dp_core_clear_n) begin
      sym_pending    <= 2'b00;
      sym_oldest     <= 1'b0;
      pending_seen_q <= 2'b00;
      last_tone      <= 1'b0;
      last_tone_tag  <= 2'd0;
    end else begin
      sym_pending <= pending_set | pending_after_release;
      if (|pending_set) begin
        sym_oldest <= pending_after_release[~w_bank] ? ~w_bank : w_bank;
      end else if (hist_release[sym_oldest]) begin
        sym_oldest <= ~sym_oldest;
      end

      // Copy read by tone_ready, updated at the start of phase 1 or 3
      if (sample) begin
        pending_seen_q <= sym_pending;
      end

      last_tone <= |pending_set;
      if (|pending_set) begin
        last_tone_tag <= w_tag_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // History slot multiplexer
  // --------------------------------------------------------------------------

  assign lane_mask = {{16{w_index_q[1:0] == 2'd3}},
                      {16{w_index_q[1:0] == 2'd2}},
                      {16{w_index_q[1:0] == 2'd1}},
                      {16{w_index_q[1:0] == 2'd0}}};

  always_comb begin
    case (phase)
      2'd1: begin
        hist0_req   = pass_hist_req & ~pass_hist_bank;
        hist1_req   = pass_hist_req & pass_hist_bank;
        hist0_write = 1'b0;
        hist1_write = 1'b0;
        hist0_addr  = pass_hist_addr;
        hist1_addr  = pass_hist_addr;
      end
      2'd3: begin
        hist0_req   = lms_hist_req & ~lms_hist_bank;
        hist1_req   = lms_hist_req & lms_hist_bank;
        hist0_write = 1'b0;
        hist1_write = 1'b0;
        hist0_addr  = lms_hist_addr;
        hist1_addr  = lms_hist_addr;
      end
      default: begin
        hist0_req   = w_valid_q & ~w_bank;
        hist1_req   = w_valid_q & w_bank;
        hist0_write = 1'b1;
        hist1_write = 1'b1;
        hist0_addr  = w_addr;
        hist1_addr  = w_addr;
      end
    endcase
  end

  assign hist0_wdata = {4{w_data_q}};
  assign hist1_wdata = hist0_wdata;
  assign hist0_wmask = lane_mask;
  assign hist1_wmask = lane_mask;

endmodule
