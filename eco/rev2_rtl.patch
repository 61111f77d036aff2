diff -ru a/rtl/dmt_ec.sv b/rtl/dmt_ec.sv
--- a/rtl/dmt_ec.sv
+++ b/rtl/dmt_ec.sv
@@ -153,6 +153,7 @@
   logic                   interp_clear;
   logic [15:0]            replica_data;
   logic [15:0]            fir_data;
+  logic                   cln_clipped;
 
   // Store ports
   logic        coef0_req;
@@ -366,6 +367,7 @@
     .engine_busy     (engine_busy),
     .locked          (locked),
     .datapath_reset  (datapath_reset),
+    .cln_clipped     (cln_clipped),
     .host_req        (host_req),
     .host_write      (host_write),
     .host_index      (host_index),
@@ -648,6 +650,7 @@
     .rx_sym       (rx_sym),
     .cln_data     (cln_data),
     .cln_sym      (cln_sym),
+    .cln_clipped  (cln_clipped),
     .replica_data (replica_data),
     .fir_data     (fir_data),
     .rx_sym_q     (rx_sym_q)
diff -ru a/rtl/ec_pkg.sv b/rtl/ec_pkg.sv
--- a/rtl/ec_pkg.sv
+++ b/rtl/ec_pkg.sv
@@ -20,7 +20,7 @@
   parameter logic [1:0] PHASE_3 = 2'd3;
 
   // Register reset values
-  parameter logic [31:0] BLOCK_ID   = 32'h0EC1_7A01;
+  parameter logic [31:0] BLOCK_ID   = 32'h0EC1_7A02;
   parameter logic [4:0]  STEP_RESET = 5'd4;
 
 endpackage
diff -ru a/rtl/ec_regs.sv b/rtl/ec_regs.sv
--- a/rtl/ec_regs.sv
+++ b/rtl/ec_regs.sv
@@ -53,6 +53,7 @@
   input  logic                     engine_busy,
   input  logic                     locked,
   input  logic                     datapath_reset,
+  input  logic                     cln_clipped,
 
   // Coefficient window handshake
   output logic                     host_req,
@@ -117,6 +118,8 @@
   logic        write_is_host;
   logic        read_is_host;
   logic        align_error_q;
+  logic        clipped_q;
+  logic        status_clear;
 
   logic        config_enable;
   logic        config_clock;
@@ -269,7 +272,7 @@
     case (ar_addr_q)
       ADDR_ID:         read_value = BLOCK_ID;
       ADDR_CTRL:       read_value = {19'd0, ctrl_step, 6'd0, ctrl_restart, ctrl_adapt};
-      ADDR_STATUS:     read_value = {21'd0, datapath_reset, locked, engine_busy, 7'd0, align_error_q};
+      ADDR_STATUS:     read_value = {21'd0, datapath_reset, locked, engine_busy, 6'd0, clipped_q, align_error_q};
       ADDR_FIR_TAPS:   read_value = FIR_TAPS;
       ADDR_MISS:       read_value = miss_count;
       ADDR_LATE:       read_value = late_count;
@@ -317,18 +320,28 @@
     endcase
   end
 
-  // A new alignment error wins over a clear in the same cycle
+  assign status_clear = exec_write & (aw_addr_q == ADDR_STATUS);
+
+  // A new alignment error or clip wins over a clear in the same cycle.
+  // cln_clipped is a clk_qtr register, so each clip is seen at two
+  // clk_half edges, and setting the bit twice changes nothing.
   always_ff @(posedge clk_half or negedge sys_half_rst_n) begin
     if (!sys_half_rst_n) begin
       counter_clear <= 7'd0;
       align_error_q <= 1'b0;
+      clipped_q     <= 1'b0;
     end else begin
       counter_clear <= exec_write ? clear_select : 7'd0;
       if (align_error) begin
         align_error_q <= 1'b1;
-      end else if (exec_write && aw_addr_q == ADDR_STATUS && w_data_q[0]) begin
+      end else if (status_clear && w_data_q[0]) begin
         align_error_q <= 1'b0;
       end
+      if (cln_clipped) begin
+        clipped_q <= 1'b1;
+      end else if (status_clear && w_data_q[1]) begin
+        clipped_q <= 1'b0;
+      end
     end
   end
 
diff -ru a/rtl/ec_subtract.sv b/rtl/ec_subtract.sv
--- a/rtl/ec_subtract.sv
+++ b/rtl/ec_subtract.sv
@@ -11,6 +11,7 @@
   input  logic        rx_sym,
   output logic [15:0] cln_data,
   output logic        cln_sym,
+  output logic        cln_clipped,
 
   // Replica and correction
   input  logic [15:0] replica_data,
@@ -23,6 +24,7 @@
   logic [1:0]  sym_delay;
   logic [17:0] difference;
   logic [15:0] cleaned;
+  logic        clipping;
 
   // Port registers and alignment delay
   always_ff @(posedge clk_qtr or negedge dp_qtr_rst_n) begin
@@ -46,8 +48,10 @@
                     - {{2{replica_data[15]}}, replica_data}
                     - {{2{fir_data[15]}}, fir_data};
 
+  assign clipping = difference[17:15] != 3'b000 && difference[17:15] != 3'b111;
+
   always_comb begin
-    if (difference[17:15] == 3'b000 || difference[17:15] == 3'b111) begin
+    if (!clipping) begin
       cleaned = difference[15:0];
     end else if (difference[17]) begin
       cleaned = 16'h8000;
@@ -59,11 +63,13 @@
   // Output register
   always_ff @(posedge clk_qtr or negedge dp_qtr_rst_n) begin
     if (!dp_qtr_rst_n) begin
-      cln_data <= '0;
-      cln_sym  <= 1'b0;
+      cln_data    <= '0;
+      cln_sym     <= 1'b0;
+      cln_clipped <= 1'b0;
     end else begin
-      cln_data <= cleaned;
-      cln_sym  <= sym_delay[1];
+      cln_data    <= cleaned;
+      cln_sym     <= sym_delay[1];
+      cln_clipped <= clipping;
     end
   end
 
