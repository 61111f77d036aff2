// ============================================================================
// ec_counters.sv : saturating event counters and replica timing
// ============================================================================

module ec_counters (
  input  logic        clk,
  input  logic        sys_core_rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  phase,
  /* verilator lint_on UNUSEDSIGNAL */

  // Clears, clk_half
  input  logic [6:0]  counter_clear,

  // Events
  input  logic        miss_event,
  input  logic        late_event,
  input  logic        stray_event,
  input  logic        applied_event,
  input  logic        pass_done,
  input  logic [1:0]  pass_tag,
  input  logic        last_tone,
  input  logic [1:0]  last_tone_tag,

  // Register values
  output logic [31:0] miss_count,
  output logic [31:0] late_count,
  output logic [31:0] stray_count,
  output logic [31:0] replica_count,
  output logic [31:0] replica_cycles,
  output logic [31:0] replica_latency,
  output logic [31:0] applied_count
);

  localparam int EVENTS = 5;

  logic              sample;
  logic [6:0]        clear;
  logic [EVENTS-1:0] event_in;
  logic [EVENTS-1:0] event_clear;
  logic [EVENTS-1:0] event_held_q;
  logic [EVENTS-1:0] event_step;
  logic [15:0]       event_low_q [EVENTS];
  logic [15:0]       event_high_q [EVENTS];
  logic [EVENTS-1:0] event_low_full_q;
  logic [EVENTS-1:0] event_high_full_q;
  logic              event_active;
  logic              event_clock;

  logic [15:0]       interval_low_q;
  logic [15:0]       interval_high_q;
  logic              interval_low_full_q;
  logic              interval_high_full_q;
  logic              interval_step;
  logic [31:0]       interval_q;
  logic              interval_started_q;
  logic [31:0]       interval_sample;
  logic [31:0]       interval_held_q;
  logic [31:0]       interval_candidate;

  logic [15:0]       elapsed_low_q [4];
  logic [15:0]       elapsed_high_q [4];
  logic [3:0]        elapsed_low_full_q;
  logic [3:0]        elapsed_high_full_q;
  logic [3:0]        elapsed_load;
  logic [3:0]        elapsed_step;
  logic [31:0]       elapsed_q [4];
  logic [3:0]        armed_q;
  logic [31:0]       latency_sample;
  logic [31:0]       latency_held_q;
  logic [31:0]       latency_candidate;
  logic              maxima_active;
  logic              maxima_clock;

  // The register file reads every count directly, so a count changes only
  // at the end of phase 0 or 2. Each event is also registered for one cycle,
  // so an event in phase 1 or 3 is counted at the next such edge, where a
  // clear still wins. The copy of an event in phase 0 or 2 is never used.
  assign sample = ~phase[0];
  assign clear  = sample ? counter_clear : 7'd0;

  // Every count is kept as two 16-bit halves with registered all-ones flags,
  // so that no carry or saturation test runs through 32 bits in one cycle.
  // The high half steps in the same cycle as the low half wraps.

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  assign event_in    = {applied_event, pass_done, stray_event, late_event, miss_event};
  assign event_clear = {clear[6], clear[3], clear[2], clear[1], clear[0]};

  assign event_step = {EVENTS{sample}} & (event_in | event_held_q) & ~(event_low_full_q & event_high_full_q);

  always_ff @(posedge clk or negedge sys_core_rst_n) begin
    if (!sys_core_rst_n) begin
      event_held_q <= '0;
    end else begin
      event_held_q <= event_in;
    end
  end

  // Counts change only on an event or a clear
  assign event_active = |(event_step | event_clear);

  ec_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_active),
    .test_enable (scan_en),
    .gated_clock (event_clock)
  );

  always_ff @(posedge event_clock or negedge sys_core_rst_n) begin
    if (!sys_core_rst_n) begin
      event_low_full_q  <= '0;
      event_high_full_q <= '0;
      for (int index = 0; index < EVENTS; index++) begin
        event_low_q[index]  <= 16'd0;
        event_high_q[index] <= 16'd0;
      end
    end else begin
      for (int index = 0; index < EVENTS; index++) begin
        if (event_clear[index]) begin
          event_low_q[index]       <= 16'd0;
          event_high_q[index]      <= 16'd0;
          event_low_full_q[index]  <= 1'b0;
          event_high_full_q[index] <= 1'b0;
        end else if (event_step[index]) begin
          event_low_q[index]      <= event_low_q[index] + 16'd1;
          event_low_full_q[index] <= (event_low_q[index] == 16'hFFFE);
          if (event_low_full_q[index]) begin
            event_high_q[index]      <= event_high_q[index] + 16'd1;
            event_high_full_q[index] <= (event_high_q[index] == 16'hFFFE);
          end
        end
      end
    end
  end

  assign miss_count    = {event_high_q[0], event_low_q[0]};
  assign late_count    = {event_high_q[1], event_low_q[1]};
  assign stray_count   = {event_high_q[2], event_low_q[2]};
  assign replica_count = {event_high_q[3], event_low_q[3]};
  assign applied_count = {event_high_q[4], event_low_q[4]};

  // --------------------------------------------------------------------------
  // Longest interval between completions
  // --------------------------------------------------------------------------

  assign interval_step = ~(interval_low_full_q & interval_high_full_q);

  always_ff @(posedge clk or negedge sys_core_rst_n) begin
    if (!sys_core_rst_n) begin
      interval_low_q       <= 16'd0;
      interval_high_q      <= 16'd0;
      interval_low_full_q  <= 1'b0;
      interval_high_full_q <= 1'b0;
      interval_started_q   <= 1'b0;
    end else begin
      if (pass_done) begin
        interval_low_q       <= 16'd1;
        interval_high_q      <= 16'd0;
        interval_low_full_q  <= 1'b0;
        interval_high_full_q <= 1'b0;
      end else if (interval_step) begin
        interval_low_q      <= interval_low_q + 16'd1;
        interval_low_full_q <= (interval_low_q == 16'hFFFE);
        if (interval_low_full_q) begin
          interval_high_q      <= interval_high_q + 16'd1;
          interval_high_full_q <= (interval_high_q == 16'hFFFE);
        end
      end
      if (clear[4]) begin
        interval_started_q <= 1'b0;
      end else if (pass_done) begin
        interval_started_q <= 1'b1;
      end
    end
  end

  assign interval_q         = {interval_high_q, interval_low_q};
  assign interval_sample    = (pass_done && interval_started_q) ? interval_q : 32'd0;
  assign interval_candidate = interval_sample | interval_held_q;

  always_ff @(posedge clk or negedge sys_core_rst_n) begin
    if (!sys_core_rst_n) begin
      interval_held_q <= 32'd0;
    end else begin
      interval_held_q <= interval_sample;
    end
  end

  always_ff @(posedge maxima_clock or negedge sys_core_rst_n) begin
    if (!sys_core_rst_n) begin
      replica_cycles <= 32'd0;
    end else begin
      if (clear[4]) begin
        replica_cycles <= 32'd0;
      end else if (sample && interval_candidate > replica_cycles) begin
        replica_cycles <= interval_candidate;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Longest latency from last tone to completion
  // --------------------------------------------------------------------------

  // One count per tag, because the last tone of symbol n+2 can arrive in
  // the same history store before the pass of symbol n has completed.
  // last_tone comes three cycles after the clk_half edge that took the
  // tone, so the count starts at 4 to measure from that edge.
  always_ff @(posedge clk or negedge sys_core_rst_n) begin
    if (!sys_core_rst_n) begin
      armed_q <= 4'd0;
    end else begin
      for (int tag = 0; tag < 4; tag++) begin
        if (last_tone && last_tone_tag == 2'(tag)) begin
          armed_q[tag] <= 1'b1;
        end else if (pass_done && pass_tag == 2'(tag)) begin
          armed_q[tag] <= 1'b0;
        end
      end
    end
  end

  for (genvar tag = 0; tag < 4; tag++) begin : g_elapsed
    assign elapsed_load[tag] = last_tone && last_tone_tag == 2'(tag);
    assign elapsed_step[tag] = armed_q[tag] && !(elapsed_low_full_q[tag] && elapsed_high_full_q[tag]);
    assign elapsed_q[tag]    = {elapsed_high_q[tag], elapsed_low_q[tag]};
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 4; tag++) begin
      if (elapsed_load[tag]) begin
        elapsed_low_q[tag]       <= 16'd4;
        elapsed_high_q[tag]      <= 16'd0;
        elapsed_low_full_q[tag]  <= 1'b0;
        elapsed_high_full_q[tag] <= 1'b0;
      end else if (elapsed_step[tag]) begin
        elapsed_low_q[tag]      <= elapsed_low_q[tag] + 16'd1;
        elapsed_low_full_q[tag] <= (elapsed_low_q[tag] == 16'hFFFE);
        if (elapsed_low_full_q[tag]) begin
          elapsed_high_q[tag]      <= elapsed_high_q[tag] + 16'd1;
          elapsed_high_full_q[tag] <= (elapsed_high_q[tag] == 16'hFFFE);
        end
      end
    end
  end

  assign latency_sample    = (pass_done && armed_q[pass_tag]) ? elapsed_q[pass_tag] : 32'd0;
  assign latency_candidate = latency_sample | latency_held_q;

  // A maximum can only rise while a candidate is held, or clear
  assign maxima_active = clear[4] | clear[5] | (sample & (|interval_candidate | |latency_candidate));

  ec_clock_gate u_maxima_gate (
    .clk         (clk),
    .enable      (maxima_active),
    .test_enable (scan_en),
    .gated_clock (maxima_clock)
  );

  always_ff @(posedge clk or negedge sys_core_rst_n) begin
    if (!sys_core_rst_n) begin
      latency_held_q <= 32'd0;
    end else begin
      latency_held_q <= latency_sample;
    end
  end

  always_ff @(posedge maxima_clock or negedge sys_core_rst_n) begin
    if (!sys_core_rst_n) begin
      replica_latency <= 32'd0;
    end else begin
      if (clear[5]) begin
        replica_latency <= 32'd0;
      end else if (sample && latency_candidate > replica_latency) begin
        replica_latency <= latency_candidate;
      end
    end
  end

endmodule
