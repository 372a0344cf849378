diff -ru a/rtl/giewont_cet.sv b/rtl/giewont_cet.sv
--- a/rtl/giewont_cet.sv
+++ b/rtl/giewont_cet.sv
@@ -240,6 +240,7 @@
   logic                    drop_valid;
   logic [1:0]              drop_count;
   logic                    drop_first;
+  logic                    discard_full;
   logic [10:0]             data_bins;
   logic                    load_phase;
   logic [LANES-1:0][5:0]   level_i;
@@ -265,6 +266,7 @@
     .drop_valid     (drop_valid),
     .drop_count     (drop_count),
     .drop_first     (drop_first),
+    .discard_full   (discard_full),
     .load_phase     (load_phase),
     .point_valid    (point_valid),
     .point_empty    (point_empty),
@@ -365,6 +367,7 @@
     .drop_valid     (drop_valid),
     .drop_count     (drop_count),
     .drop_first     (drop_first),
+    .discard_full   (discard_full),
     .data_bins      (data_bins),
     .pilot_zero     (pilot_zero),
     .update_done    (update_done),
diff -ru a/rtl/pass_seq.sv b/rtl/pass_seq.sv
--- a/rtl/pass_seq.sv
+++ b/rtl/pass_seq.sv
@@ -65,6 +65,7 @@
   output logic           drop_valid,
   output logic [1:0]     drop_count,
   output logic           drop_first,
+  input  logic           discard_full,
   output logic [10:0]    data_bins,
 
   output logic           pilot_zero,
@@ -176,7 +177,9 @@
     end
   end
 
-  // Data bins per symbol, counted once the new packet's configuration is in force
+  // Data bins per symbol, counted once the new packet's configuration is in
+  // force. A preamble that starts while an abandoned packet's count runs
+  // restarts it, and the bin that the old count sampled is not counted.
   logic        scan_sample;
   logic [10:0] scan_count;
 
@@ -190,9 +193,10 @@
     end else begin
       scan_sample <= scan_busy;
       if (group_go && group_preamble) begin
-        scan_busy  <= 1'b1;
-        scan_bin   <= 10'd0;
-        scan_count <= 11'd0;
+        scan_busy   <= 1'b1;
+        scan_bin    <= 10'd0;
+        scan_sample <= 1'b0;
+        scan_count  <= 11'd0;
       end else begin
         if (scan_busy) begin
           scan_bin <= scan_bin + 10'd1;
@@ -224,6 +228,7 @@
   logic [7:0] o_read_sym;
   logic [9:0] o_read_bin;
   logic [7:0] u_sym;
+  logic       u_first;
   logic [1:0] u_ptr;
   logic [7:0] u_write_sym;
   logic [9:0] u_write_next;
@@ -507,7 +512,7 @@
                     (!class_data || (point_valid && !write_conflict));
 
   assign point_take  = u_issue && class_data;
-  assign point_first = u_sym == 8'd0;
+  assign point_first = u_first;
   assign point_need  = u_running && class_data && u_order_ok;
 
   always_ff @(posedge clk) begin
@@ -593,6 +598,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       u_sym        <= 8'd0;
+      u_first      <= 1'b1;
       u_ptr        <= 2'd0;
       u_write_sym  <= 8'd0;
       u_write_next <= 10'd0;
@@ -601,13 +607,15 @@
       update_done <= !hold && u_valid[WRITE] && !u_antenna[WRITE] && u_write_next == 10'd1023;
       if (group_go) begin
         u_sym        <= group_preamble ? 8'd0 : a_sym;
+        u_first      <= group_preamble;
         u_ptr        <= a_ptr;
         u_write_sym  <= group_preamble ? 8'd0 : a_sym;
         u_write_next <= 10'd0;
       end else begin
         if (u_issue && u_bin == 10'd1023) begin
-          u_sym <= u_sym + 8'd1;
-          u_ptr <= next_buffer(u_ptr);
+          u_sym   <= u_sym + 8'd1;
+          u_first <= 1'b0;
+          u_ptr   <= next_buffer(u_ptr);
         end
         if (!hold && u_valid[WRITE] && !u_antenna[WRITE]) begin
           if (u_write_next == 10'd1023) begin
@@ -658,8 +666,9 @@
   assign u_started = u_sym + 8'(u_running);
   assign a_prior   = a_next - 8'd1;
 
-  // An HE-LTF group waits for every output pass and for the update pass;
-  // an update may not start on the edge that starts the group
+  // An HE-LTF group waits for every output pass, for the update pass and
+  // for room in the discard queue; an update may not start on the edge that
+  // starts the group
   logic o_idle;
   logic u_idle;
 
@@ -672,7 +681,7 @@
       group_start_ok <= 1'b0;
     end else begin
       data_start_ok  <= !later(a_prior, u_started) && 8'(a_next - u_sym) <= 8'd2;
-      group_start_ok <= o_idle && u_idle && !u_start;
+      group_start_ok <= o_idle && u_idle && !u_start && !discard_full;
     end
   end
 
@@ -681,7 +690,7 @@
 
   assign drop_valid = group_go && dropped != 2'd0;
   assign drop_count = dropped;
-  assign drop_first = u_sym == 8'd0;
+  assign drop_first = u_first;
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ru a/rtl/reenc_in.sv b/rtl/reenc_in.sv
--- a/rtl/reenc_in.sv
+++ b/rtl/reenc_in.sv
@@ -25,6 +25,7 @@
   input  logic                    drop_valid,
   input  logic [1:0]              drop_count,
   input  logic                    drop_first,
+  output logic                    discard_full,
   input  logic                    load_phase,
   output logic                    point_valid,
   output logic                    point_empty,
@@ -101,31 +102,50 @@
   // Framing and discards
   // --------------------------------------------------------------------------
 
-  // Points of dropped updates are discarded whole symbols at a time, with
-  // the data-bin count of the packet they belong to.
-  logic        seeking;
-  logic [10:0] position;
-  logic [7:0]  discard_symbols;
-  logic [10:0] discard_length;
-  logic        discard_first;
-  logic        discarding;
-  logic        seek_drop;
-  logic        discard_pop;
-  logic [1:0]  discard_added;
-  logic        discard_done;
-  logic [10:0] length;
-  logic        expect_last;
-  logic        expect_user;
+  // Points of dropped updates are discarded whole symbols at a time. The
+  // updates that one group drops belong to one packet, so each group's drops
+  // form one entry of the discard queue: how many symbols, the data-bin count
+  // of their packet, and whether the first of them is that packet's first
+  // data symbol. Entries are served in order, and a group waits while the
+  // queue is full (discard_full).
+  localparam int QUEUE_DEPTH = 4;
+
+  logic                              seeking;
+  logic [10:0]                       position;
+  logic [QUEUE_DEPTH-1:0][1:0]       queue_symbols;
+  logic [QUEUE_DEPTH-1:0][10:0]      queue_length;
+  logic [QUEUE_DEPTH-1:0]            queue_first;
+  logic [$clog2(QUEUE_DEPTH)-1:0]    queue_head;
+  logic [$clog2(QUEUE_DEPTH)-1:0]    queue_tail;
+  logic [$clog2(QUEUE_DEPTH):0]      queue_count;
+  logic [1:0]                        head_symbols;
+  logic [10:0]                       discard_length;
+  logic                              discard_first;
+  logic                              discarding;
+  logic                              seek_drop;
+  logic                              discard_pop;
+  logic                              queue_push;
+  logic                              queue_pop;
+  logic                              discard_done;
+  logic [10:0]                       length;
+  logic                              expect_last;
+  logic                              expect_user;
+
+  assign head_symbols   = queue_symbols[queue_head];
+  assign discard_length = queue_length[queue_head];
+  assign discard_first  = queue_first[queue_head];
+  assign discard_full   = queue_count == ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH);
 
-  assign discarding  = !seeking && discard_symbols != 8'd0;
+  assign discarding  = !seeking && queue_count != '0;
   assign seek_drop   = valid0 && seeking && !head_user && !hold;
   assign discard_pop = valid0 && discarding && !hold;
   assign pop         = seek_drop || discard_pop || take;
   assign point_valid = valid0 && !seeking && !discarding;
   assign point_empty = !valid0;
 
-  assign discard_added = (drop_valid && data_bins != 11'd0) ? drop_count : 2'd0;
-  assign discard_done  = discard_pop && expect_last;
+  assign queue_push   = drop_valid && data_bins != 11'd0;
+  assign discard_done = discard_pop && expect_last;
+  assign queue_pop    = discard_done && head_symbols == 2'd1;
 
   assign length      = discarding ? discard_length : data_bins;
   assign expect_last = position == length - 11'd1;
@@ -133,11 +153,11 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      seeking         <= 1'b1;
-      position        <= 11'd0;
-      discard_symbols <= 8'd0;
-      discard_length  <= 11'd0;
-      discard_first   <= 1'b0;
+      seeking     <= 1'b1;
+      position    <= 11'd0;
+      queue_head  <= '0;
+      queue_tail  <= '0;
+      queue_count <= '0;
     end else begin
       if (valid0 && seeking && head_user && !hold) begin
         seeking <= 1'b0;
@@ -151,14 +171,26 @@
         end
       end
 
-      discard_symbols <= discard_symbols + 8'(discard_added) - 8'(discard_done);
-      if (discard_added != 2'd0) begin
-        discard_length <= data_bins;
-      end
-      if (discard_added != 2'd0 && !discarding) begin
-        discard_first <= drop_first;
-      end else if (discard_done) begin
-        discard_first <= 1'b0;
+      if (queue_push) begin
+        queue_tail <= queue_tail + 1'b1;
+      end
+      if (queue_pop) begin
+        queue_head <= queue_head + 1'b1;
+      end
+      queue_count <= queue_count + ($clog2(QUEUE_DEPTH)+1)'(queue_push) - ($clog2(QUEUE_DEPTH)+1)'(queue_pop);
+    end
+  end
+
+  // An entry's first-symbol flag clears once that symbol has been discarded
+  always_ff @(posedge clk) begin
+    for (int e = 0; e < QUEUE_DEPTH; e++) begin
+      if (queue_push && queue_tail == e) begin
+        queue_symbols[e] <= drop_count;
+        queue_length[e]  <= data_bins;
+        queue_first[e]   <= drop_first;
+      end else if (discard_done && queue_head == e) begin
+        queue_symbols[e] <= queue_symbols[e] - 2'd1;
+        queue_first[e]   <= 1'b0;
       end
     end
   end
