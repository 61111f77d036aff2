// ============================================================================
// ec_clock_reset.sv : clock dividers, phase counter and reset release
// ============================================================================

module ec_clock_reset (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       div_align,
  input  logic       scan_mode,
  input  logic       restart,
  output logic       core_clock,
  output logic       half_clock,
  output logic       qtr_clock,
  output logic [1:0] phase,
  output logic [1:0] phase_load,
  output logic       sys_core_rst_n,
  output logic       sys_half_rst_n,
  output logic       dp_core_rst_n,
  output logic       dp_core_clear_n,
  output logic       dp_half_rst_n,
  output logic       dp_qtr_rst_n,
  output logic       datapath_reset,
  output logic       align_error
);

  logic       half_divider_q;
  logic       qtr_divider_q;
  logic       align_q;
  logic [1:0] target_q;
  logic [1:0] target_next;
  logic [1:0] phase_q;
  logic [1:0] phase_step;
  logic [1:0] phase_next;
  logic       in_reset;
  logic       misaligned;
  logic       odd_entry;
  logic       release_window;
  logic       aligned_edge;
  logic       sync_rst_n;
  logic       sys_clear_n;
  logic       restart_q;
  logic       datapath_ok;
  logic       dp_request_q;
  logic       reset_seen_q;
  logic       core_assert_edge;
  logic       sys_release_q;
  logic       dp_release_q;
  logic       sys_core_held_q;
  logic       sys_half_held_q;
  logic       dp_core_held_q;
  logic       dp_core_clear_q;
  logic       dp_half_held_q;
  logic       dp_qtr_held_q;
  logic       align_pending_q;
  logic       align_error_q;

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------

  sg13g2_dlygate4sd1_1 u_core_delay (
    .A (clk_core),
    .X (core_clock)
  );

  sg13g2_mux2_2 u_half_mux (
    .A0 (half_divider_q),
    .A1 (core_clock),
    .S  (scan_mode),
    .X  (half_clock)
  );

  sg13g2_mux2_2 u_qtr_mux (
    .A0 (qtr_divider_q),
    .A1 (core_clock),
    .S  (scan_mode),
    .X  (qtr_clock)
  );

  // --------------------------------------------------------------------------
  // Phase target and phase counter
  // --------------------------------------------------------------------------

  // The target jumps to phase 1 on div_align. In reset the phase counter
  // follows it at once. After reset it only waits for the target, so a
  // divided clock phase is stretched and never shortened.
  always_comb begin
    target_next = align_q ? 2'd1 : target_q + 2'd1;
    phase_step  = phase_q + 2'd1;
    if (in_reset || phase_step == target_next) begin
      phase_next = target_next;
    end else begin
      phase_next = phase_q;
    end
  end

  always_ff @(posedge core_clock) begin
    align_q  <= div_align;
    target_q <= target_next;
    phase_q  <= phase_next;
  end

  // phase_load feeds the copies of the counter beside each consumer
  assign phase      = phase_q;
  assign phase_load = phase_next;

  // The dividers load the next phase that the phase counter takes, so the
  // two never disagree. Their inputs come from the tree back to the root.
  always_ff @(posedge clk_core) begin
    half_divider_q <= ~phase_next[0];
    qtr_divider_q  <= ~phase_next[1];
  end

  // Phase events
  assign in_reset       = ~sys_clear_n | (sys_core_held_q & ~sys_release_q);
  assign misaligned     = align_q & (target_q != 2'd0) & ~in_reset;
  assign odd_entry      = phase_next[0] & ~phase_q[0];
  assign release_window = phase_next == 2'd3;
  assign aligned_edge   = (phase_q == 2'd3) & (phase_next == 2'd0);
  assign core_assert_edge = (phase_q == 2'd0) & (phase_next == 2'd1);

  // --------------------------------------------------------------------------
  // Reset sources
  // --------------------------------------------------------------------------

  // rst_n is synchronized for assertion as well as release, so that every
  // reset asserts at a clock edge. clk_core runs while rst_n is asserted.
  ec_sync u_reset_sync (
    .clk (core_clock),
    .d   (rst_n),
    .q   (sync_rst_n)
  );

  // The clear follows rst_n in shift mode, because the synchronizer is a
  // scan chain segment that toggles while shifting.
  assign sys_clear_n = scan_mode ? rst_n : sync_rst_n;

  // CTRL.RESTART is sampled at the end of phase 0 or 2
  always_ff @(posedge core_clock or negedge sys_clear_n) begin
    if (!sys_clear_n) begin
      restart_q <= 1'b0;
    end else if (!phase_q[0]) begin
      restart_q <= restart;
    end
  end

  assign datapath_ok = ~restart_q & ~misaligned;

  // --------------------------------------------------------------------------
  // Release requests
  // --------------------------------------------------------------------------

  // The release flags change only when phase 3 is entered or held, so that
  // the domain reset registers see a change first at the aligned edge, in
  // both directions, and the clk_core registers that the other domains
  // read keep the phase rules of their crossings. They stay low until one
  // aligned edge has passed after the clear, because a short clear may
  // otherwise end before a domain reset register has seen it. A datapath
  // reset request while the datapath runs is kept until an aligned edge
  // has seen dp_release_q low, because an out-of-phase div_align lasts one
  // cycle and may fall outside phase 3.
  always_ff @(posedge core_clock) begin
    if (!sys_clear_n) begin
      reset_seen_q <= 1'b0;
    end else if (aligned_edge) begin
      reset_seen_q <= 1'b1;
    end

    if (release_window) begin
      sys_release_q <= sys_clear_n & reset_seen_q;
      dp_release_q  <= sys_clear_n & reset_seen_q & datapath_ok & ~dp_request_q;
    end

    if (!sys_clear_n || (aligned_edge && !dp_release_q)) begin
      dp_request_q <= 1'b0;
    end else if (!datapath_ok && dp_release_q) begin
      dp_request_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Domain reset registers
  // --------------------------------------------------------------------------

  // These registers store 1 in reset and drive the outputs inverted. The
  // clk_half and clk_qtr registers assert at the aligned edge, and the
  // clk_core registers at the start of phase 1, so that clk_core registers
  // read by clk_half and clk_qtr registers keep the phase rules of their
  // crossings. All release at the aligned edge.
  always_ff @(posedge core_clock) begin
    if (core_assert_edge && !sys_release_q) begin
      sys_core_held_q <= 1'b1;
    end else if (aligned_edge && sys_release_q) begin
      sys_core_held_q <= 1'b0;
    end
  end

  always_ff @(posedge half_clock) begin
    sys_half_held_q <= ~sys_release_q;
  end

  always_ff @(posedge core_clock) begin
    if (core_assert_edge && !dp_release_q) begin
      dp_core_held_q <= 1'b1;
    end else if (aligned_edge && dp_release_q) begin
      dp_core_held_q <= 1'b0;
    end
  end

  always_ff @(posedge half_clock) begin
    dp_half_held_q <= ~dp_release_q;
  end

  // Synchronous clear of the clk_core registers of the engine, the reader,
  // the LMS and the tone intake, which the counters, the register file and
  // the coefficient port read while they keep running. It follows the
  // release flag at the aligned edge, like the clk_half and clk_qtr
  // registers, so the registers that it clears take their reset values at
  // the start of phase 1 and keep them through the aligned edge of the
  // release, the edges of dp_core_held_q. It clears through data pins
  // alone, so every path from it is timed in one clk_core cycle.
  always_ff @(posedge core_clock) begin
    if (aligned_edge) begin
      dp_core_clear_q <= ~dp_release_q;
    end
  end

  always_ff @(posedge qtr_clock) begin
    dp_qtr_held_q <= ~dp_release_q;
  end

  // Shift mode bypass
  assign sys_core_rst_n = scan_mode ? rst_n : ~sys_core_held_q;
  assign sys_half_rst_n = scan_mode ? rst_n : ~sys_half_held_q;
  assign dp_core_rst_n  = scan_mode ? rst_n : ~dp_core_held_q;
  assign dp_half_rst_n  = scan_mode ? rst_n : ~dp_half_held_q;
  assign dp_qtr_rst_n   = scan_mode ? rst_n : ~dp_qtr_held_q;
  assign dp_core_clear_n = ~dp_core_clear_q;

  // Datapath reset state for STATUS, a clk_half register
  assign datapath_reset = dp_half_held_q;

  // --------------------------------------------------------------------------
  // Alignment error
  // --------------------------------------------------------------------------

  // align_error is held for one clk_half cycle from the start of phase 1 or
  // 3, so that the register file samples it exactly once.
  always_ff @(posedge core_clock) begin
    if (!sys_clear_n) begin
      align_pending_q <= 1'b0;
    end else if (misaligned) begin
      align_pending_q <= 1'b1;
    end else if (odd_entry) begin
      align_pending_q <= 1'b0;
    end

    if (odd_entry) begin
      align_error_q <= align_pending_q & sys_clear_n;
    end
  end

  assign align_error = align_error_q;

endmodule
