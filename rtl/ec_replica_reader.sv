// ============================================================================
// ec_replica_reader.sv : receive symbol tracking and replica playback
// ============================================================================

module ec_replica_reader
  import ec_pkg::*;
(
  input  logic        clk,
  input  logic        dp_core_clear_n,
  input  logic [1:0]  phase,

  // Receive symbol strobe, clk_qtr port register
  input  logic        rx_sym_q,

  // Engine
  input  logic        pass_start,
  input  logic        pass_done,
  input  logic        pass_buffer,
  input  logic [1:0]  pass_tag,
  input  logic [3:0]  repl_wr_req,
  input  logic [7:0]  repl_wr_addr,
  input  logic [63:0] repl_wr_data,
  output logic [1:0]  playing,

  // Store u_repl0
  output logic        repl0_req,
  output logic        repl0_write,
  output logic [7:0]  repl0_addr,
  output logic [63:0] repl0_wdata,
  output logic [63:0] repl0_wmask,
  input  logic [63:0] repl0_rdata,

  // Store u_repl1
  output logic        repl1_req,
  output logic        repl1_write,
  output logic [7:0]  repl1_addr,
  output logic [63:0] repl1_wdata,
  output logic [63:0] repl1_wmask,
  input  logic [63:0] repl1_rdata,

  // Store u_repl2
  output logic        repl2_req,
  output logic        repl2_write,
  output logic [7:0]  repl2_addr,
  output logic [63:0] repl2_wdata,
  output logic [63:0] repl2_wmask,
  input  logic [63:0] repl2_rdata,

  // Store u_repl3
  output logic        repl3_req,
  output logic        repl3_write,
  output logic [7:0]  repl3_addr,
  output logic [63:0] repl3_wdata,
  output logic [63:0] repl3_wmask,
  input  logic [63:0] repl3_rdata,

  // Interpolator hand-off
  output logic [15:0] played_data,
  output logic        played_load,
  output logic        interp_clear,

  // Status and events
  output logic        locked,
  output logic        window_event,
  output logic        window_cancelled,
  output logic [1:0]  window_tag,
  output logic        miss_event
);

  // --------------------------------------------------------------------------
  // Stream timing
  // --------------------------------------------------------------------------

  // count is 0 in the phase 0 cycle of the clk_qtr cycle t_s that carries
  // rx_sym, and p[i] belongs to receive sample t_s + 4i. The interpolator
  // takes p[i] at the clk_qtr edge 72 cycles (INTERP_LEAD core cycles) ahead
  // of that sample and has w[t] in its output register from edge t + 2. The
  // FIR has fir[t] from phase 2 of the same cycle, and the subtractor
  // registers cln[t] at edge t + 3. played_data is loaded 4 core cycles
  // before the interpolator edge, from a read issued 4 cycles before that.
  localparam int INTERP_LEAD  = 288;
  localparam int FIRST_READ   = SYMBOL_CORE_CYCLES - INTERP_LEAD - 8;
  localparam int CHOICE_COUNT = SYMBOL_CORE_CYCLES - READER_LEAD_CYCLES;
  localparam int FIRST_WORD   = PLAY_OFFSET / 4;

  // One word every 64 core cycles, from FIRST_READ on
  localparam logic [5:0] READ_SLOT = 6'(FIRST_READ % 64);

  logic [15:0] count;
  logic        tracking;
  logic        sym_seen;
  logic        expected;
  logic        sym_expected;
  logic        sym_missing;
  logic        track_break;
  logic [1:0]  complete;
  logic        newest;
  logic        newest_played;
  logic [1:0]  buffer_tag [2];
  logic        choose;
  logic        candidate;
  logic        next_valid;
  logic        next_buffer;
  logic [1:0]  next_tag;
  logic        symbol_cancelled;
  logic [1:0]  symbol_tag;
  logic        play_start;
  logic        play_active;
  logic        play_buffer;
  logic [8:0]  read_word;
  logic        wrapped;
  logic        read_slot;
  logic        read_now;
  logic        last_read;
  logic [1:0]  read_store;
  logic [3:0]  read_req;
  logic        source_active;
  logic [1:0]  source_store;
  logic        sample_slot;
  logic [1:0]  lane;
  logic [63:0] source_word;
  logic [15:0] lane_sample;

  // --------------------------------------------------------------------------
  // Receive symbol tracking
  // --------------------------------------------------------------------------

  // rx_sym_q is a clk_qtr register, sampled only at the end of phase 0
  assign sym_seen     = (phase == PHASE_0) && rx_sym_q;
  assign expected     = tracking && (count == 16'd0) && (phase == PHASE_0);
  assign sym_expected = sym_seen && expected;
  assign sym_missing  = expected && !rx_sym_q;
  assign track_break  = (sym_seen && !expected) || sym_missing;

  always_ff @(posedge clk) begin
    if (!dp_core_clear_n) begin
      count    <= '0;
      tracking <= 1'b0;
    end else begin
      if (sym_seen) begin
        count <= 16'd1;
      end else if (count == 16'(SYMBOL_CORE_CYCLES - 1)) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
      if (sym_seen) begin
        tracking <= 1'b1;
      end else if (sym_missing) begin
        tracking <= 1'b0;
      end
    end
  end

  assign locked = tracking;

  // --------------------------------------------------------------------------
  // Buffer flags and choice
  // --------------------------------------------------------------------------

  // Only the newest completed buffer can be chosen. The other one is older
  // than a buffer that was already offered, so it is stale.
  assign choose    = tracking && (count == 16'(CHOICE_COUNT)) && !sym_seen;
  assign candidate = complete[newest] && !newest_played;

  always_ff @(posedge clk) begin
    if (!dp_core_clear_n) begin
      complete      <= '0;
      newest        <= 1'b0;
      newest_played <= 1'b0;
      buffer_tag[0] <= '0;
      buffer_tag[1] <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (pass_start && (pass_buffer == 1'(buffer))) begin
          complete[buffer] <= 1'b0;
        end else if (pass_done && (pass_buffer == 1'(buffer))) begin
          complete[buffer]   <= 1'b1;
          buffer_tag[buffer] <= pass_tag;
        end
      end
      if (pass_done) begin
        newest        <= pass_buffer;
        newest_played <= 1'b0;
      end else if (choose && candidate) begin
        newest_played <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!dp_core_clear_n) begin
      next_valid  <= 1'b0;
      next_buffer <= 1'b0;
      next_tag    <= '0;
      miss_event  <= 1'b0;
    end else begin
      if (track_break) begin
        next_valid <= 1'b0;
      end else if (choose) begin
        next_valid  <= candidate;
        next_buffer <= newest;
        next_tag    <= buffer_tag[newest];
      end
      miss_event <= choose && !candidate;
    end
  end

  // --------------------------------------------------------------------------
  // Window events
  // --------------------------------------------------------------------------

  // A symbol counts as cancelled only when it ran its full length with a
  // replica, so a restart reports the symbol it cuts short as uncancelled.
  always_ff @(posedge clk) begin
    if (!dp_core_clear_n) begin
      symbol_cancelled <= 1'b0;
      symbol_tag       <= '0;
      window_event     <= 1'b0;
      window_cancelled <= 1'b0;
      window_tag       <= '0;
    end else begin
      if (sym_expected) begin
        symbol_cancelled <= next_valid;
        symbol_tag       <= next_tag;
      end else if (track_break) begin
        symbol_cancelled <= 1'b0;
      end
      window_event     <= tracking && sym_seen;
      window_cancelled <= sym_expected && symbol_cancelled;
      window_tag       <= symbol_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Playback sequence
  // --------------------------------------------------------------------------

  // Words 472 to 511 of the buffer give the cyclic prefix, then words 0 to
  // 511 the whole symbol, 552 reads in all.
  assign play_start = (count == 16'(FIRST_READ - 1));
  assign read_slot  = (count[5:0] == READ_SLOT);
  assign read_now   = read_slot && play_active;
  assign last_read  = read_now && wrapped && (read_word == 9'd511);
  assign read_store = {play_buffer, read_word[8]};

  always_ff @(posedge clk) begin
    if (!dp_core_clear_n) begin
      play_active <= 1'b0;
      play_buffer <= 1'b0;
      read_word   <= '0;
      wrapped     <= 1'b0;
    end else if (track_break) begin
      play_active <= 1'b0;
    end else if (play_start) begin
      play_active <= next_valid;
      play_buffer <= next_buffer;
      read_word   <= 9'(FIRST_WORD);
      wrapped     <= 1'b0;
    end else if (read_now) begin
      read_word <= read_word + 9'd1;
      if (read_word == 9'd511) begin
        wrapped <= 1'b1;
      end
      if (last_read) begin
        play_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!dp_core_clear_n) begin
      playing <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (track_break) begin
          playing[buffer] <= 1'b0;
        end else if (choose && candidate && (newest == 1'(buffer))) begin
          playing[buffer] <= 1'b1;
        end else if (last_read && (play_buffer == 1'(buffer))) begin
          playing[buffer] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Store ports
  // --------------------------------------------------------------------------

  // The engine never writes a buffer that is being played, so a write and a
  // read never meet on one store.
  assign read_req = read_now ? (4'd1 << read_store) : 4'd0;

  assign repl0_req   = repl_wr_req[0] | read_req[0];
  assign repl0_write = repl_wr_req[0];
  assign repl0_addr  = repl_wr_req[0] ? repl_wr_addr : read_word[7:0];
  assign repl0_wdata = repl_wr_data;
  assign repl0_wmask = '1;

  assign repl1_req   = repl_wr_req[1] | read_req[1];
  assign repl1_write = repl_wr_req[1];
  assign repl1_addr  = repl_wr_req[1] ? repl_wr_addr : read_word[7:0];
  assign repl1_wdata = repl_wr_data;
  assign repl1_wmask = '1;

  assign repl2_req   = repl_wr_req[2] | read_req[2];
  assign repl2_write = repl_wr_req[2];
  assign repl2_addr  = repl_wr_req[2] ? repl_wr_addr : read_word[7:0];
  assign repl2_wdata = repl_wr_data;
  assign repl2_wmask = '1;

  assign repl3_req   = repl_wr_req[3] | read_req[3];
  assign repl3_write = repl_wr_req[3];
  assign repl3_addr  = repl_wr_req[3] ? repl_wr_addr : read_word[7:0];
  assign repl3_wdata = repl_wr_data;
  assign repl3_wmask = '1;

  // --------------------------------------------------------------------------
  // Hand-off to the interpolator
  // --------------------------------------------------------------------------

  // The word read at slot 24 is valid from count 27 (mod 64) and its lanes
  // are handed off at counts 28, 44, 60 and 76. The read data register of
  // the store holds until the next read at count 88. The store read data
  // and source_store are therefore stable for two cycles ahead of every
  // load of played_data, which the constraints give as a multicycle path,
  // because these nets run around the replica macros.
  always_ff @(posedge clk) begin
    if (!dp_core_clear_n) begin
      source_active <= 1'b0;
      source_store  <= '0;
    end else if (track_break) begin
      source_active <= 1'b0;
    end else if (read_slot) begin
      source_active <= play_active;
      source_store  <= read_store;
    end
  end

  assign sample_slot = (phase == PHASE_0) && (count[3:2] == 2'd3);
  assign lane        = count[5:4] + 2'd3;

  always_comb begin
    case (source_store)
      2'd0:    source_word = repl0_rdata;
      2'd1:    source_word = repl1_rdata;
      2'd2:    source_word = repl2_rdata;
      default: source_word = repl3_rdata;
    endcase
  end

  assign lane_sample = source_word[16*lane +: 16];

  // Multicycle hand-off check
  always @(posedge clk) begin
    if (dp_core_clear_n && sample_slot && !track_break && source_active) begin
      assert ($stable(source_store) && $stable(source_word))
        else $error("replica word changed one cycle ahead of its hand-off");
    end
  end

  // Every hand-off register changes only at the start of phase 1, so the
  // clk_qtr interpolator sees each value at exactly one edge.
  always_ff @(posedge clk) begin
    if (!dp_core_clear_n) begin
      played_data  <= '0;
      played_load  <= 1'b0;
      interp_clear <= 1'b0;
    end else if (phase == PHASE_0) begin
      if (track_break) begin
        played_data <= '0;
      end else if (sample_slot) begin
        played_data <= source_active ? lane_sample : 16'd0;
      end
      played_load  <= (count[3:2] == 2'd3) && !track_break;
      interp_clear <= sym_seen && !expected;
    end
  end

endmodule
