// ============================================================================
// ec_regs.sv : AXI4-Lite register file and coefficient window
// ============================================================================

module ec_regs
  import ec_pkg::*;
(
  input  logic                     clk_half,
  input  logic                     sys_half_rst_n,
  input  logic                     scan_en,

  // AXI4-Lite slave
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]              s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]              s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,

  // Control
  output logic                     ctrl_adapt,
  output logic                     ctrl_restart,
  output logic [4:0]               ctrl_step,
  output logic [16*FIR_TAPS-1:0]   fir_coef,
  output logic [6:0]               counter_clear,

  // Counters, clk_core
  input  logic [31:0]              miss_count,
  input  logic [31:0]              late_count,
  input  logic [31:0]              stray_count,
  input  logic [31:0]              replica_count,
  input  logic [31:0]              replica_cycles,
  input  logic [31:0]              replica_latency,
  input  logic [31:0]              applied_count,

  // Status
  input  logic                     align_error,
  input  logic                     engine_busy,
  input  logic                     locked,
  input  logic                     datapath_reset,
  input  logic                     cln_clipped,

  // Coefficient window handshake
  output logic                     host_req,
  output logic                     host_write,
  output logic [9:0]               host_index,
  output logic [31:0]              host_wdata,
  input  logic                     host_done,
  input  logic [31:0]              host_rdata
);

  // --------------------------------------------------------------------------
  // Register map, word addresses
  // --------------------------------------------------------------------------

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS     = 10'h002;
  localparam logic [9:0] ADDR_FIR_TAPS   = 10'h003;
  localparam logic [9:0] ADDR_MISS       = 10'h004;
  localparam logic [9:0] ADDR_LATE       = 10'h005;
  localparam logic [9:0] ADDR_STRAY      = 10'h006;
  localparam logic [9:0] ADDR_REPLICAS   = 10'h007;
  localparam logic [9:0] ADDR_CYCLES     = 10'h008;
  localparam logic [9:0] ADDR_LATENCY    = 10'h009;
  localparam logic [9:0] ADDR_APPLIED    = 10'h00A;
  localparam logic [9:0] ADDR_COEF_INDEX = 10'h00C;
  localparam logic [9:0] ADDR_COEF_DATA  = 10'h00D;
  localparam logic [9:0] ADDR_FIR_COEF   = 10'h040;

  localparam int FIR_INDEX_WIDTH = $clog2(FIR_TAPS);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_EXEC,
    OP_HOST,
    OP_FINISH
  } op_t;

  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic [9:0]  aw_addr_q;
  logic [9:0]  ar_addr_q;
  logic [31:0] w_data_q;
  logic        w_full_q;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;

  op_t         op_q;
  logic        op_read_q;
  logic        write_waiting;
  logic        read_waiting;
  logic        write_is_host;
  logic        read_is_host;
  logic        align_error_q;
  logic        clipped_q;
  logic        status_clear;

  logic        config_enable;
  logic        config_clock;
  logic        exec_write;
  logic [15:0] fir_coef_q [FIR_TAPS];
  logic [9:0]  coef_index_q;
  logic [31:0] read_value;
  logic [FIR_INDEX_WIDTH-1:0] fir_index;
  logic        fir_read_hit;
  logic [6:0]  clear_select;

  // --------------------------------------------------------------------------
  // Address, data and read address capture
  // --------------------------------------------------------------------------

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign b_done  = s_axi_bvalid & s_axi_bready;
  assign r_done  = s_axi_rvalid & s_axi_rready;

  // A write is held from its capture until its response is taken, so that
  // only one write and one read are outstanding.
  assign aw_held_next = aw_take | (aw_held_q & ~b_done);
  assign w_held_next  = w_take | (w_held_q & ~b_done);
  assign ar_held_next = ar_take | (ar_held_q & ~r_done);

  always_ff @(posedge clk_half or negedge sys_half_rst_n) begin
    if (!sys_half_rst_n) begin
      aw_held_q     <= 1'b0;
      w_held_q      <= 1'b0;
      ar_held_q     <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      aw_held_q     <= aw_held_next;
      w_held_q      <= w_held_next;
      ar_held_q     <= ar_held_next;
      s_axi_awready <= ~aw_held_next;
      s_axi_wready  <= ~w_held_next;
      s_axi_arready <= ~ar_held_next;
    end
  end

  always_ff @(posedge clk_half) begin
    if (aw_take) begin
      aw_addr_q <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= s_axi_wdata;
      w_full_q <= &s_axi_wstrb;
    end
    if (ar_take) begin
      ar_addr_q <= s_axi_araddr[11:2];
    end
  end

  // --------------------------------------------------------------------------
  // Access sequencer
  // --------------------------------------------------------------------------

  assign write_waiting = aw_held_q & w_held_q & ~s_axi_bvalid;
  assign read_waiting  = ar_held_q & ~s_axi_rvalid;
  assign write_is_host = w_full_q & (aw_addr_q == ADDR_COEF_DATA);
  assign read_is_host  = ar_addr_q == ADDR_COEF_DATA;

  // A complete write goes ahead of a waiting read. A coefficient access
  // starts only after host_done of the previous one has fallen.
  always_ff @(posedge clk_half or negedge sys_half_rst_n) begin
    if (!sys_half_rst_n) begin
      op_q         <= OP_IDLE;
      op_read_q    <= 1'b0;
      host_req     <= 1'b0;
      host_write   <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (b_done) begin
        s_axi_bvalid <= 1'b0;
      end
      if (r_done) begin
        s_axi_rvalid <= 1'b0;
      end

      case (op_q)
        OP_IDLE: begin
          if (write_waiting) begin
            if (!write_is_host) begin
              op_q <= OP_EXEC;
            end else if (!host_done) begin
              op_q       <= OP_HOST;
              op_read_q  <= 1'b0;
              host_req   <= 1'b1;
              host_write <= 1'b1;
            end
          end else if (read_waiting) begin
            if (!read_is_host) begin
              s_axi_rvalid <= 1'b1;
            end else if (!host_done) begin
              op_q       <= OP_HOST;
              op_read_q  <= 1'b1;
              host_req   <= 1'b1;
              host_write <= 1'b0;
            end
          end
        end

        OP_EXEC: begin
          op_q         <= OP_IDLE;
          s_axi_bvalid <= 1'b1;
          s_axi_bresp  <= w_full_q ? RESP_OKAY : RESP_SLVERR;
        end

        OP_HOST: begin
          if (host_done) begin
            op_q     <= OP_FINISH;
            host_req <= 1'b0;
          end
        end

        OP_FINISH: begin
          op_q <= OP_IDLE;
          if (op_read_q) begin
            s_axi_rvalid <= 1'b1;
          end else begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= RESP_OKAY;
          end
        end
      endcase
    end
  end

  assign s_axi_rresp = RESP_OKAY;
  assign host_index  = coef_index_q;
  assign host_wdata  = w_data_q;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  assign fir_index    = ar_addr_q[FIR_INDEX_WIDTH-1:0];
  assign fir_read_hit = (ar_addr_q[9:FIR_INDEX_WIDTH] == ADDR_FIR_COEF[9:FIR_INDEX_WIDTH])
                      & (32'(fir_index) < FIR_TAPS);

  always_comb begin
    read_value = 32'd0;
    case (ar_addr_q)
      ADDR_ID:         read_value = BLOCK_ID;
      ADDR_CTRL:       read_value = {19'd0, ctrl_step, 6'd0, ctrl_restart, ctrl_adapt};
      ADDR_STATUS:     read_value = {21'd0, datapath_reset, locked, engine_busy, 6'd0, clipped_q, align_error_q};
      ADDR_FIR_TAPS:   read_value = FIR_TAPS;
      ADDR_MISS:       read_value = miss_count;
      ADDR_LATE:       read_value = late_count;
      ADDR_STRAY:      read_value = stray_count;
      ADDR_REPLICAS:   read_value = replica_count;
      ADDR_CYCLES:     read_value = replica_cycles;
      ADDR_LATENCY:    read_value = replica_latency;
      ADDR_APPLIED:    read_value = applied_count;
      ADDR_COEF_INDEX: read_value = {22'd0, coef_index_q};
      default: begin
        if (fir_read_hit) begin
          read_value = {16'd0, fir_coef_q[fir_index]};
        end
      end
    endcase
  end

  always_ff @(posedge clk_half or negedge sys_half_rst_n) begin
    if (!sys_half_rst_n) begin
      s_axi_rdata <= 32'd0;
    end else if (op_q == OP_IDLE && !write_waiting && read_waiting && !read_is_host) begin
      s_axi_rdata <= read_value;
    end else if (op_q == OP_FINISH && op_read_q) begin
      s_axi_rdata <= host_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Counter clears and STATUS
  // --------------------------------------------------------------------------

  assign exec_write = (op_q == OP_EXEC) & w_full_q;

  always_comb begin
    clear_select = 7'd0;
    case (aw_addr_q)
      ADDR_MISS:     clear_select[0] = 1'b1;
      ADDR_LATE:     clear_select[1] = 1'b1;
      ADDR_STRAY:    clear_select[2] = 1'b1;
      ADDR_REPLICAS: clear_select[3] = 1'b1;
      ADDR_CYCLES:   clear_select[4] = 1'b1;
      ADDR_LATENCY:  clear_select[5] = 1'b1;
      ADDR_APPLIED:  clear_select[6] = 1'b1;
      default:       clear_select    = 7'd0;
    endcase
  end

  assign status_clear = exec_write & (aw_addr_q == ADDR_STATUS);

  // A new alignment error or clip wins over a clear in the same cycle.
  // cln_clipped is a clk_qtr register, so each clip is seen at two
  // clk_half edges, and setting the bit twice changes nothing.
  always_ff @(posedge clk_half or negedge sys_half_rst_n) begin
    if (!sys_half_rst_n) begin
      counter_clear <= 7'd0;
      align_error_q <= 1'b0;
      clipped_q     <= 1'b0;
    end else begin
      counter_clear <= exec_write ? clear_select : 7'd0;
      if (align_error) begin
        align_error_q <= 1'b1;
      end else if (status_clear && w_data_q[0]) begin
        align_error_q <= 1'b0;
      end
      if (cln_clipped) begin
        clipped_q <= 1'b1;
      end else if (status_clear && w_data_q[1]) begin
        clipped_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers, gated clock
  // --------------------------------------------------------------------------

  // The gate is also open in reset, so that a simulation that starts with
  // the reset already asserted still loads the reset values.
  assign config_enable = (op_q == OP_EXEC) | (op_q == OP_FINISH) | ~sys_half_rst_n;

  ec_clock_gate u_config_gate (
    .clk         (clk_half),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock or negedge sys_half_rst_n) begin
    if (!sys_half_rst_n) begin
      ctrl_adapt   <= 1'b0;
      ctrl_restart <= 1'b0;
      ctrl_step    <= STEP_RESET;
      coef_index_q <= 10'd0;
    end else begin
      if (exec_write && aw_addr_q == ADDR_CTRL) begin
        ctrl_adapt   <= w_data_q[0];
        ctrl_restart <= w_data_q[1];
        ctrl_step    <= w_data_q[12:8];
      end
      if (exec_write && aw_addr_q == ADDR_COEF_INDEX) begin
        coef_index_q <= w_data_q[9:0];
      end else if (op_q == OP_FINISH) begin
        coef_index_q <= coef_index_q + 10'd1;
      end
    end
  end

  for (genvar tap = 0; tap < FIR_TAPS; tap++) begin : g_fir_coef
    always_ff @(posedge config_clock or negedge sys_half_rst_n) begin
      if (!sys_half_rst_n) begin
        fir_coef_q[tap] <= 16'd0;
      end else if (exec_write && aw_addr_q == ADDR_FIR_COEF + 10'(tap)) begin
        fir_coef_q[tap] <= w_data_q[15:0];
      end
    end

    assign fir_coef[16*tap +: 16] = fir_coef_q[tap];
  end

endmodule
