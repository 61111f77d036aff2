--- a/tb/tb_dmt_ec.sv
+++ b/tb/tb_dmt_ec.sv
@@ -24,6 +24,8 @@
   localparam int LOOKAHEAD             = 128;
   localparam int MAX_SYMBOLS           = 8;
   localparam int MAX_SAMPLES           = (MAX_SYMBOLS + 1) * SYMBOL_QTR;
+  localparam int PLAYED_SAMPLES        = 2208;
+  localparam int MAX_PLAYED            = (MAX_SYMBOLS + 1) * PLAYED_SAMPLES;
   localparam int MAX_OBSERVED          = 12 * SYMBOL_QTR;
   localparam int AXI_TIMEOUT           = 400;
   localparam int READY_BOUND           = 8;
@@ -47,12 +49,13 @@
   localparam logic [11:0] REG_COEF_DATA       = 12'h034;
   localparam logic [11:0] REG_FIR_COEF        = 12'h100;
 
-  localparam logic [31:0] BLOCK_ID     = 32'h0EC1_7A01;
+  localparam logic [31:0] BLOCK_ID     = 32'h0EC1_7A02;
   localparam logic [31:0] CTRL_RESET   = 32'h0000_0400;
   localparam logic [31:0] CTRL_ADAPT   = 32'h0000_0001;
   localparam logic [31:0] CTRL_RESTART = 32'h0000_0002;
 
   localparam int STATUS_ALIGN_ERROR  = 0;
+  localparam int STATUS_CLIPPED      = 1;
   localparam int STATUS_ENGINE_BUSY  = 8;
   localparam int STATUS_LOCKED       = 9;
   localparam int STATUS_DATAPATH_RST = 10;
@@ -60,6 +63,11 @@
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
+  // halfband coefficients, Q1.15
+  localparam int HALFBAND_FIRST [15] = '{20805, -6789, 3902, -2612, 1860, -1361, 1003, -735,
+                                         532, -376, 258, -169, 103, -57, 26};
+  localparam int HALFBAND_SECOND [5] = '{20292, -5391, 1984, -600, 85};
+
   // write channel order
   localparam int TOGETHER      = 0;
   localparam int ADDRESS_FIRST = 1;
@@ -184,6 +192,9 @@
   logic [15:0] rx_mem     [MAX_SAMPLES];
   logic [15:0] tap_mem    [MAX_SAMPLES];
   logic [15:0] cln_mem    [MAX_SAMPLES];
+  logic [15:0] played_mem [MAX_PLAYED];
+  longint      stage_one  [2 * MAX_PLAYED];
+  logic [15:0] w_mem      [MAX_SAMPLES];
   int nsym         = 0;
   int adapt        = 0;
   int step         = 0;
@@ -193,6 +204,10 @@
   int tone_gap     = 1;
   int error_timing = 0;
 
+  // receive samples driven to full scale, so that they clip
+  longint inject_first = 0;
+  int     inject_count = 0;
+
   // coefficients expected in the store
   logic [31:0] h_model [TONES];
 
@@ -239,10 +254,26 @@
   bit          read_busy          = 1'b0;
   longint      last_address_edge  = 0;
   longint      last_response_edge = 0;
+  longint      write_drive_edge   = 0;
+  longint      write_valid_edge   = 0;
+  longint      read_address_edge  = 0;
+  longint      read_valid_edge    = 0;
   logic [31:0] ctrl_value         = CTRL_RESET;
   bit          host_enable        = 1'b0;
   bit          host_idle          = 1'b1;
 
+  // STATUS.CLIPPED model, with the launch edges of clips and of full-scale
+  // samples that no check judged, and the edge ranges of clearing writes
+  longint qtr_edge            = 0;
+  longint clip_edges    [$];
+  longint maybe_edges   [$];
+  longint clear_first   [$];
+  longint clear_last    [$];
+  int     clipped_model       = -1;
+  int     clipped_checked     = 0;
+  int     clipped_ambiguous   = 0;
+  bit     release_read_done   = 1'b1;
+
   // ==========================================================================
   // Reporting
   // ==========================================================================
@@ -259,6 +290,8 @@
 
   task automatic finish_run();
     note($sformatf("%0d cleaned samples checked, %0d mismatched", cln_checked, cln_mismatches));
+    note($sformatf("STATUS.CLIPPED judged on %0d reads, %0d reads fell on a change", clipped_checked,
+                   clipped_ambiguous));
     $display("FIGURE cycles %0d", cycle);
     if (error_count == 0)
       $display("BENCH PASS");
@@ -336,8 +369,10 @@
     qtr_end    = next_phase == 0 && phase != 0;
     if (qtr_end)
       check_cleaned();
-    if (qtr_start)
+    if (qtr_start) begin
+      qtr_edge = cycle;
       drive_receive();
+    end
     if (half_end)
       watch_half_outputs();
     if (half_start) begin
@@ -441,6 +476,7 @@
   task automatic load_case(input string name);
     string folder;
     int bad;
+    int clips;
     folder = {"tests/cases/", name, "/"};
     foreach (params[i])
       params[i] = '0;
@@ -453,6 +489,7 @@
     require_file({folder, "rx.hex"});
     require_file({folder, "tap.hex"});
     require_file({folder, "cln.hex"});
+    require_file({folder, "played.hex"});
     $readmemh({folder, "params.hex"}, params);
     $readmemh({folder, "coef_init.hex"}, coef_init);
     $readmemh({folder, "coef_final.hex"}, coef_final);
@@ -462,6 +499,7 @@
     $readmemh({folder, "rx.hex"}, rx_mem);
     $readmemh({folder, "tap.hex"}, tap_mem);
     $readmemh({folder, "cln.hex"}, cln_mem);
+    $readmemh({folder, "played.hex"}, played_mem);
 
     nsym         = int'(params[0]);
     adapt        = int'(params[1]);
@@ -501,16 +539,79 @@
         bad++;
     if (bad != 0)
       fail($sformatf("bench FIR disagrees with cln.hex at %0d samples of receive symbol 0", bad));
+
+    // w rebuilt from the played stream gives the clip flag of every sample
+    inject_count = 0;
+    interpolate_played();
+    bad = 0;
+    clips = 0;
+    for (int t = 0; t < nsamp; t++) begin
+      if (16'(sat16(vector_raw(t))) !== cln_mem[t])
+        bad++;
+      if (clipped(vector_raw(t)))
+        clips++;
+    end
+    if (bad != 0)
+      fail($sformatf("bench interpolator disagrees with cln.hex at %0d samples", bad));
+    note($sformatf("case %s: %0d clipped samples", name, clips));
+  endtask
+
+  function automatic longint played_at(input longint j);
+    return (j >= 0 && j < nsamp / 4) ? longint'($signed(played_mem[j])) : 0;
+  endfunction
+
+  function automatic longint stage_one_at(input longint n);
+    return (n >= 0 && n < nsamp / 2) ? stage_one[n] : 0;
+  endfunction
+
+  // both halfband stages, with zeros outside the stream
+  task automatic interpolate_played();
+    longint total;
+    for (int j = 0; j < nsamp / 4; j++) begin
+      total = 0;
+      for (int d = 0; d < 15; d++)
+        total += HALFBAND_FIRST[d] * (played_at(j - d) + played_at(j + 1 + d));
+      stage_one[2 * j]     = played_at(j);
+      stage_one[2 * j + 1] = sat16(round_shift(total, 15));
+    end
+    for (int n = 0; n < nsamp / 2; n++) begin
+      total = 0;
+      for (int d = 0; d < 5; d++)
+        total += HALFBAND_SECOND[d] * (stage_one_at(n - d) + stage_one_at(n + 1 + d));
+      w_mem[2 * n]     = 16'(stage_one_at(n));
+      w_mem[2 * n + 1] = 16'(sat16(round_shift(total, 15)));
+    end
   endtask
 
   // ==========================================================================
   // Receive stream and cleaned samples
   // ==========================================================================
 
+  function automatic bit injected(input longint t);
+    return t >= inject_first && t < inject_first + inject_count;
+  endfunction
+
+  // The rail on the far side of w + fir, so that the sample clips. The
+  // replica and the FIR do not depend on rx, so only this sample changes.
   function automatic logic [15:0] rx_at(input longint t);
+    longint echo;
+    if (injected(t) && t >= 0 && t < nsamp) begin
+      echo = longint'($signed(w_mem[t])) + fir_at(t);
+      if (echo != 0)
+        return (echo < 0) ? 16'h7FFF : 16'h8000;
+    end
     return (t >= 0 && t < nsamp) ? rx_mem[t] : 16'h0000;
   endfunction
 
+  // rx - w - fir on the timeline of the vectors
+  function automatic longint vector_raw(input longint t);
+    return longint'($signed(rx_at(t))) - longint'($signed(w_mem[t])) - fir_at(t);
+  endfunction
+
+  function automatic bit clipped(input longint raw);
+    return raw > 32767 || raw < -32768;
+  endfunction
+
   function automatic logic [15:0] tap_at(input longint t);
     return (t >= 0 && t < nsamp) ? tap_mem[t] : 16'h0000;
   endfunction
@@ -564,10 +665,12 @@
     longint t;
     logic [15:0] expected;
     logic        expected_sym;
+    bit          expected_clip;
     bit          judge;
     judge = 1'b0;
     expected = '0;
     expected_sym = 1'b0;
+    expected_clip = 1'b0;
     driven = (cycle - 3 - rx_t0) >>> 2;
     t = driven - RX_LATENCY;
     if (rx_on && driven >= 0 && driven < MAX_OBSERVED) begin
@@ -582,12 +685,14 @@
           expected_sym = sym_at(t);
           judge = 1'b1;
         end else if (t < check_hi) begin
-          expected = cln_mem[t];
+          expected = injected(t) ? 16'(sat16(vector_raw(t))) : cln_mem[t];
           expected_sym = sym_at(t);
+          expected_clip = clipped(vector_raw(t));
           judge = 1'b1;
         end else if (t >= plain_lo && t < plain_hi) begin
           expected = plain_at(t);
           expected_sym = sym_at(t);
+          expected_clip = clipped(longint'($signed(rx_at(t))) - fir_at(t));
           judge = 1'b1;
         end
       default: judge = 1'b0;
@@ -604,6 +709,98 @@
           error_count++;
       end
     end
+
+    if (judge && expected_clip)
+      clip_edges.push_back(qtr_edge);
+    else if (!judge && (cln_data === 16'h7FFF || cln_data === 16'h8000))
+      maybe_edges.push_back(qtr_edge);
+  endtask
+
+  // ==========================================================================
+  // STATUS.CLIPPED
+  // ==========================================================================
+  // A clip on cln_data from clk_qtr edge e sets the bit at e + 2 and e + 4,
+  // and a write of 1 clears it at one edge from its last handshake to its
+  // response, where a set on the same edge wins. A read captures the bit at
+  // one edge from its address handshake to its response. Every choice of
+  // those edges is tried, and a read is judged only where all agree.
+
+  always @(negedge rst_n) begin
+    clip_edges.delete();
+    maybe_edges.delete();
+    clear_first.delete();
+    clear_last.delete();
+  end
+
+  // last set edge before the capture edge, or -1
+  function automatic longint latest_set(input longint capture, input bit with_maybe);
+    longint latest;
+    latest = -1;
+    for (int i = clip_edges.size() - 1; i >= 0; i--)
+      if (clip_edges[i] + 2 < capture) begin
+        latest = (clip_edges[i] + 4 < capture) ? clip_edges[i] + 4 : clip_edges[i] + 2;
+        break;
+      end
+    if (with_maybe)
+      for (int i = maybe_edges.size() - 1; i >= 0; i--)
+        if (maybe_edges[i] + 2 < capture) begin
+          if (maybe_edges[i] + 4 < capture && maybe_edges[i] + 4 > latest)
+            latest = maybe_edges[i] + 4;
+          else if (maybe_edges[i] + 2 > latest)
+            latest = maybe_edges[i] + 2;
+          break;
+        end
+    return latest;
+  endfunction
+
+  // lowest value, with only sure clips and every clear as late as it can be
+  function automatic bit clipped_low(input longint capture);
+    longint set_edge;
+    set_edge = latest_set(capture, 1'b0);
+    if (set_edge < 0)
+      return 1'b0;
+    foreach (clear_first[i])
+      if ((clear_first[i] > set_edge + 1 ? clear_first[i] : set_edge + 1)
+          <= (clear_last[i] < capture - 1 ? clear_last[i] : capture - 1))
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // highest value, with every full-scale sample a clip and only forced clears
+  function automatic bit clipped_high(input longint capture);
+    longint set_edge;
+    set_edge = latest_set(capture, 1'b1);
+    if (set_edge < 0)
+      return 1'b0;
+    foreach (clear_first[i])
+      if (clear_first[i] > set_edge && clear_last[i] < capture)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic int clipped_expected(input longint first, input longint last);
+    int value;
+    value = -1;
+    for (longint capture = first; capture <= last; capture++) begin
+      if (clipped_low(capture) != clipped_high(capture))
+        return -1;
+      if (value >= 0 && value != int'(clipped_low(capture)))
+        return -1;
+      value = int'(clipped_low(capture));
+    end
+    return value;
+  endfunction
+
+  task automatic judge_clipped(input logic value, input longint first, input longint last);
+    clipped_model = clipped_expected(first, last);
+    if (clipped_model < 0) begin
+      clipped_ambiguous++;
+      return;
+    end
+    clipped_checked++;
+    if (value !== clipped_model[0])
+      fail($sformatf("STATUS.CLIPPED captured between edges %0d and %0d: expected %0d, got %b",
+                     first, last, clipped_model, value));
   endtask
 
   // index of the last sample whose cleaned value has been judged
@@ -650,10 +847,25 @@
     bit data_done;
     bit response_done;
     int count;
+    bit clears;
+    longint address_edge;
+    longint data_edge;
+    longint launch_edge;
     while (write_busy)
       @(half_drive);
     write_busy = 1'b1;
     to_half_drive();
+    write_drive_edge = cycle;
+    launch_edge = cycle;
+    address_edge = 0;
+    data_edge = 0;
+
+    // the clear edge is open until the response
+    clears = address == REG_STATUS && strobe == 4'hF && data[STATUS_CLIPPED];
+    if (clears) begin
+      clear_first.push_back(cycle + 1);
+      clear_last.push_back(cycle + 1000000);
+    end
 
     address_done = 1'b0;
     data_done = 1'b0;
@@ -678,14 +890,19 @@
       if (s_axi_awvalid && s_axi_awready) begin
         address_done = 1'b1;
         last_address_edge = cycle + 1;
+        address_edge = cycle + 1;
       end
-      if (s_axi_wvalid && s_axi_wready)
+      if (s_axi_wvalid && s_axi_wready) begin
         data_done = 1'b1;
+        data_edge = cycle + 1;
+      end
       if (s_axi_bvalid && address_done && data_done) begin
         response = s_axi_bresp;
         response_done = 1'b1;
         last_response_edge = cycle + 1;
+        write_valid_edge = launch_edge;
       end
+      launch_edge = cycle + 1;
       count++;
       if (count > AXI_TIMEOUT) begin
         fail($sformatf("write to 0x%03h not completed", address));
@@ -710,6 +927,10 @@
         s_axi_awaddr  = address;
       end
     end
+    if (clears && clear_first.size() != 0) begin
+      clear_first[clear_first.size() - 1] = (address_edge > data_edge) ? address_edge : data_edge;
+      clear_last[clear_last.size() - 1] = write_valid_edge;
+    end
     if (trace)
       note($sformatf("write 0x%03h = 0x%08h strobes %b: response %b", address, data, strobe, response));
     write_busy = 1'b0;
@@ -719,6 +940,7 @@
     bit address_done;
     bit data_done;
     int count;
+    longint launch_edge;
     while (read_busy)
       @(half_drive);
     read_busy = 1'b1;
@@ -732,6 +954,7 @@
     s_axi_arvalid = 1'b1;
     s_axi_araddr  = address;
     s_axi_rready  = 1'b1;
+    launch_edge = cycle;
 
     while (!data_done) begin
       @(half_sample);
@@ -739,14 +962,15 @@
         fail($sformatf("read data for 0x%03h before the address was taken", address));
       if (s_axi_arvalid && s_axi_arready) begin
         address_done = 1'b1;
-        last_address_edge = cycle + 1;
+        read_address_edge = cycle + 1;
       end
       if (s_axi_rvalid && address_done) begin
         data = s_axi_rdata;
         response = s_axi_rresp;
         data_done = 1'b1;
-        last_response_edge = cycle + 1;
+        read_valid_edge = launch_edge;
       end
+      launch_edge = cycle + 1;
       count++;
       if (count > AXI_TIMEOUT) begin
         fail($sformatf("read of 0x%03h not completed", address));
@@ -760,6 +984,8 @@
       if (data_done)
         s_axi_rready = 1'b0;
     end
+    if (address == REG_STATUS && response === OKAY)
+      judge_clipped(data[STATUS_CLIPPED], read_address_edge, read_valid_edge);
     if (trace)
       note($sformatf("read 0x%03h = 0x%08h: response %b", address, data, response));
     read_busy = 1'b0;
@@ -787,6 +1013,18 @@
       fail($sformatf("%s: expected 0x%08h, got 0x%08h (mask 0x%08h)", name, expected, data, mask));
   endtask
 
+  // CLIPPED as the model gives it, which must leave no doubt
+  task automatic expect_clipped(input int expected, input string name);
+    logic [31:0] data;
+    reg_read(REG_STATUS, data);
+    if (clipped_model < 0)
+      fail($sformatf("%s: the read fell on a change of CLIPPED", name));
+    else if (expected >= 0 && clipped_model != expected)
+      fail($sformatf("%s: the model gives %0d where the bench expects %0d", name, clipped_model, expected));
+    else
+      note($sformatf("%s: %b", name, data[STATUS_CLIPPED]));
+  endtask
+
   task automatic expect_status(input int bit_index, input bit expected, input string name);
     logic [31:0] data;
     reg_read(REG_STATUS, data);
@@ -1389,7 +1627,10 @@
     fork
       play_tones(0, nsym - 1, 0, 1'b1);
     join_none
-    reg_write(REG_FIR_COEF, {16'h0000, fir_mem[0]});
+    fork
+      reg_write(REG_FIR_COEF, {16'h0000, fir_mem[0]});
+      first_status_read(release_edge, which);
+    join
     address_wait = (last_address_edge - release_edge) / 2;
     note($sformatf("after %s: AXI address taken after %0d clk_half cycles", which, address_wait));
     if (address_wait > READY_BOUND)
@@ -1401,6 +1642,45 @@
       fail($sformatf("first tone after %s waited %0d clk_half cycles", which, first_tone_wait + 1));
   endtask
 
+  // STATUS offered while the ports are held off, so that it is taken in the
+  // first cycle after the release
+  task automatic first_status_read(input longint release_edge, input string which);
+    int address_wait;
+    expect_clipped(0, {"CLIPPED in the first cycle after ", which});
+    address_wait = int'(read_address_edge - release_edge) / 2;
+    note($sformatf("after %s: STATUS address taken after %0d clk_half cycles", which, address_wait));
+    if (address_wait > READY_BOUND)
+      fail($sformatf("STATUS read after %s waited %0d clk_half cycles", which, address_wait));
+  endtask
+
+  // STATUS offered at the clk_half edge where tone_ready returns after a
+  // datapath reset, so that it is taken at the end of the first cycle
+  task automatic status_after_datapath_release(input string which);
+    longint ready_edge;
+    int waited;
+    release_read_done = 1'b0;
+    waited = 0;
+    @(half_drive);
+    while (tone_ready !== 1'b0 && waited < 64) begin
+      @(half_drive);
+      waited++;
+    end
+    if (tone_ready !== 1'b0) begin
+      fail($sformatf("tone_ready not low after %s", which));
+    end else begin
+      while (tone_ready !== 1'b1 && waited < 4 * AXI_TIMEOUT) begin
+        @(half_drive);
+        waited++;
+      end
+      ready_edge = cycle;
+      expect_clipped(-1, {"CLIPPED in the first cycle after ", which});
+      if (read_address_edge != ready_edge + 2)
+        fail($sformatf("STATUS read after %s taken at edge %0d, tone_ready rose at %0d", which,
+                       read_address_edge, ready_edge));
+    end
+    release_read_done = 1'b1;
+  endtask
+
   // CTRL.RESTART alone, with registers, window and counters working
   task automatic restart_in_traffic(input int replicas_before);
     logic [31:0] value;
@@ -1482,6 +1762,9 @@
     ctrl_value = new_ctrl;
     check_mode = CHECK_ZERO;
     rx_on = 1'b0;
+    fork
+      status_after_datapath_release("the restart");
+    join_none
     reg_write(REG_CTRL, ctrl_value);
     if (replay) begin
       fork
@@ -1495,6 +1778,7 @@
     note($sformatf("after restart: first tone taken %0d clk_half cycles after the response", first_tone_wait + 1));
     if (first_tone_wait + 1 > RELEASE_BOUND)
       fail($sformatf("first tone after restart waited %0d clk_half cycles", first_tone_wait + 1));
+    wait (release_read_done);
     expect_status(STATUS_DATAPATH_RST, 1'b0, "DATAPATH_RST after release");
   endtask
 
@@ -1547,6 +1831,7 @@
     power_on_reset();
     load_registers(adapt != 0);
     run_case(1'b1);
+    expect_clipped(-1, "CLIPPED after the workload");
     check_replica_figures(1'b1);
   endtask
 
@@ -1555,10 +1840,116 @@
     watchdog_cycles = 240000;
     power_on_reset();
     load_registers(adapt != 0);
+    expect_clipped(0, "CLIPPED before traffic");
+    fork
+      saturate_clears();
+    join_none
     run_case(1'b0);
+    expect_clipped(1, "CLIPPED after the saturate run");
     check_replica_figures(1'b0);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Clears between clips
+  // --------------------------------------------------------------------------
+
+  localparam int QUIET_SAMPLES  = 40;
+  localparam int CLEAR_TARGETS  = 6;
+
+  // edge that launches the cleaned sample of receive sample t
+  function automatic longint cleaned_edge(input longint t);
+    return sample_edge(t + RX_LATENCY);
+  endfunction
+
+  // the last clip of a run with QUIET_SAMPLES unclipped samples after it
+  function automatic longint quiet_after(input longint from);
+    bit quiet;
+    for (longint t = from; t + QUIET_SAMPLES < nsamp; t++)
+      if (clipped(vector_raw(t))) begin
+        quiet = 1'b1;
+        for (longint u = t + 1; u <= t + QUIET_SAMPLES; u++)
+          if (clipped(vector_raw(u)))
+            quiet = 1'b0;
+        if (quiet)
+          return t;
+      end
+    return -1;
+  endfunction
+
+  // The first clear, in a quiet stretch, gives the write latency. Each later
+  // write of 1 is aimed so that its response leaves on the edge of the last
+  // set of a run of clips, where the set must win.
+  task automatic saturate_clears();
+    longint t;
+    longint target;
+    longint latency;
+    int lead;
+    int same_edge;
+    while (!timeline_set)
+      @(posedge clk_core);
+    t = quiet_after(0);
+    wait_until(cleaned_edge(t) + 8);
+    expect_clipped(1, "CLIPPED after the first run of clips");
+    target = cycle + 2;
+    wait_until(target);
+    reg_write(REG_STATUS, 32'h0000_0002);
+    latency = write_valid_edge - target;
+    expect_clipped(0, "CLIPPED after a write of 1");
+
+    same_edge = 0;
+    for (int n = 0; n < CLEAR_TARGETS; n++) begin
+      lead = (n % 3 == 1) ? 2 : 0;
+      do begin
+        t = quiet_after(t + 1);
+        target = cleaned_edge(t) + 4 - lead - latency;
+      end while (t >= 0 && target <= cycle + 4);
+      if (t < 0) begin
+        fail("no run of clips left to aim a clear at");
+        break;
+      end
+      wait_until(target);
+      reg_write(REG_STATUS, 32'h0000_0002);
+      if (write_valid_edge == cleaned_edge(t) + 4)
+        same_edge++;
+      expect_clipped(1, $sformatf("CLIPPED after a write of 1 that meets a clip %0d edges later",
+                                  cleaned_edge(t) + 4 - write_valid_edge));
+      reg_write(REG_STATUS, 32'hFFFF_FFFD);
+      expect_clipped(1, "CLIPPED after a write of 0");
+      reg_write(REG_STATUS, 32'h0000_0002);
+      expect_clipped(0, "CLIPPED after a write of 1 between clips");
+    end
+    note($sformatf("%0d writes of 1 met the last set of a run of clips on its edge", same_edge));
+    if (same_edge == 0)
+      fail("no write of 1 met a set of CLIPPED on the same edge");
+
+    // a result exactly on full scale is no clip
+    t = lone_full_scale();
+    if (t < 0) begin
+      fail("no unclipped full-scale sample with room for a clear before it");
+    end else begin
+      target = cleaned_edge(t) - 16 - latency;
+      wait_until(target);
+      reg_write(REG_STATUS, 32'h0000_0002);
+      wait_until(cleaned_edge(t) + 6);
+      expect_clipped(0, $sformatf("CLIPPED after sample %0d, exactly on full scale", t));
+    end
+  endtask
+
+  // an unclipped sample on full scale, with no clip within 8 samples
+  function automatic longint lone_full_scale();
+    bit alone;
+    for (longint t = 8; t + 8 < nsamp; t++)
+      if ((vector_raw(t) == 32767 || vector_raw(t) == -32768)) begin
+        alone = 1'b1;
+        for (longint u = t - 8; u <= t + 8; u++)
+          if (clipped(vector_raw(u)))
+            alone = 1'b0;
+        if (alone)
+          return t;
+      end
+    return -1;
+  endfunction
+
   // Spread tones and errors at the latest time, then four more symbols at
   // the same cadence. The last window of the scenario meets the real tones
   // of its symbol n + 2. Window 4 gets no errors while symbol 6 arrives, and
@@ -1603,15 +1994,18 @@
     load_registers(adapt != 0);
     plan_timeline(cycle + 64);
     start_receive(0, nsym, 3 * SYMBOL_QTR);
+    inject_clips();
     fork
       play_tones(0, nsym - 1, 0, 1'b0);
     join_none
+    clipped_before_reset();
 
     // inside the burst of symbol 2, while receive symbol 1 is cancelled
     wait_until(last_tone_edge(2) - 1000);
     check_hi = int'(judged_sample()) + 1;
     expect_counters(0, 0, 0, 2, 0, "before reset");
     note($sformatf("reset at sample %0d", check_hi));
+    inject_count = 0;
     system_reset_in_traffic();
     release_edge = cycle;
     first_access_after_release(release_edge, "rst_n");
@@ -1620,7 +2014,7 @@
     // Registers are back at their reset values. FIR, CTRL and H are loaded
     // again while symbol 0 is sent, because H is first used by pass 1.
     expect_reg(REG_CTRL, CTRL_RESET, '1, "CTRL after reset");
-    expect_reg(REG_STATUS, 32'd0, 32'h0000_0701, "STATUS after reset");
+    expect_reg(REG_STATUS, 32'd0, 32'h0000_0703, "STATUS after reset");
     expect_counters(0, 0, 0, 0, 0, "after reset");
     load_fir();
     ctrl_value = (32'(step) << 8) | 32'(adapt);
@@ -1632,6 +2026,21 @@
       fail("coefficients loaded after the pass of symbol 1 started");
     wait_judged(3 * SYMBOL_QTR - 1);
     expect_counters(1, 0, 0, nsym, 0, "after the replay");
+    expect_clipped(0, "CLIPPED after the replay");
+  endtask
+
+  // Eight samples of receive symbol 1 are driven to full scale, where they
+  // clip. The runs with a reset read CLIPPED after them.
+  localparam int INJECT_SAMPLE = SYMBOL_QTR + 168;
+
+  task automatic inject_clips();
+    inject_first = INJECT_SAMPLE;
+    inject_count = 8;
+  endtask
+
+  task automatic clipped_before_reset();
+    wait_judged(INJECT_SAMPLE + 16);
+    expect_clipped(1, "CLIPPED after clips in traffic");
   endtask
 
   task automatic test_restart();
@@ -1641,14 +2050,17 @@
     load_registers(adapt != 0);
     plan_timeline(cycle + 64);
     start_receive(0, nsym, 3 * SYMBOL_QTR);
+    inject_clips();
     fork
       play_tones(0, nsym - 1, 0, 1'b0);
     join_none
+    clipped_before_reset();
 
     wait_until(last_tone_edge(2) - 1000);
     check_hi = int'(judged_sample()) + 1;
     note($sformatf("restart at sample %0d", check_hi));
     restart_in_traffic(2);
+    expect_clipped(1, "CLIPPED in restart");
 
     // The replay leaves out symbol 2. Receive symbol 2 then finds the newest
     // buffer played and is a miss, although the replica of symbol 0 was
@@ -1659,6 +2071,7 @@
     plain_hi = 3 * SYMBOL_QTR + 2000;
     wait_judged(plain_hi - 1);
     expect_counters(2, 0, 0, 2, 0, "after the replay without symbol 2");
+    expect_clipped(1, "CLIPPED after the replay");
   endtask
 
   task automatic test_align();
@@ -1669,9 +2082,11 @@
     load_registers(adapt != 0);
     plan_timeline(cycle + 64);
     start_receive(0, nsym, 3 * SYMBOL_QTR);
+    inject_clips();
     fork
       play_tones(0, nsym - 1, 0, 1'b0);
     join_none
+    clipped_before_reset();
 
     // in-phase strobe inside a tone burst and an AXI access
     wait_until(last_tone_edge(2) - 1200);
@@ -1687,11 +2102,16 @@
     check_hi = int'(judged_sample()) + 1;
     abort_scenario();
     rx_on = 1'b0;
+    expect_clipped(1, "CLIPPED before an out-of-phase div_align");
+    fork
+      status_after_datapath_release("an out-of-phase div_align");
+    join_none
     pulse_div_align(2);
     note($sformatf("out-of-phase div_align at edge %0d, aligned edge %0d", align_edge, aligned_edge));
     wait_until(aligned_edge + 2);
     check_mode = CHECK_ZERO;
     wait_until(aligned_edge + 24);
+    wait (release_read_done);
     reg_read(REG_STATUS, value);
     if (value[STATUS_ALIGN_ERROR] !== 1'b1 || value[STATUS_DATAPATH_RST] !== 1'b0)
       fail($sformatf("STATUS after an out-of-phase div_align: 0x%08h", value));
@@ -2038,7 +2458,7 @@
     // reset values
     expect_reg(REG_ID, BLOCK_ID, '1, "ID");
     expect_reg(REG_CTRL, CTRL_RESET, '1, "CTRL");
-    expect_reg(REG_STATUS, 32'd0, 32'h0000_0701, "STATUS");
+    expect_reg(REG_STATUS, 32'd0, 32'h0000_0703, "STATUS");
     expect_reg(REG_FIR_TAPS, 32'(fir_taps), '1, "FIR_TAPS");
     for (int offset = 'h010; offset <= 'h028; offset += 4)
       expect_reg(12'(offset), 32'd0, '1, $sformatf("counter 0x%03h", offset));
@@ -2155,7 +2575,7 @@
       expect_reg(12'(offset), 32'd0, '1, $sformatf("counter 0x%03h after a write", offset));
     end
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
-    expect_reg(REG_STATUS, 32'd0, 32'h0000_0701, "STATUS after writing ones");
+    expect_reg(REG_STATUS, 32'd0, 32'h0000_0703, "STATUS after writing ones");
 
     // an interval between completions above 16 bits
     partial_symbol(1, TONES);
