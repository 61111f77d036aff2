// ============================================================================
// tb_dmt_ec.sv : self-checking top-level testbench of dmt_ec
// ============================================================================

module tb_dmt_ec;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int TONES                 = 1024;
  localparam int SYMBOL_CORE           = 35328;
  localparam int SYMBOL_QTR            = 8832;
  localparam int LEAD_CYCLES           = 12000;
  localparam int PASS_DEADLINE         = 11600;
  localparam int ERROR_BOUND           = 19200;
  localparam int FREE_ERROR_DELAY      = 2000;
  localparam int LATE_MARGIN           = 400;
  localparam int ERROR_SPACING         = 4;
  localparam int RX_LATENCY            = 3;
  localparam int LOOKAHEAD             = 128;
  localparam int MAX_SYMBOLS           = 8;
  localparam int MAX_SAMPLES           = (MAX_SYMBOLS + 1) * SYMBOL_QTR;
  localparam int PLAYED_SAMPLES        = 2208;
  localparam int MAX_PLAYED            = (MAX_SYMBOLS + 1) * PLAYED_SAMPLES;
  localparam int MAX_OBSERVED          = 12 * SYMBOL_QTR;
  localparam int AXI_TIMEOUT           = 400;
  localparam int READY_BOUND           = 8;
  localparam int RELEASE_BOUND         = 5;
  localparam int REPLICA_CYCLES_LIMIT  = 35328;
  localparam int REPLICA_LATENCY_LIMIT = 12000;

  // registers
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CTRL            = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_FIR_TAPS        = 12'h00C;
  localparam logic [11:0] REG_MISS_COUNT      = 12'h010;
  localparam logic [11:0] REG_LATE_COUNT      = 12'h014;
  localparam logic [11:0] REG_STRAY_COUNT     = 12'h018;
  localparam logic [11:0] REG_REPLICA_COUNT   = 12'h01C;
  localparam logic [11:0] REG_REPLICA_CYCLES  = 12'h020;
  localparam logic [11:0] REG_REPLICA_LATENCY = 12'h024;
  localparam logic [11:0] REG_APPLIED_COUNT   = 12'h028;
  localparam logic [11:0] REG_COEF_INDEX      = 12'h030;
  localparam logic [11:0] REG_COEF_DATA       = 12'h034;
  localparam logic [11:0] REG_FIR_COEF        = 12'h100;

  localparam logic [31:0] BLOCK_ID     = 32'h0EC1_7A02;
  localparam logic [31:0] CTRL_RESET   = 32'h0000_0400;
  localparam logic [31:0] CTRL_ADAPT   = 32'h0000_0001;
  localparam logic [31:0] CTRL_RESTART = 32'h0000_0002;

  localparam int STATUS_ALIGN_ERROR  = 0;
  localparam int STATUS_CLIPPED      = 1;
  localparam int STATUS_ENGINE_BUSY  = 8;
  localparam int STATUS_LOCKED       = 9;
  localparam int STATUS_DATAPATH_RST = 10;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // halfband coefficients, Q1.15
  localparam int HALFBAND_FIRST [15] = '{20805, -6789, 3902, -2612, 1860, -1361, 1003, -735,
                                         532, -376, 258, -169, 103, -57, 26};
  localparam int HALFBAND_SECOND [5] = '{20292, -5391, 1984, -600, 85};

  // write channel order
  localparam int TOGETHER      = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST    = 2;

  // cleaned sample check
  localparam int CHECK_OFF   = 0;
  localparam int CHECK_ZERO  = 1;
  localparam int CHECK_MODEL = 2;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk_core;
  logic        rst_n;
  logic        div_align;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        tone_valid;
  logic        tone_ready;
  logic [15:0] tone_data;
  logic        tone_sos;
  logic        err_valid;
  logic [27:0] err_data;
  logic [15:0] rx_data;
  logic        rx_sym;
  logic [15:0] tap_data;
  logic [15:0] cln_data;
  logic        cln_sym;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  dmt_ec dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .div_align     (div_align),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tone_valid    (tone_valid),
    .tone_ready    (tone_ready),
    .tone_data     (tone_data),
    .tone_sos      (tone_sos),
    .err_valid     (err_valid),
    .err_data      (err_data),
    .rx_data       (rx_data),
    .rx_sym        (rx_sym),
    .tap_data      (tap_data),
    .cln_data      (cln_data),
    .cln_sym       (cln_sym),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  // Shared state takes its first value here and not in the main initial
  // block. Verilator 5.046 can otherwise carry a value assigned there past
  // later writes from the other processes.

  string  test_name;
  bit     trace           = 1'b0;
  int     error_count     = 0;
  longint watchdog_cycles = 500000;

  // clock and phase
  real     period_ns       = 7.0765;
  longint  cycle           = 0;
  int      phase           = 0;
  int      prev_phase      = 0;
  int      next_phase      = 1;
  int      phase_plan [4]  = '{1, 2, 3, 0};
  int      plan_index      = 4;
  longint  aligned_edge    = 0;
  longint  align_edge      = 0;
  realtime half_drive_time = -1.0;
  event    half_drive;
  event    half_sample;

  // vectors
  logic [31:0] params     [9];
  logic [31:0] coef_init  [TONES];
  logic [31:0] coef_final [TONES];
  logic [15:0] fir_mem    [32];
  logic [15:0] tone_mem   [MAX_SYMBOLS * TONES];
  logic [27:0] error_mem  [MAX_SYMBOLS * TONES];
  logic [15:0] rx_mem     [MAX_SAMPLES];
  logic [15:0] tap_mem    [MAX_SAMPLES];
  logic [15:0] cln_mem    [MAX_SAMPLES];
  logic [15:0] played_mem [MAX_PLAYED];
  longint      stage_one  [2 * MAX_PLAYED];
  logic [15:0] w_mem      [MAX_SAMPLES];
  int nsym         = 0;
  int adapt        = 0;
  int step         = 0;
  int fir_taps     = 0;
  int nsamp        = 0;
  int nerr         = 0;
  int tone_gap     = 1;
  int error_timing = 0;
  int lost         = 0;

  // receive samples driven to full scale, so that they clip
  longint inject_first = 0;
  int     inject_count = 0;

  // coefficients expected in the store
  logic [31:0] h_model [TONES];

  // timeline of the running scenario
  longint first_edge      = 0;
  longint symbol_shift [MAX_SYMBOLS + 4] = '{default: 0};
  int     tone_step       = 2;
  int     tone_extra      = 0;
  longint rx_t0           = 0;
  bit     timeline_set    = 1'b0;
  bit     scenario_abort  = 1'b0;
  bit     stall_expected  = 1'b0;
  int     tone_threads    = 0;
  int     error_threads   = 0;
  int     first_tone_wait = 0;
  longint last_partial_edge = 0;

  // receive stream and cleaned sample check
  bit          rx_on          = 1'b0;
  bit          rx_held        = 1'b0;
  int          sym_first      = 0;
  int          sym_last       = -1;
  int          check_mode     = CHECK_OFF;
  int          check_hi       = 0;
  int          plain_lo       = 0;
  int          plain_hi       = 0;
  bit          extra_on       = 1'b0;
  longint      extra_sym      = 0;
  longint      cln_checked    = 0;
  longint      cln_mismatches = 0;
  logic [15:0] observed_cln [MAX_OBSERVED] = '{default: '0};
  bit          observed_sym [MAX_OBSERVED] = '{default: 1'b0};

  // watches on the half-rate outputs
  bit tone_watch          = 1'b0;
  int tone_watch_fails    = 0;
  bit hold_watch          = 1'b0;
  int hold_watch_fails    = 0;
  bit restart_watch       = 1'b0;
  int restart_watch_fails = 0;

  // output values after the last clk_core edge
  bit          edge_watch        = 1'b0;
  bit          edge_skip         = 1'b1;
  int          edge_watch_fails  = 0;
  int          qtr_port_changes  = 0;
  int          half_port_changes = 0;
  logic [15:0] last_cln_data     = '0;
  logic        last_cln_sym      = 1'b0;
  logic        last_tone_ready   = 1'b0;
  logic [41:0] last_axi_outputs  = '0;
  logic [15:0] cln_history   [16] = '{default: '0};
  logic        ready_history [16] = '{default: 1'b0};

  // register interface
  bit          write_busy         = 1'b0;
  bit          read_busy          = 1'b0;
  longint      last_address_edge  = 0;
  longint      last_response_edge = 0;
  longint      write_drive_edge   = 0;
  longint      write_valid_edge   = 0;
  longint      read_address_edge  = 0;
  longint      read_valid_edge    = 0;
  logic [31:0] ctrl_value         = CTRL_RESET;
  bit          host_enable        = 1'b0;
  bit          host_idle          = 1'b1;

  // STATUS.CLIPPED model, with the launch edges of clips and of full-scale
  // samples that no check judged, and the edge ranges of clearing writes
  longint qtr_edge            = 0;
  longint clip_edges    [$];
  longint maybe_edges   [$];
  longint clear_first   [$];
  longint clear_last    [$];
  int     clipped_model       = -1;
  int     clipped_checked     = 0;
  int     clipped_ambiguous   = 0;
  bit     release_read_done   = 1'b1;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("%t ERROR [cycle %0d] %s", $realtime, cycle, message);
  endtask

  task automatic note(input string message);
    $display("%t [cycle %0d] %s", $realtime, cycle, message);
  endtask

  task automatic finish_run();
    note($sformatf("%0d cleaned samples checked, %0d mismatched", cln_checked, cln_mismatches));
    note($sformatf("STATUS.CLIPPED judged on %0d reads, %0d reads fell on a change", clipped_checked,
                   clipped_ambiguous));
    note($sformatf("output changes watched: %0d on clk_qtr ports, %0d on clk_half ports, %0d off their clock edges",
                   qtr_port_changes, half_port_changes, edge_watch_fails));
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  always @(posedge clk_core)
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog after %0d clk_core cycles", cycle));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // ==========================================================================
  // Divided clock phase
  // ==========================================================================
  // The bench keeps its own copy of the clk_half and clk_qtr phase. The edge
  // that samples div_align plus 4 cycles is aligned. In reset the phase moves
  // there directly. After reset an out-of-phase strobe holds the count at
  // phase 3, which stretches the low phase of both divided clocks.

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    prev_phase = phase;
    phase = next_phase;
    if (plan_index < 4) begin
      next_phase = phase_plan[plan_index];
      plan_index++;
    end else begin
      next_phase = (phase + 1) % 4;
    end

    if (div_align) begin
      for (int j = 0; j < 4; j++)
        phase_plan[j] = (j + 1) % 4;
      if (rst_n && phase != 0)
        for (int j = 0; j < 3; j++)
          phase_plan[j] = (phase + j + 1 > 3) ? 3 : phase + j + 1;
      next_phase = phase_plan[0];
      plan_index = 1;
      align_edge = cycle;
      aligned_edge = cycle + 4;
    end
  end

  function automatic int phase_of(input longint edge_index);
    longint offset;
    offset = (edge_index - aligned_edge) % 4;
    if (offset < 0)
      offset += 4;
    return int'(offset);
  endfunction

  // drive points follow a rising edge, sample points precede one
  always @(negedge clk_core) begin
    bit half_start;
    bit half_end;
    bit qtr_start;
    bit qtr_end;
    half_start = (phase == 0 || phase == 2) && phase != prev_phase;
    half_end   = (next_phase == 0 || next_phase == 2) && next_phase != phase;
    qtr_start  = phase == 0 && prev_phase != 0;
    qtr_end    = next_phase == 0 && phase != 0;
    if (qtr_end)
      check_cleaned();
    if (qtr_start) begin
      qtr_edge = cycle;
      drive_receive();
    end
    if (half_end)
      watch_half_outputs();
    if (half_start) begin
      half_drive_time = $realtime;
      -> half_drive;
    end
    if (half_end)
      -> half_sample;
  end

  task automatic to_half_drive();
    if (half_drive_time != $realtime)
      @(half_drive);
  endtask

  task automatic wait_until(input longint edge_index);
    while (cycle < edge_index)
      @(posedge clk_core);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic longint sat16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint round_shift(input longint value, input int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint axis(input logic [7:0] u);
    longint value;
    value = longint'($signed(u));
    return (u == 8'h80) ? 0 : 2 * value + 1;
  endfunction

  // LMS delta of one error tone, both parts in 32 bits each
  function automatic logic [63:0] lms_delta(input logic [27:0] error_word, input logic [15:0] tone_word,
                                            input int step_value);
    longint x_i;
    longint x_q;
    longint e_i;
    longint e_q;
    longint g_i;
    longint g_q;
    x_i = axis(tone_word[15:8]);
    x_q = axis(tone_word[7:0]);
    e_i = longint'($signed(error_word[27:14]));
    e_q = longint'($signed(error_word[13:0]));
    g_i = e_i * x_i + e_q * x_q;
    g_q = e_q * x_i - e_i * x_q;
    if (step_value != 0) begin
      g_i = round_shift(g_i, step_value);
      g_q = round_shift(g_q, step_value);
    end
    return {g_i[31:0], g_q[31:0]};
  endfunction

  function automatic logic [31:0] add_delta(input logic [31:0] h, input logic [63:0] delta);
    longint h_i;
    longint h_q;
    h_i = sat16(longint'($signed(h[31:16])) + longint'($signed(delta[63:32])));
    h_q = sat16(longint'($signed(h[15:0])) + longint'($signed(delta[31:0])));
    return {h_i[15:0], h_q[15:0]};
  endfunction

  function automatic logic [63:0] window_delta(input int window, input int block, input int k);
    return lms_delta(error_mem[block * TONES + k], tone_mem[(window % nsym) * TONES + k], step);
  endfunction

  task automatic apply_window_model(input int window, input int block);
    for (int k = 0; k < TONES; k++)
      h_model[k] = add_delta(h_model[k], window_delta(window, block, k));
  endtask

  // ==========================================================================
  // Vectors
  // ==========================================================================

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"missing vector file ", path});
      $display("BENCH FAIL %s: vectors missing", test_name);
      $finish;
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    int bad;
    int clips;
    folder = {"tests/cases/", name, "/"};
    foreach (params[i])
      params[i] = '0;
    require_file({folder, "params.hex"});
    require_file({folder, "coef_init.hex"});
    require_file({folder, "coef_final.hex"});
    require_file({folder, "fir.hex"});
    require_file({folder, "tones.hex"});
    require_file({folder, "errors.hex"});
    require_file({folder, "rx.hex"});
    require_file({folder, "tap.hex"});
    require_file({folder, "cln.hex"});
    require_file({folder, "played.hex"});
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "coef_init.hex"}, coef_init);
    $readmemh({folder, "coef_final.hex"}, coef_final);
    $readmemh({folder, "fir.hex"}, fir_mem);
    $readmemh({folder, "tones.hex"}, tone_mem);
    $readmemh({folder, "errors.hex"}, error_mem);
    $readmemh({folder, "rx.hex"}, rx_mem);
    $readmemh({folder, "tap.hex"}, tap_mem);
    $readmemh({folder, "cln.hex"}, cln_mem);
    $readmemh({folder, "played.hex"}, played_mem);

    nsym         = int'(params[0]);
    adapt        = int'(params[1]);
    step         = int'(params[2]);
    fir_taps     = int'(params[3]);
    nsamp        = int'(params[4]);
    nerr         = int'(params[5]);
    tone_gap     = int'(params[6]);
    error_timing = int'(params[7]);
    lost         = int'(params[8]);
    note($sformatf("case %s: NSYM %0d ADAPT %0d STEP %0d FIR_TAPS %0d NSAMP %0d NERR %0d TONE_GAP %0d ERROR_TIMING %0d LOST %0d",
                   name, nsym, adapt, step, fir_taps, nsamp, nerr, tone_gap, error_timing, lost));
    if (nsym < 3 || nsym > MAX_SYMBOLS || nsamp != (nsym + 1) * SYMBOL_QTR || nerr > MAX_SYMBOLS
        || (tone_gap != 1 && tone_gap != 2) || fir_taps < 1 || fir_taps > 32
        || lost < 0 || lost >= nsym || (lost != 0 && adapt != 0)) begin
      fail("scenario parameters out of range");
      finish_run();
    end

    // the bench LMS must reproduce the final coefficients of the vectors
    foreach (h_model[k])
      h_model[k] = coef_init[k];
    if (adapt != 0)
      for (int window = 1; window < nsym; window++)
        apply_window_model(window, window - 1);
    bad = 0;
    foreach (h_model[k])
      if (h_model[k] !== coef_final[k])
        bad++;
    if (bad != 0)
      fail($sformatf("bench LMS disagrees with coef_final.hex at %0d coefficients", bad));
    foreach (h_model[k])
      h_model[k] = coef_init[k];

    // receive symbol 0 is not cancelled, so there cln = sat16(rx - fir)
    bad = 0;
    for (int t = 0; t < SYMBOL_QTR - LOOKAHEAD; t++)
      if (plain_at(t) !== cln_mem[t])
        bad++;
    if (bad != 0)
      fail($sformatf("bench FIR disagrees with cln.hex at %0d samples of receive symbol 0", bad));

    // w rebuilt from the played stream gives the clip flag of every sample
    inject_count = 0;
    interpolate_played();
    bad = 0;
    clips = 0;
    for (int t = 0; t < nsamp; t++) begin
      if (16'(sat16(vector_raw(t))) !== cln_mem[t])
        bad++;
      if (clipped(vector_raw(t)))
        clips++;
    end
    if (bad != 0)
      fail($sformatf("bench interpolator disagrees with cln.hex at %0d samples", bad));
    note($sformatf("case %s: %0d clipped samples", name, clips));
  endtask

  function automatic longint played_at(input longint j);
    return (j >= 0 && j < nsamp / 4) ? longint'($signed(played_mem[j])) : 0;
  endfunction

  function automatic longint stage_one_at(input longint n);
    return (n >= 0 && n < nsamp / 2) ? stage_one[n] : 0;
  endfunction

  // both halfband stages, with zeros outside the stream
  task automatic interpolate_played();
    longint total;
    for (int j = 0; j < nsamp / 4; j++) begin
      total = 0;
      for (int d = 0; d < 15; d++)
        total += HALFBAND_FIRST[d] * (played_at(j - d) + played_at(j + 1 + d));
      stage_one[2 * j]     = played_at(j);
      stage_one[2 * j + 1] = sat16(round_shift(total, 15));
    end
    for (int n = 0; n < nsamp / 2; n++) begin
      total = 0;
      for (int d = 0; d < 5; d++)
        total += HALFBAND_SECOND[d] * (stage_one_at(n - d) + stage_one_at(n + 1 + d));
      w_mem[2 * n]     = 16'(stage_one_at(n));
      w_mem[2 * n + 1] = 16'(sat16(round_shift(total, 15)));
    end
  endtask

  // ==========================================================================
  // Receive stream and cleaned samples
  // ==========================================================================

  function automatic bit injected(input longint t);
    return t >= inject_first && t < inject_first + inject_count;
  endfunction

  // The rail on the far side of w + fir, so that the sample clips. The
  // replica and the FIR do not depend on rx, so only this sample changes.
  function automatic logic [15:0] rx_at(input longint t);
    longint echo;
    if (injected(t) && t >= 0 && t < nsamp) begin
      echo = longint'($signed(w_mem[t])) + fir_at(t);
      if (echo != 0)
        return (echo < 0) ? 16'h7FFF : 16'h8000;
    end
    return (t >= 0 && t < nsamp) ? rx_mem[t] : 16'h0000;
  endfunction

  // rx - w - fir on the timeline of the vectors
  function automatic longint vector_raw(input longint t);
    return longint'($signed(rx_at(t))) - longint'($signed(w_mem[t])) - fir_at(t);
  endfunction

  function automatic bit clipped(input longint raw);
    return raw > 32767 || raw < -32768;
  endfunction

  function automatic logic [15:0] tap_at(input longint t);
    return (t >= 0 && t < nsamp) ? tap_mem[t] : 16'h0000;
  endfunction

  function automatic bit sym_at(input longint t);
    longint symbol;
    if (extra_on && t == extra_sym)
      return 1'b1;
    if (t % SYMBOL_QTR != 0)
      return 1'b0;
    symbol = t / SYMBOL_QTR;
    return symbol >= sym_first && symbol <= sym_last && (lost == 0 || symbol != lost);
  endfunction

  // correction FIR and the cleaned sample of a receive symbol played as zeros
  function automatic longint fir_at(input longint t);
    longint total;
    total = 0;
    for (int i = 0; i < fir_taps; i++)
      total += longint'($signed(fir_mem[i])) * longint'($signed(tap_at(t - i)));
    return sat16(round_shift(total, 15));
  endfunction

  function automatic logic [15:0] plain_at(input longint t);
    longint value;
    value = sat16(longint'($signed(rx_at(t))) - fir_at(t));
    return value[15:0];
  endfunction

  // sample t is captured at the clk_qtr edge rx_t0 + 4t
  task automatic drive_receive();
    longint t;
    if (rx_held)
      return;
    if (!rx_on) begin
      rx_data  = '0;
      tap_data = '0;
      rx_sym   = 1'b0;
      return;
    end
    t = (cycle + 4 - rx_t0) >>> 2;
    rx_data  = rx_at(t);
    tap_data = tap_at(t);
    rx_sym   = sym_at(t);
  endtask

  // the value seen now was driven at edge cycle - 3, three clk_qtr edges
  // after the capture of its receive sample
  task automatic check_cleaned();
    longint driven;
    longint t;
    logic [15:0] expected;
    logic        expected_sym;
    bit          expected_clip;
    bit          judge;
    judge = 1'b0;
    expected = '0;
    expected_sym = 1'b0;
    expected_clip = 1'b0;
    driven = (cycle - 3 - rx_t0) >>> 2;
    t = driven - RX_LATENCY;
    if (rx_on && driven >= 0 && driven < MAX_OBSERVED) begin
      observed_cln[driven] = cln_data;
      observed_sym[driven] = cln_sym;
    end

    case (check_mode)
      CHECK_ZERO: judge = 1'b1;
      CHECK_MODEL:
        if (t < 0) begin
          expected_sym = sym_at(t);
          judge = 1'b1;
        end else if (t < check_hi) begin
          expected = injected(t) ? 16'(sat16(vector_raw(t))) : cln_mem[t];
          expected_sym = sym_at(t);
          expected_clip = clipped(vector_raw(t));
          judge = 1'b1;
        end else if (t >= plain_lo && t < plain_hi) begin
          expected = plain_at(t);
          expected_sym = sym_at(t);
          expected_clip = clipped(longint'($signed(rx_at(t))) - fir_at(t));
          judge = 1'b1;
        end
      default: judge = 1'b0;
    endcase

    if (judge) begin
      cln_checked++;
      if (cln_data !== expected || cln_sym !== expected_sym) begin
        cln_mismatches++;
        if (cln_mismatches <= 8)
          fail($sformatf("cleaned sample t=%0d (mode %0d): expected %h sym %b, got %h sym %b",
                         t, check_mode, expected, expected_sym, cln_data, cln_sym));
        else
          error_count++;
      end
    end

    if (judge && expected_clip)
      clip_edges.push_back(qtr_edge);
    else if (!judge && (cln_data === 16'h7FFF || cln_data === 16'h8000))
      maybe_edges.push_back(qtr_edge);
  endtask

  // ==========================================================================
  // STATUS.CLIPPED
  // ==========================================================================
  // A clip on cln_data from clk_qtr edge e sets the bit at e + 2 and e + 4,
  // and a write of 1 clears it at one edge from its last handshake to its
  // response, where a set on the same edge wins. A read captures the bit at
  // one edge from its address handshake to its response. Every choice of
  // those edges is tried, and a read is judged only where all agree.

  always @(negedge rst_n) begin
    clip_edges.delete();
    maybe_edges.delete();
    clear_first.delete();
    clear_last.delete();
  end

  // last set edge before the capture edge, or -1
  function automatic longint latest_set(input longint capture, input bit with_maybe);
    longint latest;
    latest = -1;
    for (int i = clip_edges.size() - 1; i >= 0; i--)
      if (clip_edges[i] + 2 < capture) begin
        latest = (clip_edges[i] + 4 < capture) ? clip_edges[i] + 4 : clip_edges[i] + 2;
        break;
      end
    if (with_maybe)
      for (int i = maybe_edges.size() - 1; i >= 0; i--)
        if (maybe_edges[i] + 2 < capture) begin
          if (maybe_edges[i] + 4 < capture && maybe_edges[i] + 4 > latest)
            latest = maybe_edges[i] + 4;
          else if (maybe_edges[i] + 2 > latest)
            latest = maybe_edges[i] + 2;
          break;
        end
    return latest;
  endfunction

  // lowest value, with only sure clips and every clear as late as it can be
  function automatic bit clipped_low(input longint capture);
    longint set_edge;
    set_edge = latest_set(capture, 1'b0);
    if (set_edge < 0)
      return 1'b0;
    foreach (clear_first[i])
      if ((clear_first[i] > set_edge + 1 ? clear_first[i] : set_edge + 1)
          <= (clear_last[i] < capture - 1 ? clear_last[i] : capture - 1))
        return 1'b0;
    return 1'b1;
  endfunction

  // highest value, with every full-scale sample a clip and only forced clears
  function automatic bit clipped_high(input longint capture);
    longint set_edge;
    set_edge = latest_set(capture, 1'b1);
    if (set_edge < 0)
      return 1'b0;
    foreach (clear_first[i])
      if (clear_first[i] > set_edge && clear_last[i] < capture)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int clipped_expected(input longint first, input longint last);
    int value;
    value = -1;
    for (longint capture = first; capture <= last; capture++) begin
      if (clipped_low(capture) != clipped_high(capture))
        return -1;
      if (value >= 0 && value != int'(clipped_low(capture)))
        return -1;
      value = int'(clipped_low(capture));
    end
    return value;
  endfunction

  task automatic judge_clipped(input logic value, input longint first, input longint last);
    clipped_model = clipped_expected(first, last);
    if (clipped_model < 0) begin
      clipped_ambiguous++;
      return;
    end
    clipped_checked++;
    if (value !== clipped_model[0])
      fail($sformatf("STATUS.CLIPPED captured between edges %0d and %0d: expected %0d, got %b",
                     first, last, clipped_model, value));
  endtask

  // index of the last sample whose cleaned value has been judged
  function automatic longint judged_sample();
    return ((cycle - 3 - rx_t0) >>> 2) - RX_LATENCY;
  endfunction

  task automatic wait_judged(input longint t);
    while (judged_sample() < t)
      @(posedge clk_core);
  endtask

  // ==========================================================================
  // Half-rate output watches
  // ==========================================================================

  task automatic watch_half_outputs();
    if (tone_watch && tone_ready !== 1'b1) begin
      tone_watch_fails++;
      if (tone_watch_fails <= 4)
        fail("tone_ready low during traffic");
    end
    if (restart_watch && tone_ready !== 1'b0) begin
      restart_watch_fails++;
      if (restart_watch_fails <= 4)
        fail("tone_ready high in datapath reset");
    end
    if (hold_watch && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
                       || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0 || tone_ready !== 1'b0)) begin
      hold_watch_fails++;
      if (hold_watch_fails <= 4)
        fail($sformatf("port not held off in reset: awready %b wready %b arready %b bvalid %b rvalid %b tone_ready %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, tone_ready));
    end
  endtask

  // ==========================================================================
  // Port change edges
  // ==========================================================================
  // The outputs are compared a quarter cycle after every clk_core edge, and a
  // change is charged to that edge, which must be an edge of the port's own
  // clock. Cycles with rst_n asserted and scan mode are left out, because
  // an out-of-phase div_align in reset may shorten a clock phase and scan
  // mode clocks every domain together.

  function automatic logic [41:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata,
            s_axi_rresp};
  endfunction

  task automatic off_edge_change(input string port, input string clock_name, input logic [41:0] old_value,
                                 input logic [41:0] new_value);
    edge_watch_fails++;
    if (edge_watch_fails <= 8)
      fail($sformatf("%s changed from %0h to %0h after clk_core edge %0d (phase %0d), which is no %s edge",
                     port, old_value, new_value, cycle, phase, clock_name));
    else
      error_count++;
  endtask

  always @(negedge rst_n)
    edge_skip = 1'b1;

  always @(posedge clk_core) begin
    #(period_ns / 4.0);
    watch_port_edges();
  end

  task automatic watch_port_edges();
    bit qtr_edge_now;
    bit half_edge_now;
    qtr_edge_now  = phase == 0 && prev_phase != 0;
    half_edge_now = (phase == 0 || phase == 2) && phase != prev_phase;
    if (edge_watch && !edge_skip && rst_n === 1'b1 && scan_mode === 1'b0) begin
      if (cln_data !== last_cln_data || cln_sym !== last_cln_sym)
        qtr_port_changes++;
      if (tone_ready !== last_tone_ready || axi_outputs() !== last_axi_outputs)
        half_port_changes++;
      if (cln_data !== last_cln_data && !qtr_edge_now)
        off_edge_change("cln_data", "clk_qtr", 42'(last_cln_data), 42'(cln_data));
      if (cln_sym !== last_cln_sym && !qtr_edge_now)
        off_edge_change("cln_sym", "clk_qtr", 42'(last_cln_sym), 42'(cln_sym));
      if (tone_ready !== last_tone_ready && !half_edge_now)
        off_edge_change("tone_ready", "clk_half", 42'(last_tone_ready), 42'(tone_ready));
      if (axi_outputs() !== last_axi_outputs && !half_edge_now)
        off_edge_change("s_axi outputs {awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp}",
                        "clk_half", last_axi_outputs, axi_outputs());
    end
    cln_history[cycle % 16]   = cln_data;
    ready_history[cycle % 16] = tone_ready;
    last_cln_data    = cln_data;
    last_cln_sym     = cln_sym;
    last_tone_ready  = tone_ready;
    last_axi_outputs = axi_outputs();
    edge_skip        = rst_n !== 1'b1;
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit response_done;
    int count;
    bit clears;
    longint address_edge;
    longint data_edge;
    longint launch_edge;
    while (write_busy)
      @(half_drive);
    write_busy = 1'b1;
    to_half_drive();
    write_drive_edge = cycle;
    launch_edge = cycle;
    address_edge = 0;
    data_edge = 0;

    // the clear edge is open until the response
    clears = address == REG_STATUS && strobe == 4'hF && data[STATUS_CLIPPED];
    if (clears) begin
      clear_first.push_back(cycle + 1);
      clear_last.push_back(cycle + 1000000);
    end

    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    response = 2'bxx;
    count = 0;
    if (order != DATA_FIRST) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = address;
    end
    if (order != ADDRESS_FIRST) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata  = data;
      s_axi_wstrb  = strobe;
    end
    s_axi_bready = 1'b1;

    while (!response_done) begin
      @(half_sample);
      if (s_axi_bvalid && !(address_done && data_done))
        fail($sformatf("write response to 0x%03h before address and data were taken", address));
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
        last_address_edge = cycle + 1;
        address_edge = cycle + 1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
        data_edge = cycle + 1;
      end
      if (s_axi_bvalid && address_done && data_done) begin
        response = s_axi_bresp;
        response_done = 1'b1;
        last_response_edge = cycle + 1;
        write_valid_edge = launch_edge;
      end
      launch_edge = cycle + 1;
      count++;
      if (count > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%03h not completed", address));
        $display("BENCH FAIL %s: AXI write timeout", test_name);
        $finish;
      end

      @(half_drive);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      if (response_done)
        s_axi_bready = 1'b0;
      if (order == ADDRESS_FIRST && count == 2 && !data_done) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
      end
      if (order == DATA_FIRST && count == 2 && !address_done) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = address;
      end
    end
    if (clears && clear_first.size() != 0) begin
      clear_first[clear_first.size() - 1] = (address_edge > data_edge) ? address_edge : data_edge;
      clear_last[clear_last.size() - 1] = write_valid_edge;
    end
    if (trace)
      note($sformatf("write 0x%03h = 0x%08h strobes %b: response %b", address, data, strobe, response));
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int count;
    longint launch_edge;
    while (read_busy)
      @(half_drive);
    read_busy = 1'b1;
    to_half_drive();

    address_done = 1'b0;
    data_done = 1'b0;
    count = 0;
    data = 'x;
    response = 2'bxx;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_rready  = 1'b1;
    launch_edge = cycle;

    while (!data_done) begin
      @(half_sample);
      if (s_axi_rvalid && !address_done)
        fail($sformatf("read data for 0x%03h before the address was taken", address));
      if (s_axi_arvalid && s_axi_arready) begin
        address_done = 1'b1;
        read_address_edge = cycle + 1;
      end
      if (s_axi_rvalid && address_done) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        data_done = 1'b1;
        read_valid_edge = launch_edge;
      end
      launch_edge = cycle + 1;
      count++;
      if (count > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h not completed", address));
        $display("BENCH FAIL %s: AXI read timeout", test_name);
        $finish;
      end

      @(half_drive);
      if (address_done)
        s_axi_arvalid = 1'b0;
      if (data_done)
        s_axi_rready = 1'b0;
    end
    if (address == REG_STATUS && response === OKAY)
      judge_clipped(data[STATUS_CLIPPED], read_address_edge, read_valid_edge);
    if (trace)
      note($sformatf("read 0x%03h = 0x%08h: response %b", address, data, response));
    read_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, TOGETHER, response);
    if (response !== OKAY)
      fail($sformatf("write 0x%08h to 0x%03h: response %b", data, address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of 0x%03h: response %b", address, response));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: expected 0x%08h, got 0x%08h (mask 0x%08h)", name, expected, data, mask));
  endtask

  // CLIPPED as the model gives it, which must leave no doubt
  task automatic expect_clipped(input int expected, input string name);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (clipped_model < 0)
      fail($sformatf("%s: the read fell on a change of CLIPPED", name));
    else if (expected >= 0 && clipped_model != expected)
      fail($sformatf("%s: the model gives %0d where the bench expects %0d", name, clipped_model, expected));
    else
      note($sformatf("%s: %b", name, data[STATUS_CLIPPED]));
  endtask

  task automatic expect_status(input int bit_index, input bit expected, input string name);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[bit_index] !== expected)
      fail($sformatf("STATUS.%s: expected %b, got %b (STATUS 0x%08h)", name, expected, data[bit_index], data));
  endtask

  task automatic coef_write(input int index, input logic [31:0] value);
    reg_write(REG_COEF_INDEX, 32'(index));
    reg_write(REG_COEF_DATA, value);
  endtask

  task automatic coef_read(input int index, output logic [31:0] value);
    reg_write(REG_COEF_INDEX, 32'(index));
    reg_read(REG_COEF_DATA, value);
  endtask

  // every coefficient against h_model, in one pass through the window
  task automatic check_coefficients(input string name);
    logic [31:0] value;
    int bad;
    bad = 0;
    reg_write(REG_COEF_INDEX, 32'd0);
    for (int k = 0; k < TONES; k++) begin
      reg_read(REG_COEF_DATA, value);
      if (value !== h_model[k]) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("%s: H[%0d] expected 0x%08h, got 0x%08h", name, k, h_model[k], value));
      end
    end
    if (bad != 0)
      fail($sformatf("%s: %0d coefficients differ", name, bad));
    else
      note($sformatf("%s: 1024 coefficients match", name));
  endtask

  // ==========================================================================
  // Block setup
  // ==========================================================================

  task automatic idle_inputs();
    div_align     = 1'b0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    tone_valid    = 1'b0;
    tone_data     = '0;
    tone_sos      = 1'b0;
    err_valid     = 1'b0;
    err_data      = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
  endtask

  // strobe div_align so that the edge sampling it has the given phase
  task automatic pulse_div_align(input int sampled_phase);
    @(negedge clk_core);
    while (next_phase != sampled_phase)
      @(negedge clk_core);
    div_align = 1'b1;
    @(negedge clk_core);
    div_align = 1'b0;
  endtask

  // rst_n starts high, so that its assertion is an edge for every
  // asynchronously reset register
  // The domains enter reset only at aligned edges after rst_n has been
  // synchronized, so div_align waits 8 cycles after rst_n falls.
  task automatic power_on_reset();
    @(negedge clk_core);
    rst_n = 1'b0;
    idle_inputs();
    wait_cycles(8);
    pulse_div_align(next_phase);
    wait_cycles(12);
    @(negedge clk_core);
    rst_n = 1'b1;
    edge_watch = 1'b1;
    wait_cycles(8);
  endtask

  task automatic load_fir();
    for (int i = 0; i < fir_taps; i++)
      reg_write(REG_FIR_COEF + 12'(4 * i), {16'h0000, fir_mem[i]});
  endtask

  task automatic load_coefficients();
    reg_write(REG_COEF_INDEX, 32'd0);
    for (int k = 0; k < TONES; k++)
      reg_write(REG_COEF_DATA, coef_init[k]);
    foreach (h_model[k])
      h_model[k] = coef_init[k];
  endtask

  task automatic check_fir_taps();
    logic [31:0] value;
    reg_read(REG_FIR_TAPS, value);
    if (value !== 32'(fir_taps))
      fail($sformatf("FIR_TAPS reads %0d, the vectors assume %0d", value, fir_taps));
  endtask

  task automatic load_registers(input bit with_adapt);
    check_fir_taps();
    load_fir();
    load_coefficients();
    ctrl_value = (32'(step) << 8) | (with_adapt ? CTRL_ADAPT : 32'd0);
    reg_write(REG_CTRL, ctrl_value);
  endtask

  // ==========================================================================
  // Scenario timeline
  // ==========================================================================

  function automatic longint tone_edge(input int symbol, input int k);
    return first_edge + longint'(symbol) * SYMBOL_CORE + symbol_shift[symbol]
           + (k == 0 ? 0 : tone_extra + tone_step * k);
  endfunction

  function automatic longint last_tone_edge(input int symbol);
    return tone_edge(symbol, TONES - 1);
  endfunction

  function automatic longint rx_sym_edge(input int symbol);
    return rx_t0 + longint'(symbol) * SYMBOL_CORE;
  endfunction

  function automatic longint sample_edge(input longint t);
    return rx_t0 + 4 * t;
  endfunction

  function automatic int error_delay();
    return (error_timing != 0) ? ERROR_BOUND : FREE_ERROR_DELAY;
  endfunction

  // the last tone must fall on an aligned edge, so that rx_sym can follow
  // it by exactly 12,000 cycles
  task automatic set_timeline(input longint first);
    foreach (symbol_shift[i])
      symbol_shift[i] = 0;
    first_edge = first;
    tone_step  = 2 * tone_gap;
    tone_extra = (phase_of(first + tone_step * (TONES - 1)) == 0) ? 0 : 2;
    rx_t0      = last_tone_edge(0) + LEAD_CYCLES;
    timeline_set = 1'b1;
  endtask

  task automatic plan_timeline(input longint earliest);
    longint first;
    int wanted;
    wanted = (2 * tone_gap * (TONES - 1)) % 4 == 0 ? 0 : 2;
    first = earliest;
    while (phase_of(first) != wanted)
      first++;
    set_timeline(first);
  endtask

  task automatic start_receive(input int first_symbol, input int last_symbol, input int high);
    sym_first  = first_symbol;
    sym_last   = last_symbol;
    extra_on   = 1'b0;
    check_hi   = high;
    plain_lo   = 0;
    plain_hi   = 0;
    rx_on      = 1'b1;
    check_mode = CHECK_MODEL;
  endtask

  // stop every scenario thread and the receive stream
  task automatic abort_scenario();
    scenario_abort = 1'b1;
    rx_on = 1'b0;
    check_mode = CHECK_OFF;
    tone_watch = 1'b0;
    while (tone_threads != 0 || error_threads != 0)
      @(posedge clk_core);
    scenario_abort = 1'b0;
    timeline_set = 1'b0;
  endtask

  // ==========================================================================
  // Tone and error traffic
  // ==========================================================================

  task automatic drive_tone(input int symbol, input int k);
    tone_valid = 1'b1;
    tone_data  = tone_mem[(symbol % nsym) * TONES + k];
    tone_sos   = (k == 0);
  endtask

  task automatic idle_tone();
    tone_valid = 1'b0;
    tone_sos   = 1'b0;
  endtask

  // With asap the first tone is offered at once and the timeline is taken
  // from its acceptance. skip_mask leaves whole symbols out.
  task automatic play_tones(input int first_symbol, input int last_symbol, input int skip_mask, input bit asap);
    longint target;
    int waited;
    tone_threads++;
    for (int symbol = first_symbol; symbol <= last_symbol && !scenario_abort; symbol++) begin
      if (skip_mask[symbol])
        continue;
      for (int k = 0; k < TONES && !scenario_abort; k++) begin
        if (asap && symbol == first_symbol && k == 0) begin
          to_half_drive();
          drive_tone(symbol, k);
          waited = 0;
          @(half_sample);
          while (!tone_ready && !scenario_abort && waited < AXI_TIMEOUT) begin
            waited++;
            @(half_sample);
          end
          first_tone_wait = waited;
          if (!tone_ready) begin
            fail("first tone after reset never accepted");
            break;
          end
          set_timeline(cycle + 1 - longint'(symbol) * SYMBOL_CORE);
          continue;
        end

        target = tone_edge(symbol, k);
        forever begin
          @(half_drive);
          if (scenario_abort || cycle + 2 >= target)
            break;
          idle_tone();
        end
        if (scenario_abort)
          break;
        if (cycle + 2 != target)
          fail($sformatf("tone %0d of symbol %0d offered late (edge %0d, planned %0d)", k, symbol, cycle + 2, target));
        drive_tone(symbol, k);
        @(half_sample);
        waited = 0;
        while (!tone_ready && !scenario_abort && waited < AXI_TIMEOUT) begin
          if (waited == 0 && !stall_expected)
            fail($sformatf("tone %0d of symbol %0d stalled by tone_ready", k, symbol));
          waited++;
          @(half_sample);
        end
      end
    end
    @(half_drive);
    idle_tone();
    tone_threads--;
  endtask

  // the first tones of a symbol, back to back, or all of them
  task automatic partial_symbol(input int symbol, input int count);
    to_half_drive();
    for (int k = 0; k < count; k++) begin
      drive_tone(symbol, k);
      @(half_sample);
      while (!tone_ready)
        @(half_sample);
      last_partial_edge = cycle + 1;
      @(half_drive);
    end
    idle_tone();
  endtask

  function automatic logic [27:0] stray_pattern(input int k);
    logic [13:0] value;
    value = 14'(k * 37 + 5);
    return {value, ~value};
  endfunction

  // One error tone every 4 cycles from the given edge. A block only lowers
  // err_valid after its own tone, so that blocks can wait side by side.
  task automatic send_error_block(input int block, input longint first, input bit synthetic);
    longint target;
    error_threads++;
    for (int k = 0; k < TONES && !scenario_abort; k++) begin
      target = first + longint'(ERROR_SPACING) * k;
      forever begin
        @(half_drive);
        if (scenario_abort || cycle + 2 >= target)
          break;
      end
      if (scenario_abort)
        break;
      if (cycle + 2 != target)
        fail($sformatf("error tone %0d of block %0d offered late", k, block));
      err_valid = 1'b1;
      err_data  = synthetic ? stray_pattern(k) : error_mem[block * TONES + k];
      @(half_drive);
      err_valid = 1'b0;
    end
    error_threads--;
  endtask

  // the window of symbol w opens at rx_sym w + 1 and takes block w - 1
  task automatic play_windows(input int first_window, input int last_window, input int delay);
    error_threads++;
    for (int window = first_window; window <= last_window && !scenario_abort; window++) begin
      send_error_block(window - 1, rx_sym_edge(window + 1) + delay, 1'b0);
      if (!scenario_abort) begin
        wait_cycles(64);
        apply_window_model(window, window - 1);
      end
    end
    error_threads--;
  endtask

  // error_mem words from the given one on, one every 4 cycles
  task automatic send_error_words(input int first_word, input int count, input longint first);
    longint target;
    error_threads++;
    for (int i = 0; i < count && !scenario_abort; i++) begin
      target = first + longint'(ERROR_SPACING) * i;
      forever begin
        @(half_drive);
        if (scenario_abort || cycle + 2 >= target)
          break;
      end
      if (scenario_abort)
        break;
      if (cycle + 2 != target)
        fail($sformatf("error word %0d offered late", first_word + i));
      err_valid = 1'b1;
      err_data  = error_mem[first_word + i];
      @(half_drive);
      err_valid = 1'b0;
    end
    error_threads--;
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================

  task automatic expect_counters(input int miss, input int late, input int stray, input int replicas,
                                 input int applied, input string when);
    if (miss >= 0)
      expect_reg(REG_MISS_COUNT, 32'(miss), '1, {"MISS_COUNT ", when});
    if (late >= 0)
      expect_reg(REG_LATE_COUNT, 32'(late), '1, {"LATE_COUNT ", when});
    if (stray >= 0)
      expect_reg(REG_STRAY_COUNT, 32'(stray), '1, {"STRAY_COUNT ", when});
    if (replicas >= 0)
      expect_reg(REG_REPLICA_COUNT, 32'(replicas), '1, {"REPLICA_COUNT ", when});
    if (applied >= 0)
      expect_reg(REG_APPLIED_COUNT, 32'(applied), '1, {"APPLIED_COUNT ", when});
  endtask

  task automatic check_replica_figures(input bit print_figures);
    logic [31:0] cycles_value;
    logic [31:0] latency_value;
    reg_read(REG_REPLICA_CYCLES, cycles_value);
    reg_read(REG_REPLICA_LATENCY, latency_value);
    if (print_figures) begin
      $display("FIGURE replica_cycles %0d", cycles_value);
      $display("FIGURE replica_latency_cycles %0d", latency_value);
    end
    if (cycles_value > REPLICA_CYCLES_LIMIT)
      fail($sformatf("REPLICA_CYCLES %0d exceeds %0d", cycles_value, REPLICA_CYCLES_LIMIT));
    if (cycles_value < REPLICA_CYCLES_LIMIT - 64)
      fail($sformatf("REPLICA_CYCLES %0d is below the symbol period of the traffic", cycles_value));
    if (latency_value > REPLICA_LATENCY_LIMIT)
      fail($sformatf("REPLICA_LATENCY %0d exceeds %0d", latency_value, REPLICA_LATENCY_LIMIT));
    if (latency_value > PASS_DEADLINE)
      fail($sformatf("REPLICA_LATENCY %0d leaves the reader less than 400 cycles", latency_value));
    if (latency_value < 5000)
      fail($sformatf("REPLICA_LATENCY %0d is shorter than the IFFT alone", latency_value));
  endtask

  // pass s runs from the last tone of s and ends within 11,600 cycles
  task automatic probe_passes(input int count);
    for (int symbol = 0; symbol < count && !scenario_abort; symbol++) begin
      wait_until(last_tone_edge(symbol) + 3000);
      if (scenario_abort)
        break;
      expect_status(STATUS_ENGINE_BUSY, 1'b1, $sformatf("ENGINE_BUSY in pass %0d", symbol));
      expect_status(STATUS_LOCKED, symbol >= 1, $sformatf("LOCKED in pass %0d", symbol));
      wait_until(last_tone_edge(symbol) + PASS_DEADLINE + 40);
      if (scenario_abort)
        break;
      expect_status(STATUS_ENGINE_BUSY, 1'b0, $sformatf("ENGINE_BUSY after pass %0d", symbol));
      expect_reg(REG_REPLICA_COUNT, 32'(symbol + 1), '1, $sformatf("REPLICA_COUNT after pass %0d", symbol));
    end
  endtask

  // ==========================================================================
  // Host traffic during a run
  // ==========================================================================

  // H holds still from 500 cycles after a last tone until the window of the
  // previous symbol opens, so reads there are judged against h_model
  function automatic bit coefficients_quiet();
    for (int symbol = 0; symbol < nsym; symbol++)
      if (cycle >= last_tone_edge(symbol) + 500 && cycle <= last_tone_edge(symbol) + 9000)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic host_traffic();
    logic [31:0] value;
    int round;
    int index;
    round = 0;
    host_idle = 1'b0;
    while (host_enable) begin
      wait_cycles(200 + 40 * (round % 5));
      if (!host_enable)
        break;
      case (round % 8)
        0: expect_reg(REG_ID, BLOCK_ID, '1, "ID in traffic");
        1: expect_reg(REG_CTRL, ctrl_value, '1, "CTRL in traffic");
        2: expect_reg(REG_FIR_COEF + 12'(4 * (round % fir_taps)), {16'h0000, fir_mem[round % fir_taps]},
                      32'h0000_FFFF, "FIR_COEF in traffic");
        3: begin
          reg_read(REG_STATUS, value);
          if (value[STATUS_ALIGN_ERROR] !== 1'b0 || value[STATUS_DATAPATH_RST] !== 1'b0)
            fail($sformatf("STATUS 0x%08h in traffic", value));
        end
        4: reg_write(REG_CTRL, ctrl_value);
        5: expect_reg(REG_FIR_TAPS, 32'(fir_taps), '1, "FIR_TAPS in traffic");
        6: reg_write(REG_FIR_COEF + 12'(4 * (round % fir_taps)), {16'h0000, fir_mem[round % fir_taps]});
        default:
          if (coefficients_quiet()) begin
            index = (round * 149) % TONES;
            coef_read(index, value);
            if (value !== h_model[index])
              fail($sformatf("host read of H[%0d] in a pass: expected 0x%08h, got 0x%08h", index, h_model[index], value));
            coef_write(index, h_model[index]);
          end
      endcase
      round++;
    end
    host_idle = 1'b1;
  endtask

  task automatic stop_host_traffic();
    host_enable = 1'b0;
    while (!host_idle)
      @(posedge clk_core);
  endtask

  // ==========================================================================
  // Host writes aimed at the LMS
  // ==========================================================================
  // Each write reaches COEF_DATA at a chosen distance from the error tone of
  // its coefficient. Where the write meets the update, the host value must
  // stand. Where it comes first, the update adds to it. A final value of
  // H + delta means that the LMS overwrote the host.

  localparam int AIMED = 32;

  int          aimed_index [AIMED];
  logic [31:0] aimed_value [AIMED];

  function automatic logic [31:0] aimed_pattern(input logic [31:0] h);
    return {h[31:16] ^ 16'h2A00, h[15:0] ^ 16'h1500};
  endfunction

  task automatic aimed_host_writes(input int window, input int delay);
    longint error_first;
    longint target;
    logic [31:0] value;
    logic [31:0] plus_delta;
    int index;
    error_first = rx_sym_edge(window + 1) + delay;
    for (int j = 0; j < AIMED; j++) begin
      index = 64 + 28 * j;
      aimed_index[j] = index;
      aimed_value[j] = aimed_pattern(h_model[index]);
      target = error_first + longint'(ERROR_SPACING) * index - 24 + 2 * j;
      wait_until(target - 24);
      reg_write(REG_COEF_INDEX, 32'(index));
      wait_until(target);
      reg_write(REG_COEF_DATA, aimed_value[j]);
      coef_read(index, value);
      plus_delta = add_delta(aimed_value[j], window_delta(window, window - 1, index));
      if (value !== aimed_value[j] && value !== plus_delta)
        fail($sformatf("host read after aimed write of H[%0d]: got 0x%08h, wrote 0x%08h", index, value, aimed_value[j]));
    end
  endtask

  // a coefficient that the window has already passed
  task automatic settled_host_write(input int index);
    logic [31:0] value;
    logic [31:0] written;
    written = aimed_pattern(aimed_pattern(32'h1357_2468 ^ 32'(index)));
    coef_write(index, written);
    coef_read(index, value);
    if (value !== written)
      fail($sformatf("host read after host write of H[%0d]: expected 0x%08h, got 0x%08h", index, written, value));
    h_model[index] = written;
  endtask

  // final values after the window, the host value or the update on top of it
  task automatic check_aimed_coefficients(input int window, input int settled_index);
    logic [31:0] value;
    logic [31:0] plus_delta;
    logic [31:0] lost;
    logic [31:0] expected [TONES];
    int bad;
    int host_last;
    int update_last;
    bad = 0;
    host_last = 0;
    update_last = 0;
    for (int k = 0; k < TONES; k++)
      expected[k] = h_model[k];
    reg_write(REG_COEF_INDEX, 32'd0);
    for (int k = 0; k < TONES; k++) begin
      reg_read(REG_COEF_DATA, value);
      if (k == settled_index) begin
        if (value !== expected[k]) begin
          bad++;
          fail($sformatf("H[%0d] after a settled host write: expected 0x%08h, got 0x%08h", k, expected[k], value));
        end
        continue;
      end
      for (int j = 0; j < AIMED; j++)
        if (aimed_index[j] == k) begin
          plus_delta = add_delta(aimed_value[j], window_delta(window, window - 1, k));
          lost = expected[k];
          if (trace)
            note($sformatf("aimed write %0d at offset %0d: H[%0d] = 0x%08h (%s)", j, -24 + 2 * j, k, value,
                           value === aimed_value[j] ? "host" : "host and update"));
          if (value === aimed_value[j])
            host_last++;
          else if (value === plus_delta)
            update_last++;
          else begin
            bad++;
            fail($sformatf("H[%0d] after an aimed host write: got 0x%08h, host 0x%08h, host+update 0x%08h, update alone 0x%08h",
                           k, value, aimed_value[j], plus_delta, lost));
          end
        end
      if (!is_aimed(k) && value !== expected[k]) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("H[%0d] expected 0x%08h, got 0x%08h", k, expected[k], value));
      end
    end
    note($sformatf("aimed host writes: %0d ended with the host value, %0d with the update on top",
                   host_last, update_last));
    if (host_last == 0 || update_last == 0)
      fail("aimed host writes did not straddle the LMS updates");
    if (bad == 0)
      note("coefficients after aimed host writes match");
  endtask

  function automatic bit is_aimed(input int k);
    for (int j = 0; j < AIMED; j++)
      if (aimed_index[j] == k)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Reset and restart
  // ==========================================================================

  // rst_n in mid-traffic, with an out-of-phase div_align inside it
  task automatic system_reset_in_traffic();
    longint hold_edge;
    stall_expected = 1'b1;
    check_mode = CHECK_OFF;
    @(negedge clk_core);
    rst_n = 1'b0;

    // clk_half and clk_qtr resets at the first aligned edge from E4
    hold_edge = cycle + 4;
    while (phase_of(hold_edge) != 0)
      hold_edge++;
    abort_scenario();
    stall_expected = 1'b0;
    rx_on = 1'b1;
    sym_last = -1;
    wait_until(hold_edge);
    check_mode = CHECK_ZERO;
    hold_watch = 1'b1;

    // offered transfers are refused
    @(half_drive);
    tone_valid = 1'b1;
    tone_sos   = 1'b1;
    tone_data  = tone_mem[0];
    err_valid  = 1'b1;
    err_data   = stray_pattern(0);
    @(half_drive);
    err_valid  = 1'b0;
    wait_cycles(8);
    idle_tone();
    pulse_div_align((next_phase + 2) % 4);
    wait_cycles(10);
    hold_watch = 1'b0;
    rx_on = 1'b0;
    @(negedge clk_core);
    rst_n = 1'b1;
  endtask

  // an AXI write and the first tone of the replay in the first cycle after
  task automatic first_access_after_release(input longint release_edge, input string which);
    longint address_wait;
    fork
      play_tones(0, nsym - 1, 0, 1'b1);
    join_none
    fork
      reg_write(REG_FIR_COEF, {16'h0000, fir_mem[0]});
      first_status_read(release_edge, which);
    join
    address_wait = (last_address_edge - release_edge) / 2;
    note($sformatf("after %s: AXI address taken after %0d clk_half cycles", which, address_wait));
    if (address_wait > READY_BOUND)
      fail($sformatf("AXI write after %s waited %0d clk_half cycles", which, address_wait));
    while (!timeline_set)
      @(posedge clk_core);
    note($sformatf("after %s: first tone taken after %0d clk_half cycles", which, first_tone_wait + 1));
    if (first_tone_wait + 1 > READY_BOUND)
      fail($sformatf("first tone after %s waited %0d clk_half cycles", which, first_tone_wait + 1));
  endtask

  // STATUS offered while the ports are held off, so that it is taken in the
  // first cycle after the release
  task automatic first_status_read(input longint release_edge, input string which);
    int address_wait;
    expect_clipped(0, {"CLIPPED in the first cycle after ", which});
    address_wait = int'(read_address_edge - release_edge) / 2;
    note($sformatf("after %s: STATUS address taken after %0d clk_half cycles", which, address_wait));
    if (address_wait > READY_BOUND)
      fail($sformatf("STATUS read after %s waited %0d clk_half cycles", which, address_wait));
  endtask

  // STATUS offered at the clk_half edge where tone_ready returns after a
  // datapath reset, so that it is taken at the end of the first cycle
  task automatic status_after_datapath_release(input string which);
    longint ready_edge;
    int waited;
    release_read_done = 1'b0;
    waited = 0;
    @(half_drive);
    while (tone_ready !== 1'b0 && waited < 64) begin
      @(half_drive);
      waited++;
    end
    if (tone_ready !== 1'b0) begin
      fail($sformatf("tone_ready not low after %s", which));
    end else begin
      while (tone_ready !== 1'b1 && waited < 4 * AXI_TIMEOUT) begin
        @(half_drive);
        waited++;
      end
      ready_edge = cycle;
      expect_clipped(-1, {"CLIPPED in the first cycle after ", which});
      if (read_address_edge != ready_edge + 2)
        fail($sformatf("STATUS read after %s taken at edge %0d, tone_ready rose at %0d", which,
                       read_address_edge, ready_edge));
    end
    release_read_done = 1'b1;
  endtask

  // first edges after the given one at which cln_data and tone_ready are 0
  task automatic note_reset_edges(input longint from_edge, input string which);
    int cln_offset;
    int ready_offset;
    wait_until(from_edge + 12);
    cln_offset = -1;
    ready_offset = -1;
    for (int k = 12; k >= 1; k--) begin
      if (cln_history[(from_edge + k) % 16] === 16'h0000)
        cln_offset = k;
      if (ready_history[(from_edge + k) % 16] === 1'b0)
        ready_offset = k;
    end
    note($sformatf("after %s at edge %0d: cln_data 0 from edge +%0d, tone_ready 0 from edge +%0d", which, from_edge,
                   cln_offset, ready_offset));
  endtask

  // CTRL written so that s_axi_bvalid rises at an edge of the given phase.
  // A write of the value held gives the response latency to aim with.
  task automatic aimed_ctrl_write(input logic [31:0] value, input int response_phase);
    longint latency;
    reg_write(REG_CTRL, ctrl_value);
    latency = write_valid_edge - write_drive_edge;
    @(half_drive);
    while (phase_of(cycle + latency) != response_phase)
      @(half_drive);
    reg_write(REG_CTRL, value);
    note($sformatf("CTRL = 0x%08h took effect at clk_core edge %0d (phase %0d)", value, write_valid_edge,
                   phase_of(write_valid_edge)));
    if (phase_of(write_valid_edge) != response_phase)
      fail($sformatf("CTRL write response at phase %0d, aimed at phase %0d", phase_of(write_valid_edge),
                     response_phase));
  endtask

  // CTRL.RESTART alone, with registers, window and counters working. With a
  // response phase of 0 or 2, the receive stream must be running, so that
  // cln_data and tone_ready fall at the reset and the edge watch sees when.
  task automatic restart_in_traffic(input int replicas_before, input int response_phase);
    logic [31:0] value;
    logic [31:0] saved;
    longint      write_edge;
    stall_expected = 1'b1;
    if (response_phase >= 0) begin
      aimed_ctrl_write(ctrl_value | CTRL_RESTART, response_phase);
      if (cln_history[write_valid_edge % 16] === 16'h0000 || ready_history[write_valid_edge % 16] !== 1'b1)
        fail($sformatf("cln_data 0x%04h and tone_ready %b at the restart, so their reset edge is not seen",
                       cln_history[write_valid_edge % 16], ready_history[write_valid_edge % 16]));
      fork
        note_reset_edges(write_valid_edge, "CTRL.RESTART");
      join_none
    end else begin
      reg_write(REG_CTRL, ctrl_value | CTRL_RESTART);
    end
    check_mode = CHECK_OFF;
    write_edge = last_response_edge;
    abort_scenario();
    stall_expected = 1'b0;
    rx_on = 1'b1;
    sym_first = 0;
    sym_last = -1;

    // datapath held in reset
    wait_until(write_edge + 4);
    restart_watch = 1'b1;
    check_mode = CHECK_ZERO;
    @(half_drive);
    drive_tone(0, 0);
    expect_status(STATUS_DATAPATH_RST, 1'b1, "DATAPATH_RST in restart");
    expect_status(STATUS_ENGINE_BUSY, 1'b0, "ENGINE_BUSY in restart");
    expect_status(STATUS_LOCKED, 1'b0, "LOCKED in restart");

    // error tones are discarded and not counted
    reg_read(REG_STRAY_COUNT, saved);
    send_error_block(0, cycle + 8, 1'b1);
    expect_reg(REG_STRAY_COUNT, saved, '1, "STRAY_COUNT after errors in restart");

    // registers, window and counters
    expect_reg(REG_CTRL, ctrl_value | CTRL_RESTART, '1, "CTRL in restart");
    expect_reg(REG_REPLICA_COUNT, 32'(replicas_before), '1, "REPLICA_COUNT kept in restart");
    reg_write(REG_REPLICA_COUNT, 32'hFFFF_FFFF);
    expect_reg(REG_REPLICA_COUNT, 32'd0, '1, "REPLICA_COUNT cleared in restart");
    reg_read(REG_FIR_COEF + 12'h004, saved);
    reg_write(REG_FIR_COEF + 12'h004, 32'h0000_7EED);
    expect_reg(REG_FIR_COEF + 12'h004, 32'h0000_7EED, 32'h0000_FFFF, "FIR_COEF in restart");
    reg_write(REG_FIR_COEF + 12'h004, saved);
    coef_write(517, 32'h7FFF_8000);
    coef_read(517, value);
    if (value !== 32'h7FFF_8000)
      fail($sformatf("coefficient window in restart: H[517] read 0x%08h", value));
    coef_write(517, h_model[517]);
    coef_read(517, value);
    if (value !== h_model[517])
      fail($sformatf("coefficient window in restart: H[517] restored as 0x%08h", value));
    expect_reg(REG_COEF_INDEX, 32'd518, 32'h0000_03FF, "COEF_INDEX after a window read");
    wait_cycles(16);
    restart_watch = 1'b0;
    idle_tone_at_drive();
  endtask

  // a tone without tone_sos outside a symbol is taken and dropped
  task automatic probe_tone();
    to_half_drive();
    tone_valid = 1'b1;
    tone_sos   = 1'b0;
    tone_data  = tone_mem[1];
    first_tone_wait = 0;
    @(half_sample);
    while (!tone_ready && first_tone_wait < AXI_TIMEOUT) begin
      first_tone_wait++;
      @(half_sample);
    end
    @(half_drive);
    idle_tone();
  endtask

  task automatic idle_tone_at_drive();
    @(half_drive);
    idle_tone();
  endtask

  // The release comes within 8 cycles of the write, which precedes its
  // response, and the port is ready in the next clk_half cycle. A tone
  // offered after the response is therefore taken within 5 clk_half cycles.
  task automatic release_restart(input logic [31:0] new_ctrl, input bit replay, input int skip_mask);
    ctrl_value = new_ctrl;
    check_mode = CHECK_ZERO;
    rx_on = 1'b0;
    fork
      status_after_datapath_release("the restart");
    join_none
    reg_write(REG_CTRL, ctrl_value);
    if (replay) begin
      fork
        play_tones(0, nsym - 1, skip_mask, 1'b1);
      join_none
      while (!timeline_set)
        @(posedge clk_core);
    end else begin
      probe_tone();
    end
    note($sformatf("after restart: first tone taken %0d clk_half cycles after the response", first_tone_wait + 1));
    if (first_tone_wait + 1 > RELEASE_BOUND)
      fail($sformatf("first tone after restart waited %0d clk_half cycles", first_tone_wait + 1));
    wait (release_read_done);
    expect_status(STATUS_DATAPATH_RST, 1'b0, "DATAPATH_RST after release");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // scenario from its first tone to its last cleaned sample
  task automatic run_case(input bit with_host);
    int windows;
    windows = (adapt != 0) ? nsym - 1 : 0;
    if (with_host) begin
      host_enable = 1'b1;
      fork
        host_traffic();
      join_none
    end
    plan_timeline(cycle + 64);
    start_receive(0, nsym, nsamp);
    fork
      play_tones(0, nsym - 1, 0, 1'b0);
      probe_passes(nsym);
    join_none
    if (windows != 0)
      fork
        play_windows(1, windows, error_delay());
      join_none

    // one replica miss in receive symbol NSYM
    wait_until(rx_sym_edge(nsym) + 800);
    expect_counters(1, 0, 0, nsym, (windows == 0) ? 0 : (windows - 1) * TONES, "in the last receive symbol");
    expect_status(STATUS_LOCKED, 1'b1, "LOCKED in the last receive symbol");

    if (windows != 0)
      wait_until(rx_sym_edge(nsym) + error_delay() + ERROR_SPACING * TONES + 200);
    if (with_host)
      stop_host_traffic();
    expect_counters(1, 0, 0, nsym, windows * TONES, "after the last window");
    check_coefficients("final coefficients");
    wait_judged(nsamp - 1);

    // tracking stops without rx_sym
    wait_until(rx_sym_edge(nsym + 1) + 1000);
    expect_status(STATUS_LOCKED, 1'b0, "LOCKED after the last rx_sym");
  endtask

  task automatic test_workload();
    load_case("workload");
    watchdog_cycles = 400000;
    power_on_reset();
    load_registers(adapt != 0);
    run_case(1'b1);
    expect_clipped(-1, "CLIPPED after the workload");
    check_replica_figures(1'b1);
  endtask

  task automatic test_saturate();
    load_case("saturate");
    watchdog_cycles = 240000;
    power_on_reset();
    load_registers(adapt != 0);
    expect_clipped(0, "CLIPPED before traffic");
    fork
      saturate_clears();
    join_none
    run_case(1'b0);
    expect_clipped(1, "CLIPPED after the saturate run");
    check_replica_figures(1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Clears between clips
  // --------------------------------------------------------------------------

  localparam int QUIET_SAMPLES  = 40;
  localparam int CLEAR_TARGETS  = 6;

  // edge that launches the cleaned sample of receive sample t
  function automatic longint cleaned_edge(input longint t);
    return sample_edge(t + RX_LATENCY);
  endfunction

  // the last clip of a run with QUIET_SAMPLES unclipped samples after it
  function automatic longint quiet_after(input longint from);
    bit quiet;
    for (longint t = from; t + QUIET_SAMPLES < nsamp; t++)
      if (clipped(vector_raw(t))) begin
        quiet = 1'b1;
        for (longint u = t + 1; u <= t + QUIET_SAMPLES; u++)
          if (clipped(vector_raw(u)))
            quiet = 1'b0;
        if (quiet)
          return t;
      end
    return -1;
  endfunction

  // The first clear, in a quiet stretch, gives the write latency. Each later
  // write of 1 is aimed so that its response leaves on the edge of the last
  // set of a run of clips, where the set must win.
  task automatic saturate_clears();
    longint t;
    longint target;
    longint latency;
    int lead;
    int same_edge;
    while (!timeline_set)
      @(posedge clk_core);
    t = quiet_after(0);
    wait_until(cleaned_edge(t) + 8);
    expect_clipped(1, "CLIPPED after the first run of clips");
    target = cycle + 2;
    wait_until(target);
    reg_write(REG_STATUS, 32'h0000_0002);
    latency = write_valid_edge - target;
    expect_clipped(0, "CLIPPED after a write of 1");

    same_edge = 0;
    for (int n = 0; n < CLEAR_TARGETS; n++) begin
      lead = (n % 3 == 1) ? 2 : 0;
      do begin
        t = quiet_after(t + 1);
        target = cleaned_edge(t) + 4 - lead - latency;
      end while (t >= 0 && target <= cycle + 4);
      if (t < 0) begin
        fail("no run of clips left to aim a clear at");
        break;
      end
      wait_until(target);
      reg_write(REG_STATUS, 32'h0000_0002);
      if (write_valid_edge == cleaned_edge(t) + 4)
        same_edge++;
      expect_clipped(1, $sformatf("CLIPPED after a write of 1 that meets a clip %0d edges later",
                                  cleaned_edge(t) + 4 - write_valid_edge));
      reg_write(REG_STATUS, 32'hFFFF_FFFD);
      expect_clipped(1, "CLIPPED after a write of 0");
      reg_write(REG_STATUS, 32'h0000_0002);
      expect_clipped(0, "CLIPPED after a write of 1 between clips");
    end
    note($sformatf("%0d writes of 1 met the last set of a run of clips on its edge", same_edge));
    if (same_edge == 0)
      fail("no write of 1 met a set of CLIPPED on the same edge");

    // a result exactly on full scale is no clip
    t = lone_full_scale();
    if (t < 0) begin
      fail("no unclipped full-scale sample with room for a clear before it");
    end else begin
      target = cleaned_edge(t) - 16 - latency;
      wait_until(target);
      reg_write(REG_STATUS, 32'h0000_0002);
      wait_until(cleaned_edge(t) + 6);
      expect_clipped(0, $sformatf("CLIPPED after sample %0d, exactly on full scale", t));
    end
  endtask

  // an unclipped sample on full scale, with no clip within 8 samples
  function automatic longint lone_full_scale();
    bit alone;
    for (longint t = 8; t + 8 < nsamp; t++)
      if ((vector_raw(t) == 32767 || vector_raw(t) == -32768)) begin
        alone = 1'b1;
        for (longint u = t - 8; u <= t + 8; u++)
          if (clipped(vector_raw(u)))
            alone = 1'b0;
        if (alone)
          return t;
      end
    return -1;
  endfunction

  // Spread tones and errors at the latest time, then four more symbols at
  // the same cadence. The last window of the scenario meets the real tones
  // of its symbol n + 2. Window 4 gets no errors while symbol 6 arrives, and
  // the errors of window 5 come after the bound, once symbol 7 is written.
  task automatic test_spread();
    int windows;
    load_case("spread");
    watchdog_cycles = 420000;
    power_on_reset();
    load_registers(adapt != 0);
    windows = nsym - 1;
    plan_timeline(cycle + 64);
    start_receive(0, nsym + 3, nsym * SYMBOL_QTR - LOOKAHEAD);
    tone_watch = 1'b0;
    fork
      play_tones(0, nsym + 3, 0, 1'b0);
      play_windows(1, windows, error_delay());
    join_none
    wait_until(first_edge + 8);
    tone_watch = 1'b1;

    // scenario windows all applied
    wait_until(rx_sym_edge(nsym) + error_delay() + ERROR_SPACING * TONES + 200);
    expect_counters(0, 0, 0, nsym + 1, windows * TONES, "after the scenario windows");

    // window nsym + 1 after the tones of its symbol n + 2
    fork
      send_error_block(0, rx_sym_edge(nsym + 2) + ERROR_BOUND + LATE_MARGIN, 1'b0);
    join_none
    wait_until(rx_sym_edge(nsym + 2) + ERROR_BOUND + LATE_MARGIN + ERROR_SPACING * TONES + 200);
    expect_counters(0, TONES, 0, nsym + 3, windows * TONES, "after the late window");
    check_coefficients("coefficients after late and missing windows");
    check_replica_figures(1'b0);
    tone_watch = 1'b0;
  endtask

  task automatic test_reset();
    longint release_edge;
    load_case("short");
    watchdog_cycles = 260000;
    power_on_reset();
    load_registers(adapt != 0);
    plan_timeline(cycle + 64);
    start_receive(0, nsym, 3 * SYMBOL_QTR);
    inject_clips();
    fork
      play_tones(0, nsym - 1, 0, 1'b0);
    join_none
    clipped_before_reset();

    // inside the burst of symbol 2, while receive symbol 1 is cancelled
    wait_until(last_tone_edge(2) - 1000);
    check_hi = int'(judged_sample()) + 1;
    expect_counters(0, 0, 0, 2, 0, "before reset");
    note($sformatf("reset at sample %0d", check_hi));
    inject_count = 0;
    system_reset_in_traffic();
    release_edge = cycle;
    first_access_after_release(release_edge, "rst_n");
    start_receive(0, nsym, 3 * SYMBOL_QTR);

    // Registers are back at their reset values. FIR, CTRL and H are loaded
    // again while symbol 0 is sent, because H is first used by pass 1.
    expect_reg(REG_CTRL, CTRL_RESET, '1, "CTRL after reset");
    expect_reg(REG_STATUS, 32'd0, 32'h0000_0703, "STATUS after reset");
    expect_counters(0, 0, 0, 0, 0, "after reset");
    load_fir();
    ctrl_value = (32'(step) << 8) | 32'(adapt);
    reg_write(REG_CTRL, ctrl_value);
    if (cycle >= rx_t0)
      fail("FIR loaded after the first receive symbol");
    load_coefficients();
    if (cycle >= last_tone_edge(1))
      fail("coefficients loaded after the pass of symbol 1 started");
    wait_judged(3 * SYMBOL_QTR - 1);
    expect_counters(1, 0, 0, nsym, 0, "after the replay");
    expect_clipped(0, "CLIPPED after the replay");
  endtask

  // Eight samples of receive symbol 1 are driven to full scale, where they
  // clip. The runs with a reset read CLIPPED after them.
  localparam int INJECT_SAMPLE = SYMBOL_QTR + 168;

  task automatic inject_clips();
    inject_first = INJECT_SAMPLE;
    inject_count = 8;
  endtask

  task automatic clipped_before_reset();
    wait_judged(INJECT_SAMPLE + 16);
    expect_clipped(1, "CLIPPED after clips in traffic");
  endtask

  task automatic test_restart();
    load_case("short");
    watchdog_cycles = 260000;
    power_on_reset();
    load_registers(adapt != 0);
    plan_timeline(cycle + 64);
    start_receive(0, nsym, 3 * SYMBOL_QTR);
    inject_clips();
    fork
      play_tones(0, nsym - 1, 0, 1'b0);
    join_none
    clipped_before_reset();

    wait_until(last_tone_edge(2) - 1000);
    check_hi = int'(judged_sample()) + 1;
    note($sformatf("restart at sample %0d", check_hi));
    restart_in_traffic(2, 0);
    expect_clipped(1, "CLIPPED in restart");

    // The replay leaves out symbol 2. Receive symbol 2 then finds the newest
    // buffer played and is a miss, although the replica of symbol 0 was
    // never played.
    release_restart(ctrl_value & ~CTRL_RESTART, 1'b1, 32'b100);
    start_receive(0, nsym, 2 * SYMBOL_QTR - LOOKAHEAD);
    plain_lo = 2 * SYMBOL_QTR + LOOKAHEAD;
    plain_hi = 3 * SYMBOL_QTR + 2000;
    wait_judged(plain_hi - 1);
    expect_counters(2, 0, 0, 2, 0, "after the replay without symbol 2");
    expect_clipped(1, "CLIPPED after the replay");
  endtask

  // --------------------------------------------------------------------------
  // div_align between the release flags and the release edge
  // --------------------------------------------------------------------------
  // The strobe is sampled at the edge that starts phase 3 just before the
  // release edge, where the release flags have risen, so it must stretch the
  // divided clocks as after reset. The system resets then release at its
  // aligned edge and the datapath resets 4 cycles later. The ready outputs
  // rise at the first clk_half edge after each release. A constant receive
  // sample shows the first clk_qtr capture after the datapath release.

  localparam logic [15:0] LATE_ALIGN_SAMPLE = 16'h0A5C;

  task automatic late_align_reset();
    longint release_edge;
    longint system_edge;
    longint datapath_edge;
    longint axi_ready_edge;
    longint tone_ready_edge;
    longint cln_edge;
    logic [2:0]  axi_ready;
    logic [31:0] value;
    @(negedge clk_core);
    rst_n = 1'b0;
    idle_inputs();
    rx_held = 1'b1;
    rx_data = LATE_ALIGN_SAMPLE;
    wait_cycles(8);
    pulse_div_align(next_phase);
    wait_cycles(12);
    @(negedge clk_core);
    rst_n = 1'b1;
    edge_watch = 1'b1;

    // second aligned edge from R3, with R1 the next edge
    release_edge = cycle + 3;
    while (phase_of(release_edge) != 0)
      release_edge++;
    release_edge += 4;
    wait_until(release_edge - 3);
    pulse_div_align(3);
    system_edge = align_edge + 4;
    datapath_edge = align_edge + 8;
    note($sformatf("div_align sampled at edge %0d, in phase 3 before the release edge %0d, aligned edge %0d",
                   align_edge, release_edge, aligned_edge));
    if (align_edge != release_edge - 1 || aligned_edge != system_edge)
      fail("div_align not sampled in the phase 3 cycle before the release edge");

    // first edges with the ports ready and the sample on cln_data
    axi_ready_edge = -1;
    tone_ready_edge = -1;
    cln_edge = -1;
    axi_ready = '0;
    while (cycle < datapath_edge + 24) begin
      @(negedge clk_core);
      if (axi_ready_edge < 0 && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) begin
        axi_ready_edge = cycle;
        axi_ready = {s_axi_awready, s_axi_wready, s_axi_arready};
      end
      if (tone_ready_edge < 0 && tone_ready === 1'b1)
        tone_ready_edge = cycle;
      if (cln_edge < 0 && cln_data === LATE_ALIGN_SAMPLE)
        cln_edge = cycle;
    end
    rx_held = 1'b0;
    note($sformatf("after a late div_align: AXI ready from edge %0d, tone_ready from edge %0d, cln_data from edge %0d",
                   axi_ready_edge, tone_ready_edge, cln_edge));
    if (axi_ready_edge != system_edge + 2 || axi_ready !== 3'b111)
      fail($sformatf("AXI ready outputs {awready, wready, arready} rose to %b at edge %0d, expected 111 at %0d",
                     axi_ready, axi_ready_edge, system_edge + 2));
    if (tone_ready_edge != datapath_edge + 2)
      fail($sformatf("tone_ready rose at edge %0d, expected %0d", tone_ready_edge, datapath_edge + 2));
    if (cln_edge != datapath_edge + 4 + 4 * RX_LATENCY)
      fail($sformatf("first receive sample on cln_data at edge %0d, expected %0d from the capture at %0d", cln_edge,
                     datapath_edge + 4 + 4 * RX_LATENCY, datapath_edge + 4));

    // STATUS and registers after the restart
    reg_read(REG_STATUS, value);
    if ((value & 32'h0000_0703) !== 32'h0000_0001)
      fail($sformatf("STATUS after a late div_align: 0x%08h", value));
    expect_reg(REG_ID, BLOCK_ID, '1, "ID after a late div_align");
    expect_reg(REG_CTRL, CTRL_RESET, '1, "CTRL after a late div_align");
    reg_write(REG_STATUS, 32'h0000_0001);
    expect_reg(REG_STATUS, 32'd0, 32'h0000_0703, "STATUS after clearing ALIGN_ERROR");
  endtask

  task automatic test_align();
    logic [31:0] value;
    load_case("short");
    watchdog_cycles = 280000;
    late_align_reset();
    load_registers(adapt != 0);
    plan_timeline(cycle + 64);
    start_receive(0, nsym, 3 * SYMBOL_QTR);
    inject_clips();
    fork
      play_tones(0, nsym - 1, 0, 1'b0);
    join_none
    clipped_before_reset();

    // in-phase strobe inside a tone burst and an AXI access
    wait_until(last_tone_edge(2) - 1200);
    fork
      expect_reg(REG_FIR_COEF, {16'h0000, fir_mem[0]}, 32'h0000_FFFF, "FIR_COEF across div_align");
    join_none
    pulse_div_align(0);
    wait_judged(3 * SYMBOL_QTR - 1);
    expect_status(STATUS_ALIGN_ERROR, 1'b0, "ALIGN_ERROR after an in-phase div_align");
    expect_counters(1, 0, 0, nsym, 0, "after an in-phase div_align");

    // Out-of-phase strobe in receive traffic, with the west and north ports
    // quiet. Cleaned samples are judged up to the last one driven before
    // the strobe, which must hold until the reset takes it at the aligned
    // edge.
    check_hi = nsamp;
    expect_clipped(1, "CLIPPED before an out-of-phase div_align");
    wait_judged(3 * SYMBOL_QTR + 600);
    fork
      status_after_datapath_release("an out-of-phase div_align");
    join_none
    pulse_div_align(2);
    check_hi = int'((align_edge - 2 - rx_t0) >>> 2) - RX_LATENCY + 1;
    rx_on = 1'b0;
    note($sformatf("out-of-phase div_align at edge %0d, aligned edge %0d, last sample judged %0d", align_edge,
                   aligned_edge, check_hi - 1));
    if (cln_history[align_edge % 16] === 16'h0000 || ready_history[align_edge % 16] !== 1'b1)
      fail($sformatf("cln_data 0x%04h and tone_ready %b at the div_align, so their reset edge is not seen",
                     cln_history[align_edge % 16], ready_history[align_edge % 16]));
    fork
      note_reset_edges(align_edge, "an out-of-phase div_align");
    join_none
    wait_until(aligned_edge);
    abort_scenario();
    wait_until(aligned_edge + 2);
    check_mode = CHECK_ZERO;
    wait_until(aligned_edge + 24);
    wait (release_read_done);
    reg_read(REG_STATUS, value);
    if (value[STATUS_ALIGN_ERROR] !== 1'b1 || value[STATUS_DATAPATH_RST] !== 1'b0)
      fail($sformatf("STATUS after an out-of-phase div_align: 0x%08h", value));
    expect_reg(REG_CTRL, ctrl_value, '1, "CTRL after an out-of-phase div_align");
    expect_reg(REG_REPLICA_COUNT, 32'(nsym), '1, "REPLICA_COUNT after an out-of-phase div_align");

    // W1C
    reg_write(REG_STATUS, 32'hFFFF_FFFE);
    expect_status(STATUS_ALIGN_ERROR, 1'b1, "ALIGN_ERROR after writing 0");
    reg_write(REG_STATUS, 32'h0000_0001);
    expect_status(STATUS_ALIGN_ERROR, 1'b0, "ALIGN_ERROR after writing 1");

    // traffic again at the new phase
    plan_timeline(cycle + 64);
    start_receive(0, nsym, 2 * SYMBOL_QTR);
    fork
      play_tones(0, nsym - 1, 0, 1'b0);
    join_none
    wait_judged(2 * SYMBOL_QTR - 1);
  endtask

  // cln_sym and the data stream three clk_qtr cycles after rx. Symbol 2 then
  // comes late, so that its pass still runs when receive symbol 2 chooses a
  // buffer. The pass has cleared the complete flag of its buffer, which holds
  // the never played replica of symbol 0, so receive symbol 2 is a miss.
  task automatic test_latency();
    int lag;
    int hits;
    int best;
    load_case("short");
    watchdog_cycles = 170000;
    power_on_reset();
    load_registers(adapt != 0);
    plan_timeline(cycle + 64);
    symbol_shift[2] = rx_sym_edge(2) - 3400 - last_tone_edge(2);
    start_receive(0, nsym, 2 * SYMBOL_QTR - LOOKAHEAD);
    plain_lo = 2 * SYMBOL_QTR + LOOKAHEAD;
    plain_hi = 3 * SYMBOL_QTR - LOOKAHEAD;
    fork
      play_tones(0, nsym - 1, 0, 1'b0);
    join_none
    wait_judged(SYMBOL_QTR + 600);

    best = -1;
    for (lag = 0; lag <= 6; lag++) begin
      hits = 0;
      for (int t = SYMBOL_QTR - 8; t < SYMBOL_QTR + 512; t++)
        if (observed_cln[t + lag] === cln_mem[t] && observed_sym[t + lag] === sym_at(t))
          hits++;
      if (hits == 520)
        best = lag;
    end
    $display("FIGURE rx_latency_qtr_cycles %0d", best);
    if (best != RX_LATENCY)
      fail($sformatf("receive latency measured as %0d clk_qtr cycles, expected %0d", best, RX_LATENCY));

    // the late pass at the buffer choice
    wait_until(rx_sym_edge(2) - 1000);
    expect_status(STATUS_ENGINE_BUSY, 1'b1, "ENGINE_BUSY in the late pass");
    expect_reg(REG_REPLICA_COUNT, 32'd2, '1, "REPLICA_COUNT in the late pass");
    wait_until(rx_sym_edge(2) + 1000);
    expect_counters(1, 0, 0, 2, 0, "after the late pass missed receive symbol 2");
    wait_judged(3 * SYMBOL_QTR - LOOKAHEAD - 1);
    expect_counters(1, 0, 0, 3, 0, "after receive symbol 2");
  endtask

  // Tracking of rx_sym and the replica buffers. Symbols 2 and 3 come early.
  // The pass of symbol 2 ends after receive symbol 1 has chosen its buffer,
  // and the pass of symbol 3 has to wait until receive symbol 1 has read the
  // buffer that it will write, which makes symbol 3 the one with the longest
  // replica latency. An rx_sym off the cadence in receive symbol 2 restarts
  // tracking and clears the interpolator, and rx_sym 3 does it again.
  // rx_sym 5 is left out, so tracking stops and zeros are played. CTRL.ADAPT
  // stays 0, so the passes of symbols 0 to 2 match the vectors.
  task automatic test_reader();
    longint off_cadence;
    longint reader_done;
    logic [31:0] value;
    load_case("workload");
    watchdog_cycles = 420000;
    power_on_reset();
    load_registers(1'b0);
    plan_timeline(cycle + 64);
    symbol_shift[2] = last_tone_edge(1) + 8000 - tone_edge(2, 0);
    symbol_shift[3] = last_tone_edge(2) + 10000 - tone_edge(3, 0);
    reader_done = rx_sym_edge(2) - 400;
    off_cadence = 2 * SYMBOL_QTR + 3000;
    start_receive(0, 4, int'(off_cadence));
    extra_sym = off_cadence;
    extra_on = 1'b1;
    plain_lo = int'(off_cadence) + 8;
    plain_hi = 4 * SYMBOL_QTR - LOOKAHEAD;
    fork
      play_tones(0, 3, 0, 1'b0);
    join_none

    // pass 3 held until receive symbol 1 has been read
    wait_until(reader_done - 600);
    expect_status(STATUS_ENGINE_BUSY, 1'b0, "ENGINE_BUSY while the target buffer plays");
    expect_reg(REG_REPLICA_COUNT, 32'd3, '1, "REPLICA_COUNT while the target buffer plays");
    wait_until(reader_done + PASS_DEADLINE);
    expect_reg(REG_REPLICA_COUNT, 32'd4, '1, "REPLICA_COUNT after the held pass");
    reg_read(REG_REPLICA_LATENCY, value);
    if (value < reader_done - 16 - last_tone_edge(3) + 5000 || value > reader_done - last_tone_edge(3) + PASS_DEADLINE)
      fail($sformatf("REPLICA_LATENCY %0d does not cover the held pass of symbol 3 (wait %0d)",
                     value, reader_done - last_tone_edge(3)));

    // off-cadence strobes
    wait_until(sample_edge(off_cadence) + 1000);
    expect_status(STATUS_LOCKED, 1'b1, "LOCKED after an off-cadence rx_sym");
    wait_until(rx_sym_edge(4) + 1000);
    expect_counters(0, 0, 0, 4, 0, "after the off-cadence receive symbols");
    wait_judged(plain_hi - 1);

    // a missing rx_sym
    plain_lo = 5 * SYMBOL_QTR + LOOKAHEAD;
    plain_hi = 5 * SYMBOL_QTR + 2000;
    wait_until(rx_sym_edge(5) + 1000);
    expect_status(STATUS_LOCKED, 1'b0, "LOCKED after a missing rx_sym");
    wait_judged(plain_hi - 1);
    reader_windows();
  endtask

  // A new tracking run. Receive symbol 1 chooses the replica of symbol 4,
  // and the pass of symbol 5 completes between that choice and rx_sym 1, so
  // the window of receive symbol 1 still pairs its errors with symbol 4.
  // Those errors come late, the last one with rx_sym 3, and the window of
  // receive symbol 2 takes the error tones that follow at the full rate.
  localparam int OLD_WORDS    = 129;
  localparam int STREAM_WORDS = 385;

  task automatic reader_windows();
    logic [31:0] readback [TONES];
    logic [31:0] expected [TONES];
    int old_base;
    int new_base;
    int matched;
    int bad;
    int planned_bad;
    check_mode = CHECK_OFF;
    ctrl_value = ctrl_value | CTRL_ADAPT;
    reg_write(REG_CTRL, ctrl_value);
    plan_timeline(cycle + 64);
    symbol_shift[5] = rx_sym_edge(1) - 8036 - last_tone_edge(5);
    symbol_shift[4] = last_tone_edge(5) - 9000 - last_tone_edge(4);
    start_receive(0, 3, 0);
    check_mode = CHECK_OFF;
    fork
      play_tones(4, 5, 0, 1'b0);
    join_none

    // pass 5 ends inside the 400 cycles before rx_sym 1
    wait_until(rx_sym_edge(1) - 400);
    expect_reg(REG_REPLICA_COUNT, 32'd5, '1, "REPLICA_COUNT at the choice of receive symbol 1");
    wait_until(rx_sym_edge(1));
    expect_reg(REG_REPLICA_COUNT, 32'd6, '1, "REPLICA_COUNT at rx_sym 1");

    // the window of receive symbol 1 closes between two error tones
    send_error_words(0, STREAM_WORDS, rx_sym_edge(3) - longint'(ERROR_SPACING) * (OLD_WORDS - 1));
    wait_cycles(200);
    expect_counters(-1, 0, 0, 6, STREAM_WORDS, "after the windows of the new tracking run");

    // Where the window closes depends on the pipelines of the two ports, so
    // the split of the stream is found from the coefficients.
    reg_write(REG_COEF_INDEX, 32'd0);
    for (int k = 0; k < TONES; k++)
      reg_read(REG_COEF_DATA, readback[k]);
    old_base = (4 % nsym) * TONES;
    new_base = (5 % nsym) * TONES;
    matched = -1;
    planned_bad = 0;
    for (int split = OLD_WORDS - 4; split <= OLD_WORDS + 4 && matched < 0; split++) begin
      expected = h_model;
      for (int i = 0; i < STREAM_WORDS; i++)
        if (i < split)
          expected[i] = add_delta(expected[i], lms_delta(error_mem[i], tone_mem[old_base + i], step));
        else
          expected[i - split] = add_delta(expected[i - split],
                                          lms_delta(error_mem[i], tone_mem[new_base + i - split], step));
      bad = 0;
      foreach (readback[k])
        if (readback[k] !== expected[k])
          bad++;
      if (bad == 0)
        matched = split;
      if (split == OLD_WORDS)
        planned_bad = bad;
    end
    if (matched < 0) begin
      fail($sformatf("coefficients match no split of the error stream, %0d differ at a split after %0d tones",
                     planned_bad, OLD_WORDS));
    end else begin
      note($sformatf("window of receive symbol 1 closed after %0d error tones", matched));
      h_model = expected;
    end
  endtask

  // ADAPT set in mid-traffic, then again with the release of a RESTART
  task automatic test_adapt();
    load_case("workload");
    watchdog_cycles = 300000;
    power_on_reset();
    load_registers(1'b0);
    plan_timeline(cycle + 64);
    start_receive(0, nsym, 3 * SYMBOL_QTR);
    fork
      play_tones(0, 2, 0, 1'b0);
      send_error_block(0, rx_sym_edge(1) + FREE_ERROR_DELAY, 1'b0);
    join_none

    // 10,000 cycles after the last tone of symbol 1
    wait_until(last_tone_edge(1) + 10000);
    ctrl_value = ctrl_value | CTRL_ADAPT;
    reg_write(REG_CTRL, ctrl_value);

    // These errors come one clk_half cycle off the clk_qtr edges
    fork
      play_windows(1, 1, FREE_ERROR_DELAY + 2);
    join_none
    wait_until(rx_sym_edge(2) + FREE_ERROR_DELAY + 2 + ERROR_SPACING * TONES + 200);
    expect_counters(0, 0, TONES, 3, TONES, "after window 1");
    check_coefficients("coefficients after window 1");

    // restart in receive symbol 2, H loaded again in reset
    check_hi = int'(judged_sample()) + 1;
    ctrl_value = ctrl_value & ~CTRL_ADAPT;
    restart_in_traffic(3, 2);
    load_coefficients();
    release_restart(ctrl_value | CTRL_ADAPT, 1'b1, 0);

    // receive symbol 0 is not cancelled, so its errors stay stray
    start_receive(0, nsym, 2 * SYMBOL_QTR + 2000);
    fork
      send_error_block(0, rx_sym_edge(1) + FREE_ERROR_DELAY, 1'b0);
      play_windows(1, 1, FREE_ERROR_DELAY);
    join_none
    wait_until(rx_sym_edge(2) + FREE_ERROR_DELAY + ERROR_SPACING * TONES + 200);
    expect_counters(0, 0, 2 * TONES, 3, 2 * TONES, "after window 1 of the replay");
    check_coefficients("coefficients after window 1 of the replay");
    wait_judged(2 * SYMBOL_QTR + 1999);
  endtask

  // host writes aimed at the coefficients of window 1
  task automatic test_host();
    load_case("workload");
    watchdog_cycles = 200000;
    power_on_reset();
    load_registers(1'b1);
    plan_timeline(cycle + 64);
    start_receive(0, nsym, 3 * SYMBOL_QTR - LOOKAHEAD);
    fork
      play_tones(0, 2, 0, 1'b0);
      play_windows(1, 1, FREE_ERROR_DELAY);
      aimed_host_writes(1, FREE_ERROR_DELAY);
    join_none
    wait_until(rx_sym_edge(2) + FREE_ERROR_DELAY + ERROR_SPACING * TONES + 200);
    settled_host_write(3);
    expect_counters(0, 0, 0, 3, TONES, "after window 1");
    check_aimed_coefficients(1, 3);
    wait_judged(3 * SYMBOL_QTR - LOOKAHEAD - 1);
  endtask

  // A restart in mid-pass leaves one complete unplayed buffer and one half
  // written. The replay then tracks a receive symbol early and leaves the
  // tones of symbol 0 out, so receive symbol 0 is a miss played as zeros.
  // CTRL.ADAPT is 1 and no errors are sent, so windows pass without effect.
  // The replay ends with rx_sym 2, which opens the window of receive symbol
  // 1 in history store 0. Tracking then stops, no later window closes it,
  // and its errors come only after symbol 5 has started in that store. The
  // run then goes on to a missing rx_sym in the lost case.
  task automatic test_missing();
    logic [31:0] value;
    load_case("short");
    watchdog_cycles = 220000;
    power_on_reset();
    load_registers(1'b1);
    check_mode = CHECK_ZERO;
    plan_timeline(cycle + 64);
    fork
      play_tones(0, 0, 0, 1'b0);
    join_none
    wait_until(last_tone_edge(0) + PASS_DEADLINE);
    plan_timeline(cycle + 64 - SYMBOL_CORE);
    fork
      play_tones(1, 1, 0, 1'b0);
    join_none
    wait_until(last_tone_edge(1) + 3000);
    expect_status(STATUS_ENGINE_BUSY, 1'b1, "ENGINE_BUSY before restart");
    expect_reg(REG_REPLICA_COUNT, 32'd1, '1, "REPLICA_COUNT before restart");
    restart_in_traffic(1, -1);
    release_restart(ctrl_value & ~CTRL_RESTART, 1'b0, 0);

    // the replay, with one tracked receive symbol ahead of it
    plan_timeline(cycle + SYMBOL_CORE - LEAD_CYCLES - 2 * tone_gap * (TONES - 1) + 400);
    start_receive(-1, 2, 2 * SYMBOL_QTR);
    fork
      play_tones(0, nsym - 1, 1, 1'b0);
    join_none
    wait_until(rx_sym_edge(-1) + 1000);
    expect_status(STATUS_LOCKED, 1'b1, "LOCKED after the early receive symbol");
    wait_until(rx_sym_edge(0) + 1000);
    expect_counters(1, 0, 0, 0, 0, "after receive symbol 0");
    wait_until(rx_sym_edge(1) + 1000);
    expect_counters(1, 0, 0, 1, 0, "after receive symbol 1");
    wait_judged(2 * SYMBOL_QTR - 1);
    expect_counters(1, 0, 0, 2, 0, "after the replay");

    // history store 0 moves on to symbols 3 and 5 with the window still open
    wait_until(rx_sym_edge(2) + 1000);
    symbol_shift[3] = rx_sym_edge(2) + 1100 - tone_edge(3, 0);
    fork
      play_tones(3, 3, 0, 1'b0);
    join_none
    wait_until(last_tone_edge(3) + PASS_DEADLINE);
    partial_symbol(4, TONES);
    wait_cycles(PASS_DEADLINE);
    partial_symbol(5, 100);
    send_error_block(0, cycle + 16, 1'b1);
    wait_cycles(200);
    expect_counters(-1, TONES, 0, -1, 0, "after errors behind symbol 5");
    for (int k = 0; k < 8; k++) begin
      coef_read(k * 131, value);
      if (value !== coef_init[k * 131])
        fail($sformatf("H[%0d] changed by a window without errors in time: 0x%08h", k * 131, value));
    end
    lost_rx_sym();
  endtask

  // The lost case leaves out rx_sym 2 after a cancelled receive symbol 1,
  // once buffer 2 has been chosen. The interpolator is not cleared, so the
  // tail of receive symbol 1 and the samples of buffer 2 handed over before
  // the expected rx_sym come out, and zeros follow. rx_sym 3 starts tracking
  // again, so receive symbol 3 is not cancelled, and the choice ahead of
  // the rx_sym after it finds no buffer left. Every cleaned sample is
  // judged against the vectors.
  task automatic lost_rx_sym();
    abort_scenario();
    load_case("lost");
    if (lost != 2)
      fail($sformatf("the lost case leaves out rx_sym %0d, the run expects 2", lost));
    watchdog_cycles = cycle + 220000;
    power_on_reset();
    load_registers(1'b0);
    plan_timeline(cycle + 64);
    start_receive(0, nsym, nsamp);
    fork
      play_tones(0, nsym - 1, 0, 1'b0);
    join_none

    wait_until(rx_sym_edge(2) - 1000);
    expect_status(STATUS_LOCKED, 1'b1, "LOCKED before the missing rx_sym");
    expect_counters(0, 0, 0, 3, 0, "before the missing rx_sym");
    wait_until(rx_sym_edge(2) + 1000);
    expect_status(STATUS_LOCKED, 1'b0, "LOCKED after the missing rx_sym");
    expect_counters(0, 0, 0, 3, 0, "after the missing rx_sym");
    wait_until(rx_sym_edge(3) + 1000);
    expect_status(STATUS_LOCKED, 1'b1, "LOCKED after the rx_sym that follows the loss");
    wait_judged(nsamp - 1);
    expect_counters(1, 0, 0, 3, 0, "after the lost case");
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0]  response;
    logic [1:0]  read_response;
    int          orders [3];
    logic [11:0] unmapped [6];
    logic [3:0]  strobes [4];
    longint      interval;
    load_case("short");
    watchdog_cycles = 160000;
    power_on_reset();

    // reset values
    expect_reg(REG_ID, BLOCK_ID, '1, "ID");
    expect_reg(REG_CTRL, CTRL_RESET, '1, "CTRL");
    expect_reg(REG_STATUS, 32'd0, 32'h0000_0703, "STATUS");
    expect_reg(REG_FIR_TAPS, 32'(fir_taps), '1, "FIR_TAPS");
    for (int offset = 'h010; offset <= 'h028; offset += 4)
      expect_reg(12'(offset), 32'd0, '1, $sformatf("counter 0x%03h", offset));
    expect_reg(REG_COEF_INDEX, 32'd0, '1, "COEF_INDEX");
    for (int i = 0; i < fir_taps; i++)
      expect_reg(REG_FIR_COEF + 12'(4 * i), 32'd0, '1, $sformatf("FIR_COEF[%0d]", i));

    // unmapped addresses
    unmapped = '{12'h02C, 12'h038, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    unmapped[3] = REG_FIR_COEF + 12'(4 * fir_taps);
    foreach (unmapped[i]) begin
      logic [11:0] address;
      address = unmapped[i];
      axi_write(address, 32'hA5A5_5A5A, 4'hF, TOGETHER, response);
      if (response !== OKAY)
        fail($sformatf("write to unmapped 0x%03h: response %b", address, response));
      axi_read(address, value, response);
      if (response !== OKAY || value !== 32'd0)
        fail($sformatf("read of unmapped 0x%03h: 0x%08h response %b", address, value, response));
    end

    // read-only registers
    reg_write(REG_ID, 32'h1234_5678);
    expect_reg(REG_ID, BLOCK_ID, '1, "ID after a write");
    reg_write(REG_FIR_TAPS, 32'd7);
    expect_reg(REG_FIR_TAPS, 32'(fir_taps), '1, "FIR_TAPS after a write");

    // three write orders
    orders = '{TOGETHER, ADDRESS_FIRST, DATA_FIRST};
    for (int i = 0; i < 3; i++) begin
      value = 32'((i + 5) << 8);
      axi_write(REG_CTRL, value, 4'hF, orders[i], response);
      if (response !== OKAY)
        fail($sformatf("CTRL write in order %0d: response %b", orders[i], response));
      expect_reg(REG_CTRL, value, '1, $sformatf("CTRL after a write in order %0d", orders[i]));
      axi_write(REG_FIR_COEF + 12'(4 * i), 32'h0000_8001 + 32'(i), 4'hF, orders[i], response);
      expect_reg(REG_FIR_COEF + 12'(4 * i), 32'h0000_8001 + 32'(i), 32'h0000_FFFF,
                 $sformatf("FIR_COEF after a write in order %0d", orders[i]));
    end

    // partial strobes
    strobes = '{4'b0111, 4'b1110, 4'b0001, 4'b0000};
    foreach (strobes[i]) begin
      logic [3:0] strobe;
      strobe = strobes[i];
      axi_write(REG_CTRL, 32'h0000_1F01, strobe, TOGETHER, response);
      if (response !== SLVERR)
        fail($sformatf("CTRL write with strobes %b: response %b", strobe, response));
      expect_reg(REG_CTRL, 32'h0000_0700, '1, $sformatf("CTRL after strobes %b", strobe));
    end
    axi_write(REG_FIR_COEF, 32'h0000_1111, 4'b0011, TOGETHER, response);
    if (response !== SLVERR)
      fail($sformatf("FIR_COEF write with strobes 0011: response %b", response));
    expect_reg(REG_FIR_COEF, 32'h0000_8001, 32'h0000_FFFF, "FIR_COEF after partial strobes");
    coef_write(40, 32'h1111_2222);
    reg_write(REG_COEF_INDEX, 32'd40);
    axi_write(REG_COEF_DATA, 32'h3333_4444, 4'b1100, TOGETHER, response);
    if (response !== SLVERR)
      fail($sformatf("COEF_DATA write with strobes 1100: response %b", response));
    expect_reg(REG_COEF_INDEX, 32'd40, '1, "COEF_INDEX after a refused COEF_DATA write");
    expect_reg(REG_COEF_DATA, 32'h1111_2222, '1, "H[40] after a refused write");

    // window increments and wraps
    reg_write(REG_COEF_INDEX, 32'd1020);
    for (int k = 0; k < 8; k++)
      reg_write(REG_COEF_DATA, 32'hC0DE_0000 + 32'(k));
    expect_reg(REG_COEF_INDEX, 32'd4, '1, "COEF_INDEX after wrapping writes");
    reg_write(REG_COEF_INDEX, 32'd1020);
    for (int k = 0; k < 8; k++)
      expect_reg(REG_COEF_DATA, 32'hC0DE_0000 + 32'(k), '1, $sformatf("H[%0d] after wrapping", (1020 + k) % 1024));

    // back-to-back accesses
    for (int i = 0; i < 8; i++)
      reg_write(REG_FIR_COEF + 12'(4 * i), 32'h0000_0100 * 32'(i + 1) + 32'(i));
    for (int i = 0; i < 8; i++)
      expect_reg(REG_FIR_COEF + 12'(4 * i), 32'h0000_0100 * 32'(i + 1) + 32'(i), 32'h0000_FFFF,
                 $sformatf("FIR_COEF[%0d] back to back", i));

    // a write and a read of one register together
    fork
      axi_write(REG_CTRL, 32'h0000_0900, 4'hF, TOGETHER, response);
      axi_read(REG_CTRL, read_value, read_response);
    join
    if (read_value !== 32'h0000_0900 || read_response !== OKAY)
      fail($sformatf("read together with a write of CTRL: 0x%08h response %b", read_value, read_response));
    fork
      axi_write(REG_FIR_COEF + 12'h008, 32'h0000_0ABC, 4'hF, ADDRESS_FIRST, response);
      axi_read(REG_ID, read_value, read_response);
    join
    if (read_value !== BLOCK_ID)
      fail($sformatf("ID read beside a write: 0x%08h", read_value));
    expect_reg(REG_FIR_COEF + 12'h008, 32'h0000_0ABC, 32'h0000_FFFF, "FIR_COEF beside a read");

    // held responses
    held_write_response();
    held_read_response();

    // write-to-clear counters and the W1C status bit
    load_registers(1'b0);
    plan_timeline(cycle + 64);
    fork
      play_tones(0, 0, 0, 1'b0);
    join_none
    send_error_block(0, cycle + 16, 1'b1);
    expect_reg(REG_STRAY_COUNT, 32'(TONES), '1, "STRAY_COUNT with no window");
    // REPLICA_LATENCY holds the longest latency of completed replicas only,
    // so it reads 0 while the first pass runs after its last tone
    wait_until(last_tone_edge(0) + 2000);
    expect_status(STATUS_ENGINE_BUSY, 1'b1, "ENGINE_BUSY 2,000 cycles after the last tone of symbol 0");
    expect_reg(REG_REPLICA_COUNT, 32'd0, '1, "REPLICA_COUNT in the first pass");
    expect_reg(REG_REPLICA_LATENCY, 32'd0, '1, "REPLICA_LATENCY in the first pass, before its completion");
    wait_until(last_tone_edge(0) + PASS_DEADLINE + 40);
    expect_reg(REG_REPLICA_COUNT, 32'd1, '1, "REPLICA_COUNT after one pass");
    reg_read(REG_REPLICA_LATENCY, value);
    if (value == 0 || value > PASS_DEADLINE)
      fail($sformatf("REPLICA_LATENCY after one pass: %0d", value));
    expect_reg(REG_REPLICA_CYCLES, 32'd0, '1, "REPLICA_CYCLES after one completion");
    for (int offset = 'h010; offset <= 'h028; offset += 4) begin
      reg_write(12'(offset), 32'h0000_0000 + 32'(offset));
      expect_reg(12'(offset), 32'd0, '1, $sformatf("counter 0x%03h after a write", offset));
    end
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'd0, 32'h0000_0703, "STATUS after writing ones");

    // an interval between completions above 16 bits
    partial_symbol(1, TONES);
    interval = last_partial_edge;
    wait_cycles(70000);
    partial_symbol(2, TONES);
    interval = last_partial_edge - interval;
    wait_cycles(PASS_DEADLINE);
    expect_reg(REG_REPLICA_COUNT, 32'd2, '1, "REPLICA_COUNT after two more passes");
    reg_read(REG_REPLICA_CYCLES, value);
    if (value < interval - 8 || value > interval + 8)
      fail($sformatf("REPLICA_CYCLES %0d after completions %0d cycles apart", value, interval));

    // No rx_sym has come, so no buffer is chosen or played, and the pass of
    // symbol 3 starts at once on buffer 1, which still holds symbol 1.
    // REPLICA_LATENCY is cleared before it and reads 0 until it completes.
    reg_write(REG_REPLICA_LATENCY, 32'd0);
    partial_symbol(3, TONES);
    wait_cycles(3000);
    expect_status(STATUS_ENGINE_BUSY, 1'b1, "ENGINE_BUSY in the pass into an unplayed buffer");
    expect_reg(REG_REPLICA_LATENCY, 32'd0, '1, "REPLICA_LATENCY in a pass after a clear");
    wait_cycles(PASS_DEADLINE - 3000);
    expect_reg(REG_REPLICA_COUNT, 32'd3, '1, "REPLICA_COUNT after a pass into an unplayed buffer");
    reg_read(REG_REPLICA_LATENCY, value);
    if (value == 0 || value > PASS_DEADLINE)
      fail($sformatf("REPLICA_LATENCY after a pass into an unplayed buffer: %0d", value));
    shift_mode_reset();
    capture_change_parity();
  endtask

  // With scan_mode at 1 every domain runs on the clk_core pin and the
  // domain reset registers are bypassed by rst_n, so the register file
  // answers at the full clock rate. The clk_core datapath clear still
  // releases at an aligned edge, a few cycles after rst_n (specification,
  // section 2.5). Inputs change 1 ps after a rising edge here, because
  // every edge is a transfer.
  task automatic scan_read(input logic [11:0] address, output logic [31:0] value, output bit data_done);
    bit address_done;
    bit address_now;
    @(posedge clk_core);
    #0.001;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_rready  = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    value = '0;
    for (int waited = 0; waited < 64 && !data_done; waited++) begin
      @(negedge clk_core);
      address_now = !address_done && s_axi_arready;
      if (address_done && s_axi_rvalid) begin
        value = s_axi_rdata;
        data_done = 1'b1;
      end
      @(posedge clk_core);
      #0.001;
      if (address_now) begin
        address_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  task automatic scan_write(input logic [11:0] address, input logic [31:0] data, output bit done);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    @(posedge clk_core);
    #0.001;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    done = 1'b0;
    for (int waited = 0; waited < 64 && !done; waited++) begin
      @(negedge clk_core);
      address_now = !address_done && s_axi_awready;
      data_now = !data_done && s_axi_wready;
      if (address_done && data_done && s_axi_bvalid)
        done = 1'b1;
      @(posedge clk_core);
      #0.001;
      if (address_now) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  task automatic shift_mode_reset();
    logic [31:0] value;
    bit          data_done;
    bit          fir_seen;
    @(negedge clk_core);
    rst_n = 1'b0;
    scan_mode = 1'b1;
    wait_cycles(4);
    @(negedge clk_core);
    if (s_axi_arready !== 1'b0)
      fail("arready high in reset in shift mode");
    rst_n = 1'b1;
    wait_cycles(8);

    scan_read(REG_STATUS, value, data_done);
    if (!data_done)
      fail("STATUS read in shift mode not completed");
    else if (value[STATUS_DATAPATH_RST] !== 1'b0)
      fail($sformatf("STATUS in shift mode after rst_n: 0x%08h", value));
    else
      note($sformatf("STATUS in shift mode after rst_n: 0x%08h", value));

    // In capture (scan_en at 0) an rx_sym held for four cycles meets one
    // phase 0 and starts tracking in the clk_core part of the reader.
    @(posedge clk_core);
    #0.001;
    rx_held = 1'b1;
    rx_sym  = 1'b1;
    repeat (4) @(posedge clk_core);
    #0.001;
    rx_sym = 1'b0;
    scan_read(REG_STATUS, value, data_done);
    rx_held = 1'b0;
    if (!data_done)
      fail("STATUS read in capture not completed");
    else if (value[STATUS_LOCKED] !== 1'b1 || value[STATUS_DATAPATH_RST] !== 1'b0)
      fail($sformatf("STATUS in capture after an rx_sym: 0x%08h", value));

    // The FIR's clk_core registers take the clk_core datapath reset, which
    // rst_n bypasses in this mode too, so with a coefficient and a tap
    // sample the correction reaches cln_data in capture.
    scan_write(REG_FIR_COEF, 32'h0000_4000, data_done);
    if (!data_done)
      fail("FIR_COEF write in capture not completed");
    rx_held  = 1'b1;
    rx_data  = '0;
    rx_sym   = 1'b0;
    tap_data = 16'h2000;
    fir_seen = 1'b0;
    repeat (64) begin
      @(negedge clk_core);
      if (!$isunknown(cln_data) && cln_data !== 16'h0000)
        fir_seen = 1'b1;
    end
    tap_data = '0;
    rx_held  = 1'b0;
    if (!fir_seen)
      fail("cln_data stayed 0 in capture with a FIR coefficient and a tap sample");
    else
      note("the FIR reaches cln_data in capture");

    @(negedge clk_core);
    rst_n = 1'b0;
    scan_mode = 1'b0;
    wait_cycles(2);
  endtask

  // --------------------------------------------------------------------------
  // Change edges of clk_core registers in capture
  // --------------------------------------------------------------------------
  // In capture the register file samples at every clk_core edge, so a read
  // shows the parity of the edge on which a clk_core register changed. The
  // counts and LOCKED both change only at the start of phase 1 or 3, so the
  // first read that returns the new value rises on edges of one parity for
  // both. Both go through the one read path of the plain registers, so its
  // latency cancels.

  localparam int CAPTURE_READS   = 12;
  localparam int CAPTURE_SPAN    = 3 * CAPTURE_READS + 8;
  localparam int STIMULUS_RX_SYM = 0;
  localparam int STIMULUS_STRAY  = 1;

  // One stimulus on an edge of phase 0, then a read every third edge from
  // the given offset. seen[d] is 1 or 2 where rvalid rose d edges after the
  // stimulus with the old or the new value.
  task automatic capture_poll(input int stimulus, input int offset, inout byte seen [CAPTURE_SPAN]);
    longint start;
    int reads;
    bit fresh;
    @(negedge clk_core);
    rst_n = 1'b0;
    scan_mode = 1'b1;
    wait_cycles(2);
    @(negedge clk_core);
    rst_n = 1'b1;
    wait_cycles(8);
    do
      @(posedge clk_core);
    while (next_phase != 0);
    start = cycle + 1;

    fork
      begin
        #0.001;
        if (stimulus == STIMULUS_RX_SYM) begin
          rx_held = 1'b1;
          rx_sym  = 1'b1;
          repeat (4) @(posedge clk_core);
          #0.001;
          rx_sym = 1'b0;
        end else begin
          err_valid = 1'b1;
          err_data  = stray_pattern(1);
          repeat (2) @(posedge clk_core);
          #0.001;
          err_valid = 1'b0;
        end
      end
      begin
        wait_until(start + offset - 1);
        #0.001;
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = (stimulus == STIMULUS_RX_SYM) ? REG_STATUS : REG_STRAY_COUNT;
        s_axi_rready  = 1'b1;
        reads = 0;
        while (reads < CAPTURE_READS && cycle - start < CAPTURE_SPAN - 1) begin
          @(negedge clk_core);
          if (s_axi_rvalid === 1'b1 && cycle >= start) begin
            fresh = (stimulus == STIMULUS_RX_SYM) ? s_axi_rdata[STATUS_LOCKED] === 1'b1 : s_axi_rdata !== 32'd0;
            seen[cycle - start] = fresh ? 2 : 1;
            reads++;
          end
        end
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
      end
    join
    rx_held = 1'b0;
  endtask

  // first edge after the stimulus on which a read returned the new value
  task automatic capture_change_edge(input int stimulus, input string name, output int edge_offset);
    byte seen [CAPTURE_SPAN];
    int last_old;
    int first_new;
    foreach (seen[d])
      seen[d] = 0;
    for (int offset = 0; offset < 3; offset++)
      capture_poll(stimulus, offset, seen);
    last_old = -1;
    first_new = CAPTURE_SPAN;
    foreach (seen[d]) begin
      if (seen[d] == 1)
        last_old = d;
      if (seen[d] == 2 && d < first_new)
        first_new = d;
    end
    edge_offset = first_new;
    if (first_new == CAPTURE_SPAN)
      fail($sformatf("%s in capture: no read returned the new value", name));
    else if (last_old != first_new - 1)
      fail($sformatf("%s in capture: reads changed between edges %0d and %0d after the stimulus",
                     name, last_old, first_new));
    else
      note($sformatf("%s in capture: first new value on the read at edge %0d after the stimulus", name, first_new));
  endtask

  task automatic capture_change_parity();
    int locked_edge;
    int stray_edge;
    capture_change_edge(STIMULUS_RX_SYM, "LOCKED", locked_edge);
    capture_change_edge(STIMULUS_STRAY, "STRAY_COUNT", stray_edge);
    if ((locked_edge - stray_edge) % 2 != 0)
      fail($sformatf("STRAY_COUNT changes on the other edge parity from LOCKED in capture (edges %0d and %0d)",
                     stray_edge, locked_edge));
    @(negedge clk_core);
    rst_n = 1'b0;
    scan_mode = 1'b0;
    wait_cycles(2);
  endtask

  task automatic held_write_response();
    int taken;
    to_half_drive();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = REG_FIR_COEF + 12'h00C;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'h0000_0D0D;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 1'b0;
    taken = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(half_sample);
      if (s_axi_awready)
        taken = taken | 1;
      if (s_axi_wready)
        taken = taken | 2;
      @(half_drive);
      if (taken[0])
        s_axi_awvalid = 1'b0;
      if (taken[1])
        s_axi_wvalid = 1'b0;
    end
    repeat (6) @(half_drive);
    @(half_sample);
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY)
      fail("write response not held while bready is low");
    @(half_drive);
    s_axi_bready = 1'b1;
    @(half_sample);
    @(half_drive);
    s_axi_bready = 1'b0;
    @(half_sample);
    if (s_axi_bvalid !== 1'b0)
      fail("write response repeated");
    expect_reg(REG_FIR_COEF + 12'h00C, 32'h0000_0D0D, 32'h0000_FFFF, "FIR_COEF after a held response");
  endtask

  task automatic held_read_response();
    logic [31:0] first;
    to_half_drive();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = REG_ID;
    s_axi_rready  = 1'b0;
    @(half_sample);
    while (!s_axi_arready)
      @(half_sample);
    @(half_drive);
    s_axi_arvalid = 1'b0;
    repeat (6) @(half_drive);
    @(half_sample);
    first = s_axi_rdata;
    if (s_axi_rvalid !== 1'b1 || first !== BLOCK_ID)
      fail($sformatf("read data not held while rready is low: rvalid %b data 0x%08h", s_axi_rvalid, first));
    @(half_drive);
    s_axi_rready = 1'b1;
    @(half_sample);
    @(half_drive);
    s_axi_rready = 1'b0;
    @(half_sample);
    if (s_axi_rvalid !== 1'b0)
      fail("read data repeated");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    rst_n    = 1'b1;
    rx_data  = '0;
    rx_sym   = 1'b0;
    tap_data = '0;
    idle_inputs();

    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("test %s, clk_core period %0.4f ns", test_name, period_ns));

    case (test_name)
      "workload": test_workload();
      "saturate": test_saturate();
      "spread":   test_spread();
      "reset":    test_reset();
      "restart":  test_restart();
      "align":    test_align();
      "latency":  test_latency();
      "reader":   test_reader();
      "adapt":    test_adapt();
      "host":     test_host();
      "missing":  test_missing();
      "axi":      test_axi();
      default:    fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
