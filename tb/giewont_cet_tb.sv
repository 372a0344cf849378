// ============================================================================
// giewont_cet_tb.sv  Self-checking top-level testbench of giewont_cet
// ============================================================================

module giewont_cet_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cet_model_pkg::*;
  import giewont_cet_tb_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;

  logic [23:0]  s_tone_tdata;
  logic         s_tone_tvalid;
  logic         s_tone_tready;
  logic         s_tone_tlast;
  logic         s_tone_tuser;

  logic [39:0]  s_reenc_tdata;
  logic         s_reenc_tvalid;
  logic         s_reenc_tready;
  logic         s_reenc_tlast;
  logic         s_reenc_tuser;

  logic [151:0] m_eq_tdata;
  logic         m_eq_tvalid;
  logic         m_eq_tready;
  logic         m_eq_tlast;

  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  giewont_cet dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s_tone_tdata   (s_tone_tdata),
    .s_tone_tvalid  (s_tone_tvalid),
    .s_tone_tready  (s_tone_tready),
    .s_tone_tlast   (s_tone_tlast),
    .s_tone_tuser   (s_tone_tuser),
    .s_reenc_tdata  (s_reenc_tdata),
    .s_reenc_tvalid (s_reenc_tvalid),
    .s_reenc_tready (s_reenc_tready),
    .s_reenc_tlast  (s_reenc_tlast),
    .s_reenc_tuser  (s_reenc_tuser),
    .m_eq_tdata     (m_eq_tdata),
    .m_eq_tvalid    (m_eq_tvalid),
    .m_eq_tready    (m_eq_tready),
    .m_eq_tlast     (m_eq_tlast),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  localparam int TURNAROUND_LIMIT = 34;
  localparam int STALL_RUN_LIMIT  = 50000;
  localparam int PROGRESS_LIMIT   = 40000;

  // Edges from the handshake of the last pilot's second beat to the last
  // beat, beyond which the pilot solve no longer sets the turnaround
  localparam int PILOT_LEAD       = 24;

  // Cycles an update may still run after its last point: the last bins
  // without data and the write-back, with margin
  localparam int UPDATE_TAIL      = 200;

  string     test_name;
  int        seed;
  int        lanes;
  longint    cycle_limit;
  int        errors;
  tb_random  stimulus_rng;
  tb_random  stall_rng;
  tb_random  decoder_rng;
  tb_random  test_rng;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    period_ns = 0.943;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    clk = 1'b0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // APB clock starts at an odd offset, so its edges sweep against clk
  initial begin
    pclk = 1'b0;
    #(3.217);
    forever #(4.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Shared state
  // ==========================================================================

  typedef struct {
    int     g;
    int     pkt;
    int     d;
    longint delay;
    int     threshold;
  } symbol_ref_t;

  longint       cycle;

  // Packets and the tone driver
  cet_packet    packets[int];
  int           next_packet_id;
  int           tone_queue[$];
  int           pending_starts;
  longint       last_start_cycle;
  bit           tone_busy;
  bit           tone_abort;
  bit           tone_junk;
  int           tone_gap_permille;
  int           tone_gap_max;
  int           tone_sweep_beat;
  int           tone_sweep_divide;
  int           tone_late_beat;
  int           tone_late_length;
  int           tone_meta_id;
  int           tone_meta_index;
  int           last_driven_packet;

  // Tone stop: the driver waits before beat tone_stop_at of packet
  // tone_stop_packet, and beat tone_force_last carries a stray tlast
  int           tone_stop_packet;
  int           tone_stop_at;
  int           tone_force_last;
  bit           tone_paused;
  int           tone_taken_index;
  realtime      tone_taken_time;

  // Scoreboard
  symbol_ref_t  score_queue[$];
  int           score_beat;
  int           score_tone_base;
  int           next_g;
  longint       last_tone_cycle[int];
  longint       first_tone_cycle[int];
  bit           output_idle[int];
  longint       out_first_cycle[int];
  longint       out_done_cycle[int];
  int           out_beats[int];
  bit           first_valid_seen[int];
  int           mismatches;
  longint       beats_checked;
  longint       symbols_checked;
  longint       symbols_since_reset;
  longint       pass_cycles_sum;
  longint       pass_count;
  int           pass_max;
  int           turnaround_max;
  int           turnaround_count;
  int           turnaround_packet_max[int];
  logic [31:0]  signature;

  // Decoder
  symbol_ref_t  owed_queue[$];
  bit           decoder_flush;
  bit           decoder_junk;
  bit           decoder_in_symbol;
  int           point_gap_permille;
  int           point_gap_max;
  int           point_pause_at;
  int           point_pause_length;
  int           point_pause_slots[$];
  bit           point_pause_rotate;
  longint       last_point_of[int];
  int           hold_packet;
  int           bank_holds[4];
  longint       point_gap_last;
  bit           late_tlast_pending;
  longint       last_point_cycle;

  // Equalizer sink
  localparam int SINK_READY      = 0;
  localparam int SINK_RANDOM     = 1;
  localparam int SINK_WAIT_VALID = 2;
  int           sink_mode;
  int           sink_stall_permille;
  int           sink_stall_max;
  int           sink_burst;
  longint       sink_stop_from;
  longint       sink_stop_until;
  bit           sink_valid_seen;
  int           sink_end_phase;
  int           sink_end_length;
  longint       sink_end_symbol;
  int           sink_exact;
  int           sink_exact_left;

  // Core reset tracking
  bit           reset_pending;
  longint       reset_r0;
  longint       reset_r1;
  bit           rst_n_sampled;
  bit           init_done;
  longint       last_reset_cycle;
  realtime      reset_r0_time;

  // Expected sticky status and counts
  logic [9:0]   status_must;
  bit           data_since_group;
  int           groups_after_data;
  int           cuts_since_reset;
  longint       data_since_reset;

  // HE-LTF despread windows: from the third beat of a group's first symbol,
  // which the input skid takes only once the group has started, to the
  // last beat of the data symbol after the group
  bit           despread_open;
  longint       despread_opened;
  int           despread_windows;
  bit           group_watch;
  bit           group_reading;
  longint       group_watch_queue[$];
  int           group_counts_checked;

  // Cycle timing. An edge after R1 may be stopped by the global hold when
  // the edge before it saw a beat offered and not taken, or while an update
  // may wait for a point that the decoder has not sent. Edges known to run
  // are counted while no decoder hold is possible since R1.
  bit           eq_stop_prev;
  longint       eq_stop_last;
  bit           edge_may_hold;
  longint       hold_possible_last;
  bit           count_known;
  longint       run_edges;
  bit           first_beat_due;
  int           open_g;
  int           point_meta_g;
  int           sending_g;
  int           g_packet[int];
  int           g_symbol[int];
  int           points_sent[int];
  bit           points_flow[int];
  longint       point_edge[longint];
  longint       last_count[int];
  longint       pilot_beat_cycle;
  longint       pilot_lead[int];
  int           turnarounds_exact;

  // Output passes without waits, and updates that follow them bin by bin
  longint       pass_first[int];
  longint       pass_prev[int];
  int           pass_spacing[int];
  bit           pass_even[int];
  bit           follow_on[int];
  bit           follow_done[int];
  int           follow_checked;

  // Output beats whose buffer word may hold a flipped double error, by
  // packet and tone index, and the beats where the flip was seen
  logic [23:0]  flip_watch[longint];
  bit           flip_seen[longint];

  // Register image as written
  logic [31:0]  shadow[32];

  // APB
  bit           apb_busy;
  bit           apb_reset_active;
  realtime      apb_complete_time;
  int           apb_cycles_min;
  int           apb_cycles_max;
  longint       apb_accesses;
  bit           presetn_sampled;

  // Progress
  longint       last_progress;

  // TRACK checks, one a group while its first data symbol is output
  typedef struct {
    int pkt;
    int group;
  } track_ref_t;
  track_ref_t   track_queue[$];
  bit           track_watch;
  int           tracks_checked;

  // Event trace
  bit           trace_events;
  bit           trace_eq_active;
  bit           trace_points_active;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0t] ERROR cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] cycle %0d: %s", $time, cycle, message);
  endfunction

  // ==========================================================================
  // Monitor and scoreboard
  // ==========================================================================

  function automatic string beat_text(logic [151:0] beat);
    string text;
    text = $sformatf("X=(%0d,%0d)", $signed(beat[11:0]), $signed(beat[23:12]));
    for (int s = 0; s < 4; s++)
      text = {text, $sformatf(" H%0d=(%0d,%0d)", s, $signed(beat[32 * s + 24 +: 16]), $signed(beat[32 * s + 40 +: 16]))};
    return text;
  endfunction

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [151:0] beat);
    logic [31:0] c = crc;
    for (int i = 0; i < 152; i++) begin
      logic top = c[31] ^ beat[i];
      c = {c[30:0], 1'b0};
      if (top) c = c ^ 32'h04C1_1DB7;
    end
    return c;
  endfunction

  // Residual of the corrected tone against the channel times the point, which
  // shows that the stimulus keeps the tracking meaningful
  real          residual_energy;
  real          tone_energy;

  function automatic void residual_step(cet_packet p, int d, int beat, logic [151:0] data);
    longint xi;
    longint xq;
    longint pi = 0;
    longint pq = 0;
    real    ei;
    real    eq;
    for (int s = 0; s < 4; s++) begin
      longint hi = $signed(data[32 * s + 24 +: 16]);
      longint hq = $signed(data[32 * s + 40 +: 16]);
      p.scaled_point(d, beat / 2, s, xi, xq);
      pi += hi * xi - hq * xq;
      pq += hi * xq + hq * xi;
    end
    ei = real'($signed(data[11:0])) - real'(pi) / 131072.0;
    eq = real'($signed(data[23:12])) - real'(pq) / 131072.0;
    residual_energy += ei * ei + eq * eq;
    tone_energy     += real'($signed(data[11:0])) ** 2 + real'($signed(data[23:12])) ** 2;
  endfunction

  // --------------------------------------------------------------------------
  // Cycle timing
  // --------------------------------------------------------------------------

  function automatic bit points_complete(int g);
    return points_sent.exists(g) && points_sent[g] >= packets[g_packet[g]].d_bins;
  endfunction

  // U(d) may need a point once d + 1 has arrived, until every point of d is sent
  function automatic bit decoder_may_wait();
    while (open_g + 1 < next_g && points_complete(open_g)) open_g++;
    for (int g = open_g; g + 1 < next_g; g++)
      if (!points_complete(g)) return 1;
    return 0;
  endfunction

  function automatic bit standard_pilots(cet_packet p);
    for (int i = 0; i < 16; i++)
      if (p.cfg.pilot_bin[i] != MODEL_HE80_PILOTS[i]) return 0;
    return 1;
  endfunction

  function automatic int highest_pilot(cet_packet p);
    for (int k = 1023; k >= 0; k--)
      if (p.kinds[k] == 1) return k;
    return -1;
  endfunction

  // Starts U(d) right behind O(d + 1) when its first two points were at the
  // input before O(d + 1) began and U(d - 1) ran right behind O(d) to its end
  function automatic bit follow_starts(int g, int first_g);
    longint first = pass_first[first_g];
    if (!g_packet.exists(g) || g_packet[g] != g_packet[first_g] || g_symbol[g] + 1 != g_symbol[first_g]) return 0;
    if (!points_flow.exists(g) || !points_flow[g] || points_sent[g] < 2) return 0;
    if (point_edge[(longint'(g) << 11) | 0] > first - 7 || point_edge[(longint'(g) << 11) | 1] > first - 6) return 0;
    if (eq_stop_last >= first - 12) return 0;
    if (packets[g_packet[g]].period != 0 && g_symbol[first_g] % packets[g_packet[g]].period == 0) return 0;
    if (packets[g_packet[g]].period != 0 && g_symbol[g] % packets[g_packet[g]].period == 0) return 1;
    if (g_symbol[g] == 0) return 1;
    return follow_done.exists(g - 1) && follow_done[g - 1];
  endfunction

  // Output beat b of g taken on this edge. While U(g - 1) follows this pass,
  // the handshake of point m + 2 comes four edges before the beat of the
  // bin of point m.
  function automatic void pass_step(int g, int b);
    int        k;
    int        m;
    int        u;
    longint    key;
    cet_packet p;
    if (b == 0) begin
      pass_first[g]   = cycle;
      pass_spacing[g] = 0;
      pass_even[g]    = 1;
      u               = g - 1;
      follow_on[u]    = follow_starts(u, g);
    end else begin
      if (b == 1) pass_spacing[g] = int'(cycle - pass_prev[g]);
      if (cycle - pass_prev[g] != pass_spacing[g] || pass_spacing[g] < 1 || pass_spacing[g] > 2) pass_even[g] = 0;
    end
    pass_prev[g] = cycle;
    if (eq_stop_last >= pass_first[g] - 12) pass_even[g] = 0;

    u = g - 1;
    if (!follow_on.exists(u) || !follow_on[u]) return;
    if (!pass_even[g] || !points_flow[u]) begin
      follow_on[u] = 0;
      return;
    end
    p = packets[g_packet[u]];
    k = b / 2;
    if (b % 2 == 0 && p.kinds[k] == 2) begin
      m   = p.slot[k];
      key = (longint'(u) << 11) | longint'(m + 2);
      if (m + 2 < p.d_bins) begin
        follow_checked++;
        if (!point_edge.exists(key) || point_edge[key] != cycle - 4) begin
          fail($sformatf("packet %0d: point %0d of data symbol %0d taken %s, expected 4 edges before output beat %0d of data symbol %0d (Interface specification, section 7.3)",
                         p.id, m + 2, g_symbol[u], point_edge.exists(key) ? $sformatf("%0d edges before", cycle - point_edge[key]) : "not yet",
                         b, g_symbol[g]));
          follow_on[u] = 0;
        end
      end
    end
    if (b == 2047) follow_done[u] = points_complete(u);
  endfunction

  logic         eq_valid_q;
  logic         eq_ready_q;
  logic [151:0] eq_data_q;
  logic         eq_last_q;

  // The bench drives every input at the falling edge of its clock, so no input
  // changes at a rising edge. Outputs come from registers and are sampled at
  // the falling edge as well, so nothing depends on the order in which a
  // simulator runs the bench and the design at the rising edge.
  logic         tone_ready_s;
  logic         reenc_ready_s;
  logic         eq_valid_s;
  logic [151:0] eq_data_s;
  logic         eq_last_s;

  always @(negedge clk) begin
    tone_ready_s  = s_tone_tready;
    reenc_ready_s = s_reenc_tready;
    eq_valid_s    = m_eq_tvalid;
    eq_data_s     = m_eq_tdata;
    eq_last_s     = m_eq_tlast;
  end

  // Runs at every rising edge, numbered by cycle
  always @(posedge clk) begin : monitor
    bit           tone_zone;
    bit           eq_zone;
    int           g;
    int           pkt;
    int           turnaround;
    int           idx;
    int           length;
    int           i;
    int           sym;
    int           b;
    symbol_ref_t  r;
    cet_packet    p;
    logic [151:0] expected_beat;
    logic [151:0] flipped_beat;
    longint       flip_key;
    bit           may_wait;
    int           expected_turnaround;

    // R0 samples rst_n low first and R1 samples it high again
    if (!rst_n && rst_n_sampled) begin
      reset_r0      = cycle;
      reset_r1      = -1;
      reset_r0_time = $realtime;
    end
    if (rst_n && !rst_n_sampled) reset_r1 = cycle;
    rst_n_sampled = rst_n;
    if (reset_r1 < 0) begin
      count_known    = 0;
      first_beat_due = 0;
    end else if (cycle == reset_r1) begin
      count_known    = 1;
      run_edges      = 0;
      first_beat_due = 1;
      eq_stop_prev   = 0;
      open_g         = next_g;
    end
    may_wait = decoder_may_wait();
    tone_zone = cycle >= reset_r0 + 1 && (reset_r1 < 0 || cycle <= reset_r1 + 2);
    eq_zone   = cycle >= reset_r0 + 2 && (reset_r1 < 0 || cycle <= reset_r1 + 2);
    if (reset_r1 >= 0 && cycle == reset_r1 + 2) init_done = 1;

    // No beat is taken while the logic behind a port is in reset
    if (tone_zone && tone_ready_s === 1'b1)
      fail("s_tone_tready high while the core is in reset");
    if (reset_r1 >= 0 && cycle == reset_r1 + 3 && (tone_ready_s !== 1'b1 || reenc_ready_s !== 1'b1))
      fail($sformatf("s_tone_tready %b and s_reenc_tready %b after edge R1 + 2, both must have risen (Interface specification, section 5.1)",
                     tone_ready_s, reenc_ready_s));
    if (tone_zone && reenc_ready_s === 1'b1)
      fail("s_reenc_tready high while the core is in reset");
    if (eq_zone && eq_valid_s === 1'b1)
      fail("m_eq_tvalid high while the core is in reset");
    if (cycle == reset_r0 + 2) begin
      score_queue.delete();
      score_beat = 0;
      despread_open = 0;
    end

    // Every earlier data symbol has left before a group despreads, so no
    // equalizer hold can reach the despread
    if (despread_open && cycle > despread_opened && init_done && eq_valid_s === 1'b1) begin
      fail($sformatf("m_eq_tvalid high %0d cycles into the despread of an HE-LTF group", cycle - despread_opened));
      despread_open = 0;
    end

    // Outputs are known once reset has acted
    if (init_done) begin
      if ($isunknown({tone_ready_s, reenc_ready_s, eq_valid_s}))
        fail("unknown value on a ready or valid output");
      if (eq_valid_s === 1'b1 && $isunknown({eq_data_s, eq_last_s}))
        fail("unknown value on m_eq_tdata or m_eq_tlast while valid");
    end

    // Output held while not ready
    if (init_done && !eq_zone && eq_valid_q === 1'b1 && eq_ready_q !== 1'b1) begin
      if (eq_valid_s !== 1'b1)
        fail("m_eq_tvalid fell before the beat was taken");
      else if (eq_data_s !== eq_data_q || eq_last_s !== eq_last_q)
        fail("m_eq_tdata or m_eq_tlast changed while not ready");
    end
    eq_valid_q = eq_valid_s;
    eq_ready_q = m_eq_tready;
    eq_data_q  = eq_data_s;
    eq_last_q  = eq_last_s;

    // The first beat after a reset rises an even number of edges after R1
    if (first_beat_due && init_done && eq_valid_s === 1'b1) begin
      first_beat_due = 0;
      if (count_known && run_edges % 2 != 0)
        fail($sformatf("first output beat after the reset offered on edge R1 + %0d, an odd number of running edges (Interface specification, section 7.2)",
                       cycle - 1 - reset_r1));
    end

    // Turnaround counts edges from the last tone handshake to the first edge sampling m_eq_tvalid high
    if (init_done && eq_valid_s === 1'b1 && score_queue.size() > 0 && score_beat == 0
        && !first_valid_seen.exists(score_queue[0].g)) begin
      g          = score_queue[0].g;
      turnaround = int'(cycle - last_tone_cycle[g]);
      first_valid_seen[g] = 1;
      if (output_idle[g] && point_gap_last < first_tone_cycle[g]) begin
        pkt = score_queue[0].pkt;
        turnaround_count++;
        if (turnaround > turnaround_max) turnaround_max = turnaround;
        if (!turnaround_packet_max.exists(pkt) || turnaround > turnaround_packet_max[pkt])
          turnaround_packet_max[pkt] = turnaround;
        if (turnaround > TURNAROUND_LIMIT)
          fail($sformatf("turnaround of data symbol %0d (packet %0d) is %0d cycles, limit %0d",
                         score_queue[0].d, pkt, turnaround, TURNAROUND_LIMIT));

        // Exact where the last pilot came early and no hold can have stopped an edge
        if (pilot_lead[g] >= PILOT_LEAD && hold_possible_last <= last_tone_cycle[g]) begin
          if (turnaround != 11 && turnaround != 12)
            fail($sformatf("turnaround of data symbol %0d (packet %0d) is %0d cycles, expected 11 or 12 (Interface specification, section 7.2)",
                           score_queue[0].d, pkt, turnaround));
          else if (last_count[g] >= 0) begin
            expected_turnaround = last_count[g] % 2 == 1 ? 11 : 12;
            turnarounds_exact++;
            if (turnaround != expected_turnaround)
              fail($sformatf("turnaround of data symbol %0d (packet %0d) is %0d cycles, expected %0d from the running edges since R1 (Interface specification, section 7.2)",
                             score_queue[0].d, pkt, turnaround, expected_turnaround));
          end
        end
      end
    end

    // Output beats, judged once the power-on reset has acted
    if (init_done && eq_valid_s === 1'b1 && m_eq_tready === 1'b1) begin
      last_progress = cycle;
      if (score_queue.size() == 0)
        fail("m_eq beat with no data symbol due");
      else begin
        r   = score_queue[0];
        p   = packets[r.pkt];
        idx = r.d * 2048 + score_beat;
        if (idx >= p.expected.size()) begin
          fail($sformatf("model gave no beat %0d for packet %0d", idx, r.pkt));
          expected_beat = '0;
        end else
          expected_beat = p.expected[idx];

        // A packet that may take either configuration is judged by the
        // first beat where the two predictions differ
        if (p.alt_rule != ALT_NONE && idx < p.alternative.size()) begin
          if (p.alt_chosen < 0 && p.alternative[idx] !== p.expected[idx]) begin
            if (eq_data_s === p.alternative[idx]) p.alt_chosen = 1;
            else if (eq_data_s === p.expected[idx]) p.alt_chosen = 0;
          end
          if (p.alt_chosen == 1) expected_beat = p.alternative[idx];
        end

        // Flipped buffer words show as the tone read with both bits flipped
        if (score_beat == 0) score_tone_base = p.data_tone_base(r.d);
        flip_key = (longint'(r.pkt) << 32) | longint'(score_tone_base + score_beat);
        if (eq_data_s !== expected_beat && flip_watch.exists(flip_key)) begin
          flipped_beat        = expected_beat;
          flipped_beat[23:0]  = p.corrected_from(r.d, score_beat, p.tones[score_tone_base + score_beat] ^ flip_watch[flip_key]);
          if (eq_data_s === flipped_beat) begin
            flip_seen[flip_key] = 1;
            expected_beat       = flipped_beat;
          end
        end
        if (eq_data_s !== expected_beat) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("packet %0d data symbol %0d beat %0d (bin %0d antenna %0d):\n    seen     %s\n    expected %s",
                           r.pkt, r.d, score_beat, score_beat / 2, score_beat % 2,
                           beat_text(eq_data_s), beat_text(expected_beat)));
          else
            errors++;
        end
        if (eq_last_s !== (score_beat == 2047))
          fail($sformatf("m_eq_tlast is %b on beat %0d of packet %0d data symbol %0d",
                         eq_last_s, score_beat, r.pkt, r.d));
        if (p.kinds[score_beat / 2] == 2 && r.d * p.d_bins + p.slot[score_beat / 2] < p.points.size())
          residual_step(p, r.d, score_beat, eq_data_s);
        signature = crc_step(signature, eq_data_s);
        beats_checked++;
        pass_step(r.g, score_beat);
        if (score_beat == 0) begin
          out_first_cycle[r.g] = cycle;
          if (track_watch && (p.period == 0 ? r.d == 0 : r.d % p.period == 0))
            track_queue.push_back('{r.pkt, p.period == 0 ? 0 : r.d / p.period});
        end
        score_beat++;
        out_beats[r.g] = score_beat;
        if (score_beat == 2048) begin
          length = int'(cycle - out_first_cycle[r.g]) + 1;
          out_done_cycle[r.g] = cycle;
          pass_cycles_sum += length;
          pass_count++;
          if (length > pass_max) pass_max = length;
          symbols_checked++;
          symbols_since_reset++;
          void'(score_queue.pop_front());
          score_beat = 0;
        end
      end
    end

    // Tone beats
    if (s_tone_tvalid === 1'b1 && tone_ready_s === 1'b1) begin
      last_progress = cycle;
      if (tone_meta_id >= 0) begin
        p   = packets[tone_meta_id];
        i   = tone_meta_index;
        sym = i / 2048;
        b   = i % 2048;
        if (tone_meta_id == tone_stop_packet) begin
          tone_taken_index = i;
          tone_taken_time  = $realtime;
        end
        if (i == 0) begin
          despread_open = 0;
          pending_starts--;
          last_start_cycle = cycle;
          p.started        = 1;
          p.start_cycle    = cycle;
          if (last_driven_packet >= 0 && !reset_pending
              && packets[last_driven_packet].tones.size() % 2048 != 0
              && packets[last_driven_packet].start_cycle > last_reset_cycle) begin
            status_must[STATUS_TONE_CUT] = 1'b1;
            cuts_since_reset++;
          end
          if (p.tone_fault.num() > 0) status_must[STATUS_TONE_FRAME] = 1'b1;
          if (p.pilot_zero) status_must[STATUS_PILOT_ZERO] = 1'b1;
          if (p.grid_zero) status_must[STATUS_GRID_ZERO] = 1'b1;
          last_driven_packet = p.id;
        end
        if (b == 2 && sym < p.symbol_data.size() && p.symbol_data[sym] == 0 && p.symbol_index[sym] == 0
            && !reset_pending) begin
          if (eq_valid_s === 1'b1 && m_eq_tready !== 1'b1)
            fail("an HE-LTF group started its despread with an output beat waiting");
          despread_open   = 1;
          despread_opened = cycle;
          despread_windows++;
          if (group_watch) group_watch_queue.push_back(data_since_reset);
        end
        if (b == 2047 && sym < p.symbol_data.size() && p.symbol_data[sym] == 1) despread_open = 0;
        if (b == 0) pilot_beat_cycle = -1;
        if (b == 2 * highest_pilot(p) + 1) pilot_beat_cycle = cycle;
        if (b == 0 && sym < p.symbol_data.size()) begin
          p.symbol_first_cycle[sym] = cycle;
          if (p.symbol_data[sym] == 0 && p.symbol_index[sym] == 0 && data_since_group && !reset_pending) begin
            status_must[STATUS_UPDATE_DROPPED] = 1'b1;
            groups_after_data++;
            data_since_group = 0;
          end
        end
        if (b == 2047 && sym < p.n_complete && p.symbol_data[sym] == 1 && !reset_pending) begin
          g = next_g;
          next_g++;
          r.g         = g;
          r.pkt       = p.id;
          r.d         = p.symbol_index[sym];
          r.delay     = decoder_rng.range(p.decoder_delay_min, p.decoder_delay_max);
          r.threshold = decoder_rng.range(1, 1500);
          if (p.decoder_mode == DECODER_BEHIND) r.delay = p.decoder_delay_min + (r.d * 7) % 16;
          data_since_reset++;
          last_tone_cycle[g]  = cycle;
          first_tone_cycle[g] = p.symbol_first_cycle[sym];
          g_packet[g]         = p.id;
          g_symbol[g]         = r.d;
          points_sent[g]      = 0;
          points_flow[g]      = 1;
          last_count[g]       = count_known ? run_edges : -1;
          pilot_lead[g]       = pilot_beat_cycle < 0 ? 0 : cycle - pilot_beat_cycle;
          output_idle[g]      = score_queue.size() == 0;
          score_queue.push_back(r);
          owed_queue.push_back(r);
          data_since_group = 1;
        end
      end
    end

    if (s_reenc_tvalid === 1'b1 && reenc_ready_s === 1'b1) begin
      last_progress = cycle;
      last_point_cycle = cycle;
      if (point_meta_g >= 0 && points_sent.exists(point_meta_g)) begin
        point_edge[(longint'(point_meta_g) << 11) | longint'(points_sent[point_meta_g])] = cycle;
        points_sent[point_meta_g]++;
        sending_g = point_meta_g;
      end
    end else if (s_reenc_tvalid !== 1'b1 && sending_g >= 0 && points_sent.exists(sending_g) && !points_complete(sending_g))
      points_flow[sending_g] = 0;

    // Inside a symbol the tone stream waits only on an edge that the hold
    // stops; at a symbol start it waits at the third beat
    if (init_done && !reset_pending && cycle > reset_r1 + 3 && s_tone_tvalid === 1'b1 && tone_ready_s === 1'b0
        && tone_meta_id >= 0 && tone_meta_index % 2048 != 2 && standard_pilots(packets[tone_meta_id]) && !edge_may_hold)
      fail($sformatf("s_tone_tready low at beat %0d of a symbol after an edge that no hold stopped (Interface specification, sections 2.2 and 7.1)",
                     tone_meta_index % 2048));

    // Event trace for debugging
    if (trace_events) begin
      if (s_tone_tvalid === 1'b1 && tone_ready_s === 1'b1 && tone_meta_id >= 0
          && (tone_meta_index % 2048 == 0 || tone_meta_index % 2048 == 2047))
        note($sformatf("trace: tone beat %0d of packet %0d (symbol %0d)", tone_meta_index % 2048, tone_meta_id, tone_meta_index / 2048));
      if (s_tone_tvalid === 1'b1 && s_tone_tuser === 1'b1 && tone_ready_s === 1'b1)
        note($sformatf("trace: tuser beat taken"));
      if (eq_valid_s === 1'b1 && m_eq_tready === 1'b1 && (eq_last_s === 1'b1 || !trace_eq_active)) begin
        note($sformatf("trace: output %s", eq_last_s ? "last beat" : "first beat"));
      end
      if (eq_valid_s === 1'b1 && m_eq_tready === 1'b1) trace_eq_active = !(eq_last_s === 1'b1);
      if (s_reenc_tvalid === 1'b1 && reenc_ready_s === 1'b1 && (s_reenc_tlast === 1'b1 || s_reenc_tuser === 1'b1 || !trace_points_active))
        note($sformatf("trace: point taken, tlast %b tuser %b", s_reenc_tlast, s_reenc_tuser));
      if (s_reenc_tvalid === 1'b1 && reenc_ready_s === 1'b1) trace_points_active = !(s_reenc_tlast === 1'b1);
    end

    // This edge runs unless the edge before saw a stop or an update may wait for a point
    if (reset_r1 >= 0 && cycle > reset_r1) begin
      edge_may_hold = eq_stop_prev || may_wait;
      if (edge_may_hold) hold_possible_last = cycle;
      if (count_known && !eq_stop_prev) begin
        if (may_wait) count_known = 0;
        else run_edges++;
      end
    end else
      edge_may_hold = 1;
    eq_stop_prev = init_done && eq_valid_s === 1'b1 && m_eq_tready !== 1'b1;
    if (eq_stop_prev) eq_stop_last = cycle;

    cycle = cycle + 1;
  end


  // ==========================================================================
  // Tone driver
  // ==========================================================================

  // Presents one beat from the next falling edge until a rising edge takes it
  task automatic tone_beat(logic [23:0] data, logic last, logic user, int id, int index, output bit taken);
    taken = 0;
    forever begin
      @(negedge clk);
      if (id >= 0 && tone_abort) break;
      if (id < 0 && !tone_junk) break;
      s_tone_tdata    = data;
      s_tone_tlast    = last;
      s_tone_tuser    = user;
      s_tone_tvalid   = 1'b1;
      tone_meta_id    = id;
      tone_meta_index = index;
      if (s_tone_tready === 1'b1) begin
        taken = 1;
        break;
      end
    end
  endtask

  task automatic tone_wait(int length);
    repeat (length) begin
      @(negedge clk);
      s_tone_tvalid = 1'b0;
    end
  endtask

  task automatic drive_packet(int id);
    cet_packet p = packets[id];
    bit        taken;
    tone_busy = 1;
    for (int i = 0; i < p.tones.size(); i++) begin
      int   sym  = i / 2048;
      int   b    = i % 2048;
      logic last = b == 2047;
      if (tone_abort) break;
      if (tone_gap_permille > 0 && i > 0 && stall_rng.chance(tone_gap_permille)) begin
        tone_wait(stall_rng.range(1, tone_gap_max));
        if (tone_abort) break;
      end
      if (b == tone_sweep_beat) tone_wait((sym / tone_sweep_divide) % 16);
      if (b == tone_late_beat) tone_wait(tone_late_length);
      if (p.tone_fault.exists(sym)) begin
        if (p.tone_fault[sym] == TLAST_EARLY) last = b == 1900;
        if (p.tone_fault[sym] == TLAST_LATE)  last = 1'b0;
      end
      if (b == 0 && p.tone_fault.exists(sym - 1) && p.tone_fault[sym - 1] == TLAST_LATE) last = 1'b1;
      while (id == tone_stop_packet && i >= tone_stop_at && !tone_abort) begin
        tone_paused = 1;
        @(negedge clk);
        s_tone_tvalid = 1'b0;
      end
      tone_paused = 0;
      if (tone_abort) break;
      if (id == tone_stop_packet && i == tone_force_last) last = 1'b1;
      tone_beat(p.tones[i], last, i == 0, id, i, taken);
      if (!taken) break;
    end

    // The last beat is taken at the coming rising edge
    @(posedge clk);
    tone_busy = 0;
  endtask

  task automatic tone_driver();
    forever begin
      if (tone_junk) begin
        bit taken;
        tone_beat(24'(stall_rng.next()), 1'b0, 1'b0, -1, 0, taken);
      end else if (tone_queue.size() > 0 && !tone_abort) begin
        drive_packet(tone_queue.pop_front());
      end else begin
        @(negedge clk);
        s_tone_tvalid = 1'b0;
        tone_meta_id  = -1;
      end
    end
  endtask

  // ==========================================================================
  // Decoder model
  // ==========================================================================

  function automatic bit owed_released(symbol_ref_t r);
    cet_packet p = packets[r.pkt];
    case (p.decoder_mode)
      DECODER_EARLY:     return 1;
      DECODER_ONE_LATE:  return out_done_cycle.exists(r.g + 1) && cycle >= out_done_cycle[r.g + 1] + r.delay;
      DECODER_LOOKAHEAD: return out_beats.exists(r.g + 1) && out_beats[r.g + 1] >= r.threshold;
      DECODER_BEHIND:    return out_first_cycle.exists(r.g + 1) && cycle >= out_first_cycle[r.g + 1] + r.delay;
      default:           return out_done_cycle.exists(r.g) && cycle >= out_done_cycle[r.g] + r.delay;
    endcase
  endfunction

  // The next symbol owed will be sent without more output from the block
  function automatic bit owed_pending();
    symbol_ref_t r;
    if (owed_queue.size() == 0) return 0;
    r = owed_queue[0];
    case (packets[r.pkt].decoder_mode)
      DECODER_EARLY:     return 1;
      DECODER_ONE_LATE:  return out_done_cycle.exists(r.g + 1);
      DECODER_LOOKAHEAD: return out_done_cycle.exists(r.g + 1);
      DECODER_BEHIND:    return out_first_cycle.exists(r.g + 1);
      default:           return out_done_cycle.exists(r.g);
    endcase
  endfunction

  task automatic point_beat(logic [39:0] data, logic last, logic user, bit junk, int g, output bit taken);
    taken = 0;
    forever begin
      @(negedge clk);
      if (!junk && decoder_flush) break;
      if (junk && !decoder_junk) break;
      s_reenc_tdata  = data;
      s_reenc_tlast  = last;
      s_reenc_tuser  = user;
      s_reenc_tvalid = 1'b1;
      point_meta_g   = junk ? -1 : g;
      if (s_reenc_tready === 1'b1) begin
        taken = 1;
        break;
      end
    end
  endtask

  task automatic point_wait(int length);
    repeat (length) begin
      @(negedge clk);
      s_reenc_tvalid = 1'b0;
      point_gap_last = cycle;
    end
  endtask

  // Derived from the stimulus: when the previous update had ended well
  // before the output pass of d + 1 began, and the points of d were waiting,
  // the update of d starts with that pass and reads each bin as soon as the
  // pass has read it. Its first pause then raises the decoder hold on the
  // cycle that would read the paused bin, and in an update without waits
  // that cycle carries the write of the bin 5 (two lanes) or 9 (four lanes)
  // bins back, which is due as the hold starts.
  function automatic void count_bank_hold(cet_packet p, int m, symbol_ref_t r);
    int read_bin = -1;
    int write_bin;
    for (int k = 0; k < 1024; k++)
      if (p.slot[k] == m) read_bin = k;
    write_bin = read_bin - (lanes == 4 ? 9 : 5);
    if (write_bin >= 0 && p.kinds[write_bin] == 2 && p.decoder_mode == DECODER_EARLY
        && point_pause_rotate && sink_mode == SINK_READY && point_gap_permille == 0
        && last_point_of.exists(r.g - 1) && out_first_cycle.exists(r.g + 1)
        && out_first_cycle[r.g + 1] >= last_point_of[r.g - 1] + UPDATE_TAIL)
      bank_holds[write_bin % 4]++;
  endfunction

  task automatic send_points(symbol_ref_t r);
    cet_packet p     = packets[r.pkt];
    int        fault = p.point_fault.exists(r.d) ? p.point_fault[r.d] : 0;
    int        count = p.d_bins;
    bit        taken;
    if (fault != 0) status_must[STATUS_REENC_FRAME] = 1'b1;
    for (int m = 0; m < count; m++) begin
      logic last = m == count - 1;
      logic user = m == 0 && r.d == 0;
      if (decoder_flush) break;
      if (point_gap_permille > 0 && m > 0 && stall_rng.chance(point_gap_permille)) begin
        point_wait(stall_rng.range(1, point_gap_max));
        if (decoder_flush) break;
      end
      if (m == point_pause_at + r.d % 4) point_wait(point_pause_length);
      foreach (point_pause_slots[n])
        if (m == point_pause_slots[n] && (!point_pause_rotate || n == r.d % point_pause_slots.size())) begin
          if (r.pkt == hold_packet) count_bank_hold(p, m, r);
          point_wait(point_pause_length);
        end
      if (fault == TLAST_EARLY) last = m == count - 3;
      if (fault == TLAST_LATE)  last = 1'b0;
      if (fault == TUSER_STRAY && m == 5) user = 1'b1;
      if (m == 0 && late_tlast_pending) begin
        last = 1'b1;
        late_tlast_pending = 0;
      end
      point_beat(p.points[r.d * count + m], last, user, 0, r.g, taken);
      if (!taken) break;
      decoder_in_symbol = 1;
      if (m == count - 1) last_point_of[r.g] = cycle;
    end
    if (fault == TLAST_LATE) late_tlast_pending = 1;
    decoder_in_symbol = 0;
  endtask

  task automatic decoder();
    forever begin
      if (decoder_flush) begin
        owed_queue.delete();
        late_tlast_pending = 0;
        if (decoder_junk) begin
          bit taken;
          point_beat(40'({stall_rng.next(), stall_rng.next()}), 1'b0, 1'b0, 1, -1, taken);
        end else begin
          @(negedge clk);
          s_reenc_tvalid = 1'b0;
        end
      end else if (owed_queue.size() > 0 && owed_released(owed_queue[0])) begin
        send_points(owed_queue.pop_front());
      end else begin
        @(negedge clk);
        s_reenc_tvalid = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Equalizer sink
  // ==========================================================================

  always @(negedge clk) begin : sink
    logic ready;
    case (sink_mode)
      SINK_RANDOM: begin
        if (sink_burst > 0) begin
          sink_burst--;
          ready = 1'b0;
        end else if (stall_rng.chance(sink_stall_permille)) begin
          sink_burst = stall_rng.range(0, sink_stall_max - 1);
          ready = 1'b0;
        end else
          ready = 1'b1;
      end
      SINK_WAIT_VALID: ready = sink_valid_seen;
      default:         ready = 1'b1;
    endcase

    // Stop across the last beats of a symbol, at a phase and length that move each symbol
    if (sink_end_phase > 0 && score_queue.size() > 0 && score_beat == 2048 - sink_end_phase
        && symbols_checked != sink_end_symbol) begin
      sink_end_symbol = symbols_checked;
      sink_stop_from  = cycle;
      sink_stop_until = cycle + 1 + (sink_end_length * 7 + sink_end_phase) % 23;
      sink_end_phase  = sink_end_phase % 9 + 1;
      sink_end_length++;
    end
    if (cycle >= sink_stop_from && cycle < sink_stop_until) ready = 1'b0;

    // Exactly sink_exact edges that see a beat offered and not taken
    if (sink_exact > 0 && sink_exact_left == 0 && m_eq_tvalid === 1'b1) begin
      sink_exact_left = sink_exact;
      sink_exact      = 0;
    end
    if (sink_exact_left > 0) begin
      if (m_eq_tvalid !== 1'b1) fail("m_eq_tvalid fell during an equalizer stop");
      ready = 1'b0;
      sink_exact_left--;
    end
    sink_valid_seen = m_eq_tvalid === 1'b1;
    m_eq_tready     = ready;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Called at a falling edge of pclk: the setup phase is sampled at the next
  // rising edge. The access completes at the rising edge whose apb_pready,
  // seen at the falling edge before it, is high; psel falls after that edge.
  task automatic apb_access_now(bit write, logic [11:0] addr, logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error, output bit done);
    int edges = 1;
    while (apb_busy) @(negedge pclk);
    apb_busy    = 1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    rdata = '0;
    error = 0;
    done  = 0;
    @(negedge pclk);
    if (!apb_reset_active) begin
      apb_penable = 1'b1;
      forever begin
        edges++;
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          error = apb_pslverr === 1'b1;
          done  = 1;
          apb_complete_time = $realtime + 4.0;
          if ($isunknown(apb_pslverr) || (!write && !error && $isunknown(apb_prdata)))
            fail($sformatf("unknown apb_pslverr or apb_prdata at address %h", addr));
          break;
        end
        if (edges > 64) begin
          fail($sformatf("APB access to %h never completed", addr));
          break;
        end
        @(negedge pclk);
        if (apb_reset_active) break;
      end
    end
    if (done) @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_busy    = 0;
    if (done) begin
      last_progress = cycle;
      apb_accesses++;
      if (!error && edges < apb_cycles_min) apb_cycles_min = edges;
      if (!error && edges > apb_cycles_max) apb_cycles_max = edges;
      if (!error && edges > 9)
        fail($sformatf("access to %h took %0d pclk cycles, more than setup and eight", addr, edges));
    end
  endtask

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done);
    while (apb_busy) @(negedge pclk);
    @(negedge pclk);
    apb_access_now(write, addr, wdata, rdata, error, done);
  endtask

  // apb_pready and apb_pslverr return low on the edge after presetn is sampled low
  always @(posedge pclk) presetn_sampled = presetn;

  always @(negedge pclk) begin
    if (!presetn_sampled && init_done) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
        fail("apb_pready or apb_pslverr not low during APB reset");
    end
    if (presetn_sampled && init_done && $isunknown({apb_pready, apb_pslverr}))
      fail("unknown value on apb_pready or apb_pslverr");
  end

  // ==========================================================================
  // Register access helpers
  // ==========================================================================

  // Stops the group watcher's reads, so that a swept access starts when the
  // test calls it
  task automatic apb_quiet();
    group_watch = 0;
    while (group_reading || apb_busy) @(negedge pclk);
  endtask

  // Waits for a falling edge of pclk that lies early in a clk cycle, so that
  // an access started there meets the clk edges at the same phase each time
  task automatic pclk_at_clk_phase();
    real phase;
    forever begin
      @(negedge pclk);
      phase = $realtime - clk_low_ns;
      phase = phase - period_ns * $floor(phase / period_ns);
      if (phase >= 0.05 * period_ns && phase < 0.6 * period_ns) break;
    end
  endtask

  function automatic bit packet_register(int word);
    return (word >= 1 && word <= 5) || (word >= 16 && word <= 27);
  endfunction

  // Keeps configuration writes out of the window after a packet's first tone
  task automatic wait_config_window();
    while (pending_starts > 0 || (last_start_cycle >= 0 && cycle < last_start_cycle + 80))
      @(posedge clk);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit done;
    apb_access(1'b0, addr, '0, data, error, done);
    if (!done || error) fail($sformatf("read of %h failed (done %0d, pslverr %0d)", addr, done, error));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          done;
    int          word = addr >> 2;
    if (packet_register(word)) wait_config_window();
    apb_access(1'b1, addr, data, unused, error, done);
    if (!done || error) fail($sformatf("write of %h to %h failed (done %0d, pslverr %0d)", data, addr, done, error));
    else if (word < 32 && reg_access(word) == REG_RW) shadow[word] = data & reg_mask(word);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  // After a core reset the APB side answers pslverr until it has echoed the reset
  task automatic wait_apb_ready();
    logic [31:0] data;
    bit          error;
    bit          done;
    for (int tries = 0; tries < 40; tries++) begin
      apb_access(1'b0, ADDR_ID, '0, data, error, done);
      if (done && !error) begin
        if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
        return;
      end
    end
    fail("APB never answered without pslverr after a core reset");
  endtask

  task automatic write_config(model_config_t c, bit all);
    logic [31:0] image[32];
    image = shadow;
    regs_from_config(c, image);
    for (int n = 0; n < CONFIG_WORDS; n++) begin
      int word = config_word(n);
      if (all || image[word] != shadow[word]) reg_write(12'(word * 4), image[word]);
    end
  endtask

  task automatic check_registers(string what);
    for (int word = 1; word < 28; word++)
      if (packet_register(word)) reg_expect(12'(word * 4), shadow[word], what);
  endtask

  task automatic check_status(string what);
    logic [31:0] status;
    logic [9:0]  must = status_must;
    reg_read(ADDR_STATUS, status);
    if ((status[9:0] & must) != must)
      fail($sformatf("%s: STATUS %h lacks bits %h", what, status, must & ~status[9:0]));
    if ((status[9:0] & ~must) != 0)
      fail($sformatf("%s: STATUS %h has unexpected bits %h", what, status, status[9:0] & ~must));
    if (status[31:10] != 0) fail($sformatf("%s: STATUS reserved bits set: %h", what, status));
  endtask

  task automatic clear_status();
    reg_write(ADDR_STATUS, 32'h3FF);
    status_must = '0;
  endtask

  task automatic check_counters(string what);
    logic [31:0] symbols;
    logic [31:0] updates;
    logic [31:0] drops;
    reg_read(ADDR_SYMBOLS, symbols);
    reg_read(ADDR_UPDATES, updates);
    reg_read(ADDR_DROPS, drops);
    if (symbols != 32'(symbols_since_reset))
      fail($sformatf("%s: SYMBOLS %0d, expected %0d", what, symbols, symbols_since_reset));
    if (longint'(updates) + longint'(drops) > longint'(symbols)
        || longint'(updates) + longint'(drops) + 2 < longint'(symbols))
      fail($sformatf("%s: UPDATES %0d + DROPS %0d do not account for %0d symbols", what, updates, drops, symbols));
    if (drops < groups_after_data || drops > 2 * groups_after_data + cuts_since_reset)
      fail($sformatf("%s: DROPS %0d for %0d groups after data", what, drops, groups_after_data));
  endtask

  // The preamble computes no ratio, so only a midamble's index is checked
  task automatic check_track(cet_packet p, int group);
    logic [31:0] track;
    if (group >= p.lambda_log.size()) return;
    reg_read(ADDR_TRACK, track);
    tracks_checked++;
    if (track[7:0] != 8'(p.lambda_log[group]))
      fail($sformatf("packet %0d group %0d: TRACK lambda %0d, expected %0d", p.id, group, track[7:0], p.lambda_log[group]));
    if (group > 0 && track[11:8] != 4'(p.index_log[group]))
      fail($sformatf("packet %0d group %0d: TRACK index %0d, expected %0d", p.id, group, track[11:8], p.index_log[group]));
    if (track[31:12] != 0) fail($sformatf("packet %0d: TRACK reserved bits set: %h", p.id, track));
  endtask

  task automatic track_watcher();
    track_ref_t t;
    forever begin
      @(posedge clk);
      if (track_queue.size() > 0) begin
        t = track_queue.pop_front();
        check_track(packets[t.pkt], t.group);
      end
    end
  endtask

  // No update is in progress while a group despreads: UPDATES and DROPS
  // account for every complete data symbol before the group, once just after
  // its start and again later in the group. This also means that no decoder
  // hold can reach the despread.
  task automatic group_watcher();
    longint      arrived;
    longint      opened;
    longint      reset_at;
    logic [31:0] updates;
    logic [31:0] drops;
    forever begin
      @(posedge clk);
      if (group_watch_queue.size() > 0) begin
        arrived  = group_watch_queue.pop_front();
        opened   = cycle;
        reset_at = last_reset_cycle;
        for (int pass = 0; pass < 2; pass++) begin
          if (pass == 1) while (despread_open && cycle < opened + 1600) @(posedge clk);
          if (!group_watch || !despread_open || last_reset_cycle != reset_at) break;
          group_reading = 1;
          reg_read(ADDR_UPDATES, updates);
          reg_read(ADDR_DROPS, drops);
          group_reading = 0;
          if (!despread_open || last_reset_cycle != reset_at) break;
          group_counts_checked++;
          if (longint'(updates) + longint'(drops) != arrived)
            fail($sformatf("%0d cycles into a group despread UPDATES %0d + DROPS %0d, expected %0d data symbols before the group",
                           cycle - opened, updates, drops, arrived));
        end
      end
    end
  endtask

  // ==========================================================================
  // Packets
  // ==========================================================================

  function automatic cet_packet new_packet();
    model_config_t c;
    cet_packet     p;
    c = config_from_regs(shadow);
    p = new(next_packet_id, c);
    p.doppler     = 0.04 * test_rng.uniform();
    p.fade        = test_rng.chance(600) ? 0.85 : 0.0;
    packets[next_packet_id] = p;
    next_packet_id++;
    return p;
  endfunction

  task automatic queue_packet(cet_packet p);
    string indices = "";
    p.predict();
    for (int i = 1; i < p.index_log.size(); i++) indices = {indices, $sformatf(" %0d", p.index_log[i])};
    note($sformatf("packet %0d: %0d HE-LTF, %0d streams, period %0d, %0d data bins, %0d data symbols, modulation %0d %0d %0d %0d, midamble index%s",
                   p.id, p.n_ltf, p.n_streams, p.period, p.d_bins, p.n_data,
                   p.cfg.modulation[0], p.cfg.modulation[1], p.cfg.modulation[2], p.cfg.modulation[3],
                   indices.len() > 0 ? indices : " none"));
    if (p.expected.size() != p.n_data * 2048)
      fail($sformatf("model gave %0d beats for %0d data symbols", p.expected.size(), p.n_data));
    pending_starts++;
    tone_queue.push_back(p.id);
  endtask

  function automatic model_config_t random_config(int nss_minus1, int nltf, int period);
    model_config_t c;
    c = config_from_regs(shadow);
    c.nss_minus1      = nss_minus1;
    c.nltf            = nltf;
    c.midamble_period = period;
    c.ff_init         = test_rng.range(0, 255);
    c.pilot_seed      = test_rng.range(1, 127);
    c.pilot_sign      = test_rng.range(0, 65535);
    for (int s = 0; s < 4; s++) begin
      c.modulation[s] = test_rng.chance(250) ? 0 : test_rng.range(0, 7);
      c.shift[s]      = test_rng.range(0, 7);
    end
    for (int i = 0; i < 16; i++) c.ff_table[i] = test_rng.range(0, 255);
    if (test_rng.chance(500))
      for (int i = 0; i < 16; i++) c.pilot_bin[i] = test_rng.range(1, 1023);
    return c;
  endfunction

  task automatic wait_outputs();
    while (tone_queue.size() > 0 || tone_busy || pending_starts > 0 || score_queue.size() > 0)
      @(posedge clk);
  endtask

  // Waits for every output, then for the decoder to stall on points that
  // wait for output or sit in the input skid
  task automatic wait_quiet();
    wait_outputs();
    repeat (64) @(posedge clk);
    while (owed_pending() || (decoder_in_symbol && cycle - last_point_cycle < 300)) @(posedge clk);
    repeat (64) @(posedge clk);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Waits until the given packet has had its first tone taken
  task automatic wait_started(cet_packet p);
    while (!p.started) @(posedge clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_bench_state();
    for (int word = 0; word < 32; word++) shadow[word] = reg_reset(word);
    status_must         = '0;
    data_since_group    = 0;
    groups_after_data   = 0;
    cuts_since_reset    = 0;
    data_since_reset    = 0;
    symbols_since_reset = 0;
    last_start_cycle    = -1;
    last_reset_cycle    = cycle;
  endtask

  // Core reset of the given length in cycles. Junk beats are offered on both
  // inputs throughout and for a while after, and must never be taken in reset.
  task automatic core_reset(int length, int junk_after);
    @(negedge clk);
    reset_pending = 1;
    tone_abort    = 1;
    tone_junk     = 1;
    decoder_flush = 1;
    decoder_junk  = 1;
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    tone_queue.delete();
    pending_starts = 0;
    reset_bench_state();
    reset_pending = 0;
    tone_abort    = 0;
    repeat (junk_after) @(negedge clk);
    tone_junk     = 0;
    decoder_junk  = 0;
    decoder_flush = 0;
    @(negedge clk);
  endtask

  // APB reset of the given length in pclk cycles, from a falling edge of pclk
  task automatic apb_reset_pulse(int length);
    presetn = 1'b0;
    apb_reset_active = 1;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
    apb_reset_active = 0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  function automatic model_config_t workload_config();
    model_config_t c;
    c = config_from_regs(shadow);
    c.nss_minus1      = 3;
    c.nltf            = 2;
    c.midamble_period = 3;
    c.modulation[0]   = 5;
    c.modulation[1]   = 4;
    c.modulation[2]   = 0;
    c.modulation[3]   = 1;
    c.shift[0]        = 0;
    c.shift[1]        = 1;
    c.shift[2]        = 2;
    c.shift[3]        = 0;
    c.pilot_sign      = 16'h5A3C;
    return c;
  endfunction

  task automatic test_workload();
    cet_packet     p;
    model_config_t c;
    c = workload_config();
    write_config(c, 0);
    p = new_packet();
    p.doppler     = 0.004;
    p.fade        = 0.0;
    p.build(6, stimulus_rng);
    queue_packet(p);
    wait_quiet();
    check_status("workload");
    check_counters("workload");
  endtask

  task automatic test_stalls();
    cet_packet     p;
    model_config_t c;
    // Five data symbols keep the run under its cycle limit at two lanes
    tone_gap_permille   = 20;
    tone_gap_max        = 12;
    point_gap_permille  = 15;
    point_gap_max       = 10;
    sink_mode           = SINK_RANDOM;
    sink_stall_permille = 30;
    sink_stall_max      = 12;
    c = workload_config();
    write_config(c, 0);
    p = new_packet();
    p.doppler     = 0.004;
    p.fade        = 0.0;
    p.build(5, stimulus_rng);
    queue_packet(p);
    wait_quiet();
    check_status("stalls");
    check_counters("stalls");
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic check_after_core_reset(string what);
    for (int word = 0; word < 28; word++) begin
      if (reg_access(word) == REG_RW || word == 0 || word == 7 || (word >= 9 && word <= 12))
        reg_expect(12'(word * 4), reg_reset(word), what);
    end
  endtask

  // The first access after a reset ends with pslverr and no effect, or succeeds with effect
  task automatic first_access_after_core_reset(string what);
    logic [31:0] data;
    bit          error;
    bit          done;
    apb_access(1'b1, ADDR_MIDAMBLE, 32'h15, data, error, done);
    if (!done) fail({what, ": first access after the core reset never completed"});
    wait_apb_ready();
    reg_read(ADDR_MIDAMBLE, data);
    if (error && data != 0)
      fail($sformatf("%s: write ended with pslverr but took effect (MIDAMBLE %h)", what, data));
    if (!error && data != 32'h15)
      fail($sformatf("%s: write ended without error but took no effect (MIDAMBLE %h)", what, data));
    note($sformatf("%s: first access after reset %s", what, error ? "ended with pslverr" : "succeeded"));
    reg_write(ADDR_MIDAMBLE, 0);
  endtask

  task automatic resets_packet(int nss_minus1, int nltf, int data, int period, output cet_packet p);
    model_config_t c;
    c = random_config(nss_minus1, nltf, period);
    write_config(c, 0);
    p = new_packet();
    p.build(data, stimulus_rng);
    queue_packet(p);
  endtask

  // One-cycle core reset at a swept offset from an APB write
  task automatic reset_sweep_point(real offset);
    logic [31:0] data;
    bit          error;
    bit          done;
    realtime     finish;
    realtime     r0;
    @(negedge pclk);
    fork
      begin
        if (offset < 0.0) #(-offset);
        @(negedge pclk);
        apb_access_now(1'b1, ADDR_MIDAMBLE, 32'h2A, data, error, done);
        finish = apb_complete_time;
      end
      begin
        if (offset > 0.0) #(offset);
        core_reset(1, 0);
      end
    join
    r0 = reset_r0_time;
    wait_apb_ready();
    reg_read(ADDR_MIDAMBLE, data);
    if (!done)
      fail($sformatf("sweep %0.2f ns: access never completed", offset));
    else if (error && data != 0)
      fail($sformatf("sweep %0.2f ns: pslverr with effect (MIDAMBLE %h)", offset, data));
    else if (!error && data != 32'h2A && finish > r0 + 3.0 * 8.0 + 2.0 * period_ns)
      fail($sformatf("sweep %0.2f ns: access completed without error %0.1f ns after the reset but took no effect",
                     offset, finish - r0));
    else if (!error && data != 32'h2A && finish > r0)
      note($sformatf("sweep %0.2f ns: completed %0.1f ns after R0 without error and without effect", offset, finish - r0));
    note($sformatf("sweep %0.2f ns: write %s, MIDAMBLE %h, completed %0.1f ns from R0",
                   offset, error ? "pslverr" : "okay", data, finish - r0));
    reg_write(ADDR_MIDAMBLE, 0);
  endtask

  task automatic test_resets();
    cet_packet   p;
    logic [31:0] data;
    logic [31:0] old_value;
    bit          error;
    bit          done;
    logic [31:0] cut_data;
    bit          cut_error;
    bit          cut_done;

    // Long core reset in mid-traffic, during an output pass
    resets_packet(1, 1, 4, 0, p);
    while (symbols_checked < 2) @(posedge clk);
    wait_cycles(300);
    fork
      core_reset(20, 40);
      begin
        @(posedge rst_n);
        first_access_after_core_reset("long core reset");
      end
    join
    check_after_core_reset("after long core reset");
    check_status("after long core reset");
    check_counters("after long core reset");

    // Packet after the reset, with a one-cycle reset in its update passes
    resets_packet(0, 0, 5, 0, p);
    while (symbols_checked < 4) @(posedge clk);
    wait_cycles(test_rng.range(100, 1500));
    fork
      core_reset(1, 25);
      begin
        @(posedge rst_n);
        first_access_after_core_reset("one-cycle core reset");
      end
    join
    check_after_core_reset("after one-cycle core reset");

    // Core reset between a packet's first output and its first point
    resets_packet(2, 1, 3, 0, p);
    p.decoder_mode      = DECODER_LATE;
    p.decoder_delay_min = 1500;
    p.decoder_delay_max = 1500;
    while (!(score_queue.size() > 0 && score_beat > 100)) @(posedge clk);
    core_reset(1, 10);
    wait_apb_ready();
    check_status("reset with points owed");

    // A new packet must be exact after the reset
    resets_packet(1, 1, 3, 0, p);

    // APB reset in a write with traffic running, then a read
    wait_started(p);
    wait_cycles(600);
    reg_read(ADDR_ECC_INJECT, old_value);
    fork
      apb_access(1'b1, ADDR_ECC_INJECT, 32'h0015_0A00, cut_data, cut_error, cut_done);
      begin
        while (!(apb_psel && apb_penable)) @(negedge pclk);
        @(negedge pclk);
        apb_reset_pulse(2);
        apb_access_now(1'b0, ADDR_ID, '0, data, error, done);
        if (!done || error || data !== ID_VALUE)
          fail($sformatf("first read after APB reset: done %0d pslverr %0d data %h", done, error, data));
      end
    join
    reg_read(ADDR_ECC_INJECT, data);
    if (data != old_value && data != 32'h0015_0A00)
      fail($sformatf("interrupted write left ECC_INJECT at %h", data));
    reg_write(ADDR_ECC_INJECT, 0);

    // Interrupted read then a write in the first cycle after the APB reset
    fork
      apb_access(1'b0, ADDR_CONFIG, '0, cut_data, cut_error, cut_done);
      begin
        while (!(apb_psel && apb_penable)) @(negedge pclk);
        repeat (2) @(negedge pclk);
        apb_reset_pulse(3);
        apb_access_now(1'b1, ADDR_ECC_INJECT, 32'h0021_1500, data, error, done);
        if (!done || error) fail($sformatf("first write after APB reset: done %0d pslverr %0d", done, error));
      end
    join
    reg_expect(ADDR_ECC_INJECT, 32'h0021_1500, "write after APB reset");
    reg_write(ADDR_ECC_INJECT, 0);
    check_registers("after APB resets");
    wait_quiet();
    check_status("after APB resets");
    check_counters("after APB resets");

    // One-cycle core reset swept against an APB write
    for (int i = 0; i < 12; i++) reset_sweep_point(-14.3 + 7.37 * i);
    check_after_core_reset("after reset sweep");

    // Exact traffic after the sweep
    resets_packet(3, 2, 2, 0, p);
    wait_quiet();
    check_status("resets end");
    check_counters("resets end");
  endtask

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  // A configuration write completed on APB before the handshake of a
  // packet's first tone applies to that packet, one completed 64 or more
  // cycles after it to the next, and one in between to either. The write
  // flips every PILOT_SIGN bit, which changes every output beat.
  task automatic config_window();
    localparam int NEAR = 5;
    cet_packet     p;
    model_config_t c;
    model_config_t flipped;
    logic [31:0]   data;
    logic [31:0]   value;
    bit            error;
    bit            done;
    realtime       start;
    real           latency;
    real           delta;
    int            slots[4];
    int            steps;
    int            pclk_steps;

    apb_quiet();
    for (int n = 0; n < 4; n++) slots[n] = 0;

    // Access latency from a falling pclk edge at a fixed clk phase
    pclk_at_clk_phase();
    start = $realtime;
    apb_access_now(1'b1, ADDR_PILOT_SIGN, shadow[5], data, error, done);
    latency = (apb_complete_time - start) / period_ns;

    for (int n = 0; n < 2 * NEAR; n++) begin
      c = random_config(0, 0, 0);
      write_config(c, 0);
      p = new_packet();
      p.build(1, stimulus_rng);
      flipped            = p.cfg;
      flipped.pilot_sign = p.cfg.pilot_sign ^ 16'hFFFF;
      value              = {16'd0, 16'(flipped.pilot_sign)};
      tone_stop_packet   = p.id;
      tone_stop_at       = 0;
      queue_packet(p);
      p.predict_alternative(flipped, ALT_EITHER);
      while (!tone_paused) @(posedge clk);
      wait_cycles(20);

      // The first tone near the write's completion, then 64 cycles before it
      pclk_at_clk_phase();
      start = $realtime;
      if (n < NEAR) begin
        steps = int'(latency) - 4 + n;
        fork
          apb_access_now(1'b1, ADDR_PILOT_SIGN, value, data, error, done);
          begin
            repeat (steps) @(posedge clk);
            tone_stop_at = 1;
          end
        join
      end else begin
        pclk_steps = int'($ceil((64.0 - latency) * period_ns / 8.0)) + 1;
        steps      = int'((real'(pclk_steps) * 8.0 / period_ns) + latency - 64.0) - 4 + (n - NEAR);
        fork
          begin
            repeat (pclk_steps) @(negedge pclk);
            apb_access_now(1'b1, ADDR_PILOT_SIGN, value, data, error, done);
          end
          begin
            repeat (steps) @(posedge clk);
            tone_stop_at = 1;
          end
        join
      end
      if (!done || error) fail("PILOT_SIGN write in the configuration window failed");
      shadow[5] = value;
      while (tone_taken_index != 0) @(posedge clk);
      tone_stop_packet = -1;

      delta = (apb_complete_time - tone_taken_time) / period_ns;
      if (delta < 0.0) begin
        p.alt_rule = ALT_MUST;
        if (delta > -1.0) slots[0]++;
      end else if (delta < 64.0) begin
        if (delta < 1.0) slots[1]++;
        if (delta > 63.0) slots[2]++;
      end else begin
        p.alt_rule = ALT_NEVER;
        if (delta < 65.0) slots[3]++;
      end
      wait_quiet();
      note($sformatf("PILOT_SIGN write completed %0.2f cycles after the first tone; packet took the %s value",
                     delta, p.alt_chosen == 1 ? "new" : "old"));
      if (p.alt_chosen < 0)
        fail("the two PILOT_SIGN values gave the same output");
      else if (p.alt_rule == ALT_MUST && p.alt_chosen != 1)
        fail($sformatf("PILOT_SIGN write completed %0.2f cycles before the first tone did not apply to the packet", -delta));
      else if (p.alt_rule == ALT_NEVER && p.alt_chosen != 0)
        fail($sformatf("PILOT_SIGN write completed %0.2f cycles after the first tone applied to the packet", delta));
    end
    if (slots[0] == 0 || slots[1] == 0 || slots[2] == 0 || slots[3] == 0)
      fail($sformatf("configuration writes missed a boundary cycle (%0d %0d %0d %0d)", slots[0], slots[1], slots[2], slots[3]));
    group_watch = 1;
  endtask

  // A STATUS clear and the event it clears are swept against each other in
  // clk cycles. The event is a stray s_tone_tlast, which sets TONE_FRAME and
  // changes nothing else. The bit must read clear where the event came first
  // and set from the attempt on where the clear came first, with one change
  // over the sweep.
  task automatic status_clear_sweep();
    localparam int ATTEMPTS = 24;
    model_config_t c;
    cet_packet     p;
    int            next;
    int            set_from;
    logic [31:0]   data;
    logic [31:0]   status;
    bit            error;
    bit            done;

    apb_quiet();
    c = random_config(1, 1, 0);
    write_config(c, 0);
    p = new_packet();
    p.build(2, stimulus_rng);
    next             = p.data_tone_base(0) + 300;
    tone_stop_packet = p.id;
    tone_stop_at     = next;
    queue_packet(p);
    set_from = -1;

    for (int n = 0; n < ATTEMPTS; n++) begin
      tone_stop_wait();
      reg_write(ADDR_STATUS, 32'h1 << STATUS_TONE_FRAME);
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_TONE_FRAME]) fail("TONE_FRAME did not clear");
      tone_force_last = next;
      pclk_at_clk_phase();
      fork
        apb_access_now(1'b1, ADDR_STATUS, 32'h1 << STATUS_TONE_FRAME, data, error, done);
        begin
          repeat (n) @(posedge clk);
          tone_stop_at = next + 1;
        end
      join
      wait_cycles(20);
      reg_read(ADDR_STATUS, status);
      note($sformatf("attempt %0d: stray tlast %0d cycles after the clear started, TONE_FRAME %0d", n, n,
                     status[STATUS_TONE_FRAME]));
      if (status[STATUS_TONE_FRAME] && set_from < 0) set_from = n;
      if (!status[STATUS_TONE_FRAME] && set_from >= 0)
        fail($sformatf("attempt %0d: TONE_FRAME clear although an earlier clear lost to its event", n));
      next = next + 1;
    end
    tone_force_last  = -1;
    tone_stop_at     = 1 << 30;
    tone_stop_packet = -1;
    if (set_from <= 0) fail($sformatf("clear and event did not cross over the sweep (first set at attempt %0d)", set_from));
    status_must[STATUS_TONE_FRAME] = 1'b1;
    wait_quiet();
    group_watch = 1;
  endtask

  task automatic test_config();
    logic [31:0] data;
    bit          error;
    bit          done;
    cet_packet   p1;
    cet_packet   p2;
    cet_packet   p3;
    cet_packet   p4;
    model_config_t c;
    model_config_t c_image;
    logic [11:0] unmapped[10] = '{12'h034, 12'h038, 12'h03C, 12'h070, 12'h074, 12'h0FC,
                                  12'h104, 12'h404, 12'h804, 12'hFFC};
    int          unaligned_words[7] = '{0, 1, 5, 6, 7, 16, 27};

    // Reset values
    for (int word = 0; word < 28; word++)
      if (reg_access(word) != REG_NONE && word != 8)
        reg_expect(12'(word * 4), reg_reset(word), "reset value");
    reg_read(ADDR_TRACK, data);
    c = model_config_reset();
    c_image = config_from_regs(shadow);
    if (!config_equal(c, c_image))
      fail("register reset values and model_config_reset() disagree");

    // Field masks and read-back
    for (int word = 1; word < 28; word++)
      if (reg_access(word) == REG_RW) begin
        logic [31:0] patterns[3] = '{32'hFFFF_FFFF, 32'h0000_0000, test_rng.next()};
        for (int n = 0; n < 3; n++) begin
          logic [31:0] value = patterns[n];
          if (word == 6) value[1:0] = 2'b00;
          reg_write(12'(word * 4), value);
          reg_expect(12'(word * 4), value & reg_mask(word), "read-back");
        end
        reg_write(12'(word * 4), reg_reset(word));
      end
    reg_write(ADDR_ECC_INJECT, 32'h0000_0003);
    reg_expect(ADDR_ECC_INJECT, 32'h0000_0003, "ECC_INJECT mode read-back");
    reg_write(ADDR_ECC_INJECT, 32'h0000_0000);

    // Read-only registers ignore writes without error
    for (int word = 0; word < 13; word++)
      if (reg_access(word) == REG_RO) begin
        logic [31:0] held;
        reg_read(12'(word * 4), held);
        reg_write(12'(word * 4), ~held);
        reg_expect(12'(word * 4), held, "read-only write");
      end

    // Unmapped addresses end with pslverr and no effect
    foreach (unmapped[i]) begin
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, error, done);
      if (!done || !error) fail($sformatf("write to unmapped %h: done %0d pslverr %0d", unmapped[i], done, error));
      apb_access(1'b0, unmapped[i], '0, data, error, done);
      if (!done || !error) fail($sformatf("read of unmapped %h: done %0d pslverr %0d", unmapped[i], done, error));
    end
    check_registers("after unmapped writes");
    reg_expect(ADDR_STATUS, 0, "status after unmapped writes");

    // Packet 1 with a tone framing fault and a cut; packets 2 and 3 get new
    // configuration written in the middle of the packet before them
    c = random_config(1, 1, 3);
    c.dc_limit   = 4;
    c.edge_limit = 490;
    write_config(c, 1);
    p1 = new_packet();
    p1.tone_fault[3] = TLAST_EARLY;
    p1.tone_fault[4] = TLAST_LATE;
    p1.cut_symbol    = 8;
    p1.cut_beat      = 777;
    p1.build(6, stimulus_rng);
    queue_packet(p1);

    wait_started(p1);
    wait_cycles(test_rng.range(2000, 9000));
    c = random_config(3, 3, 0);
    c.dc_limit   = test_rng.range(0, 6);
    c.edge_limit = test_rng.range(470, 511);
    for (int i = 0; i < 16; i++) c.pilot_bin[i] = test_rng.range(0, 1023);
    c.pilot_bin[9]  = c.pilot_bin[3];
    c.pilot_bin[12] = 0;
    c.modulation[3] = 0;
    write_config(c, 1);
    check_registers("mid-packet writes");
    p2 = new_packet();
    p2.build(3, stimulus_rng);
    queue_packet(p2);

    wait_started(p2);
    while (!(score_queue.size() > 0 && score_queue[0].pkt == p2.id && score_queue[0].d == 1)) @(posedge clk);
    c = random_config(0, 0, 2);
    write_config(c, 1);
    p3 = new_packet();
    p3.build(4, stimulus_rng);
    queue_packet(p3);
    wait_quiet();
    check_counters("config");

    // A static channel turned between groups selects table entries 1 to 8,
    // each just above its boundary so that a small error in the ratio shows
    c = random_config(0, 0, 1);
    write_config(c, 0);
    p4 = new_packet();
    p4.doppler = 0.0;
    p4.fade    = 0.0;
    p4.noise   = 0.0;
    for (int t = 1; t <= 8; t++) p4.group_turn.push_back($acos((real'(t) + 0.1) / 16.0));
    p4.build(9, stimulus_rng);
    queue_packet(p4);
    for (int t = 1; t <= 8; t++)
      if (p4.index_log.size() <= t || p4.index_log[t] != t) fail($sformatf("model did not select table entry %0d", t));
    wait_quiet();

    // Unaligned addresses are not in the map, reads and writes alike
    check_status("before unaligned accesses");
    foreach (unaligned_words[i])
      for (int low = 1; low < 4; low++) begin
        logic [11:0] addr = 12'(unaligned_words[i] * 4 + low);
        apb_access(1'b1, addr, 32'hFFFF_FFFF, data, error, done);
        if (!done || !error) fail($sformatf("write to unaligned %h: done %0d pslverr %0d", addr, done, error));
        apb_access(1'b0, addr, '0, data, error, done);
        if (!done || !error) fail($sformatf("read of unaligned %h: done %0d pslverr %0d", addr, done, error));
      end
    check_registers("after unaligned writes");
    reg_expect(ADDR_ECC_INJECT, 32'd0, "ECC_INJECT after unaligned writes");
    check_status("after unaligned writes");

    config_window();
    status_clear_sweep();

    // Only the bits written with one clear
    check_status("config");
    reg_write(ADDR_STATUS, 32'h0000_0001 << STATUS_HOLD_LONG);
    check_status("after clearing another bit");
    reg_write(ADDR_STATUS, 32'h0000_0001 << STATUS_TONE_FRAME);
    status_must[STATUS_TONE_FRAME] = 1'b0;
    check_status("after clearing TONE_FRAME");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    status_must = '0;
    check_status("after clearing all");
  endtask

  // --------------------------------------------------------------------------
  // Decoder behaviour and framing
  // --------------------------------------------------------------------------

  task automatic decoder_packet(int mode, int delay_min, int delay_max, int nss_minus1, int nltf,
                                int period, int data, output cet_packet p);
    model_config_t c;
    c = random_config(nss_minus1, nltf, period);
    write_config(c, 0);
    p = new_packet();
    p.decoder_mode      = mode;
    p.decoder_delay_min = delay_min;
    p.decoder_delay_max = delay_max;
  endtask

  task automatic test_decoder();
    cet_packet   p;
    cet_packet   q;
    int          hold_lengths[2] = '{2048, 2049};
    int          drop_periods[2] = '{3, 1};
    logic [31:0] updates0;
    logic [31:0] drops0;
    logic [31:0] updates;
    logic [31:0] drops;

    // Prompt decoder, framing faults on both inputs, and a cut in a data symbol
    decoder_packet(DECODER_NORMAL, 0, 6, 0, 0, 3, 4, p);
    p.tone_fault[1]  = TLAST_EARLY;
    p.tone_fault[2]  = TLAST_LATE;
    p.point_fault[0] = TLAST_EARLY;
    p.cut_symbol     = 6;
    p.cut_beat       = 1234;
    p.build(5, stimulus_rng);
    queue_packet(p);

    // Late decoder, waiting-for-valid equalizer
    decoder_packet(DECODER_LATE, 100, 2500, 1, 1, 0, 3, p);
    p.point_fault[0] = TLAST_LATE;
    p.point_fault[1] = TUSER_STRAY;
    p.build(3, stimulus_rng);
    queue_packet(p);
    wait_started(p);
    sink_mode = SINK_WAIT_VALID;
    wait_quiet();
    check_status("late decoder and framing faults");
    check_counters("late decoder");
    clear_status();
    sink_mode = SINK_READY;

    // One symbol late, then one symbol of look-ahead across a midamble
    decoder_packet(DECODER_ONE_LATE, 0, 20, 0, 0, 0, 3, p);
    p.build(3, stimulus_rng);
    queue_packet(p);
    decoder_packet(DECODER_LOOKAHEAD, 0, 0, 1, 1, 3, 5, p);
    p.build(5, stimulus_rng);
    queue_packet(p);

    // Early return: every symbol's points are offered as soon as it is complete,
    // the last one before each midamble included
    decoder_packet(DECODER_EARLY, 0, 0, 0, 0, 3, 5, p);
    p.trailing_midamble = 1;
    p.build(6, stimulus_rng);
    queue_packet(p);
    wait_quiet();
    check_status("decoder modes");
    check_counters("decoder modes");

    // Equalizer stops for less, then more, than one pass while output is pending
    decoder_packet(DECODER_NORMAL, 0, 6, 0, 0, 0, 3, q);
    q.build(3, stimulus_rng);
    queue_packet(q);
    while (!(score_queue.size() > 0 && score_queue[0].pkt == q.id && score_beat > 200)) @(posedge clk);
    sink_stop_from  = cycle;
    sink_stop_until = cycle + 1500;
    wait_quiet();
    check_status("equalizer stop of 1500 cycles");
    decoder_packet(DECODER_NORMAL, 0, 6, 0, 0, 0, 3, q);
    q.build(3, stimulus_rng);
    queue_packet(q);
    while (!(score_queue.size() > 0 && score_queue[0].pkt == q.id && score_beat > 200)) @(posedge clk);
    sink_stop_from  = cycle;
    sink_stop_until = cycle + 2600;
    status_must[STATUS_HOLD_LONG] = 1'b1;
    wait_quiet();
    check_status("equalizer stop of 2600 cycles");
    clear_status();

    // HOLD_LONG needs a hold longer than 2,048 cycles. The stop falls in the
    // first output pass of a packet, when no update can hold the block.
    foreach (hold_lengths[n]) begin
      decoder_packet(DECODER_NORMAL, 0, 6, 0, 0, 0, 2, q);
      q.build(2, stimulus_rng);
      queue_packet(q);
      while (!(score_queue.size() > 0 && score_queue[0].pkt == q.id && score_beat > 300)) @(posedge clk);
      sink_exact = hold_lengths[n];
      wait_quiet();
      if (hold_lengths[n] > 2048) status_must[STATUS_HOLD_LONG] = 1'b1;
      check_status($sformatf("equalizer stop of exactly %0d cycles", hold_lengths[n]));
    end
    clear_status();

    // Known drops: a prompt decoder lets every update start before the next
    // group except the last one ahead of it. Period 3 drops one update of
    // six, period 1 every update. Counts are read once the next packet's
    // preamble has dropped the last update of the packet before it.
    foreach (drop_periods[n]) begin
      decoder_packet(DECODER_NORMAL, 0, 6, 0, 1, drop_periods[n], 6, q);
      q.build(6, stimulus_rng);
      queue_packet(q);
      wait_despread_started(q);
      reg_read(ADDR_UPDATES, updates0);
      reg_read(ADDR_DROPS, drops0);
      decoder_packet(DECODER_NORMAL, 0, 6, 0, 0, 0, 1, p);
      p.build(1, stimulus_rng);
      queue_packet(p);
      wait_despread_started(p);
      reg_read(ADDR_UPDATES, updates);
      reg_read(ADDR_DROPS, drops);
      if (updates - updates0 != 32'(6 - 6 / drop_periods[n]) || drops - drops0 != 32'(6 / drop_periods[n]))
        fail($sformatf("period %0d: UPDATES rose by %0d and DROPS by %0d, expected %0d and %0d", drop_periods[n],
                       updates - updates0, drops - drops0, 6 - 6 / drop_periods[n], 6 / drop_periods[n]));
      wait_quiet();
    end
    check_counters("decoder end");
  endtask

  // Waits until the given packet's preamble has despread for a while
  task automatic wait_despread_started(cet_packet p);
    wait_started(p);
    while (!(despread_open && tone_meta_id == p.id && cycle > despread_opened + 100)) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Error handling and stream counts
  // --------------------------------------------------------------------------

  task automatic inject(logic [1:0] mode, int bit0, int bit1);
    logic [31:0] data;
    reg_write(ADDR_ECC_INJECT, {10'd0, 6'(bit1), 2'd0, 6'(bit0), 6'd0, mode});
    for (int i = 0; i < 200; i++) begin
      reg_read(ADDR_ECC_INJECT, data);
      if (data == 0) return;
    end
    fail("ECC_INJECT did not return to 0");
  endtask

  function automatic logic [31:0] ecc_value(logic [1:0] mode, int bit0, int bit1);
    return {10'd0, 6'(bit1), 2'd0, 6'(bit0), 6'd0, mode};
  endfunction

  // ECC_INJECT write that stays pending while the tone stream stands
  task automatic ecc_write(logic [31:0] value);
    logic [31:0] unused;
    bit          error;
    bit          done;
    apb_access(1'b1, ADDR_ECC_INJECT, value, unused, error, done);
    if (!done || error) fail($sformatf("ECC_INJECT write of %h failed (done %0d, pslverr %0d)", value, done, error));
  endtask

  // Waits until the tone driver stands before its stop beat, and for the
  // buffer writes of the beats before it
  task automatic tone_stop_wait();
    while (!tone_paused) @(posedge clk);
    wait_cycles(40);
  endtask

  function automatic longint flip_key(int pkt, int index);
    return (longint'(pkt) << 32) | longint'(index);
  endfunction

  task automatic wait_output_done(int g);
    while (!out_done_cycle.exists(g)) @(posedge clk);
    wait_cycles(20);
  endtask

  // Exact ECC_COUNT: a corrected word counts once, at the output pass's
  // read, in a null, a data and a pilot bin alike. The update pass's read
  // of the data word sets ECC_SINGLE again without counting. A pending
  // injection cancelled by MODE 0 flips nothing, and a double error in the
  // tone bits of a data word reaches the output and the update as read.
  task automatic errors_exact();
    model_config_t c;
    cet_packet     p;
    int            targets[$];
    logic [31:0]   values[$];
    int            base0;
    int            base1;
    int            k_null;
    int            k_data;
    int            k_pilot;
    int            k_cancel;
    int            k_double;
    int            g0;
    int            double_index;
    logic [31:0]   count0;
    logic [31:0]   count;
    logic [31:0]   updates0;
    logic [31:0]   updates;

    c = random_config(1, 1, 0);
    write_config(c, 0);
    p = new_packet();
    p.decoder_mode      = DECODER_LATE;
    p.decoder_delay_min = 1500;
    p.decoder_delay_max = 1500;
    p.build(4, stimulus_rng);
    base0 = p.data_tone_base(0);
    base1 = p.data_tone_base(1);

    // Words of data symbol 0 in stream order, then a data word of symbol 1
    k_null   = -1;
    k_data   = -1;
    k_pilot  = -1;
    k_cancel = -1;
    for (int k = 1; k < 1024; k++) begin
      if (k_null < 0 && p.kinds[k] == 0) k_null = k;
      else if (k_null >= 0 && k_data < 0 && k >= 40 && p.kinds[k] == 2) k_data = k;
      else if (k_data >= 0 && k_pilot < 0 && p.kinds[k] == 1) k_pilot = k;
      else if (k_pilot >= 0 && k_cancel < 0 && k > k_pilot + 8 && p.kinds[k] == 0) k_cancel = k;
    end
    k_double = p.first_data_bin_after(300);
    if (k_null < 0 || k_data < 0 || k_pilot < 0 || k_cancel < 0 || k_double < 0)
      fail($sformatf("no null, data, pilot and null bin in order (%0d %0d %0d %0d %0d)", k_null, k_data, k_pilot, k_cancel, k_double));
    targets = '{base0 + 2 * k_null, base0 + 2 * k_data, base0 + 2 * k_pilot + 1, base0 + 2 * k_cancel,
                base1 + 2 * k_double + 1};
    values  = '{ecc_value(2'd1, 5, 0), ecc_value(2'd1, 35, 0), ecc_value(2'd1, 26, 0),
                ecc_value(2'd2, 9, 21), ecc_value(2'd2, 4, 19)};
    double_index = targets[4];
    p.buffer_flip[double_index] = 24'(1 << 4) ^ 24'(1 << 19);
    note($sformatf("injections at null bin %0d, data bin %0d, pilot bin %0d, cancelled at bin %0d, double at data bin %0d",
                   k_null, k_data, k_pilot, k_cancel, k_double));

    g0               = next_g;
    tone_stop_packet = p.id;
    tone_stop_at     = targets[0];
    reg_read(ADDR_ECC_COUNT, count0);
    queue_packet(p);

    foreach (targets[n]) begin
      tone_stop_wait();
      ecc_write(values[n]);
      reg_expect(ADDR_ECC_INJECT, values[n], "injection pending while the tones stand");
      if (n == 3) begin
        ecc_write(32'd0);
        reg_expect(ADDR_ECC_INJECT, 32'd0, "injection cancelled by MODE 0");
      end
      tone_stop_at = n + 1 < targets.size() ? targets[n + 1] : 1 << 30;
      wait_cycles(60);
      reg_expect(ADDR_ECC_INJECT, 32'd0, "injection applied to the next buffer write");
    end
    tone_stop_packet = -1;

    // Output pass of symbol 0 read three corrected words, and no double error
    wait_output_done(g0);
    reg_read(ADDR_ECC_COUNT, count);
    if (count - count0 != 3)
      fail($sformatf("ECC_COUNT rose by %0d over the output of single errors in a null, a data and a pilot word, expected 3",
                     count - count0));
    status_must[STATUS_ECC_SINGLE] = 1'b1;
    check_status("output pass of three corrected words");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_ECC_SINGLE);
    status_must[STATUS_ECC_SINGLE] = 1'b0;
    check_status("ECC_SINGLE cleared before the update pass");

    // Update pass of symbol 0 reads the data word once more, after the output
    // pass of symbol 1 has read the double error
    reg_read(ADDR_UPDATES, updates0);
    for (int tries = 0; tries < 400; tries++) begin
      reg_read(ADDR_UPDATES, updates);
      if (updates != updates0) break;
    end
    if (updates == updates0) fail("update of the symbol with the corrected data word never completed");
    wait_output_done(g0 + 1);
    status_must[STATUS_ECC_DOUBLE] = 1'b1;
    reg_read(ADDR_ECC_COUNT, count);
    if (count - count0 != 3)
      fail($sformatf("ECC_COUNT rose by %0d after the update pass read the corrected data word, expected 3", count - count0));
    status_must[STATUS_ECC_SINGLE] = 1'b1;
    check_status("update pass read of a corrected word");

    // The double error is output and updated as read
    wait_quiet();
    status_must[STATUS_ECC_DOUBLE] = 1'b1;
    check_status("double error in the tone bits of a data word");
    reg_read(ADDR_ECC_COUNT, count);
    if (count - count0 != 3)
      fail($sformatf("ECC_COUNT rose by %0d in all, expected 3 (a double error is not counted)", count - count0));
    clear_status();
  endtask

  // Each ECC_INJECT write with MODE != 0 causes one injection. A second write
  // is swept in clk cycles against the buffer write that consumes the first,
  // so that one attempt lands on that write's edge. The first flips a check
  // bit and is counted; the second is a double error in the tone bits of a
  // null or pilot word, which shows on its output beat and nowhere else.
  task automatic errors_conflict();
    localparam int ATTEMPTS = 24;
    localparam int RELEASED = 3;
    model_config_t c;
    cet_packet     p;
    int            g0;
    int            next;
    int            first[ATTEMPTS];
    int            last[ATTEMPTS];
    int            flipped;
    int            at;
    int            applied_first;
    int            replaced;
    int            conflicts;
    logic [31:0]   first_value;
    logic [31:0]   second_value;
    logic [23:0]   second_mask;
    logic [31:0]   count0;
    logic [31:0]   count;
    logic [31:0]   data;
    bit            error;
    bit            done;

    first_value  = ecc_value(2'd1, 34, 0);
    second_value = ecc_value(2'd2, 9, 21);
    second_mask  = 24'(1 << 9) ^ 24'(1 << 21);

    // A narrow tone map leaves bins 201 to 823 without data
    c = random_config(0, 0, 0);
    c.dc_limit   = 2;
    c.edge_limit = 200;
    write_config(c, 0);
    p = new_packet();
    p.build(2, stimulus_rng);
    for (int k = 205; k < 400; k++)
      if (p.kinds[k] == 2) fail($sformatf("bin %0d of the sweep is a data bin", k));

    apb_quiet();
    g0               = next_g;
    next             = p.data_tone_base(0) + 2 * 205;
    tone_stop_packet = p.id;
    tone_stop_at     = next;
    reg_read(ADDR_ECC_COUNT, count0);
    queue_packet(p);

    for (int n = 0; n < ATTEMPTS; n++) begin
      tone_stop_wait();
      first[n] = next;
      ecc_write(first_value);
      reg_expect(ADDR_ECC_INJECT, first_value, "first injection pending");
      for (int i = next; i < next + RELEASED + 2; i++) flip_watch[flip_key(p.id, i)] = second_mask;

      // Second write from a pclk falling edge, tones released n cycles later
      pclk_at_clk_phase();
      fork
        apb_access_now(1'b1, ADDR_ECC_INJECT, second_value, data, error, done);
        begin
          repeat (n) @(posedge clk);
          tone_stop_at = next + RELEASED;
        end
      join
      if (!done || error) fail($sformatf("attempt %0d: second ECC_INJECT write failed", n));
      wait_cycles(10);

      // A second write that landed after the released beats waits for one more
      reg_read(ADDR_ECC_INJECT, data);
      if (data == second_value) begin
        tone_stop_at = tone_stop_at + 1;
        wait_cycles(20);
        reg_read(ADDR_ECC_INJECT, data);
      end
      if (data != 0) begin
        fail($sformatf("attempt %0d: ECC_INJECT reads %h after its buffer write", n, data));
        ecc_write(32'd0);
      end
      last[n] = tone_stop_at - 1;
      next    = tone_stop_at;
    end
    tone_stop_at     = 1 << 30;
    tone_stop_packet = -1;

    // Every second write flipped exactly one word; the first write was lost
    // only where the second had replaced it before the buffer write
    wait_output_done(g0);
    applied_first = 0;
    replaced      = 0;
    conflicts     = 0;
    for (int n = 0; n < ATTEMPTS; n++) begin
      flipped = 0;
      at      = -1;
      for (int i = first[n]; i <= last[n]; i++)
        if (flip_seen.exists(flip_key(p.id, i))) begin
          flipped++;
          at = i - first[n];
        end
      if (flipped != 1)
        fail($sformatf("attempt %0d (release after %0d cycles): second write flipped %0d words", n, n, flipped));
      else if (at == 0)
        replaced++;
      else begin
        applied_first++;
        if (at == 1) conflicts++;
      end
      note($sformatf("attempt %0d: second injection on buffer write %0d of the release", n, at));
    end
    if (applied_first == 0 || replaced == 0)
      fail($sformatf("sweep did not cross the consuming buffer write (%0d kept, %0d replaced)", applied_first, replaced));

    // Only a write landing on the consuming edge itself flips the very next word
    if (conflicts == 0)
      fail("no second write was applied to the buffer write right after the consuming one");
    reg_read(ADDR_ECC_COUNT, count);
    if (count - count0 != 32'(applied_first))
      fail($sformatf("ECC_COUNT rose by %0d for %0d first injections applied", count - count0, applied_first));
    wait_quiet();
    status_must[STATUS_ECC_SINGLE] = 1'b1;
    status_must[STATUS_ECC_DOUBLE] = 1'b1;
    check_status("ECC_INJECT sweep");
    clear_status();
    flip_watch.delete();
    group_watch = 1;
  endtask

  task automatic test_errors();
    cet_packet     p;
    logic [31:0]   count_before;
    logic [31:0]   count_after;
    model_config_t c;

    // Single errors in a data bit and in a check bit, and one bit beyond the word
    c = random_config(0, 0, 0);
    write_config(c, 0);
    p = new_packet();
    p.build(6, stimulus_rng);
    queue_packet(p);
    reg_read(ADDR_ECC_COUNT, count_before);
    wait_started(p);
    wait_cycles(2600);
    inject(2'd1, test_rng.range(0, 23), 0);
    wait_cycles(1500);
    inject(2'd1, test_rng.range(32, 38), 0);
    wait_cycles(1500);
    inject(2'd1, 45, 0);
    wait_quiet();
    status_must[STATUS_ECC_SINGLE] = 1'b1;
    check_status("single errors");
    reg_read(ADDR_ECC_COUNT, count_after);
    if (count_after - count_before != 2)
      fail($sformatf("ECC_COUNT rose by %0d for two single errors", count_after - count_before));
    clear_status();

    errors_exact();
    errors_conflict();

    // Double error in check bits leaves the tone intact
    c = random_config(1, 1, 0);
    write_config(c, 0);
    p = new_packet();
    p.build(3, stimulus_rng);
    queue_packet(p);
    wait_started(p);
    wait_cycles(4500);
    reg_read(ADDR_ECC_COUNT, count_before);
    inject(2'd2, 33, 37);
    wait_quiet();
    status_must[STATUS_ECC_DOUBLE] = 1'b1;
    check_status("double error in check bits");
    reg_read(ADDR_ECC_COUNT, count_after);
    if (count_after != count_before) fail("ECC_COUNT changed on a double error");
    clear_status();

    // Double error in the tag reads as another symbol's tag
    c = random_config(2, 2, 0);
    write_config(c, 0);
    p = new_packet();
    p.build(2, stimulus_rng);
    queue_packet(p);
    wait_started(p);
    wait_cycles(8500);
    inject(2'd3, 24, 29);
    wait_quiet();
    status_must[STATUS_ECC_DOUBLE] = 1'b1;
    status_must[STATUS_TAG_ERROR]  = 1'b1;
    check_status("double error in the tag");
    clear_status();

    // Back-to-back packets with zero pilots, zero channel and a last-bin pilot
    c = random_config(3, 0, 0);
    write_config(c, 0);
    p = new_packet();
    p.zero_pilots = 1;
    p.build(2, stimulus_rng);
    queue_packet(p);
    if (!p.pilot_zero) fail("model did not see zero pilot energy");

    wait_config_window();
    c = random_config(1, 0, 2);
    c.ff_table[0] = 8'h5B;
    write_config(c, 0);
    p = new_packet();
    p.zero_ltf = 1;
    p.build(3, stimulus_rng);
    queue_packet(p);
    if (!p.grid_zero) fail("model did not see zero grid energy");

    wait_config_window();
    c = random_config(3, 3, 0);
    c.pilot_bin[15] = 1023;
    write_config(c, 0);
    p = new_packet();
    p.build(3, stimulus_rng);
    queue_packet(p);
    wait_outputs();
    if (turnaround_packet_max.exists(p.id))
      note($sformatf("turnaround with a pilot in bin 1023: %0d cycles", turnaround_packet_max[p.id]));
    else
      fail("no turnaround measured with a pilot in bin 1023");

    // A static channel without noise correlates fully between groups
    c = random_config(1, 0, 1);
    write_config(c, 0);
    p = new_packet();
    p.doppler     = 0.0;
    p.fade        = 0.0;
    p.noise       = 0.0;
    p.build(2, stimulus_rng);
    queue_packet(p);
    if (p.index_log.size() == 0 || p.index_log[p.index_log.size() - 1] != 15) fail("model did not see full correlation");
    wait_config_window();
    c = random_config(2, 0, 1);
    write_config(c, 0);
    p = new_packet();
    p.doppler = 0.05;
    p.fade    = 0.85;
    p.build(4, stimulus_rng);
    queue_packet(p);
    wait_quiet();
    check_status("errors end");
    check_counters("errors end");
  endtask

  // --------------------------------------------------------------------------
  // Pilot layouts
  // --------------------------------------------------------------------------

  // Pilot bins in entry order: the highest bin sits in the given entry, the
  // rest lie below it in no order, with one bin named twice
  function automatic model_config_t pilot_layout(model_config_t c, int top_entry, int top_bin);
    for (int p = 0; p < 16; p++) c.pilot_bin[p] = test_rng.range(20, top_bin - 40);
    c.pilot_bin[top_entry]            = top_bin;
    c.pilot_bin[(top_entry + 5) % 16] = c.pilot_bin[(top_entry + 9) % 16];
    return c;
  endfunction

  task automatic pilots_packet(model_config_t c, int data);
    cet_packet p;
    write_config(c, 0);
    p = new_packet();
    p.build(data, stimulus_rng);
    queue_packet(p);
  endtask

  task automatic test_pilots();
    model_config_t c;
    int            tops[7] = '{0, 4, 8, 12, 1, 14, 6};

    // Highest pilot in the first entry of each group of four, then elsewhere
    foreach (tops[i]) begin
      c = random_config(test_rng.range(0, 3), 0, 0);
      c = pilot_layout(c, tops[i], test_rng.range(860, 1010));
      pilots_packet(c, 2);
    end

    // Adjacent pilot bins fill the two-entry read queue, in rising and in
    // mixed entry order
    c = random_config(1, 1, 0);
    for (int p = 0; p < 16; p++) c.pilot_bin[p] = 300 + p;
    pilots_packet(c, 2);
    c = random_config(3, 2, 0);
    for (int p = 0; p < 16; p++) c.pilot_bin[p] = (p % 2 == 0) ? 610 - p : 88 + p;
    c.pilot_bin[15] = c.pilot_bin[3];
    pilots_packet(c, 2);
    c = random_config(0, 0, 0);
    for (int p = 0; p < 16; p++) c.pilot_bin[p] = 700 + 3 * (p / 4) + (p % 4) % 3;
    pilots_packet(c, 3);
    wait_quiet();
    check_status("pilots");
    check_counters("pilots");
  endtask

  // --------------------------------------------------------------------------
  // Long packet
  // --------------------------------------------------------------------------

  // Thirty-six data symbols carry the symbol tag past bit 5. A weak channel
  // without noise, turned between groups, keeps the grid differences within
  // a few LSBs, so every bit of the correlation moves the table index.
  task automatic test_long();
    model_config_t c;
    cet_packet     p;
    c = random_config(3, 0, 2);
    write_config(c, 0);
    p = new_packet();
    p.channel_scale = 0.01;
    p.noise         = 0.0;
    p.doppler       = 0.002;
    p.fade          = 0.0;
    for (int g = 0; g < 17; g++) p.group_turn.push_back(1.6 * test_rng.uniform());
    p.build(36, stimulus_rng);
    queue_packet(p);
    wait_quiet();
    check_status("long packet");
    check_counters("long packet");
  endtask

  // --------------------------------------------------------------------------
  // Holds
  // --------------------------------------------------------------------------

  // Updates that start at random points of the next output pass meet the
  // output reads in every bank alignment, under dense short holds
  task automatic test_holds();
    cet_packet     p;
    model_config_t c;
    int            write_bins[4] = '{100, 201, 302, 423};

    sink_mode           = SINK_RANDOM;
    sink_stall_permille = 150;
    sink_stall_max      = 4;
    point_gap_permille  = 60;
    point_gap_max       = 6;
    tone_gap_permille   = 5;
    tone_gap_max        = 3;
    decoder_packet(DECODER_LOOKAHEAD, 0, 0, 3, 2, 3, 6, p);
    p.build(6, stimulus_rng);
    queue_packet(p);
    decoder_packet(DECODER_LOOKAHEAD, 0, 0, 1, 1, 4, 8, p);
    p.build(8, stimulus_rng);
    queue_packet(p);
    wait_quiet();
    check_status("dense holds");
    check_counters("dense holds");

    // Equalizer stops across the last beats of each symbol, the last before
    // each midamble included, while the next symbol's tones are offered
    sink_mode          = SINK_READY;
    point_gap_permille = 0;
    tone_gap_permille  = 0;
    sink_end_phase     = 1;
    decoder_packet(DECODER_NORMAL, 0, 3, 3, 3, 2, 8, p);
    p.build(8, stimulus_rng);
    queue_packet(p);
    decoder_packet(DECODER_LOOKAHEAD, 0, 0, 1, 1, 1, 6, p);
    p.build(6, stimulus_rng);
    queue_packet(p);
    wait_quiet();
    sink_end_phase = 0;
    check_status("holds at the end of a pass");
    check_counters("holds at the end of a pass");

    // Holds that begin with an update write due in each bank. Each update
    // starts right behind the next output pass, 0 to 15 cycles after that
    // pass's first beat, so that the output pass reads each bank on the
    // cycle before the write in some of them. The points pause before the
    // data bin whose read shares its cycle with the write of a data bin in
    // bank b, and the hold that starts there finds that write due.
    if (lanes != 2 && lanes != 4) fail($sformatf("holds run needs +lanes=2 or +lanes=4, got %0d", lanes));
    c = random_config(3, 0, 0);
    c.dc_limit   = 2;
    c.edge_limit = 500;
    foreach (write_bins[b]) begin
      int first = 2 * (write_bins[b] + 5) - 3;
      first = first + (write_bins[b] - first) % 4 + ((write_bins[b] - first) % 4 < 0 ? 4 : 0);
      for (int i = 0; i < 4; i++) c.pilot_bin[4 * b + i] = first + 4 * i;
    end
    write_config(c, 0);
    p = new_packet();
    p.decoder_mode = DECODER_EARLY;
    p.build(49, stimulus_rng);
    point_pause_slots.delete();
    foreach (write_bins[b]) begin
      int read_bin = write_bins[b] + (lanes == 4 ? 9 : 5);
      if (p.kinds[write_bins[b]] != 2 || p.kinds[read_bin] != 2 || write_bins[b] % 4 != b)
        fail($sformatf("bins %0d and %0d do not give a data write in bank %0d", write_bins[b], read_bin, b));
      point_pause_slots.push_back(p.slot[read_bin]);
    end
    point_pause_length = 24;
    point_pause_rotate = 1;
    tone_sweep_beat    = 100;
    tone_sweep_divide  = 4;
    tone_late_beat     = 1800;
    tone_late_length   = 2300;
    for (int b = 0; b < 4; b++) bank_holds[b] = 0;
    hold_packet = p.id;
    queue_packet(p);
    wait_quiet();
    point_pause_slots.delete();
    point_pause_rotate = 0;
    tone_sweep_beat    = -1;
    tone_late_beat     = -1;
    hold_packet        = -1;
    for (int b = 0; b < 4; b++) begin
      note($sformatf("bank %0d: %0d holds began with its update write due", b, bank_holds[b]));
      if (bank_holds[b] == 0) fail($sformatf("no hold began with an update write due in bank %0d", b));
    end
    check_status("holds with a write due");
    check_counters("holds end");
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(1.0);
    forever begin
      @(posedge clk);
      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
        end_run();
      end
      if (cycle - last_progress > PROGRESS_LIMIT) begin
        fail($sformatf("watchdog: no transfer on any port for %0d cycles (tone queue %0d, symbols due %0d, points owed %0d)",
                       PROGRESS_LIMIT, tone_queue.size(), score_queue.size(), owed_queue.size()));
        end_run();
      end
      if (errors > 40) begin
        $display("too many errors, stopping");
        end_run();
      end
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic end_run();
    longint symbol_cycles;
    $display("cycles %0d, data symbols checked %0d, beats checked %0d, output signature %h",
             cycle, symbols_checked, beats_checked, signature);
    if (pass_count > 0)
      $display("output pass: mean %0.1f cycles, longest %0d", real'(pass_cycles_sum) / real'(pass_count), pass_max);
    $display("turnaround: %0d symbols with idle output, largest %0d cycles", turnaround_count, turnaround_max);
    $display("TRACK checked after %0d groups", tracks_checked);
    $display("HE-LTF groups despread %0d, UPDATES and DROPS read %0d times inside them", despread_windows, group_counts_checked);
    $display("cycle timing: %0d turnarounds exact, %0d points timed against the output pass", turnarounds_exact, follow_checked);
    if (tone_energy > 0.0)
      $display("tracking residual %0.1f dB below the corrected tones on data bins", 10.0 * $log10(tone_energy / (residual_energy + 1.0e-9)));
    if (apb_accesses > 0)
      $display("APB access without error: %0d to %0d pclk cycles, setup phase included", apb_cycles_min, apb_cycles_max);
    if (test_name == "workload") begin
      if (pass_count == 0) fail("no output pass measured");
      if (turnaround_count == 0) fail("no turnaround measured");
      // The lane count comes from the run's arguments, since a netlist has
      // no parameter; the pass length must agree with it.
      symbol_cycles = (pass_cycles_sum + pass_count - 1) / (pass_count > 0 ? pass_count : 1);
      if (lanes != 2 && lanes != 4) fail($sformatf("workload run needs +lanes=2 or +lanes=4, got %0d", lanes));
      else if (symbol_cycles < 8192 / lanes - 32 || symbol_cycles > 8192 / lanes + 32)
        fail($sformatf("output pass of %0d cycles does not fit %0d lanes", symbol_cycles, lanes));
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE symbol_cycles %0d", symbol_cycles);
    end
    if (turnaround_count > 0) $display("FIGURE turnaround_cycles %0d", turnaround_max);
    if (test_name == "stalls") begin
      $display("FIGURE stall_cycles %0d", cycle);
      if (cycle > STALL_RUN_LIMIT) fail($sformatf("stall run took %0d cycles, limit %0d", cycle, STALL_RUN_LIMIT));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("testbench failed");
    end
    $finish;
  endtask

  initial begin
    // Static state
    cycle               = 0;
    errors              = 0;
    next_packet_id      = 0;
    pending_starts      = 0;
    last_start_cycle    = -1;
    tone_busy           = 0;
    tone_abort          = 0;
    tone_junk           = 0;
    tone_gap_permille   = 0;
    tone_gap_max        = 1;
    tone_sweep_beat     = -1;
    tone_sweep_divide   = 1;
    tone_late_beat      = -1;
    tone_late_length    = 0;
    tone_meta_id        = -1;
    tone_meta_index     = 0;
    tone_stop_packet    = -1;
    tone_stop_at        = 0;
    tone_force_last     = -1;
    tone_paused         = 0;
    tone_taken_index    = -1;
    tone_taken_time     = 0;
    despread_open       = 0;
    despread_opened     = 0;
    despread_windows    = 0;
    group_watch         = 0;
    group_reading       = 0;
    group_counts_checked = 0;
    score_tone_base     = 0;
    last_driven_packet  = -1;
    score_beat          = 0;
    next_g              = 0;
    mismatches          = 0;
    beats_checked       = 0;
    symbols_checked     = 0;
    symbols_since_reset = 0;
    pass_cycles_sum     = 0;
    pass_count          = 0;
    pass_max            = 0;
    turnaround_max      = 0;
    turnaround_count    = 0;
    signature           = '1;
    residual_energy     = 0.0;
    tone_energy         = 0.0;
    decoder_flush       = 0;
    decoder_junk        = 0;
    decoder_in_symbol   = 0;
    point_gap_permille  = 0;
    point_gap_max       = 1;
    point_pause_at      = -1;
    point_pause_length  = 0;
    hold_packet         = -1;
    point_pause_rotate  = 0;
    point_gap_last      = -1;
    late_tlast_pending  = 0;
    last_point_cycle    = 0;
    sink_mode           = SINK_READY;
    sink_stall_permille = 0;
    sink_stall_max      = 1;
    sink_burst          = 0;
    sink_stop_from      = 0;
    sink_stop_until     = 0;
    sink_valid_seen     = 0;
    sink_end_phase      = 0;
    sink_end_length     = 0;
    sink_end_symbol     = -1;
    sink_exact          = 0;
    sink_exact_left     = 0;
    reset_pending       = 0;
    reset_r0            = 0;
    reset_r1            = -1;
    reset_r0_time       = 0;
    rst_n_sampled       = 1;
    init_done           = 0;
    last_reset_cycle    = 0;
    apb_busy            = 0;
    apb_reset_active    = 0;
    apb_cycles_min      = 1000;
    apb_cycles_max      = 0;
    apb_accesses        = 0;
    presetn_sampled     = 0;
    last_progress       = 0;
    trace_events        = $test$plusargs("trace");
    trace_eq_active     = 0;
    trace_points_active = 0;
    track_watch         = 0;
    tracks_checked      = 0;
    eq_valid_q          = 0;
    eq_ready_q          = 0;
    eq_stop_prev        = 0;
    eq_stop_last        = -100;
    edge_may_hold       = 1;
    hold_possible_last  = 0;
    count_known         = 0;
    run_edges           = 0;
    first_beat_due      = 0;
    open_g              = 0;
    point_meta_g        = -1;
    sending_g           = -1;
    pilot_beat_cycle    = -1;
    turnarounds_exact   = 0;
    follow_checked      = 0;
    eq_data_q           = '0;
    eq_last_q           = 0;
    reset_bench_state();

    // Port levels
    rst_n          = 1'b0;
    presetn        = 1'b0;
    s_tone_tdata   = '0;
    s_tone_tvalid  = 1'b0;
    s_tone_tlast   = 1'b0;
    s_tone_tuser   = 1'b0;
    s_reenc_tdata  = '0;
    s_reenc_tvalid = 1'b0;
    s_reenc_tlast  = 1'b0;
    s_reenc_tuser  = 1'b0;
    m_eq_tready    = 1'b0;
    apb_paddr      = '0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_pwdata     = '0;
    scan_en        = 1'b0;
    scan_in        = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lanes=%d", lanes)) lanes = 0;
    stimulus_rng = new(seed);
    stall_rng    = new(seed * 7 + 3);
    decoder_rng  = new(seed * 13 + 5);
    test_rng     = new(seed * 31 + 11);
    case (test_name)
      "workload": cycle_limit = 100000;
      "stalls":   cycle_limit = 100000;
      "resets":   cycle_limit = 180000;
      "config":   cycle_limit = 280000;
      "decoder":  cycle_limit = 340000;
      "errors":   cycle_limit = 320000;
      "pilots":   cycle_limit = 400000;
      "long":     cycle_limit = 400000;
      "holds":    cycle_limit = 800000;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    track_watch = test_name != "resets";
    group_watch = test_name != "resets";

    // Power-on reset of both domains
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    reset_bench_state();

    fork
      tone_driver();
      decoder();
      track_watcher();
      group_watcher();
    join_none

    wait_apb_ready();
    case (test_name)
      "workload": test_workload();
      "stalls":   test_stalls();
      "resets":   test_resets();
      "config":   test_config();
      "decoder":  test_decoder();
      "errors":   test_errors();
      "pilots":   test_pilots();
      "long":     test_long();
      "holds":    test_holds();
      default: ;
    endcase
    end_run();
  end

endmodule
