// ============================================================================
// tone_in.sv  Tone stream skid, symbol framing and pilot scan
// ============================================================================

module tone_in
  import giewont_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           hold,
  input  logic           accept_enable,

  input  logic [23:0]    s_tone_tdata,
  input  logic           s_tone_tvalid,
  output logic           s_tone_tready,
  input  logic           s_tone_tlast,
  input  logic           s_tone_tuser,

  input  packet_config_t packet_config,
  input  logic           data_start_ok,
  input  logic           group_start_ok,
  output logic           group_waiting,
  output logic           group_go,
  output logic           group_preamble,
  output logic           symbol_cut,
  output logic           config_stage,

  output logic           fetch_valid,
  output logic [9:0]     fetch_bin,
  output logic           fetch_negate,
  output logic           fetch_last,
  input  logic           fetch_ready,
  output logic           pilot_flush,

  output logic           beat_valid,
  output logic [23:0]    beat_tone,
  output logic [9:0]     beat_bin,
  output logic           beat_antenna,
  output logic           beat_data,
  output logic           beat_first,
  output logic           beat_last,
  output logic [1:0]     beat_ltf_index,
  output logic           beat_ltf_last,
  output logic           beat_preamble,

  output logic           tone_frame,
  output logic           tone_cut
);

  // Bins the pilot scan may run ahead of the beat being taken
  localparam int LOOKAHEAD = 4;

  // --------------------------------------------------------------------------
  // Group size
  // --------------------------------------------------------------------------

  logic [1:0] ltf_last_index;

  always_comb begin
    case (packet_config.nltf)
      2'd0:    ltf_last_index = 2'd0;
      2'd1:    ltf_last_index = 2'd1;
      default: ltf_last_index = 2'd3;
    endcase
  end

  // --------------------------------------------------------------------------
  // Input skid
  // --------------------------------------------------------------------------

  logic [25:0] entry0;
  logic [25:0] entry1;
  logic        valid0;
  logic        valid1;
  logic        ready;
  logic        push;
  logic        pop;
  logic        valid1_next;

  assign push = s_tone_tvalid && ready;

  always_comb begin
    if (pop) begin
      valid1_next = valid1 && push;
    end else if (push) begin
      valid1_next = valid0;
    end else begin
      valid1_next = valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid1_next;
      if (pop) begin
        valid0 <= valid1 || push;
      end else if (push) begin
        valid0 <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry0 <= valid1 ? entry1 : {s_tone_tuser, s_tone_tlast, s_tone_tdata};
    end else if (push && !valid0) begin
      entry0 <= {s_tone_tuser, s_tone_tlast, s_tone_tdata};
    end
    if (push && (valid1 || (valid0 && !pop))) begin
      entry1 <= {s_tone_tuser, s_tone_tlast, s_tone_tdata};
    end
  end

  always_ff @(posedge clk) begin
    ready <= accept_enable && !valid1_next;
  end

  assign s_tone_tready = ready;

  logic [23:0] head_tone;
  logic        head_last;
  logic        head_user;

  assign head_tone = entry0[23:0];
  assign head_last = entry0[24];
  assign head_user = entry0[25];

  // --------------------------------------------------------------------------
  // Framing state
  // --------------------------------------------------------------------------

  logic        seeking;
  logic [10:0] beat;
  logic        kind_data;
  logic [1:0]  ltf_index;
  logic        preamble;
  logic [5:0]  data_index;
  logic [9:0]  head_bin;
  logic        at_start;
  logic        at_end;
  logic        next_data;

  assign head_bin = beat[10:1];
  assign at_start = beat == 11'd0;
  assign at_end   = beat == 11'd2047;

  // Kind of the symbol after the current one, by count
  always_comb begin
    if (kind_data) begin
      next_data = !(packet_config.midamble_period != 6'd0 && data_index + 6'd1 == packet_config.midamble_period);
    end else begin
      next_data = ltf_index == ltf_last_index;
    end
  end

  // --------------------------------------------------------------------------
  // Pilot scan
  // --------------------------------------------------------------------------

  // The scan classifies bins ahead of the taken beat and queues a channel
  // read for every pilot. Positions 1024 and up belong to the next symbol.
  logic [10:0] scan_pos;
  logic [9:0]  scan_bin;
  logic        scan_in_next;
  logic        scan_enable;
  logic        scan_advance;
  logic        scan_pilot;
  logic        scan_sign;
  logic        scan_ok;
  logic        flush_now;

  assign scan_bin     = scan_pos[9:0];
  assign scan_in_next = scan_pos[10];
  assign scan_enable  = !seeking && (scan_in_next ? next_data : kind_data);
  assign scan_ok      = scan_pos > {1'b0, head_bin};

  // Pilot match, sign of the lowest matching entry
  always_comb begin
    scan_pilot = 1'b0;
    scan_sign  = 1'b0;
    for (int p = PILOTS - 1; p >= 0; p--) begin
      if (packet_config.pilot_bin[p] == scan_bin) begin
        scan_pilot = 1'b1;
        scan_sign  = packet_config.pilot_sign[p];
      end
    end
  end

  assign scan_advance = !hold && !flush_now && scan_enable &&
                        scan_pos <= {1'b0, head_bin} + 11'(LOOKAHEAD) &&
                        (!scan_pilot || fetch_ready);

  // Highest pilot bin, two register stages from the configuration
  logic [3:0][9:0] group_highest_next;
  logic [3:0][9:0] group_highest;
  logic [9:0]      highest_pilot;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_highest_next[g] = packet_config.pilot_bin[4 * g];
      for (int p = 1; p < 4; p++) begin
        if (packet_config.pilot_bin[4 * g + p] > group_highest_next[g]) begin
          group_highest_next[g] = packet_config.pilot_bin[4 * g + p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_highest <= group_highest_next;
  end

  always_comb begin
    highest_pilot = group_highest[0];
    for (int g = 1; g < 4; g++) begin
      if (group_highest[g] > highest_pilot) begin
        highest_pilot = group_highest[g];
      end
    end
  end

  logic [9:0] last_pilot;

  always_ff @(posedge clk) begin
    last_pilot <= highest_pilot;
  end

  // Pilot polarity
  logic       polarity_current;
  logic       polarity_next;
  logic [6:0] polarity_state;
  logic       seed_pending;

  assign fetch_valid  = scan_advance && scan_pilot;
  assign fetch_bin    = scan_bin;
  assign fetch_negate = scan_sign ^ (scan_in_next ? polarity_next : polarity_current);
  assign fetch_last   = scan_bin == last_pilot;

  // --------------------------------------------------------------------------
  // Beat acceptance
  // --------------------------------------------------------------------------

  logic packet_start;
  logic midamble_start;
  logic discard;
  logic cut;
  logic normal;
  logic consume;

  assign packet_start   = valid0 && head_user && (seeking || at_start);
  assign midamble_start = valid0 && !head_user && !seeking && at_start && !kind_data && ltf_index == 2'd0;
  assign cut            = valid0 && head_user && !seeking && !at_start;
  assign discard        = valid0 && seeking && !head_user;

  // The register map is staged into the shadow by the handshake of a
  // packet's first beat. The preamble waits while a staging is in flight,
  // so its despread always starts from a settled shadow.
  always_ff @(posedge clk) begin
    if (rst) begin
      config_stage <= 1'b0;
    end else begin
      config_stage <= push && s_tone_tuser;
    end
  end

  assign group_waiting  = packet_start || midamble_start;
  assign group_go       = group_waiting && group_start_ok && !hold && !(head_user && config_stage);
  assign group_preamble = head_user;

  // A data beat waits for the scan to pass its bin; its first beat also
  // waits for the update and buffer conditions
  always_comb begin
    if (!valid0 || seeking || head_user || midamble_start) begin
      normal = 1'b0;
    end else if (kind_data) begin
      normal = scan_ok && (!at_start || data_start_ok);
    end else begin
      normal = 1'b1;
    end
  end

  assign consume    = group_go || (normal && !hold);
  assign pop        = consume || (discard && !hold);
  assign symbol_cut = cut && !hold;
  assign flush_now  = symbol_cut || (group_go && head_user);

  assign pilot_flush = flush_now;

  // --------------------------------------------------------------------------
  // Framing update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      seeking    <= 1'b1;
      beat       <= 11'd0;
      kind_data  <= 1'b0;
      ltf_index  <= 2'd0;
      preamble   <= 1'b0;
      data_index <= 6'd0;
    end else if (symbol_cut) begin
      seeking <= 1'b1;
      beat    <= 11'd0;
    end else if (group_go) begin
      seeking    <= 1'b0;
      beat       <= 11'd1;
      kind_data  <= 1'b0;
      ltf_index  <= 2'd0;
      preamble   <= head_user;
      data_index <= 6'd0;
    end else if (consume) begin
      if (at_end) begin
        beat <= 11'd0;
        if (!kind_data) begin
          if (next_data) begin
            kind_data  <= 1'b1;
            data_index <= 6'd0;
          end else begin
            ltf_index <= ltf_index + 2'd1;
          end
        end else if (next_data) begin
          data_index <= data_index + 6'd1;
        end else begin
          kind_data  <= 1'b0;
          ltf_index  <= 2'd0;
          preamble   <= 1'b0;
          data_index <= 6'd0;
        end
      end else begin
        beat <= beat + 11'd1;
      end
    end
  end

  // Scan position
  logic [10:0] scan_moved;

  assign scan_moved = scan_pos + 11'(scan_advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_pos <= 11'd1024;
    end else if (flush_now) begin
      scan_pos <= 11'd1024;
    end else if (consume && at_end) begin
      if (!next_data) begin
        scan_pos <= 11'd1024;
      end else if (scan_moved[10]) begin
        scan_pos <= {1'b0, scan_moved[9:0]};
      end else begin
        scan_pos <= 11'd0;
      end
    end else begin
      scan_pos <= scan_moved;
    end
  end

  // Polarity, seeded once the new packet's configuration is in force
  always_ff @(posedge clk) begin
    if (rst) begin
      seed_pending     <= 1'b0;
      polarity_current <= 1'b0;
      polarity_next    <= 1'b0;
      polarity_state   <= 7'd0;
    end else if (group_go && head_user) begin
      seed_pending <= 1'b1;
    end else if (seed_pending) begin
      seed_pending   <= 1'b0;
      polarity_next  <= packet_config.pilot_seed[6] ^ packet_config.pilot_seed[3];
      polarity_state <= {packet_config.pilot_seed[5:0], packet_config.pilot_seed[6] ^ packet_config.pilot_seed[3]};
    end else if (consume && at_end && next_data) begin
      polarity_current <= polarity_next;
      polarity_next    <= polarity_state[6] ^ polarity_state[3];
      polarity_state   <= {polarity_state[5:0], polarity_state[6] ^ polarity_state[3]};
    end
  end

  // --------------------------------------------------------------------------
  // Taken beat
  // --------------------------------------------------------------------------

  logic [1:0] taken_ltf_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (!hold) begin
      beat_valid <= consume;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && consume) begin
      beat_tone       <= head_tone;
      beat_bin        <= head_bin;
      beat_antenna    <= beat[0];
      beat_data       <= kind_data && !group_go;
      beat_first      <= at_start;
      beat_last       <= at_end;
      taken_ltf_index <= group_go ? 2'd0 : ltf_index;
      beat_preamble   <= group_go ? head_user : preamble;
    end
  end

  // A packet's configuration takes effect on the edge that takes its first
  // beat, so the last-symbol flag is formed after the taken-beat register.
  assign beat_ltf_index = taken_ltf_index;
  assign beat_ltf_last  = taken_ltf_index == ltf_last_index;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_frame <= 1'b0;
      tone_cut   <= 1'b0;
    end else begin
      tone_frame <= consume && (head_last != at_end);
      tone_cut   <= symbol_cut;
    end
  end

endmodule
