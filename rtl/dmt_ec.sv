// ============================================================================
// dmt_ec.sv : top level of the DMT echo replica canceller
// ============================================================================

module dmt_ec
  import ec_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        div_align,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic [15:0] tone_data,
  input  logic        tone_sos,
  input  logic        err_valid,
  input  logic [27:0] err_data,

  input  logic [15:0] rx_data,
  input  logic        rx_sym,
  input  logic [15:0] tap_data,
  output logic [15:0] cln_data,
  output logic        cln_sym,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // Clocks and resets
  logic                   core_clock;
  logic                   half_clock;
  logic                   qtr_clock;
  logic [1:0]             phase;
  logic [1:0]             phase_load;
  logic                   sys_core_rst_n;
  logic                   sys_half_rst_n;
  logic                   dp_core_rst_n;
  logic                   dp_core_clear_n;
  logic                   dp_half_rst_n;
  logic                   dp_qtr_rst_n;
  logic                   datapath_reset;
  logic                   align_error;

  // Phase copies
  logic                   counters_phase;
  logic [1:0]             coef_phase;
  logic [1:0]             intake_phase;
  logic [1:0]             lms_phase;
  logic [1:0]             fft_phase;
  logic [1:0]             reader_phase;
  logic [1:0]             fir_phase;

  // Register file
  logic                   ctrl_adapt;
  logic                   ctrl_restart;
  logic [4:0]             ctrl_step;
  logic [16*FIR_TAPS-1:0] fir_coef;
  logic [6:0]             counter_clear;
  logic                   host_req;
  logic                   host_write;
  logic [9:0]             host_index;
  logic [31:0]            host_wdata;
  logic                   host_done;
  logic [31:0]            host_rdata;

  // Counters
  logic [31:0]            miss_count;
  logic [31:0]            late_count;
  logic [31:0]            stray_count;
  logic [31:0]            replica_count;
  logic [31:0]            replica_cycles;
  logic [31:0]            replica_latency;
  logic [31:0]            applied_count;

  // Tone history
  logic [1:0]             sym_pending;
  logic                   sym_oldest;
  logic [1:0]             sym_valid;
  logic [1:0]             sym_tag0;
  logic [1:0]             sym_tag1;
  logic [10:0]            bank_count0;
  logic [10:0]            bank_count1;
  logic                   last_tone;
  logic [1:0]             last_tone_tag;
  logic [1:0]             hist_release;
  logic                   pass_hist_req;
  logic                   pass_hist_bank;
  logic [7:0]             pass_hist_addr;
  logic                   lms_hist_req;
  logic                   lms_hist_bank;
  logic [7:0]             lms_hist_addr;

  // Coefficient requests
  logic                   pass_coef0_req;
  logic [7:0]             pass_coef0_addr;
  logic                   pass_coef1_req;
  logic [7:0]             pass_coef1_addr;
  logic                   lms_rd_req;
  logic                   lms_rd_sel;
  logic [7:0]             lms_rd_addr;
  logic                   lms_wr_req;
  logic                   lms_wr_sel;
  logic [7:0]             lms_wr_addr;
  logic [63:0]            lms_wr_data;
  logic [63:0]            lms_wr_mask;
  logic [1:0]             lms_open_valid;
  logic [9:0]             lms_open_index0;
  logic [9:0]             lms_open_index1;

  // Replica engine and reader
  logic                   pass_start;
  logic                   pass_done;
  logic                   pass_buffer;
  logic [1:0]             pass_tag;
  logic                   engine_busy;
  logic [1:0]             playing;
  logic [3:0]             repl_wr_req;
  logic [7:0]             repl_wr_addr;
  logic [63:0]            repl_wr_data;
  logic                   locked;
  logic                   window_event;
  logic                   window_cancelled;
  logic [1:0]             window_tag;
  logic                   miss_event;
  logic                   late_event;
  logic                   stray_event;
  logic                   applied_event;

  // East datapath
  logic                   rx_sym_q;
  logic [15:0]            played_data;
  logic                   played_load;
  logic                   interp_clear;
  logic [15:0]            replica_data;
  logic [15:0]            fir_data;
  logic                   cln_clipped;

  // Store ports
  logic        coef0_req;
  logic        coef0_write;
  logic [7:0]  coef0_addr;
  logic [63:0] coef0_wdata;
  logic [63:0] coef0_wmask;
  logic [63:0] coef0_rdata;

  logic        coef1_req;
  logic        coef1_write;
  logic [7:0]  coef1_addr;
  logic [63:0] coef1_wdata;
  logic [63:0] coef1_wmask;
  logic [63:0] coef1_rdata;

  logic        hist0_req;
  logic        hist0_write;
  logic [7:0]  hist0_addr;
  logic [63:0] hist0_wdata;
  logic [63:0] hist0_wmask;
  logic [63:0] hist0_rdata;

  logic        hist1_req;
  logic        hist1_write;
  logic [7:0]  hist1_addr;
  logic [63:0] hist1_wdata;
  logic [63:0] hist1_wmask;
  logic [63:0] hist1_rdata;

  logic        ifft0_req;
  logic        ifft0_write;
  logic [7:0]  ifft0_addr;
  logic [63:0] ifft0_wdata;
  logic [63:0] ifft0_wmask;
  logic [63:0] ifft0_rdata;

  logic        ifft1_req;
  logic        ifft1_write;
  logic [7:0]  ifft1_addr;
  logic [63:0] ifft1_wdata;
  logic [63:0] ifft1_wmask;
  logic [63:0] ifft1_rdata;

  logic        repl0_req;
  logic        repl0_write;
  logic [7:0]  repl0_addr;
  logic [63:0] repl0_wdata;
  logic [63:0] repl0_wmask;
  logic [63:0] repl0_rdata;

  logic        repl1_req;
  logic        repl1_write;
  logic [7:0]  repl1_addr;
  logic [63:0] repl1_wdata;
  logic [63:0] repl1_wmask;
  logic [63:0] repl1_rdata;

  logic        repl2_req;
  logic        repl2_write;
  logic [7:0]  repl2_addr;
  logic [63:0] repl2_wdata;
  logic [63:0] repl2_wmask;
  logic [63:0] repl2_rdata;

  logic        repl3_req;
  logic        repl3_write;
  logic [7:0]  repl3_addr;
  logic [63:0] repl3_wdata;
  logic [63:0] repl3_wmask;
  logic [63:0] repl3_rdata;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  ec_clock_reset u_clock_reset (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .div_align      (div_align),
    .scan_mode      (scan_mode),
    .restart        (ctrl_restart),
    .core_clock     (core_clock),
    .half_clock     (half_clock),
    .qtr_clock      (qtr_clock),
    .phase          (phase),
    .phase_load     (phase_load),
    .sys_core_rst_n (sys_core_rst_n),
    .sys_half_rst_n (sys_half_rst_n),
    .dp_core_rst_n  (dp_core_rst_n),
    .dp_core_clear_n (dp_core_clear_n),
    .dp_half_rst_n  (dp_half_rst_n),
    .dp_qtr_rst_n   (dp_qtr_rst_n),
    .datapath_reset (datapath_reset),
    .align_error    (align_error)
  );

  // --------------------------------------------------------------------------
  // Phase copies
  // --------------------------------------------------------------------------

  // The clock unit sits at the clk_core pin, so each consumer takes the
  // phase from a copy of the counter placed beside it. The counter's own
  // output is read by the copy check alone.

  // The counters read the low phase bit only
  ec_phase_copy #(
    .WIDTH (1)
  ) u_phase_counters (
    .clk        (core_clock),
    .phase_load (phase_load[0]),
    .phase      (counters_phase)
  );

  ec_phase_copy u_phase_coef (
    .clk        (core_clock),
    .phase_load (phase_load),
    .phase      (coef_phase)
  );

  ec_phase_copy u_phase_intake (
    .clk        (core_clock),
    .phase_load (phase_load),
    .phase      (intake_phase)
  );

  ec_phase_copy u_phase_lms (
    .clk        (core_clock),
    .phase_load (phase_load),
    .phase      (lms_phase)
  );

  ec_phase_copy u_phase_fft (
    .clk        (core_clock),
    .phase_load (phase_load),
    .phase      (fft_phase)
  );

  ec_phase_copy u_phase_reader (
    .clk        (core_clock),
    .phase_load (phase_load),
    .phase      (reader_phase)
  );

  ec_phase_copy u_phase_fir (
    .clk        (core_clock),
    .phase_load (phase_load),
    .phase      (fir_phase)
  );

  // Copy check, from the first cycle after the system reset releases
  always @(posedge core_clock) begin
    if (sys_core_rst_n) begin
      assert (counters_phase == phase[0])
        else $error("phase copy u_phase_counters differs from the phase counter");
      assert (coef_phase == phase)
        else $error("phase copy u_phase_coef differs from the phase counter");
      assert (intake_phase == phase)
        else $error("phase copy u_phase_intake differs from the phase counter");
      assert (lms_phase == phase)
        else $error("phase copy u_phase_lms differs from the phase counter");
      assert (fft_phase == phase)
        else $error("phase copy u_phase_fft differs from the phase counter");
      assert (reader_phase == phase)
        else $error("phase copy u_phase_reader differs from the phase counter");
      assert (fir_phase == phase)
        else $error("phase copy u_phase_fir differs from the phase counter");
    end
  end

  // --------------------------------------------------------------------------
  // Registers and counters
  // --------------------------------------------------------------------------

  ec_regs u_regs (
    .clk_half        (half_clock),
    .sys_half_rst_n  (sys_half_rst_n),
    .scan_en         (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .ctrl_adapt      (ctrl_adapt),
    .ctrl_restart    (ctrl_restart),
    .ctrl_step       (ctrl_step),
    .fir_coef        (fir_coef),
    .counter_clear   (counter_clear),
    .miss_count      (miss_count),
    .late_count      (late_count),
    .stray_count     (stray_count),
    .replica_count   (replica_count),
    .replica_cycles  (replica_cycles),
    .replica_latency (replica_latency),
    .applied_count   (applied_count),
    .align_error     (align_error),
    .engine_busy     (engine_busy),
    .locked          (locked),
    .datapath_reset  (datapath_reset),
    .cln_clipped     (cln_clipped),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_index      (host_index),
    .host_wdata      (host_wdata),
    .host_done       (host_done),
    .host_rdata      (host_rdata)
  );

  ec_counters u_counters (
    .clk             (core_clock),
    .sys_core_rst_n  (sys_core_rst_n),
    .scan_en         (scan_en),
    .phase           ({1'b0, counters_phase}),
    .counter_clear   (counter_clear),
    .miss_event      (miss_event),
    .late_event      (late_event),
    .stray_event     (stray_event),
    .applied_event   (applied_event),
    .pass_done       (pass_done),
    .pass_tag        (pass_tag),
    .last_tone       (last_tone),
    .last_tone_tag   (last_tone_tag),
    .miss_count      (miss_count),
    .late_count      (late_count),
    .stray_count     (stray_count),
    .replica_count   (replica_count),
    .replica_cycles  (replica_cycles),
    .replica_latency (replica_latency),
    .applied_count   (applied_count)
  );

  // --------------------------------------------------------------------------
  // Coefficient store
  // --------------------------------------------------------------------------

  ec_coef_port u_coef_port (
    .clk             (core_clock),
    .sys_core_rst_n  (sys_core_rst_n),
    .phase           (coef_phase),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_index      (host_index),
    .host_wdata      (host_wdata),
    .host_done       (host_done),
    .host_rdata      (host_rdata),
    .lms_rd_req      (lms_rd_req),
    .lms_rd_sel      (lms_rd_sel),
    .lms_rd_addr     (lms_rd_addr),
    .lms_wr_req      (lms_wr_req),
    .lms_wr_sel      (lms_wr_sel),
    .lms_wr_addr     (lms_wr_addr),
    .lms_wr_data     (lms_wr_data),
    .lms_wr_mask     (lms_wr_mask),
    .lms_open_valid  (lms_open_valid),
    .lms_open_index0 (lms_open_index0),
    .lms_open_index1 (lms_open_index1),
    .pass_coef0_req  (pass_coef0_req),
    .pass_coef0_addr (pass_coef0_addr),
    .pass_coef1_req  (pass_coef1_req),
    .pass_coef1_addr (pass_coef1_addr),
    .coef0_req       (coef0_req),
    .coef0_write     (coef0_write),
    .coef0_addr      (coef0_addr),
    .coef0_wdata     (coef0_wdata),
    .coef0_wmask     (coef0_wmask),
    .coef0_rdata     (coef0_rdata),
    .coef1_req       (coef1_req),
    .coef1_write     (coef1_write),
    .coef1_addr      (coef1_addr),
    .coef1_wdata     (coef1_wdata),
    .coef1_wmask     (coef1_wmask),
    .coef1_rdata     (coef1_rdata)
  );

  // --------------------------------------------------------------------------
  // West datapath
  // --------------------------------------------------------------------------

  ec_tone_intake u_tone_intake (
    .clk            (core_clock),
    .clk_half       (half_clock),
    .dp_core_clear_n (dp_core_clear_n),
    .dp_half_rst_n  (dp_half_rst_n),
    .scan_en        (scan_en),
    .phase          (intake_phase),
    .tone_valid     (tone_valid),
    .tone_ready     (tone_ready),
    .tone_data      (tone_data),
    .tone_sos       (tone_sos),
    .hist_release   (hist_release),
    .pass_hist_req  (pass_hist_req),
    .pass_hist_bank (pass_hist_bank),
    .pass_hist_addr (pass_hist_addr),
    .lms_hist_req   (lms_hist_req),
    .lms_hist_bank  (lms_hist_bank),
    .lms_hist_addr  (lms_hist_addr),
    .hist0_req      (hist0_req),
    .hist0_write    (hist0_write),
    .hist0_addr     (hist0_addr),
    .hist0_wdata    (hist0_wdata),
    .hist0_wmask    (hist0_wmask),
    .hist1_req      (hist1_req),
    .hist1_write    (hist1_write),
    .hist1_addr     (hist1_addr),
    .hist1_wdata    (hist1_wdata),
    .hist1_wmask    (hist1_wmask),
    .sym_pending    (sym_pending),
    .sym_oldest     (sym_oldest),
    .sym_valid      (sym_valid),
    .sym_tag0       (sym_tag0),
    .sym_tag1       (sym_tag1),
    .bank_count0    (bank_count0),
    .bank_count1    (bank_count1),
    .last_tone      (last_tone),
    .last_tone_tag  (last_tone_tag)
  );

  ec_lms u_lms (
    .clk              (core_clock),
    .clk_half         (half_clock),
    .dp_core_clear_n  (dp_core_clear_n),
    .dp_half_rst_n    (dp_half_rst_n),
    .scan_en          (scan_en),
    .phase            (lms_phase),
    .err_valid        (err_valid),
    .err_data         (err_data),
    .ctrl_adapt       (ctrl_adapt),
    .ctrl_step        (ctrl_step),
    .window_event     (window_event),
    .window_cancelled (window_cancelled),
    .window_tag       (window_tag),
    .sym_valid        (sym_valid),
    .sym_tag0         (sym_tag0),
    .sym_tag1         (sym_tag1),
    .bank_count0      (bank_count0),
    .bank_count1      (bank_count1),
    .lms_hist_req     (lms_hist_req),
    .lms_hist_bank    (lms_hist_bank),
    .lms_hist_addr    (lms_hist_addr),
    .hist0_rdata      (hist0_rdata),
    .hist1_rdata      (hist1_rdata),
    .lms_rd_req       (lms_rd_req),
    .lms_rd_sel       (lms_rd_sel),
    .lms_rd_addr      (lms_rd_addr),
    .lms_wr_req       (lms_wr_req),
    .lms_wr_sel       (lms_wr_sel),
    .lms_wr_addr      (lms_wr_addr),
    .lms_wr_data      (lms_wr_data),
    .lms_wr_mask      (lms_wr_mask),
    .lms_open_valid   (lms_open_valid),
    .lms_open_index0  (lms_open_index0),
    .lms_open_index1  (lms_open_index1),
    .coef0_rdata      (coef0_rdata),
    .coef1_rdata      (coef1_rdata),
    .late_event       (late_event),
    .stray_event      (stray_event),
    .applied_event    (applied_event)
  );

  ec_fft u_fft (
    .clk             (core_clock),
    .clear_n         (dp_core_clear_n),
    .scan_en         (scan_en),
    .phase           (fft_phase),
    .sym_pending     (sym_pending),
    .sym_oldest      (sym_oldest),
    .sym_tag0        (sym_tag0),
    .sym_tag1        (sym_tag1),
    .hist_release    (hist_release),
    .playing         (playing),
    .pass_coef0_req  (pass_coef0_req),
    .pass_coef0_addr (pass_coef0_addr),
    .pass_coef1_req  (pass_coef1_req),
    .pass_coef1_addr (pass_coef1_addr),
    .coef0_rdata     (coef0_rdata),
    .coef1_rdata     (coef1_rdata),
    .pass_hist_req   (pass_hist_req),
    .pass_hist_bank  (pass_hist_bank),
    .pass_hist_addr  (pass_hist_addr),
    .hist0_rdata     (hist0_rdata),
    .hist1_rdata     (hist1_rdata),
    .ifft0_req       (ifft0_req),
    .ifft0_write     (ifft0_write),
    .ifft0_addr      (ifft0_addr),
    .ifft0_wdata     (ifft0_wdata),
    .ifft0_wmask     (ifft0_wmask),
    .ifft0_rdata     (ifft0_rdata),
    .ifft1_req       (ifft1_req),
    .ifft1_write     (ifft1_write),
    .ifft1_addr      (ifft1_addr),
    .ifft1_wdata     (ifft1_wdata),
    .ifft1_wmask     (ifft1_wmask),
    .ifft1_rdata     (ifft1_rdata),
    .repl_wr_req     (repl_wr_req),
    .repl_wr_addr    (repl_wr_addr),
    .repl_wr_data    (repl_wr_data),
    .pass_start      (pass_start),
    .pass_done       (pass_done),
    .pass_buffer     (pass_buffer),
    .pass_tag        (pass_tag),
    .engine_busy     (engine_busy)
  );

  // --------------------------------------------------------------------------
  // East datapath
  // --------------------------------------------------------------------------

  ec_replica_reader u_replica_reader (
    .clk              (core_clock),
    .dp_core_clear_n  (dp_core_clear_n),
    .phase            (reader_phase),
    .rx_sym_q         (rx_sym_q),
    .pass_start       (pass_start),
    .pass_done        (pass_done),
    .pass_buffer      (pass_buffer),
    .pass_tag         (pass_tag),
    .repl_wr_req      (repl_wr_req),
    .repl_wr_addr     (repl_wr_addr),
    .repl_wr_data     (repl_wr_data),
    .playing          (playing),
    .repl0_req        (repl0_req),
    .repl0_write      (repl0_write),
    .repl0_addr       (repl0_addr),
    .repl0_wdata      (repl0_wdata),
    .repl0_wmask      (repl0_wmask),
    .repl0_rdata      (repl0_rdata),
    .repl1_req        (repl1_req),
    .repl1_write      (repl1_write),
    .repl1_addr       (repl1_addr),
    .repl1_wdata      (repl1_wdata),
    .repl1_wmask      (repl1_wmask),
    .repl1_rdata      (repl1_rdata),
    .repl2_req        (repl2_req),
    .repl2_write      (repl2_write),
    .repl2_addr       (repl2_addr),
    .repl2_wdata      (repl2_wdata),
    .repl2_wmask      (repl2_wmask),
    .repl2_rdata      (repl2_rdata),
    .repl3_req        (repl3_req),
    .repl3_write      (repl3_write),
    .repl3_addr       (repl3_addr),
    .repl3_wdata      (repl3_wdata),
    .repl3_wmask      (repl3_wmask),
    .repl3_rdata      (repl3_rdata),
    .played_data      (played_data),
    .played_load      (played_load),
    .interp_clear     (interp_clear),
    .locked           (locked),
    .window_event     (window_event),
    .window_cancelled (window_cancelled),
    .window_tag       (window_tag),
    .miss_event       (miss_event)
  );

  ec_interp u_interp (
    .clk_qtr      (qtr_clock),
    .dp_qtr_rst_n (dp_qtr_rst_n),
    .played_data  (played_data),
    .played_load  (played_load),
    .interp_clear (interp_clear),
    .replica_data (replica_data)
  );

  ec_fir u_fir (
    .clk           (core_clock),
    .clk_qtr       (qtr_clock),
    .dp_core_rst_n (dp_core_rst_n),
    .dp_qtr_rst_n  (dp_qtr_rst_n),
    .scan_en       (scan_en),
    .phase         (fir_phase),
    .tap_data      (tap_data),
    .fir_coef      (fir_coef),
    .fir_data      (fir_data)
  );

  ec_subtract u_subtract (
    .clk_qtr      (qtr_clock),
    .dp_qtr_rst_n (dp_qtr_rst_n),
    .rx_data      (rx_data),
    .rx_sym       (rx_sym),
    .cln_data     (cln_data),
    .cln_sym      (cln_sym),
    .cln_clipped  (cln_clipped),
    .replica_data (replica_data),
    .fir_data     (fir_data),
    .rx_sym_q     (rx_sym_q)
  );

  // --------------------------------------------------------------------------
  // Stores
  // --------------------------------------------------------------------------

  // The coefficient stores run on the system reset, because the host window
  // works while the datapath is in reset.
  ec_sram u_coef0 (
    .clk     (core_clock),
    .rst_n   (sys_core_rst_n),
    .scan_en (scan_en),
    .req     (coef0_req),
    .write   (coef0_write),
    .addr    (coef0_addr),
    .wdata   (coef0_wdata),
    .wmask   (coef0_wmask),
    .rdata   (coef0_rdata)
  );

  ec_sram u_coef1 (
    .clk     (core_clock),
    .rst_n   (sys_core_rst_n),
    .scan_en (scan_en),
    .req     (coef1_req),
    .write   (coef1_write),
    .addr    (coef1_addr),
    .wdata   (coef1_wdata),
    .wmask   (coef1_wmask),
    .rdata   (coef1_rdata)
  );

  ec_sram u_hist0 (
    .clk     (core_clock),
    .rst_n   (dp_core_rst_n),
    .scan_en (scan_en),
    .req     (hist0_req),
    .write   (hist0_write),
    .addr    (hist0_addr),
    .wdata   (hist0_wdata),
    .wmask   (hist0_wmask),
    .rdata   (hist0_rdata)
  );

  ec_sram u_hist1 (
    .clk     (core_clock),
    .rst_n   (dp_core_rst_n),
    .scan_en (scan_en),
    .req     (hist1_req),
    .write   (hist1_write),
    .addr    (hist1_addr),
    .wdata   (hist1_wdata),
    .wmask   (hist1_wmask),
    .rdata   (hist1_rdata)
  );

  ec_sram u_ifft0 (
    .clk     (core_clock),
    .rst_n   (dp_core_rst_n),
    .scan_en (scan_en),
    .req     (ifft0_req),
    .write   (ifft0_write),
    .addr    (ifft0_addr),
    .wdata   (ifft0_wdata),
    .wmask   (ifft0_wmask),
    .rdata   (ifft0_rdata)
  );

  ec_sram u_ifft1 (
    .clk     (core_clock),
    .rst_n   (dp_core_rst_n),
    .scan_en (scan_en),
    .req     (ifft1_req),
    .write   (ifft1_write),
    .addr    (ifft1_addr),
    .wdata   (ifft1_wdata),
    .wmask   (ifft1_wmask),
    .rdata   (ifft1_rdata)
  );

  ec_sram u_repl0 (
    .clk     (core_clock),
    .rst_n   (dp_core_rst_n),
    .scan_en (scan_en),
    .req     (repl0_req),
    .write   (repl0_write),
    .addr    (repl0_addr),
    .wdata   (repl0_wdata),
    .wmask   (repl0_wmask),
    .rdata   (repl0_rdata)
  );

  ec_sram u_repl1 (
    .clk     (core_clock),
    .rst_n   (dp_core_rst_n),
    .scan_en (scan_en),
    .req     (repl1_req),
    .write   (repl1_write),
    .addr    (repl1_addr),
    .wdata   (repl1_wdata),
    .wmask   (repl1_wmask),
    .rdata   (repl1_rdata)
  );

  ec_sram u_repl2 (
    .clk     (core_clock),
    .rst_n   (dp_core_rst_n),
    .scan_en (scan_en),
    .req     (repl2_req),
    .write   (repl2_write),
    .addr    (repl2_addr),
    .wdata   (repl2_wdata),
    .wmask   (repl2_wmask),
    .rdata   (repl2_rdata)
  );

  ec_sram u_repl3 (
    .clk     (core_clock),
    .rst_n   (dp_core_rst_n),
    .scan_en (scan_en),
    .req     (repl3_req),
    .write   (repl3_write),
    .addr    (repl3_addr),
    .wdata   (repl3_wdata),
    .wmask   (repl3_wmask),
    .rdata   (repl3_rdata)
  );

endmodule
