diff -ru a/tb/giewont_cet_tb.sv b/tb/giewont_cet_tb.sv
--- a/tb/giewont_cet_tb.sv
+++ b/tb/giewont_cet_tb.sv
@@ -783,6 +783,7 @@
           despread_open   = 1;
           despread_opened = cycle;
           despread_windows++;
+          p.group_start_cycle[sym] = cycle;
           if (group_watch) group_watch_queue.push_back(data_since_reset);
         end
         if (b == 2047 && sym < p.symbol_data.size() && p.symbol_data[sym] == 1) despread_open = 0;
@@ -1089,6 +1090,7 @@
       if (fault == TLAST_EARLY) last = m == count - 3;
       if (fault == TLAST_LATE)  last = 1'b0;
       if (fault == TUSER_STRAY && m == 5) user = 1'b1;
+      if (fault == TUSER_FIRST && m == 0) user = 1'b1;
       if (m == 0 && late_tlast_pending) begin
         last = 1'b1;
         late_tlast_pending = 0;
@@ -2221,6 +2223,199 @@
       wait_quiet();
     end
     check_counters("decoder end");
+    drops_across_packets();
+    count_restart();
+    discard_queue_full();
+  endtask
+
+  // Reset pilot positions and the given tone map
+  function automatic model_config_t map_config(int nss_minus1, int nltf, int period, int dc_limit, int edge_limit);
+    model_config_t c;
+    c = random_config(nss_minus1, nltf, period);
+    for (int i = 0; i < 16; i++) c.pilot_bin[i] = MODEL_HE80_PILOTS[i];
+    c.dc_limit   = dc_limit;
+    c.edge_limit = edge_limit;
+    return c;
+  endfunction
+
+  task automatic late_packet(model_config_t c, int data, int delay, output cet_packet p);
+    write_config(c, 0);
+    p = new_packet();
+    p.decoder_mode      = DECODER_NORMAL;
+    p.decoder_delay_min = delay;
+    p.decoder_delay_max = delay;
+    p.build(data, stimulus_rng);
+    queue_packet(p);
+  endtask
+
+  task automatic expect_pass_counts(logic [31:0] updates0, logic [31:0] drops0, int updates_due, int drops_due,
+                                    string what);
+    logic [31:0] updates;
+    logic [31:0] drops;
+    reg_read(ADDR_UPDATES, updates);
+    reg_read(ADDR_DROPS, drops);
+    if (updates - updates0 != 32'(updates_due) || drops - drops0 != 32'(drops_due))
+      fail($sformatf("%s: UPDATES rose by %0d and DROPS by %0d, expected %0d and %0d", what,
+                     updates - updates0, drops - drops0, updates_due, drops_due));
+  endtask
+
+  // Three packets back to back: A drops its last update at B's preamble,
+  // B drops every update at its midambles and at C's preamble. Each dropped
+  // update discards the data-bin count of its own packet, and only the
+  // first data symbol of a packet carries s_reenc_tuser. A's preamble also
+  // drops the last update of the packet before, which is not counted here.
+  task automatic drops_across_packets();
+    model_config_t maps[2][3];
+    string         names[2] = '{"tone maps of 1007, 394 and 2 data bins", "tone maps of 980 data bins"};
+    cet_packet     p[3];
+    logic [31:0]   updates0;
+    logic [31:0]   drops0;
+
+    maps[0][0] = map_config(3, 1, 0, 0, 1023);
+    maps[0][1] = map_config(3, 0, 1, 100, 300);
+    maps[0][2] = map_config(3, 1, 0, 499, 500);
+    maps[1][0] = map_config(3, 2, 0, 2, 500);
+    maps[1][1] = map_config(3, 0, 1, 2, 500);
+    maps[1][2] = map_config(3, 2, 0, 2, 500);
+    // A's points return 12,000 cycles after each output pass, which at two
+    // lanes puts its dropped symbol's points behind B's first midamble drop.
+    // B and C return theirs after 6,000 cycles.
+    foreach (maps[n]) begin
+      late_packet(maps[n][0], 3, 12000, p[0]);
+      wait_despread_started(p[0]);
+      reg_read(ADDR_UPDATES, updates0);
+      reg_read(ADDR_DROPS, drops0);
+      late_packet(maps[n][1], 3, 6000, p[1]);
+      late_packet(maps[n][2], 3, 6000, p[2]);
+      wait_quiet();
+      check_status(names[n]);
+      check_counters(names[n]);
+      expect_pass_counts(updates0, drops0, 4, 4, names[n]);
+    end
+    clear_status();
+  endtask
+
+  // A packet cut on beat 50 of its HE-LTF symbol, while its preamble still
+  // counts the data bins, is followed by two packets of the same tone map
+  task automatic count_restart();
+    cet_packet   p;
+    cet_packet   q;
+    logic [31:0] updates0;
+    logic [31:0] drops0;
+
+    write_config(map_config(0, 0, 0, 2, 500), 0);
+    p = new_packet();
+    p.decoder_mode = DECODER_EARLY;
+    p.cut_symbol   = 0;
+    p.cut_beat     = 50;
+    p.build(3, stimulus_rng);
+    queue_packet(p);
+    for (int n = 0; n < 2; n++) begin
+      q = new_packet();
+      q.decoder_mode = DECODER_EARLY;
+      q.build(3, stimulus_rng);
+      queue_packet(q);
+      if (n == 0) begin
+        wait_despread_started(q);
+        reg_read(ADDR_UPDATES, updates0);
+        reg_read(ADDR_DROPS, drops0);
+      end
+    end
+    wait_quiet();
+    check_status("preamble cut inside its data-bin count");
+    check_counters("preamble cut inside its data-bin count");
+    expect_pass_counts(updates0, drops0, 4, 1, "preamble cut inside its data-bin count");
+    clear_status();
+  endtask
+
+  // Three packets of one HE-LTF symbol with a midamble after each data
+  // symbol drop every update, one at each group, and their decoder returns
+  // the points 36,000 cycles after each output pass. When the fifth group
+  // arrives the points of four earlier groups are owed, so it waits at its
+  // third beat until the oldest of them are discarded, and so do the groups
+  // after it. A last packet without midambles updates from the points that
+  // follow the discards.
+  task automatic discard_queue_full();
+    model_config_t maps[4];
+    cet_packet     p[4];
+    int            dropped[$];
+    longint        starts[$];
+    longint        firsts[$];
+    int            owners[$];
+    int            symbols[$];
+    longint        last_point[$];
+    logic [31:0]   updates0;
+    logic [31:0]   drops0;
+    int            full_waits;
+    string         what = "discard queue full";
+
+    maps[0] = map_config(0, 0, 1, 100, 300);
+    maps[1] = map_config(0, 0, 1, 2, 500);
+    maps[2] = map_config(0, 0, 1, 499, 500);
+    maps[3] = map_config(0, 0, 0, 0, 1023);
+    late_packet(maps[0], 2, 36000, p[0]);
+    wait_despread_started(p[0]);
+    reg_read(ADDR_UPDATES, updates0);
+    reg_read(ADDR_DROPS, drops0);
+    late_packet(maps[1], 2, 36000, p[1]);
+    late_packet(maps[2], 2, 36000, p[2]);
+    late_packet(maps[3], 3, 0, p[3]);
+    wait_despread_started(p[3]);
+
+    // Dropped data symbols in order, each with the edge that took its last
+    // point, or the current edge while that point is owed
+    for (int n = 0; n < 3; n++)
+      for (int d = 0; d < p[n].n_data; d++)
+        foreach (g_packet[g])
+          if (g_packet[g] == p[n].id && g_symbol[g] == d) begin
+            longint key = (longint'(g) << 11) | longint'(p[n].d_bins - 1);
+            dropped.push_back(g);
+            last_point.push_back(point_edge.exists(key) ? point_edge[key] : cycle);
+          end
+
+    // Groups after the first preamble; group k drops data symbol k
+    for (int n = 0; n < 4; n++)
+      foreach (p[n].symbol_data[sym])
+        if (p[n].symbol_data[sym] == 0 && p[n].symbol_index[sym] == 0 && (n > 0 || sym > 0)) begin
+          starts.push_back(p[n].group_start_cycle.exists(sym) ? p[n].group_start_cycle[sym] : -1);
+          firsts.push_back(p[n].symbol_first_cycle.exists(sym) ? p[n].symbol_first_cycle[sym] : -1);
+          owners.push_back(p[n].id);
+          symbols.push_back(sym);
+        end
+    if (dropped.size() != 6 || starts.size() != 6)
+      fail($sformatf("%s: %0d dropped data symbols and %0d groups, expected 6 of each", what, dropped.size(),
+                     starts.size()));
+
+    // A group may not start while four earlier groups' points are owed
+    full_waits = 0;
+    foreach (starts[k]) begin
+      int oldest        = -1;
+      int owed_at_wait  = 0;
+      int owed_at_start = 0;
+      if (starts[k] < 0 || firsts[k] < 0 || k >= dropped.size()) continue;
+      for (int j = 0; j < k; j++) begin
+        if (last_point[j] >= firsts[k] + 2) begin
+          owed_at_wait++;
+          if (oldest < 0) oldest = j;
+        end
+        if (last_point[j] >= starts[k]) owed_at_start++;
+      end
+      if (owed_at_start >= 4)
+        fail($sformatf("%s: HE-LTF group of packet %0d symbol %0d started with the points of %0d earlier groups owed (Interface Specification, section 2.2)",
+                       what, owners[k], symbols[k], owed_at_start));
+      else if (owed_at_wait >= 4) begin
+        full_waits++;
+        note($sformatf("%s: HE-LTF group of packet %0d symbol %0d waited %0d cycles at its third beat, %0d after the output before it, and started %0d cycles after the last point of the oldest owed group",
+                       what, owners[k], symbols[k], starts[k] - firsts[k] - 2,
+                       starts[k] - out_done_cycle[dropped[k]] - 1, starts[k] - last_point[oldest]));
+      end
+    end
+    if (full_waits == 0) fail($sformatf("%s: no HE-LTF group met the points of four earlier groups owed", what));
+    wait_quiet();
+    check_status(what);
+    check_counters(what);
+    expect_pass_counts(updates0, drops0, 2, 6, what);
+    clear_status();
   endtask
 
   // Waits until the given packet's preamble has despread for a while
@@ -2707,6 +2902,36 @@
     check_counters("long packet");
   endtask
 
+  // Only the first point of data symbol 0 carries s_reenc_tuser, however
+  // many data symbols a packet holds. Each packet has 258 data symbols, so
+  // that the update of data symbol 256 starts behind the output of 257.
+  task automatic test_symbols();
+    model_config_t c;
+    cet_packet     p;
+
+    // Correct framing
+    c = random_config(0, 0, 0);
+    write_config(c, 0);
+    p = new_packet();
+    p.decoder_mode = DECODER_EARLY;
+    p.build(258, stimulus_rng);
+    queue_packet(p);
+    wait_quiet();
+    check_status("258 data symbols");
+    check_counters("258 data symbols");
+    clear_status();
+
+    // Stray s_reenc_tuser on the first point of data symbol 256
+    p = new_packet();
+    p.decoder_mode     = DECODER_EARLY;
+    p.point_fault[256] = TUSER_FIRST;
+    p.build(258, stimulus_rng);
+    queue_packet(p);
+    wait_quiet();
+    check_status("stray s_reenc_tuser on data symbol 256");
+    check_counters("stray s_reenc_tuser on data symbol 256");
+  endtask
+
   // --------------------------------------------------------------------------
   // Holds
   // --------------------------------------------------------------------------
@@ -3402,10 +3627,11 @@
       "stalls":   cycle_limit = 100000;
       "resets":   cycle_limit = 180000;
       "config":   cycle_limit = 280000;
-      "decoder":  cycle_limit = 340000;
+      "decoder":  cycle_limit = 700000;
       "errors":   cycle_limit = 320000;
       "pilots":   cycle_limit = 400000;
       "long":     cycle_limit = 400000;
+      "symbols":  cycle_limit = 2300000;
       "holds":    cycle_limit = 800000;
       "gains":    cycle_limit = 400000;
       "gains_cut": cycle_limit = 200000;
@@ -3445,6 +3671,7 @@
       "errors":   test_errors();
       "pilots":   test_pilots();
       "long":     test_long();
+      "symbols":  test_symbols();
       "holds":    test_holds();
       "gains":    test_gains();
       "gains_cut": test_gains_cut();
diff -ru a/tb/giewont_cet_tb_pkg.sv b/tb/giewont_cet_tb_pkg.sv
--- a/tb/giewont_cet_tb_pkg.sv
+++ b/tb/giewont_cet_tb_pkg.sv
@@ -199,6 +199,7 @@
   localparam int TLAST_EARLY   = 1;
   localparam int TLAST_LATE    = 2;
   localparam int TUSER_STRAY   = 3;
+  localparam int TUSER_FIRST   = 4;
 
   localparam real TWO_PI = 6.283185307179586;
 
@@ -272,6 +273,7 @@
     bit            started;
     longint        start_cycle;
     longint        symbol_first_cycle[int];
+    longint        group_start_cycle[int];
 
     function new(int packet_id, model_config_t c);
       id                = packet_id;
