// ============================================================================
// pass_seq.sv  Pass sequencing, buffer roles and ordering rules
// ============================================================================

module pass_seq
  import giewont_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           hold,
  input  packet_config_t packet_config,

  input  logic           beat_valid,
  input  logic           beat_data,
  input  logic           beat_first,
  input  logic           beat_last,
  input  logic           group_waiting,
  input  logic           group_go,
  input  logic           group_preamble,
  input  logic           symbol_cut,
  output logic           data_start_ok,
  output logic           group_start_ok,
  output logic [1:0]     arrival_buffer,
  output logic [7:0]     arrival_tag,

  input  logic           solve_start,
  input  logic           solve_flush,
  input  logic           solve_done,
  input  logic           solve_zero,
  input  logic [31:0]    gain0,
  input  logic [31:0]    gain1,

  output logic           o_tone_valid,
  output logic [1:0]     o_tone_buffer,
  output logic [10:0]    o_tone_address,
  output logic [7:0]     o_tone_tag,
  output logic           o_bank_valid,
  output logic [9:0]     o_bank_bin,
  output logic           o_select_high,
  output logic [31:0]    o_gain,
  output logic           out_valid,
  output logic           out_last,

  output logic           u_tone_valid,
  output logic [1:0]     u_tone_buffer,
  output logic [10:0]    u_tone_address,
  output logic [7:0]     u_tone_tag,
  output logic           u_bank_valid,
  output logic [9:0]     u_bank_bin,
  output logic           u_write_valid,
  output logic [9:0]     u_write_bin,
  output logic [31:0]    u_gain,
  output logic           lane_run,
  output logic           load_phase,
  output logic           lane_phase,
  output logic           sum_phase,

  input  logic           point_valid,
  output logic           point_take,
  output logic           point_first,
  output logic           point_need,
  output logic           drop_valid,
  output logic [1:0]     drop_count,
  output logic           drop_first,
  output logic [10:0]    data_bins,

  output logic           pilot_zero,
  output logic           update_done,
  output logic           update_dropped,
  output logic           drop_status
);

  // ==========================================================================
  // Pipeline geometry
  // ==========================================================================

  // A tone-antenna takes TONE_CYCLES cycles, so a bin takes BIN_CYCLES.
  // Antenna 1 enters stage 0 TONE_CYCLES cycles after antenna 0.
  localparam int TONE_CYCLES = STREAMS / LANES;
  localparam int BIN_CYCLES  = 2 * TONE_CYCLES;

  // Output pass: tone read at stage 0, decoded tone at 4, beat at OUT.
  // The bank read at OUT - 5 must fall on the output parity.
  localparam int OUT         = 4 + LAT_CORRECT;
  localparam int BANK_READ   = OUT - 5;

  // Update pass: bank read at stage 0, lanes from stage LANE_IN. The lanes
  // return a bin's word in BIN_CYCLES chunks, the last at stage
  // LANE_IN + LAT_LANE + 3 * TONE_CYCLES - 2, and the write-back takes the
  // word 4 - TONE_CYCLES cycles later.
  localparam int LANE_IN     = 4;
  localparam int WRITE       = LANE_IN + LAT_LANE + 2 * TONE_CYCLES + 2;

  // The first tone of an output pass reaches the corrector four cycles
  // after its read, when the gain of a solve issued SOLVE_LEAD cycles
  // before the read is known.
  localparam int SOLVE_LEAD = LAT_SOLVE_MAX - 3;

  if (LAT_CORRECT != LAT_LANE_PRODUCT) begin : latency_mismatch
    $error("pass_seq: LAT_CORRECT must equal LAT_LANE_PRODUCT");
  end

  if (BANK_READ < TONE_CYCLES || BANK_READ % 2 != 0) begin : output_parity
    $error("pass_seq: output bank read must fall on an even stage after antenna 1 enters");
  end

  // In a pass without waits, reads fall on the first cycle of each bin. A
  // write that falls there too must lie a bin distance from its read that is
  // not a multiple of four.
  if (WRITE % 2 != 0 || (WRITE % BIN_CYCLES == 0 && (WRITE / BIN_CYCLES) % 4 == 0)) begin : write_distance
    $error("pass_seq: update write must land on odd cycles, away from the pass's own reads");
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [1:0] next_buffer(input logic [1:0] buffer);
    next_buffer = buffer == 2'd2 ? 2'd0 : buffer + 2'd1;
  endfunction

  // Symbol numbers wrap at 256; passes never lie more than a few apart
  function automatic logic later(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    later = difference != 8'd0 && !difference[7];
  endfunction

  // ==========================================================================
  // Tone map for the update pass
  // ==========================================================================

  // class_data always holds the kind of the bin the update pass issues
  // next: while the pass runs, the following bin is classified and taken
  // on each issue, so the flag is exact in every cycle.
  logic        scan_busy;
  logic [9:0]  scan_bin;
  logic [9:0]  u_bin;
  logic [9:0]  u_bin_ahead;
  logic        u_running;
  logic        u_issue;
  logic [9:0]  class_bin;
  logic [10:0] class_magnitude;
  logic        class_pilot;
  logic        class_data;

  always_comb begin
    if (scan_busy) begin
      class_bin = scan_bin;
    end else if (u_running) begin
      class_bin = u_bin_ahead;
    end else begin
      class_bin = u_bin;
    end
  end

  assign class_magnitude = class_bin[9] ? 11'd1024 - {1'b0, class_bin} : {1'b0, class_bin};

  always_comb begin
    class_pilot = 1'b0;
    for (int p = 0; p < PILOTS; p++) begin
      if (packet_config.pilot_bin[p] == class_bin) begin
        class_pilot = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!u_running || u_issue) begin
      class_data <= !class_pilot &&
                    class_magnitude > {1'b0, packet_config.dc_limit} &&
                    class_magnitude <= {1'b0, packet_config.edge_limit};
    end
  end

  // Data bins per symbol, counted once the new packet's configuration is in force
  logic        scan_sample;
  logic [10:0] scan_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_busy   <= 1'b0;
      scan_bin    <= 10'd0;
      scan_sample <= 1'b0;
      scan_count  <= 11'd0;
      data_bins   <= 11'd0;
    end else begin
      scan_sample <= scan_busy;
      if (group_go && group_preamble) begin
        scan_busy  <= 1'b1;
        scan_bin   <= 10'd0;
        scan_count <= 11'd0;
      end else begin
        if (scan_busy) begin
          scan_bin <= scan_bin + 10'd1;
          if (scan_bin == 10'd1023) begin
            scan_busy <= 1'b0;
          end
        end
        if (scan_sample) begin
          scan_count <= scan_count + 11'(class_data);
        end
        if (scan_sample && !scan_busy) begin
          data_bins <= scan_count + 11'(class_data);
        end
      end
    end
  end

  // ==========================================================================
  // Pass state
  // ==========================================================================

  logic       parity;
  logic [7:0] a_sym;
  logic [1:0] a_ptr;
  logic [7:0] o_sym;
  logic [1:0] o_ptr;
  logic       o_running;
  logic [9:0] o_bin;
  logic [7:0] o_read_sym;
  logic [9:0] o_read_bin;
  logic [7:0] u_sym;
  logic [1:0] u_ptr;
  logic [7:0] u_write_sym;
  logic [9:0] u_write_next;

  logic       arrival_start;
  logic       arrival_end;
  logic [1:0] dropped;

  assign arrival_start = beat_valid && beat_data && beat_first && !hold;
  assign arrival_end   = beat_valid && beat_data && beat_last && !hold;
  assign dropped       = 2'(a_sym - u_sym);

  assign arrival_buffer = a_ptr;
  assign arrival_tag    = a_sym;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
    end else if (!hold) begin
      parity <= !parity;
    end
  end

  // ==========================================================================
  // Gains
  // ==========================================================================

  logic [2:0]        gain_ready;
  logic [2:0][63:0]  gain_store;
  logic [1:0]        s_ptr;
  logic [1:0]        solve_buffer;
  logic              solve_pending;
  logic              flush_pending;
  logic [4:0]        solve_age;
  logic              solve_now;
  logic              done_now;

  assign solve_now = solve_start && !hold;
  assign done_now  = solve_done && !hold && !flush_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_ready    <= 3'd0;
      s_ptr         <= 2'd0;
      solve_buffer  <= 2'd0;
      solve_pending <= 1'b0;
      flush_pending <= 1'b0;
      solve_age     <= 5'd0;
      pilot_zero    <= 1'b0;
    end else begin
      pilot_zero <= done_now && solve_zero;
      if (!hold && solve_age != 5'd31) begin
        solve_age <= solve_age + 5'd1;
      end
      if (solve_now && solve_flush) begin
        flush_pending <= 1'b1;
      end else if (solve_now) begin
        solve_pending <= 1'b1;
        solve_buffer  <= s_ptr;
        s_ptr         <= next_buffer(s_ptr);
        solve_age     <= 5'd1;
      end else if (group_go && group_preamble) begin
        s_ptr <= a_ptr;
      end
      if (solve_done && !hold && flush_pending) begin
        flush_pending <= 1'b0;
      end
      if (done_now) begin
        solve_pending <= 1'b0;
      end
      for (int b = 0; b < 3; b++) begin
        if (done_now && solve_buffer == 2'(b)) begin
          gain_ready[b] <= 1'b1;
        end
        if (arrival_start && a_ptr == 2'(b)) begin
          gain_ready[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (done_now && solve_buffer == 2'(b)) begin
        gain_store[b] <= {gain1, gain0};
      end
    end
  end

  // Gains of the tones entering the correctors in the next cycle. A gain
  // solved in this cycle is taken straight from the solver.
  logic [1:0]  o_gain_buffer;
  logic [1:0]  u_gain_buffer;
  logic [63:0] o_gain_pair;
  logic [63:0] u_gain_pair;

  always_comb begin
    case (o_gain_buffer)
      2'd0:    o_gain_pair = gain_store[0];
      2'd1:    o_gain_pair = gain_store[1];
      default: o_gain_pair = gain_store[2];
    endcase
    if (done_now && solve_buffer == o_gain_buffer) begin
      o_gain_pair = {gain1, gain0};
    end
    case (u_gain_buffer)
      2'd0:    u_gain_pair = gain_store[0];
      2'd1:    u_gain_pair = gain_store[1];
      default: u_gain_pair = gain_store[2];
    endcase
    if (done_now && solve_buffer == u_gain_buffer) begin
      u_gain_pair = {gain1, gain0};
    end
  end

  // ==========================================================================
  // Output pass
  // ==========================================================================

  logic [OUT:1]              o_valid;
  logic [OUT:1]              o_antenna;
  logic [OUT:1]              o_last;
  logic [3:1][1:0]           o_buffer;
  logic [BANK_READ:1][9:0]   o_bin_stage;
  logic [TONE_CYCLES:1][7:0] o_tag_stage;

  logic       o_arrived;
  logic       o_gain_ready;
  logic       o_gain_ok;
  logic       o_order_ok;
  logic       o_follow;
  logic       o_issue;
  logic [7:0] o_prior;
  logic [7:0] o_gap;

  assign o_arrived = later(a_sym, o_sym);

  always_comb begin
    case (o_ptr)
      2'd0:    o_gain_ready = gain_ready[0];
      2'd1:    o_gain_ready = gain_ready[1];
      default: o_gain_ready = gain_ready[2];
    endcase
  end

  assign o_gain_ok = o_gain_ready ||
                     (solve_pending && solve_buffer == o_ptr && solve_age >= 5'(SOLVE_LEAD));

  // O(d) reads bin k only after U(d - 2) has written or skipped it
  assign o_prior    = o_sym - 8'd2;
  assign o_gap      = u_write_sym - o_prior;
  assign o_order_ok = later(u_write_sym, o_prior) || (o_gap == 8'd0 && u_write_next > o_bin);

  assign o_follow = o_valid[TONE_CYCLES] && !o_antenna[TONE_CYCLES];
  assign o_issue  = !hold && !parity && !o_follow && o_order_ok && (o_running || (o_arrived && o_gain_ok));

  always_ff @(posedge clk) begin
    if (rst) begin
      o_running <= 1'b0;
      o_bin     <= 10'd0;
    end else if (o_issue) begin
      o_running <= o_bin != 10'd1023;
      o_bin     <= o_bin + 10'd1;
    end
  end

  // Stage 0: antenna 0 on the issue cycle, antenna 1 TONE_CYCLES later
  logic       o0_valid;
  logic       o0_antenna;
  logic [9:0] o0_bin;
  logic [1:0] o0_buffer;
  logic [7:0] o0_tag;

  assign o0_valid   = o_issue || o_follow;
  assign o0_antenna = !o_issue;
  assign o0_bin     = o_issue ? o_bin : o_bin_stage[TONE_CYCLES];
  assign o0_buffer  = o_issue ? o_ptr : o_buffer[TONE_CYCLES];
  assign o0_tag     = o_issue ? o_sym : o_tag_stage[TONE_CYCLES];

  always_ff @(posedge clk) begin
    if (rst) begin
      o_valid <= '0;
    end else if (!hold) begin
      o_valid <= {o_valid[OUT-1:1], o0_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      o_antenna      <= {o_antenna[OUT-1:1], o0_antenna};
      o_last         <= {o_last[OUT-1:1], o0_antenna && o0_bin == 10'd1023};
      o_buffer       <= {o_buffer[2:1], o0_buffer};
      o_bin_stage    <= {o_bin_stage[BANK_READ-1:1], o0_bin};
      o_gain         <= o_antenna[3] ? o_gain_pair[63:32] : o_gain_pair[31:0];
      o_tag_stage[1] <= o0_tag;
      for (int k = 2; k <= TONE_CYCLES; k++) begin
        o_tag_stage[k] <= o_tag_stage[k-1];
      end
    end
  end

  assign o_gain_buffer  = o_buffer[3];

  assign o_tone_valid   = o0_valid;
  assign o_tone_buffer  = o0_buffer;
  assign o_tone_address = {o0_bin, o0_antenna};
  assign o_tone_tag     = o0_tag;

  assign o_bank_valid  = o_valid[BANK_READ] && !o_antenna[BANK_READ];
  assign o_bank_bin    = o_bin_stage[BANK_READ];
  assign o_select_high = o_antenna[OUT-1];
  assign out_valid     = o_valid[OUT];
  assign out_last      = o_last[OUT];

  // Output symbol and the bins it has read
  always_ff @(posedge clk) begin
    if (rst) begin
      o_sym      <= 8'd0;
      o_ptr      <= 2'd0;
      o_read_sym <= 8'd0;
      o_read_bin <= 10'd0;
    end else if (group_go && group_preamble) begin
      o_sym      <= 8'd0;
      o_ptr      <= a_ptr;
      o_read_sym <= 8'd0;
      o_read_bin <= 10'd0;
    end else begin
      if (o_issue && o_bin == 10'd1023) begin
        o_sym <= o_sym + 8'd1;
        o_ptr <= next_buffer(o_ptr);
      end
      if (!hold && o_bank_valid) begin
        if (o_bank_bin == 10'd1023) begin
          o_read_sym <= o_read_sym + 8'd1;
          o_read_bin <= 10'd0;
        end else begin
          o_read_bin <= o_bank_bin + 10'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Update pass
  // ==========================================================================

  logic [WRITE:1]            u_valid;
  logic [WRITE:1]            u_antenna;
  logic [WRITE:1]            u_data;
  logic [3:1][1:0]           u_buffer;
  logic [TONE_CYCLES:1][9:0] u_bin_stage;
  logic [TONE_CYCLES:1][7:0] u_tag_stage;

  logic       u_arrived;
  logic       o_next_started;
  logic       u_start;
  logic       u_order_ok;
  logic       write_conflict;
  logic       u_follow;
  logic [7:0] u_next;

  assign u_arrived = later(a_sym, u_sym);

  // U(d) starts once O(d + 1) has started and d's first point is at hand
  assign u_next         = u_sym + 8'd1;
  assign o_next_started = later(o_sym, u_next) || (o_sym == u_next && o_running);
  assign u_start        = !hold && !u_running && !scan_busy && u_arrived && o_next_started &&
                          (point_valid || data_bins == 11'd0) && !(group_waiting && group_start_ok);

  // U(d) processes bin k only after O(d + 1) has read it
  assign u_order_ok = later(o_read_sym, u_next) || (o_read_sym == u_next && o_read_bin > u_bin);

  // A read of the bank that the due write-back uses waits a bin
  assign write_conflict = u_valid[WRITE] && !u_antenna[WRITE] && u_data[WRITE] &&
                          u_write_next[1:0] == u_bin[1:0];

  assign u_follow = u_valid[TONE_CYCLES] && !u_antenna[TONE_CYCLES];
  assign u_issue  = !hold && parity && !u_follow && u_running && u_order_ok &&
                    (!class_data || (point_valid && !write_conflict));

  assign point_take  = u_issue && class_data;
  assign point_first = u_sym == 8'd0;
  assign point_need  = u_running && class_data && u_order_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      u_running   <= 1'b0;
      u_bin       <= 10'd0;
      u_bin_ahead <= 10'd1;
    end else if (u_issue) begin
      u_running   <= u_bin != 10'd1023;
      u_bin       <= u_bin_ahead;
      u_bin_ahead <= u_bin_ahead + 10'd1;
    end else if (u_start) begin
      u_running <= 1'b1;
    end
  end

  // Stage 0: antenna 0 on the issue cycle, antenna 1 TONE_CYCLES later
  logic       u0_valid;
  logic       u0_antenna;
  logic [9:0] u0_bin;
  logic       u0_data;
  logic [1:0] u0_buffer;
  logic [7:0] u0_tag;

  assign u0_valid   = u_issue || u_follow;
  assign u0_antenna = !u_issue;
  assign u0_bin     = u_issue ? u_bin : u_bin_stage[TONE_CYCLES];
  assign u0_data    = u_issue ? class_data : u_data[TONE_CYCLES];
  assign u0_buffer  = u_issue ? u_ptr : u_buffer[TONE_CYCLES];
  assign u0_tag     = u_issue ? u_sym : u_tag_stage[TONE_CYCLES];

  always_ff @(posedge clk) begin
    if (rst) begin
      u_valid <= '0;
    end else if (!hold) begin
      u_valid <= {u_valid[WRITE-1:1], u0_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      u_antenna      <= {u_antenna[WRITE-1:1], u0_antenna};
      u_data         <= {u_data[WRITE-1:1], u0_data};
      u_buffer       <= {u_buffer[2:1], u0_buffer};
      u_gain         <= u_antenna[3] ? u_gain_pair[63:32] : u_gain_pair[31:0];
      u_bin_stage[1] <= u0_bin;
      u_tag_stage[1] <= u0_tag;
      for (int k = 2; k <= TONE_CYCLES; k++) begin
        u_bin_stage[k] <= u_bin_stage[k-1];
        u_tag_stage[k] <= u_tag_stage[k-1];
      end
    end
  end

  assign u_gain_buffer  = u_buffer[3];

  assign u_tone_valid   = u0_valid && u0_data;
  assign u_tone_buffer  = u0_buffer;
  assign u_tone_address = {u0_bin, u0_antenna};
  assign u_tone_tag     = u0_tag;

  assign u_bank_valid  = u_issue && class_data;
  assign u_bank_bin    = u_bin;
  assign u_write_valid = u_valid[WRITE] && !u_antenna[WRITE] && u_data[WRITE];
  assign u_write_bin   = u_write_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_run <= 1'b0;
    end else if (!hold) begin
      lane_run <= u_running || u_start || (|u_valid);
    end
  end

  // Lane phases. At two cycles a tone-antenna the lanes take the lower
  // streams in the entry's own cycle and the upper streams in the next, when
  // the entry has moved one stage on. Entries are two cycles apart or more.
  assign load_phase = TONE_CYCLES > 1 && u_valid[LANE_IN];
  assign lane_phase = TONE_CYCLES > 1 && u_valid[LANE_IN + 1];
  assign sum_phase  = TONE_CYCLES > 1 && u_valid[LANE_IN + 1 + LAT_LANE_PRODUCT];

  // Update symbol and the bins it has written
  always_ff @(posedge clk) begin
    if (rst) begin
      u_sym        <= 8'd0;
      u_ptr        <= 2'd0;
      u_write_sym  <= 8'd0;
      u_write_next <= 10'd0;
      update_done  <= 1'b0;
    end else begin
      update_done <= !hold && u_valid[WRITE] && !u_antenna[WRITE] && u_write_next == 10'd1023;
      if (group_go) begin
        u_sym        <= group_preamble ? 8'd0 : a_sym;
        u_ptr        <= a_ptr;
        u_write_sym  <= group_preamble ? 8'd0 : a_sym;
        u_write_next <= 10'd0;
      end else begin
        if (u_issue && u_bin == 10'd1023) begin
          u_sym <= u_sym + 8'd1;
          u_ptr <= next_buffer(u_ptr);
        end
        if (!hold && u_valid[WRITE] && !u_antenna[WRITE]) begin
          if (u_write_next == 10'd1023) begin
            u_write_sym  <= u_write_sym + 8'd1;
            u_write_next <= 10'd0;
          end else begin
            u_write_next <= u_write_next + 10'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Arrival and group starts
  // ==========================================================================

  // A symbol counts from its first taken beat, a cycle after the beat was
  // accepted; the start checks below are made for the symbol after it.
  logic a_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_sym  <= 8'd0;
      a_ptr  <= 2'd0;
      a_busy <= 1'b0;
    end else if (group_go || symbol_cut) begin
      a_busy <= 1'b0;
      if (group_go && group_preamble) begin
        a_sym <= 8'd0;
      end
    end else if (arrival_end) begin
      a_sym  <= a_sym + 8'd1;
      a_ptr  <= next_buffer(a_ptr);
      a_busy <= 1'b0;
    end else if (arrival_start) begin
      a_busy <= 1'b1;
    end
  end

  // A data symbol d + 1 waits until U(d - 1) has started or been dropped,
  // which also leaves a tone buffer free
  logic [7:0] a_next;
  logic [7:0] u_started;
  logic [7:0] a_prior;

  assign a_next    = a_sym + 8'(a_busy);
  assign u_started = u_sym + 8'(u_running);
  assign a_prior   = a_next - 8'd1;

  // An HE-LTF group waits for every output pass and for the update pass;
  // an update may not start on the edge that starts the group
  logic o_idle;
  logic u_idle;

  assign o_idle = !o_running && !(|o_valid) && o_sym == a_next;
  assign u_idle = !u_running && !(|u_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_start_ok  <= 1'b0;
      group_start_ok <= 1'b0;
    end else begin
      data_start_ok  <= !later(a_prior, u_started) && 8'(a_next - u_sym) <= 8'd2;
      group_start_ok <= o_idle && u_idle && !u_start;
    end
  end

  // Drops
  logic [1:0] drops_left;

  assign drop_valid = group_go && dropped != 2'd0;
  assign drop_count = dropped;
  assign drop_first = u_sym == 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      drops_left  <= 2'd0;
      drop_status <= 1'b0;
    end else begin
      drop_status <= drop_valid;
      if (drop_valid) begin
        drops_left <= dropped;
      end else if (drops_left != 2'd0) begin
        drops_left <= drops_left - 2'd1;
      end
    end
  end

  assign update_dropped = drops_left != 2'd0;

endmodule
