// ============================================================================
// ec_coef_port.sv : coefficient store slots and host window
// ============================================================================

module ec_coef_port (
  input  logic        clk,
  input  logic        sys_core_rst_n,
  input  logic [1:0]  phase,

  // Host window, clk_half
  input  logic        host_req,
  input  logic        host_write,
  input  logic [9:0]  host_index,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata,

  // LMS read and write
  input  logic        lms_rd_req,
  input  logic        lms_rd_sel,
  input  logic [7:0]  lms_rd_addr,
  input  logic        lms_wr_req,
  input  logic        lms_wr_sel,
  input  logic [7:0]  lms_wr_addr,
  input  logic [63:0] lms_wr_data,
  input  logic [63:0] lms_wr_mask,
  input  logic [1:0]  lms_open_valid,
  input  logic [9:0]  lms_open_index0,
  input  logic [9:0]  lms_open_index1,

  // Pass reads
  input  logic        pass_coef0_req,
  input  logic [7:0]  pass_coef0_addr,
  input  logic        pass_coef1_req,
  input  logic [7:0]  pass_coef1_addr,

  // Store u_coef0
  output logic        coef0_req,
  output logic        coef0_write,
  output logic [7:0]  coef0_addr,
  output logic [63:0] coef0_wdata,
  output logic [63:0] coef0_wmask,
  input  logic [63:0] coef0_rdata,

  // Store u_coef1
  output logic        coef1_req,
  output logic        coef1_write,
  output logic [7:0]  coef1_addr,
  output logic [63:0] coef1_wdata,
  output logic [63:0] coef1_wmask,
  input  logic [63:0] coef1_rdata
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_SLOT,
    HOST_DATA,
    HOST_DONE
  } host_state_t;

  host_state_t host_state_q;
  logic        sample;
  logic        host_write_q;
  logic [9:0]  host_index_q;
  logic [31:0] host_wdata_q;
  logic        host_blocked;
  logic        host_go;
  logic [63:0] host_word_data;
  logic [63:0] host_word_mask;
  logic [63:0] host_read_word;
  logic        host_store;
  logic [7:0]  host_addr;

  // clk_half signals are sampled at the end of phase 0 or 2 only
  assign sample = ~phase[0];

  // --------------------------------------------------------------------------
  // Host handshake
  // --------------------------------------------------------------------------

  // The host waits for a later slot while the LMS holds its coefficient
  // open, so that an LMS update never overwrites a host write.
  assign host_blocked = (lms_open_valid[0] & (lms_open_index0 == host_index_q))
                      | (lms_open_valid[1] & (lms_open_index1 == host_index_q));

  assign host_go = (host_state_q == HOST_SLOT) & (phase == 2'd3) & ~host_blocked;

  // host_done and host_rdata change at the start of phase 3 or phase 1 only
  always_ff @(posedge clk or negedge sys_core_rst_n) begin
    if (!sys_core_rst_n) begin
      host_state_q <= HOST_IDLE;
      host_done    <= 1'b0;
    end else begin
      case (host_state_q)
        HOST_IDLE: begin
          if (sample && host_req) begin
            host_state_q <= HOST_SLOT;
          end
        end
        HOST_SLOT: begin
          if (host_go) begin
            host_state_q <= HOST_DATA;
          end
        end
        HOST_DATA: begin
          if (phase == 2'd2) begin
            host_state_q <= HOST_DONE;
            host_done    <= 1'b1;
          end
        end
        HOST_DONE: begin
          if (sample && !host_req) begin
            host_state_q <= HOST_IDLE;
            host_done    <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (host_state_q == HOST_IDLE && sample && host_req) begin
      host_write_q <= host_write;
      host_index_q <= host_index;
      host_wdata_q <= host_wdata;
    end
  end

  // Read data is valid three cycles after the phase 3 request
  assign host_read_word = host_store ? coef1_rdata : coef0_rdata;

  always_ff @(posedge clk) begin
    if (host_state_q == HOST_DATA && phase == 2'd2 && !host_write_q) begin
      host_rdata <= host_index_q[0] ? host_read_word[63:32] : host_read_word[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Slot multiplexer
  // --------------------------------------------------------------------------

  assign host_store     = host_index_q[9];
  assign host_addr      = host_index_q[8:1];
  assign host_word_data = {host_wdata_q, host_wdata_q};
  assign host_word_mask = host_index_q[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  always_comb begin
    case (phase)
      2'd0: begin
        coef0_req   = lms_rd_req & ~lms_rd_sel;
        coef1_req   = lms_rd_req & lms_rd_sel;
        coef0_write = 1'b0;
        coef1_write = 1'b0;
        coef0_addr  = lms_rd_addr;
        coef1_addr  = lms_rd_addr;
      end
      2'd1: begin
        coef0_req   = pass_coef0_req;
        coef1_req   = pass_coef1_req;
        coef0_write = 1'b0;
        coef1_write = 1'b0;
        coef0_addr  = pass_coef0_addr;
        coef1_addr  = pass_coef1_addr;
      end
      2'd2: begin
        coef0_req   = lms_wr_req & ~lms_wr_sel;
        coef1_req   = lms_wr_req & lms_wr_sel;
        coef0_write = 1'b1;
        coef1_write = 1'b1;
        coef0_addr  = lms_wr_addr;
        coef1_addr  = lms_wr_addr;
      end
      default: begin
        coef0_req   = host_go & ~host_store;
        coef1_req   = host_go & host_store;
        coef0_write = host_write_q;
        coef1_write = host_write_q;
        coef0_addr  = host_addr;
        coef1_addr  = host_addr;
      end
    endcase
  end

  // Write data matters in the write slot (phase 2) and the host slot only
  assign coef0_wdata = phase[0] ? host_word_data : lms_wr_data;
  assign coef1_wdata = coef0_wdata;
  assign coef0_wmask = phase[0] ? host_word_mask : lms_wr_mask;
  assign coef1_wmask = coef0_wmask;

endmodule
