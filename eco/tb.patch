diff -ru a/tb/giewont_cet_tb.sv b/tb/giewont_cet_tb.sv
--- a/tb/giewont_cet_tb.sv
+++ b/tb/giewont_cet_tb.sv
@@ -324,6 +324,47 @@
   bit           track_watch;
   int           tracks_checked;
 
+  // Gain registers. Each kept data symbol is an entry, and so is each core
+  // reset with unity gains. An entry may take effect on an edge after its
+  // pilot edge (the last pilot beat, or R0) and has taken effect by its
+  // offer edge (the first output beat offered, or R0 + 1).
+  realtime      gain_pilot_time[$];
+  realtime      gain_offer_time[$];
+  bit           gain_offered[$];
+  int           gain_packet[$];
+  int           gain_symbol[$];
+  logic [31:0]  gain_value0[$];
+  logic [31:0]  gain_value1[$];
+  int           gain_exact[$];
+  int           gain_entry_of[longint];
+  tb_random     gain_rng;
+  bit           gain_reading;
+  bit           gain_reader_busy;
+  int           gain_reads;
+  int           gain_reads_exact;
+  int           gain_reads_changing;
+  int           gain_reads_eq_hold;
+  int           gain_reads_decoder_hold;
+  int           gain_writes;
+  int           gain_free_accesses;
+
+  // Data symbol cut after its last pilot beat. Edges are counted from that
+  // beat only where no hold can stop them, so both counts are low bounds.
+  int           cut_entry;
+  int           cut_packet;
+  longint       cut_pilot_cycle;
+  int           cut_edges;
+  int           cut_edges_at_cut;
+  realtime      cut_due_time;
+  bit           cut_taken;
+
+  // Output state seen by the gain reads
+  realtime      last_edge_time;
+  bit           eq_stopped;
+  realtime      eq_stop_begin;
+  realtime      eq_taken_time;
+  realtime      eq_ready_low_time;
+
   // Event trace
   bit           trace_events;
   bit           trace_eq_active;
@@ -516,12 +557,17 @@
     longint       flip_key;
     bit           may_wait;
     int           expected_turnaround;
+    int           d;
+    longint       key;
 
     // R0 samples rst_n low first and R1 samples it high again
     if (!rst_n && rst_n_sampled) begin
       reset_r0      = cycle;
       reset_r1      = -1;
       reset_r0_time = $realtime;
+      gain_entry_add(-1, -1, GAIN_UNITY, GAIN_UNITY);
+      gain_offer(gain_pilot_time.size() - 1, $realtime + period_ns);
+      cut_entry = -1;
     end
     if (rst_n && !rst_n_sampled) reset_r1 = cycle;
     rst_n_sampled = rst_n;
@@ -597,6 +643,8 @@
       g          = score_queue[0].g;
       turnaround = int'(cycle - last_tone_cycle[g]);
       first_valid_seen[g] = 1;
+      key = gain_key(score_queue[0].pkt, score_queue[0].d);
+      if (gain_entry_of.exists(key)) gain_offer(gain_entry_of[key], last_edge_time);
       if (output_idle[g] && point_gap_last < first_tone_cycle[g]) begin
         pkt = score_queue[0].pkt;
         turnaround_count++;
@@ -626,6 +674,7 @@
     // Output beats, judged once the power-on reset has acted
     if (init_done && eq_valid_s === 1'b1 && m_eq_tready === 1'b1) begin
       last_progress = cycle;
+      eq_taken_time = $realtime;
       if (score_queue.size() == 0)
         fail("m_eq beat with no data symbol due");
       else begin
@@ -720,6 +769,7 @@
               && packets[last_driven_packet].start_cycle > last_reset_cycle) begin
             status_must[STATUS_TONE_CUT] = 1'b1;
             cuts_since_reset++;
+            if (cut_entry >= 0 && cut_packet == last_driven_packet) cut_taken = 1;
           end
           if (p.tone_fault.num() > 0) status_must[STATUS_TONE_FRAME] = 1'b1;
           if (p.pilot_zero) status_must[STATUS_PILOT_ZERO] = 1'b1;
@@ -738,6 +788,21 @@
         if (b == 2047 && sym < p.symbol_data.size() && p.symbol_data[sym] == 1) despread_open = 0;
         if (b == 0) pilot_beat_cycle = -1;
         if (b == 2 * highest_pilot(p) + 1) pilot_beat_cycle = cycle;
+        if (b == 2 * highest_pilot(p) + 1 && sym < p.n_complete && p.symbol_data[sym] == 1 && !reset_pending) begin
+          d = p.symbol_index[sym];
+          gain_entry_of[gain_key(p.id, d)] = gain_pilot_time.size();
+          gain_entry_add(p.id, d, 32'(p.gain_log[2 * d]), 32'(p.gain_log[2 * d + 1]));
+        end
+        if (b == 2 * highest_pilot(p) + 1 && sym == p.n_complete && p.cut_solved && !reset_pending) begin
+          cut_entry        = gain_pilot_time.size();
+          cut_packet       = p.id;
+          cut_pilot_cycle  = cycle;
+          cut_edges        = 0;
+          cut_edges_at_cut = -1;
+          cut_due_time     = 0;
+          cut_taken        = 0;
+          gain_entry_add(p.id, p.symbol_index[sym], 32'(p.cut_gain[0]), 32'(p.cut_gain[1]));
+        end
         if (b == 0 && sym < p.symbol_data.size()) begin
           p.symbol_first_cycle[sym] = cycle;
           if (p.symbol_data[sym] == 0 && p.symbol_index[sym] == 0 && data_since_group && !reset_pending) begin
@@ -818,6 +883,24 @@
       edge_may_hold = 1;
     eq_stop_prev = init_done && eq_valid_s === 1'b1 && m_eq_tready !== 1'b1;
     if (eq_stop_prev) eq_stop_last = cycle;
+    if (eq_stop_prev && !eq_stopped) eq_stop_begin = $realtime;
+    eq_stopped = eq_stop_prev;
+    if (m_eq_tready !== 1'b1) eq_ready_low_time = $realtime;
+    last_edge_time = $realtime;
+
+    // A cut 16 or more running edges after the last pilot beat leaves the
+    // symbol's gains in place by the 34th such edge; a closer cut may or may
+    // not, so its entry is never offered
+    if (cut_entry >= 0) begin
+      if (cycle > cut_pilot_cycle && !edge_may_hold) cut_edges++;
+      if (cut_edges == 34 && cut_due_time == 0) cut_due_time = $realtime;
+      if (cut_taken && cut_edges_at_cut < 0) cut_edges_at_cut = cut_edges;
+      if (cut_edges_at_cut >= 16 && cut_due_time > 0) begin
+        gain_offer(cut_entry, cut_due_time);
+        cut_entry = -1;
+      end else if (cut_edges_at_cut >= 0 && cut_edges_at_cut < 16)
+        cut_entry = -1;
+    end
 
     cycle = cycle + 1;
   end
@@ -847,10 +930,12 @@
     end
   endtask
 
+  // A core reset ends the wait, so that no beat of the abandoned packet follows it
   task automatic tone_wait(int length);
     repeat (length) begin
       @(negedge clk);
       s_tone_tvalid = 1'b0;
+      if (tone_abort) break;
     end
   endtask
 
@@ -1091,10 +1176,12 @@
   // Called at a falling edge of pclk: the setup phase is sampled at the next
   // rising edge. The access completes at the rising edge whose apb_pready,
   // seen at the falling edge before it, is high; psel falls after that edge.
-  task automatic apb_access_now(bit write, logic [11:0] addr, logic [31:0] wdata,
-                                output logic [31:0] rdata, output bit error, output bit done);
+  // The start returned is the rising edge that samples the setup phase.
+  task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
+                              output bit error, output bit done, output realtime started);
     int edges = 1;
     while (apb_busy) @(negedge pclk);
+    started     = $realtime + 4.0;
     apb_busy    = 1;
     apb_psel    = 1'b1;
     apb_penable = 1'b0;
@@ -1140,6 +1227,12 @@
     end
   endtask
 
+  task automatic apb_access_now(bit write, logic [11:0] addr, logic [31:0] wdata,
+                                output logic [31:0] rdata, output bit error, output bit done);
+    realtime started;
+    apb_transfer(write, addr, wdata, rdata, error, done, started);
+  endtask
+
   task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error, output bit done);
     while (apb_busy) @(negedge pclk);
@@ -1147,6 +1240,13 @@
     apb_access_now(write, addr, wdata, rdata, error, done);
   endtask
 
+  task automatic apb_access_timed(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
+                                  output bit error, output bit done, output realtime started);
+    while (apb_busy) @(negedge pclk);
+    @(negedge pclk);
+    apb_transfer(write, addr, wdata, rdata, error, done, started);
+  endtask
+
   // apb_pready and apb_pslverr return low on the edge after presetn is sampled low
   always @(posedge pclk) presetn_sampled = presetn;
 
@@ -1523,7 +1623,7 @@
 
   task automatic check_after_core_reset(string what);
     for (int word = 0; word < 28; word++) begin
-      if (reg_access(word) == REG_RW || word == 0 || word == 7 || (word >= 9 && word <= 12))
+      if (reg_access(word) == REG_RW || word == 0 || word == 7 || (word >= 9 && word <= 14))
         reg_expect(12'(word * 4), reg_reset(word), what);
     end
   endtask
@@ -1865,7 +1965,7 @@
     cet_packet   p4;
     model_config_t c;
     model_config_t c_image;
-    logic [11:0] unmapped[10] = '{12'h034, 12'h038, 12'h03C, 12'h070, 12'h074, 12'h0FC,
+    logic [11:0] unmapped[10] = '{12'h03C, 12'h070, 12'h074, 12'h078, 12'h07C, 12'h0FC,
                                   12'h104, 12'h404, 12'h804, 12'hFFC};
     int          unaligned_words[7] = '{0, 1, 5, 6, 7, 16, 27};
 
@@ -1896,7 +1996,7 @@
     reg_write(ADDR_ECC_INJECT, 32'h0000_0000);
 
     // Read-only registers ignore writes without error
-    for (int word = 0; word < 13; word++)
+    for (int word = 0; word < 15; word++)
       if (reg_access(word) == REG_RO) begin
         logic [31:0] held;
         reg_read(12'(word * 4), held);
@@ -2701,6 +2801,376 @@
     check_counters("holds end");
   endtask
 
+  // --------------------------------------------------------------------------
+  // Gain registers
+  // --------------------------------------------------------------------------
+
+  function automatic longint gain_key(int pkt, int d);
+    return (longint'(pkt) << 16) | longint'(d);
+  endfunction
+
+  function automatic void gain_entry_add(int pkt, int d, logic [31:0] value0, logic [31:0] value1);
+    gain_pilot_time.push_back($realtime);
+    gain_offer_time.push_back(0.0);
+    gain_offered.push_back(1'b0);
+    gain_packet.push_back(pkt);
+    gain_symbol.push_back(d);
+    gain_value0.push_back(value0);
+    gain_value1.push_back(value1);
+    gain_exact.push_back(0);
+  endfunction
+
+  function automatic void gain_offer(int entry, realtime offer_time);
+    gain_offer_time[entry] = offer_time;
+    gain_offered[entry]    = 1'b1;
+  endfunction
+
+  function automatic string gain_entry_text(int entry, int which);
+    logic [31:0] value = which == 0 ? gain_value0[entry] : gain_value1[entry];
+    if (gain_packet[entry] < 0) return $sformatf("%h (core reset)", value);
+    return $sformatf("%h (packet %0d data symbol %0d%s)", value, gain_packet[entry], gain_symbol[entry],
+                     gain_symbol[entry] >= packets[gain_packet[entry]].n_data ? ", cut" : "");
+  endfunction
+
+  // A read may return any entry that was in place on some edge of its
+  // access: from the last one offered before the access began to the last
+  // one whose pilot edge lies before its end. Returns 1 where that range
+  // holds one entry, so the read must be exact.
+  function automatic bit gain_judge(int which, realtime started, realtime finished, logic [31:0] value);
+    int    first = -1;
+    int    last  = -1;
+    bit    found = 0;
+    string text  = "";
+    for (int i = 0; i < gain_pilot_time.size(); i++) begin
+      if (gain_offered[i] && gain_offer_time[i] < started) first = i;
+      if (gain_pilot_time[i] < finished) last = i;
+    end
+    gain_reads++;
+    if (first < 0) begin
+      fail($sformatf("GAIN%0d read from %0t before any core reset", which, started));
+      return 0;
+    end
+    for (int i = first; i <= last; i++) begin
+      if (value === (which == 0 ? gain_value0[i] : gain_value1[i])) found = 1;
+      text = {text, i == first ? "" : " or ", gain_entry_text(i, which)};
+    end
+    if (first == last) begin
+      gain_reads_exact++;
+      if (found) gain_exact[first] |= 1 << which;
+    end else
+      gain_reads_changing++;
+    if (!found)
+      fail($sformatf("GAIN%0d reads %h in the access from %0t to %0t, expected %s (Interface specification, section 4.2)",
+                     which, value, started, finished, text));
+    return first == last;
+  endfunction
+
+  task automatic gain_read(int which, output logic [31:0] value, output bit exact, output bit done);
+    bit      error;
+    realtime started;
+    apb_access_timed(1'b0, which == 0 ? ADDR_GAIN0 : ADDR_GAIN1, '0, value, error, done, started);
+    exact = 0;
+    if (!done || error) begin
+      fail($sformatf("read of GAIN%0d failed (done %0d, pslverr %0d)", which, done, error));
+      done = 0;
+      return;
+    end
+    exact = gain_judge(which, started, apb_complete_time, value);
+
+    // Whole access under the equalizer hold, or inside an output pass that
+    // stood with the equalizer ready, which only the decoder hold does
+    if (eq_stopped && eq_stop_begin < started)
+      gain_reads_eq_hold++;
+    else if (score_beat > 0 && eq_taken_time < started && eq_ready_low_time < started)
+      gain_reads_decoder_hold++;
+  endtask
+
+  task automatic gain_expect(int which, logic [31:0] value, string what);
+    logic [31:0] data;
+    bit          exact;
+    bit          done;
+    gain_read(which, data, exact, done);
+    if (!done)
+      return;
+    if (!exact)
+      fail($sformatf("%s: GAIN%0d read overlapped a change of the gains", what, which));
+    else if (data !== value)
+      fail($sformatf("%s: GAIN%0d reads %h, expected %h", what, which, data, value));
+  endtask
+
+  task automatic free_word_access(bit write);
+    logic [31:0] data;
+    bit          error;
+    bit          done;
+    apb_access(write, 12'h03C, gain_rng.next(), data, error, done);
+    gain_free_accesses++;
+    if (!done || !error)
+      fail($sformatf("%s of the free word 03c: done %0d pslverr %0d", write ? "write" : "read", done, error));
+  endtask
+
+  // Back-to-back reads of both registers; every sixth access writes one of
+  // them or reaches the free word after them
+  task automatic gain_reader();
+    logic [31:0] value;
+    bit          exact;
+    bit          done;
+    int          turn;
+    turn = 0;
+    forever begin
+      wait (gain_reading);
+      gain_reader_busy = 1;
+      case (turn % 12)
+        5: begin
+          reg_write(turn % 24 == 5 ? ADDR_GAIN0 : ADDR_GAIN1, gain_rng.next());
+          gain_writes++;
+        end
+        11:      free_word_access(turn % 24 == 11);
+        default: gain_read(turn % 2, value, exact, done);
+      endcase
+      gain_reader_busy = 0;
+      turn++;
+    end
+  endtask
+
+  task automatic gain_reads_stop();
+    gain_reading = 0;
+    while (gain_reader_busy) @(negedge pclk);
+  endtask
+
+  function automatic model_config_t gains_config(int nss_minus1, int nltf, int period);
+    model_config_t c;
+    c = random_config(nss_minus1, nltf, period);
+    for (int i = 0; i < 16; i++) c.pilot_bin[i] = MODEL_HE80_PILOTS[i];
+    return c;
+  endfunction
+
+  // Data symbol 2 is cut at the given beat, and the next packet stands after
+  // its first beat. Both registers keep the gains of data symbol 1 after a
+  // cut before the last pilot beat, show those of data symbol 2 after a cut
+  // 16 or more running edges after it, and may show either in between.
+  task automatic gains_cut(int cut_beat, output int edges, output int shown);
+    model_config_t c;
+    cet_packet     p;
+    cet_packet     q;
+    logic [31:0]   kept[2];
+    logic [31:0]   cut[2];
+    logic [31:0]   value;
+    bit            exact;
+    bit            done;
+    int            seen;
+    string         what;
+
+    c = gains_config(0, 0, 0);
+    write_config(c, 0);
+    p = new_packet();
+    p.cut_symbol = p.n_ltf + 2;
+    p.cut_beat   = cut_beat;
+    p.build(4, stimulus_rng);
+    queue_packet(p);
+    c = gains_config(1, 0, 0);
+    write_config(c, 0);
+    q = new_packet();
+    q.build(1, stimulus_rng);
+    tone_stop_packet = q.id;
+    tone_stop_at     = 1;
+    queue_packet(q);
+    wait_started(q);
+    wait_cycles(300);
+
+    edges = !p.cut_solved ? -1 : cut_packet == p.id ? cut_edges_at_cut : 0;
+    what  = $sformatf("data symbol 2 cut at beat %0d", cut_beat);
+    shown = -1;
+    for (int a = 0; a < 2; a++) begin
+      kept[a] = 32'(p.gain_log[2 + a]);
+      cut[a]  = p.cut_solved ? 32'(p.cut_gain[a]) : kept[a];
+    end
+    for (int n = 0; n < 3; n++) begin
+      for (int a = 0; a < 2; a++)
+        if (edges < 0) begin
+          gain_expect(a, kept[a], what);
+          shown = 1;
+        end else if (edges >= 16) begin
+          gain_expect(a, cut[a], what);
+          shown = 2;
+        end else begin
+
+          // Either symbol, the same one in every read
+          gain_read(a, value, exact, done);
+          if (!done || kept[a] == cut[a] || (value !== kept[a] && value !== cut[a])) continue;
+          seen = value === cut[a] ? 2 : 1;
+          if (shown < 0) shown = seen;
+          else if (seen != shown)
+            fail($sformatf("%s: GAIN%0d shows data symbol %0d, an earlier read data symbol %0d",
+                           what, a, seen, shown));
+        end
+      wait_cycles(200);
+    end
+    note($sformatf("%s, %s: the gain registers show data symbol %0d", what,
+                   edges < 0 ? "before its last pilot beat" : $sformatf("%0d running edges after its last pilot beat", edges),
+                   shown));
+    tone_stop_packet = -1;
+    wait_quiet();
+  endtask
+
+  task automatic test_gains();
+    model_config_t c;
+    cet_packet     p;
+    bit            zero;
+    int            edges;
+    int            shown;
+
+    // Reset value, ignored writes and the free word after the registers
+    gain_expect(0, GAIN_UNITY, "after the power-on reset");
+    gain_expect(1, GAIN_UNITY, "after the power-on reset");
+    reg_write(ADDR_GAIN0, 32'hFFFF_FFFF);
+    reg_write(ADDR_GAIN1, 32'h8001_7FFE);
+    gain_expect(0, GAIN_UNITY, "after writes");
+    gain_expect(1, GAIN_UNITY, "after writes");
+    free_word_access(1'b1);
+    free_word_access(1'b0);
+    check_registers("after free word accesses");
+    reg_expect(ADDR_STATUS, 32'd0, "STATUS after free word accesses");
+
+    // Every symbol's tones wait at beat 100, so that each gain stays in
+    // place for a while after its first output beat
+    tone_late_beat   = 100;
+    tone_late_length = 2200;
+    gain_reading     = 1;
+
+    // Stream with a midamble every two data symbols
+    c = gains_config(1, 1, 2);
+    write_config(c, 0);
+    p = new_packet();
+    p.build(5, stimulus_rng);
+    queue_packet(p);
+    wait_quiet();
+
+    // Zero pilots on both antennas, on antenna 1, then on antenna 0
+    c = gains_config(0, 0, 0);
+    write_config(c, 0);
+    p = new_packet();
+    p.zero_pilot_mask[1] = 3;
+    p.zero_pilot_mask[2] = 2;
+    p.zero_pilot_mask[3] = 1;
+    p.build(5, stimulus_rng);
+    queue_packet(p);
+    for (int d = 0; d < 5; d++)
+      for (int a = 0; a < 2; a++) begin
+        zero = p.zero_pilot_mask.exists(d) && ((p.zero_pilot_mask[d] >> a) & 1) != 0;
+        if ((32'(p.gain_log[2 * d + a]) == GAIN_UNITY) != zero)
+          fail($sformatf("model gain of data symbol %0d antenna %0d is %h", d, a, p.gain_log[2 * d + a]));
+      end
+    wait_quiet();
+
+    // Equalizer hold on the first beat of data symbol 1, then inside data symbol 2
+    c = gains_config(1, 1, 0);
+    write_config(c, 0);
+    p = new_packet();
+    p.build(3, stimulus_rng);
+    queue_packet(p);
+    while (!(gain_entry_of.exists(gain_key(p.id, 1)) && score_queue.size() > 0 && score_queue[0].pkt == p.id
+             && score_queue[0].d == 1)) @(posedge clk);
+    sink_exact = 1500;
+    while (!(score_queue.size() > 0 && score_queue[0].pkt == p.id && score_queue[0].d == 2 && score_beat > 600))
+      @(posedge clk);
+    sink_stop_from  = cycle;
+    sink_stop_until = cycle + 1500;
+    wait_quiet();
+
+    // Dense short equalizer holds
+    sink_mode           = SINK_RANDOM;
+    sink_stall_permille = 100;
+    sink_stall_max      = 8;
+    c = gains_config(3, 2, 0);
+    write_config(c, 0);
+    p = new_packet();
+    p.build(2, stimulus_rng);
+    queue_packet(p);
+    wait_quiet();
+    sink_mode = SINK_READY;
+
+    // Decoder hold: the points of each symbol pause for 1500 cycles
+    c = gains_config(2, 1, 0);
+    write_config(c, 0);
+    p = new_packet();
+    p.build(4, stimulus_rng);
+    point_pause_at     = 300;
+    point_pause_length = 1500;
+    queue_packet(p);
+    wait_quiet();
+    point_pause_at = -1;
+
+    // Cut between pilots, which starts a flush solve
+    gains_cut(1500, edges, shown);
+
+    // Core reset in the output of data symbol 2
+    c = gains_config(1, 1, 0);
+    write_config(c, 0);
+    p = new_packet();
+    p.build(4, stimulus_rng);
+    queue_packet(p);
+    while (!(score_queue.size() > 0 && score_queue[0].pkt == p.id && score_queue[0].d == 2 && score_beat > 1000))
+      @(posedge clk);
+    gain_reads_stop();
+    core_reset(3, 20);
+    wait_apb_ready();
+    gain_expect(0, GAIN_UNITY, "after a core reset in a stream");
+    gain_expect(1, GAIN_UNITY, "after a core reset in a stream");
+    gain_reading = 1;
+
+    // Traffic after the reset
+    c = gains_config(0, 0, 0);
+    write_config(c, 0);
+    p = new_packet();
+    p.build(2, stimulus_rng);
+    queue_packet(p);
+    wait_quiet();
+    gains_end("gains");
+    if (gain_reads_eq_hold < 4 || gain_reads_decoder_hold < 4)
+      fail($sformatf("%0d gain reads under the equalizer hold and %0d under the decoder hold, expected 4 or more each",
+                     gain_reads_eq_hold, gain_reads_decoder_hold));
+    if (gain_reads_changing == 0) fail("no gain read overlapped a change of the gains");
+  endtask
+
+  // Cuts before the last pilot beat, in the window of either outcome and
+  // well after it; +cut_from and +cut_to sweep the cut beat instead
+  task automatic test_gains_cut();
+    int cut_beats[$] = '{1990, 2002, 2012, 2036, 2047};
+    int cut_from;
+    int cut_to;
+    int edges;
+    int shown;
+    if ($value$plusargs("cut_from=%d", cut_from) && $value$plusargs("cut_to=%d", cut_to)) begin
+      cut_beats.delete();
+      for (int beat = cut_from; beat <= cut_to; beat++) cut_beats.push_back(beat);
+      cycle_limit = 40000 * cut_beats.size();
+    end
+    tone_late_beat   = 100;
+    tone_late_length = 2200;
+    gain_reading     = 1;
+    foreach (cut_beats[i]) begin
+      gains_cut(cut_beats[i], edges, shown);
+
+      // Cuts at beats 2036 and 2047 must be judged exactly
+      if (cut_beats[i] >= 2036 && edges < 16)
+        fail($sformatf("cut at beat %0d: %0d edges known to run after the last pilot beat, 16 needed for an exact check",
+                       cut_beats[i], edges));
+    end
+    gains_end("cuts around the last pilot beat");
+  endtask
+
+  // Both registers read in a settled window of every output symbol
+  task automatic gains_end(string what);
+    gain_reads_stop();
+    tone_late_beat = -1;
+    check_status(what);
+    check_counters(what);
+    foreach (gain_packet[i])
+      if (gain_packet[i] >= 0 && gain_offered[i] && gain_exact[i] != 3)
+        fail($sformatf("packet %0d data symbol %0d: no exact read of %s", gain_packet[i], gain_symbol[i],
+                       gain_exact[i] == 0 ? "either register" : gain_exact[i] == 1 ? "GAIN1" : "GAIN0"));
+  endtask
+
   // ==========================================================================
   // Watchdog
   // ==========================================================================
@@ -2741,6 +3211,10 @@
     $display("cycle timing: %0d turnarounds exact, %0d points timed against the output pass", turnarounds_exact, follow_checked);
     if (tone_energy > 0.0)
       $display("tracking residual %0.1f dB below the corrected tones on data bins", 10.0 * $log10(tone_energy / (residual_energy + 1.0e-9)));
+    if (gain_reads > 0)
+      $display("gain registers: %0d reads, %0d exact, %0d across a change, %0d under the equalizer hold, %0d under the decoder hold, %0d writes, %0d free-word accesses",
+               gain_reads, gain_reads_exact, gain_reads_changing, gain_reads_eq_hold, gain_reads_decoder_hold,
+               gain_writes, gain_free_accesses);
     if (apb_accesses > 0)
       $display("APB access without error: %0d to %0d pclk cycles, setup phase included", apb_cycles_min, apb_cycles_max);
     if (test_name == "workload") begin
@@ -2876,6 +3350,23 @@
     follow_checked      = 0;
     eq_data_q           = '0;
     eq_last_q           = 0;
+    gain_reading        = 0;
+    gain_reader_busy    = 0;
+    gain_reads          = 0;
+    gain_reads_exact    = 0;
+    gain_reads_changing = 0;
+    gain_reads_eq_hold  = 0;
+    gain_reads_decoder_hold = 0;
+    gain_writes         = 0;
+    gain_free_accesses  = 0;
+    cut_entry           = -1;
+    cut_packet          = -1;
+    cut_edges_at_cut    = -1;
+    last_edge_time      = 0;
+    eq_stopped          = 0;
+    eq_stop_begin       = 0;
+    eq_taken_time       = 0;
+    eq_ready_low_time   = 0;
     reset_bench_state();
 
     // Port levels
@@ -2905,6 +3396,7 @@
     stall_rng    = new(seed * 7 + 3);
     decoder_rng  = new(seed * 13 + 5);
     test_rng     = new(seed * 31 + 11);
+    gain_rng     = new(seed * 17 + 7);
     case (test_name)
       "workload": cycle_limit = 100000;
       "stalls":   cycle_limit = 100000;
@@ -2915,6 +3407,8 @@
       "pilots":   cycle_limit = 400000;
       "long":     cycle_limit = 400000;
       "holds":    cycle_limit = 800000;
+      "gains":    cycle_limit = 400000;
+      "gains_cut": cycle_limit = 200000;
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $error("unknown test");
@@ -2938,6 +3432,7 @@
       decoder();
       track_watcher();
       group_watcher();
+      gain_reader();
     join_none
 
     wait_apb_ready();
@@ -2951,6 +3446,8 @@
       "pilots":   test_pilots();
       "long":     test_long();
       "holds":    test_holds();
+      "gains":    test_gains();
+      "gains_cut": test_gains_cut();
       default: ;
     endcase
     end_run();
diff -ru a/tb/giewont_cet_tb_pkg.sv b/tb/giewont_cet_tb_pkg.sv
--- a/tb/giewont_cet_tb_pkg.sv
+++ b/tb/giewont_cet_tb_pkg.sv
@@ -23,10 +23,13 @@
   localparam logic [11:0] ADDR_UPDATES    = 12'h028;
   localparam logic [11:0] ADDR_DROPS      = 12'h02C;
   localparam logic [11:0] ADDR_ECC_COUNT  = 12'h030;
+  localparam logic [11:0] ADDR_GAIN0      = 12'h034;
+  localparam logic [11:0] ADDR_GAIN1      = 12'h038;
   localparam logic [11:0] ADDR_PILOT_BIN0 = 12'h040;
   localparam logic [11:0] ADDR_FF_TABLE0  = 12'h060;
 
-  localparam logic [31:0] ID_VALUE = 32'h4743_5401;
+  localparam logic [31:0] ID_VALUE   = 32'h4743_5401;
+  localparam logic [31:0] GAIN_UNITY = 32'h0000_4000;
 
   localparam int STATUS_PILOT_ZERO     = 0;
   localparam int STATUS_GRID_ZERO      = 1;
@@ -44,7 +47,7 @@
   // Word index is the byte address divided by four
   function automatic reg_access_t reg_access(int word);
     case (word)
-      0, 8, 9, 10, 11, 12:                  return REG_RO;
+      0, 8, 9, 10, 11, 12, 13, 14:          return REG_RO;
       1, 2, 3, 4, 5, 6:                     return REG_RW;
       7:                                    return REG_W1C;
       16, 17, 18, 19, 20, 21, 22, 23:       return REG_RW;
@@ -74,6 +77,7 @@
       0:       return ID_VALUE;
       1:       return 32'h007F_C00B;
       4:       return 32'h01F4_0002;
+      13, 14:  return GAIN_UNITY;
       16, 17, 18, 19, 20, 21, 22, 23:
                return {6'd0, 10'(he_bins[2 * (word - 16) + 1]), 6'd0, 10'(he_bins[2 * (word - 16)])};
       24, 25, 26, 27:
@@ -217,6 +221,7 @@
     // Generation options
     bit            trailing_midamble;
     bit            zero_pilots;
+    int            zero_pilot_mask[int];
     bit            zero_ltf;
     int            cut_symbol;
     int            cut_beat;
@@ -248,6 +253,8 @@
     int            lambda_log[$];
     int            index_log[$];
     int            gain_log[$];
+    bit            cut_solved;
+    int            cut_gain[2];
     bit            pilot_zero;
     bit            grid_zero;
 
@@ -420,7 +427,8 @@
           int polarity;
           polarity   = ((seed_state >> 6) ^ (seed_state >> 3)) & 1;
           seed_state = ((seed_state << 1) | polarity) & 'h7F;
-          data_tones(polarity, beats, pilot_entry, h_i, h_q, rng, n < n_complete);
+          data_tones(polarity, beats, pilot_entry, h_i, h_q, rng, n < n_complete,
+                     zero_pilot_mask.exists(data_count) ? zero_pilot_mask[data_count] : 0);
           if (n < n_complete) data_count++;
         end
       end
@@ -447,8 +455,9 @@
       end
     endfunction
 
+    // Bit a of zero_mask sends the pilots of antenna a as zero
     function void data_tones(int polarity, int beats, int pilot_entry[1024], real h_i[], real h_q[],
-                             tb_random rng, bit complete);
+                             tb_random rng, bit complete, int zero_mask);
       real gain  = 0.9 + 0.2 * rng.uniform();
       real phase = TWO_PI * rng.uniform();
       real cpe_i = gain * $cos(phase);
@@ -463,6 +472,7 @@
         real sq = 0.0;
         real yi;
         real yq;
+        bit  pilot_off = zero_pilots || zero_mask[a];
         if (a == 0 && kinds[k] == 2) begin
           for (int s = 0; s < 4; s++) begin
             int t = rng.range(0, 1023);
@@ -487,7 +497,7 @@
             si += h_i[idx] * x_i[s] - h_q[idx] * x_q[s];
             sq += h_i[idx] * x_q[s] + h_q[idx] * x_i[s];
           end
-        end else if (kinds[k] == 1 && !zero_pilots) begin
+        end else if (kinds[k] == 1 && !pilot_off) begin
           real q = ((((cfg.pilot_sign >> pilot_entry[k]) & 1) ^ polarity) != 0) ? -1.0 : 1.0;
           for (int s = 0; s < n_streams; s++) begin
             si += q * h_i[(k * 2 + a) * 4 + s];
@@ -496,7 +506,7 @@
         end
         yi = si * cpe_i - sq * cpe_q;
         yq = si * cpe_q + sq * cpe_i;
-        if (!(kinds[k] == 1 && zero_pilots)) begin
+        if (!(kinds[k] == 1 && pilot_off)) begin
           yi += noise * (2.0 * rng.uniform() - 1.0);
           yq += noise * (2.0 * rng.uniform() - 1.0);
         end
@@ -519,6 +529,29 @@
       gain_log   = model.gain_log;
       pilot_zero = model.pilot_zero_seen;
       grid_zero  = model.grid_zero_seen;
+      predict_cut_gains();
+    endfunction
+
+    // A data symbol cut after its last pilot beat is solved as if it were
+    // complete. Its data bins after the cut are padded with zeros, which the
+    // solve does not read.
+    function void predict_cut_gains();
+      cet_model    model = new();
+      logic [23:0] padded_tones[$];
+      int          last_pilot_beat = -1;
+      int          base = n_complete * 2048;
+      cut_solved = 0;
+      for (int k = 0; k < 1024; k++)
+        if (kinds[k] == 1) last_pilot_beat = 2 * k + 1;
+      if (n_complete >= symbol_data.size() || symbol_data[n_complete] != 1 || cut_beat <= last_pilot_beat)
+        return;
+      buffered_tones(padded_tones);
+      for (int b = 0; b < 2048; b++)
+        padded_tones.push_back(b < cut_beat ? tones[base + b] : 24'd0);
+      model.run_packet(cfg, padded_tones, points);
+      cut_gain[0] = model.gain_log[2 * n_data];
+      cut_gain[1] = model.gain_log[2 * n_data + 1];
+      cut_solved  = 1;
     endfunction
 
     // Output if the packet takes configuration c instead of its own
