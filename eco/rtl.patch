diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -31,7 +31,9 @@
   output logic [1:0]             ecc_mode,
   output logic [5:0]             ecc_bit0,
   output logic [5:0]             ecc_bit1,
-  input  logic                   ecc_applied
+  input  logic                   ecc_applied,
+  input  logic [31:0]            gain0,
+  input  logic [31:0]            gain1
 );
 
   // ==========================================================================
@@ -53,6 +55,8 @@
   localparam logic [4:0] WORD_UPDATES    = 5'd10;
   localparam logic [4:0] WORD_DROPS      = 5'd11;
   localparam logic [4:0] WORD_ECC_COUNT  = 5'd12;
+  localparam logic [4:0] WORD_GAIN0      = 5'd13;
+  localparam logic [4:0] WORD_GAIN1      = 5'd14;
 
   // PILOT_BIN0 to 7 at words 16 to 23, FF_TABLE0 to 3 at words 24 to 27
   localparam logic [1:0] GROUP_PILOT_BIN = 2'b10;
@@ -324,6 +328,14 @@
         read_value = corrected_count;
       end
 
+      WORD_GAIN0: begin
+        read_value = gain0;
+      end
+
+      WORD_GAIN1: begin
+        read_value = gain1;
+      end
+
       default: begin
         if (access_index[4:3] == GROUP_PILOT_BIN) begin
           read_value[9:0]   = config_live.pilot_bin[{access_index[2:0], 1'b0}];
diff -ru a/rtl/apb_slave.sv b/rtl/apb_slave.sv
--- a/rtl/apb_slave.sv
+++ b/rtl/apb_slave.sv
@@ -80,7 +80,7 @@
 
   assign word   = apb_paddr[11:2];
   assign mapped = (apb_paddr[1:0] == 2'b00)
-               && ((word <= 10'd12) || ((word >= 10'd16) && (word <= 10'd27)));
+               && ((word <= 10'd14) || ((word >= 10'd16) && (word <= 10'd27)));
 
   // ==========================================================================
   // Transfer state machine
diff -ru a/rtl/giewont_cet.sv b/rtl/giewont_cet.sv
--- a/rtl/giewont_cet.sv
+++ b/rtl/giewont_cet.sv
@@ -100,6 +100,8 @@
   logic [5:0]             ecc_bit0;
   logic [5:0]             ecc_bit1;
   logic                   ecc_applied;
+  logic [31:0]            gain0;
+  logic [31:0]            gain1;
 
   apb_regs u_apb_regs (
     .pclk           (pclk),
@@ -126,7 +128,9 @@
     .ecc_mode       (ecc_mode),
     .ecc_bit0       (ecc_bit0),
     .ecc_bit1       (ecc_bit1),
-    .ecc_applied    (ecc_applied)
+    .ecc_applied    (ecc_applied),
+    .gain0          (gain0),
+    .gain1          (gain1)
   );
 
   // Configuration in force: the shadow takes the register map when a
@@ -279,8 +283,7 @@
   logic        solve_flush;
   logic        solve_done;
   logic        solve_zero;
-  logic [31:0] gain0;
-  logic [31:0] gain1;
+  logic        solve_flushing;
   logic        o_tone_valid;
   logic [1:0]  o_tone_buffer;
   logic [10:0] o_tone_address;
@@ -331,6 +334,7 @@
     .solve_zero     (solve_zero),
     .gain0          (gain0),
     .gain1          (gain1),
+    .solve_flushing (solve_flushing),
     .o_tone_valid   (o_tone_valid),
     .o_tone_buffer  (o_tone_buffer),
     .o_tone_address (o_tone_address),
@@ -619,19 +623,20 @@
   );
 
   pilot_solve u_pilot_solve (
-    .clk         (clk),
-    .rst         (rst),
-    .hold        (hold_chan),
-    .acc_valid   (acc_valid),
-    .acc_antenna (acc_antenna),
-    .acc_negate  (acc_negate),
-    .acc_tone    (acc_tone),
-    .acc_channel (acc_channel),
-    .solve_start (solve_start),
-    .done        (solve_done),
-    .gain0       (gain0),
-    .gain1       (gain1),
-    .zero_energy (solve_zero)
+    .clk            (clk),
+    .rst            (rst),
+    .hold           (hold_chan),
+    .acc_valid      (acc_valid),
+    .acc_antenna    (acc_antenna),
+    .acc_negate     (acc_negate),
+    .acc_tone       (acc_tone),
+    .acc_channel    (acc_channel),
+    .solve_start    (solve_start),
+    .solve_flushing (solve_flushing),
+    .done           (solve_done),
+    .gain0          (gain0),
+    .gain1          (gain1),
+    .zero_energy    (solve_zero)
   );
 
   // ==========================================================================
diff -ru a/rtl/pass_seq.sv b/rtl/pass_seq.sv
--- a/rtl/pass_seq.sv
+++ b/rtl/pass_seq.sv
@@ -31,6 +31,7 @@
   input  logic           solve_zero,
   input  logic [31:0]    gain0,
   input  logic [31:0]    gain1,
+  output logic           solve_flushing,
 
   output logic           o_tone_valid,
   output logic [1:0]     o_tone_buffer,
@@ -263,6 +264,8 @@
   assign solve_now = solve_start && !hold;
   assign done_now  = solve_done && !hold && !flush_pending;
 
+  assign solve_flushing = flush_pending;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       gain_ready    <= 3'd0;
diff -ru a/rtl/pilot_solve.sv b/rtl/pilot_solve.sv
--- a/rtl/pilot_solve.sv
+++ b/rtl/pilot_solve.sv
@@ -14,6 +14,7 @@
   input  logic [23:0]  acc_tone,
   input  logic [127:0] acc_channel,
   input  logic         solve_start,
+  input  logic         solve_flushing,
   output logic         done,
   output logic [31:0]  gain0,
   output logic [31:0]  gain1,
@@ -377,8 +378,14 @@
   logic [LANES-1:0][15:0] gain;
   logic                   zero_pending;
 
+  // The gains are read back over APB, so they start at unity and keep the
+  // last data symbol's values through a flush solve, whose result is unused.
   always_ff @(posedge clk) begin
-    if (!hold && round_valid) begin
+    if (rst) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        gain[lane] <= lane[0] ? 16'd0 : 16'd16384;
+      end
+    end else if (!hold && round_valid && !solve_flushing) begin
       for (int lane = 0; lane < LANES; lane++) begin
         logic [16:0] half_up;
         logic [15:0] magnitude;
