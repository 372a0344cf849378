// ============================================================================
// giewont_cet_tb_pkg.sv  Stimulus, register map and packets for the testbench
// ============================================================================

package giewont_cet_tb_pkg;

  import cet_model_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h004;
  localparam logic [11:0] ADDR_MODULATION = 12'h008;
  localparam logic [11:0] ADDR_MIDAMBLE   = 12'h00C;
  localparam logic [11:0] ADDR_TONE_MAP   = 12'h010;
  localparam logic [11:0] ADDR_PILOT_SIGN = 12'h014;
  localparam logic [11:0] ADDR_ECC_INJECT = 12'h018;
  localparam logic [11:0] ADDR_STATUS     = 12'h01C;
  localparam logic [11:0] ADDR_TRACK      = 12'h020;
  localparam logic [11:0] ADDR_SYMBOLS    = 12'h024;
  localparam logic [11:0] ADDR_UPDATES    = 12'h028;
  localparam logic [11:0] ADDR_DROPS      = 12'h02C;
  localparam logic [11:0] ADDR_ECC_COUNT  = 12'h030;
  localparam logic [11:0] ADDR_PILOT_BIN0 = 12'h040;
  localparam logic [11:0] ADDR_FF_TABLE0  = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h4743_5401;

  localparam int STATUS_PILOT_ZERO     = 0;
  localparam int STATUS_GRID_ZERO      = 1;
  localparam int STATUS_ECC_SINGLE     = 2;
  localparam int STATUS_ECC_DOUBLE     = 3;
  localparam int STATUS_TAG_ERROR      = 4;
  localparam int STATUS_TONE_FRAME     = 5;
  localparam int STATUS_TONE_CUT       = 6;
  localparam int STATUS_REENC_FRAME    = 7;
  localparam int STATUS_UPDATE_DROPPED = 8;
  localparam int STATUS_HOLD_LONG      = 9;

  typedef enum int {REG_NONE, REG_RO, REG_RW, REG_W1C} reg_access_t;

  // Word index is the byte address divided by four
  function automatic reg_access_t reg_access(int word);
    case (word)
      0, 8, 9, 10, 11, 12:                  return REG_RO;
      1, 2, 3, 4, 5, 6:                     return REG_RW;
      7:                                    return REG_W1C;
      16, 17, 18, 19, 20, 21, 22, 23:       return REG_RW;
      24, 25, 26, 27:                       return REG_RW;
      default:                              return REG_NONE;
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(int word);
    case (word)
      1:                                    return 32'h007F_FF0F;
      2:                                    return 32'h0FFF_0FFF;
      3:                                    return 32'h0000_003F;
      4:                                    return 32'h03FF_03FF;
      5:                                    return 32'h0000_FFFF;
      6:                                    return 32'h003F_3F03;
      7:                                    return 32'h0000_03FF;
      16, 17, 18, 19, 20, 21, 22, 23:       return 32'h03FF_03FF;
      24, 25, 26, 27:                       return 32'hFFFF_FFFF;
      default:                              return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset(int word);
    int he_bins[16] = '{24, 92, 158, 226, 266, 334, 400, 468, 556, 624, 690, 758, 798, 866, 932, 1000};
    case (word)
      0:       return ID_VALUE;
      1:       return 32'h007F_C00B;
      4:       return 32'h01F4_0002;
      16, 17, 18, 19, 20, 21, 22, 23:
               return {6'd0, 10'(he_bins[2 * (word - 16) + 1]), 6'd0, 10'(he_bins[2 * (word - 16)])};
      24, 25, 26, 27:
               return {8'(64 * (word - 24) + 48), 8'(64 * (word - 24) + 32),
                       8'(64 * (word - 24) + 16), 8'(64 * (word - 24))};
      default: return 32'h0000_0000;
    endcase
  endfunction

  // Packet registers in write order
  function automatic int config_word(int n);
    int words[17] = '{1, 2, 3, 4, 5, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27};
    return words[n];
  endfunction

  localparam int CONFIG_WORDS = 17;

  // ==========================================================================
  // Configuration and register image
  // ==========================================================================

  function automatic model_config_t config_from_regs(logic [31:0] regs[32]);
    model_config_t c;
    c.nss_minus1      = int'(regs[1][1:0]);
    c.nltf            = int'(regs[1][3:2]);
    c.ff_init         = int'(regs[1][15:8]);
    c.pilot_seed      = int'(regs[1][22:16]);
    for (int s = 0; s < 4; s++) begin
      c.modulation[s] = int'(regs[2][3 * s +: 3]);
      c.shift[s]      = int'(regs[2][3 * s + 16 +: 3]);
    end
    c.midamble_period = int'(regs[3][5:0]);
    c.dc_limit        = int'(regs[4][9:0]);
    c.edge_limit      = int'(regs[4][25:16]);
    c.pilot_sign      = int'(regs[5][15:0]);
    for (int p = 0; p < 16; p++) begin
      c.pilot_bin[p]  = int'(regs[16 + p / 2][16 * (p % 2) +: 10]);
      c.ff_table[p]   = int'(regs[24 + p / 4][8 * (p % 4) +: 8]);
    end
    return c;
  endfunction

  function automatic void regs_from_config(model_config_t c, ref logic [31:0] regs[32]);
    regs[1] = {9'd0, 7'(c.pilot_seed), 8'(c.ff_init), 4'd0, 2'(c.nltf), 2'(c.nss_minus1)};
    regs[2] = 32'd0;
    for (int s = 0; s < 4; s++) begin
      regs[2][3 * s +: 3]      = 3'(c.modulation[s]);
      regs[2][3 * s + 16 +: 3] = 3'(c.shift[s]);
    end
    regs[3] = {26'd0, 6'(c.midamble_period)};
    regs[4] = {6'd0, 10'(c.edge_limit), 6'd0, 10'(c.dc_limit)};
    regs[5] = {16'd0, 16'(c.pilot_sign)};
    for (int p = 0; p < 16; p++) begin
      regs[16 + p / 2][16 * (p % 2) +: 16] = {6'd0, 10'(c.pilot_bin[p])};
      regs[24 + p / 4][8 * (p % 4) +: 8]   = 8'(c.ff_table[p]);
    end
  endfunction

  function automatic bit config_equal(model_config_t a, model_config_t b);
    bit same = a.nss_minus1 == b.nss_minus1 && a.nltf == b.nltf && a.ff_init == b.ff_init
            && a.pilot_seed == b.pilot_seed && a.midamble_period == b.midamble_period
            && a.dc_limit == b.dc_limit && a.edge_limit == b.edge_limit && a.pilot_sign == b.pilot_sign;
    for (int s = 0; s < 4; s++)
      if (a.modulation[s] != b.modulation[s] || a.shift[s] != b.shift[s]) same = 0;
    for (int p = 0; p < 16; p++)
      if (a.pilot_bin[p] != b.pilot_bin[p] || a.ff_table[p] != b.ff_table[p]) same = 0;
    return same;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift64*, so every simulator draws the same sequence
  class tb_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    // Uniform in [low, high]
    function int range(int low, int high);
      longint span = longint'(high) - longint'(low) + 1;
      return int'(longint'(low) + longint'({32'd0, next()} % span));
    endfunction

    function bit chance(int permille);
      return range(0, 999) < permille;
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction
  endclass

  // ==========================================================================
  // Packet
  // ==========================================================================

  localparam int DECODER_NORMAL    = 0;
  localparam int DECODER_LATE      = 1;
  localparam int DECODER_ONE_LATE  = 2;
  localparam int DECODER_LOOKAHEAD = 3;
  localparam int DECODER_EARLY     = 4;
  localparam int DECODER_BEHIND    = 5;

  localparam int TLAST_EARLY   = 1;
  localparam int TLAST_LATE    = 2;
  localparam int TUSER_STRAY   = 3;

  localparam real TWO_PI = 6.283185307179586;

  // Which configuration a packet must take after a write near its first tone
  localparam int ALT_NONE   = 0;
  localparam int ALT_MUST   = 1;
  localparam int ALT_EITHER = 2;
  localparam int ALT_NEVER  = 3;

  class cet_packet;
    int            id;
    model_config_t cfg;
    int            n_ltf;
    int            n_streams;
    int            period;
    int            d_bins;
    int            kinds[1024];
    int            slot[1024];

    // Generation options
    bit            trailing_midamble;
    bit            zero_pilots;
    bit            zero_ltf;
    int            cut_symbol;
    int            cut_beat;
    real           doppler;
    real           fade;
    real           channel_scale;
    real           group_turn[$];
    real           noise;

    // Symbols: 1 for data, 0 for HE-LTF; complete ones come first
    int            symbol_data[$];
    int            symbol_index[$];
    int            n_complete;
    int            n_data;
    logic [23:0]   tones[$];
    logic [39:0]   points[$];

    // Framing faults by symbol (tones) and by data symbol (points)
    int            tone_fault[int];
    int            point_fault[int];

    // Decoder behaviour
    int            decoder_mode;
    int            decoder_delay_min;
    int            decoder_delay_max;

    // Model results
    logic [151:0]  expected[$];
    int            lambda_log[$];
    int            index_log[$];
    int            gain_log[$];
    bit            pilot_zero;
    bit            grid_zero;

    // Tone buffer words that a double error leaves as read, by tone index:
    // the model sees them on output and update, the stream carries the tone
    logic [23:0]   buffer_flip[int];

    // Output under another configuration, for a register write that may
    // land on either side of the packet's first tone
    int            alt_rule;
    int            alt_chosen;
    logic [151:0]  alternative[$];

    // Progress, filled by the bench
    bit            started;
    longint        start_cycle;
    longint        symbol_first_cycle[int];

    function new(int packet_id, model_config_t c);
      id                = packet_id;
      cfg               = c;
      n_ltf             = model_ltf_count(c);
      n_streams         = model_streams(c);
      period            = c.midamble_period;
      d_bins            = model_data_bins(c);
      for (int k = 0; k < 1024; k++) begin
        kinds[k] = model_bin_kind(c, k);
        slot[k]  = -1;
      end
      for (int k = 0, n = 0; k < 1024; k++)
        if (kinds[k] == 2) begin
          slot[k] = n;
          n++;
        end
      trailing_midamble = 0;
      zero_pilots       = 0;
      zero_ltf          = 0;
      cut_symbol        = -1;
      cut_beat          = 0;
      doppler           = 0.01;
      fade              = 0.0;
      channel_scale     = 1.0;
      noise             = 2.0;
      decoder_mode      = DECODER_NORMAL;
      decoder_delay_min = 0;
      decoder_delay_max = 4;
      started           = 0;
      start_cycle       = 0;
      alt_rule          = ALT_NONE;
      alt_chosen        = -1;
    endfunction

    // ------------------------------------------------------------------------
    // Symbol sequence, channel, tones and points
    // ------------------------------------------------------------------------

    function void build(int data_symbols, tb_random rng);
      real    tap_i[4][2][3];
      real    tap_q[4][2][3];
      real    tap_delay[4][2][3];
      real    tap_doppler[4][2][3];
      real    base_i[];
      real    base_q[];
      real    h_i[];
      real    h_q[];
      real    amplitude;
      int     pilot_entry[1024];
      int     seed_state;
      int     total;
      int     data_count;
      int     group;
      real    scale;
      real    turn;
      model_config_t c = cfg;

      // Symbol sequence
      symbol_data.delete();
      symbol_index.delete();
      for (int n = 0; n < n_ltf; n++) begin
        symbol_data.push_back(0);
        symbol_index.push_back(n);
      end
      for (int d = 0; d < data_symbols; d++) begin
        symbol_data.push_back(1);
        symbol_index.push_back(d);
        if (period != 0 && (d + 1) % period == 0 && (d + 1 < data_symbols || trailing_midamble))
          for (int n = 0; n < n_ltf; n++) begin
            symbol_data.push_back(0);
            symbol_index.push_back(n);
          end
      end
      total = symbol_data.size();
      n_complete = (cut_symbol >= 0 && cut_symbol < total) ? cut_symbol : total;

      // Lowest pilot entry of each bin gives its sign
      for (int k = 0; k < 1024; k++) pilot_entry[k] = -1;
      for (int p = 15; p >= 0; p--) pilot_entry[c.pilot_bin[p] & 1023] = p;

      // Channel: three taps per stream and antenna, each with its own Doppler
      amplitude = channel_scale * 300.0 / $sqrt(real'(n_streams));
      for (int s = 0; s < 4; s++)
        for (int a = 0; a < 2; a++)
          for (int l = 0; l < 3; l++) begin
            real weight = (l == 0) ? 0.8 : 0.35;
            tap_i[s][a][l]       = amplitude * weight * (2.0 * rng.uniform() - 1.0);
            tap_q[s][a][l]       = amplitude * weight * (2.0 * rng.uniform() - 1.0);
            tap_delay[s][a][l]   = 12.0 * rng.uniform() + 2.0 * l;
            tap_doppler[s][a][l] = doppler * (2.0 * rng.uniform() - 1.0);
          end
      base_i = new[8192 * 3];
      base_q = new[8192 * 3];
      h_i    = new[8192];
      h_q    = new[8192];
      for (int k = 0; k < 1024; k++) begin
        int f = k < 512 ? k : k - 1024;
        for (int a = 0; a < 2; a++)
          for (int s = 0; s < 4; s++)
            for (int l = 0; l < 3; l++) begin
              real angle = -TWO_PI * real'(f) * tap_delay[s][a][l] / 1024.0;
              int  idx   = ((k * 2 + a) * 4 + s) * 3 + l;
              base_i[idx] = tap_i[s][a][l] * $cos(angle) - tap_q[s][a][l] * $sin(angle);
              base_q[idx] = tap_i[s][a][l] * $sin(angle) + tap_q[s][a][l] * $cos(angle);
            end
      end

      // Symbols
      tones.delete();
      points.delete();
      seed_state = c.pilot_seed & 'h7F;
      data_count = 0;
      group      = -1;
      scale      = 1.0;
      turn       = 0.0;
      for (int n = 0; n < total && n <= n_complete; n++) begin
        real rot_i[4][2][3];
        real rot_q[4][2][3];
        int  beats = (n == n_complete) ? cut_beat : 2048;
        if (beats == 0) break;

        // Each midamble's group fades by up to fade and turns by its group_turn,
        // so the grid correlation varies
        if (symbol_data[n] == 0 && symbol_index[n] == 0) begin
          group++;
          scale = group == 0 ? 1.0 : 1.0 - fade * rng.uniform();
          if (group > 0 && group <= group_turn.size()) turn += group_turn[group - 1];
        end
        for (int s = 0; s < 4; s++)
          for (int a = 0; a < 2; a++)
            for (int l = 0; l < 3; l++) begin
              real angle = TWO_PI * tap_doppler[s][a][l] * real'(n) + turn;
              rot_i[s][a][l] = scale * $cos(angle);
              rot_q[s][a][l] = scale * $sin(angle);
            end
        for (int k = 0; k < 1024; k++)
          for (int a = 0; a < 2; a++)
            for (int s = 0; s < 4; s++) begin
              int  idx = (k * 2 + a) * 4 + s;
              real si  = 0.0;
              real sq  = 0.0;
              for (int l = 0; l < 3; l++) begin
                si += base_i[idx * 3 + l] * rot_i[s][a][l] - base_q[idx * 3 + l] * rot_q[s][a][l];
                sq += base_i[idx * 3 + l] * rot_q[s][a][l] + base_q[idx * 3 + l] * rot_i[s][a][l];
              end
              h_i[idx] = si;
              h_q[idx] = sq;
            end
        if (symbol_data[n] == 0)
          ltf_tones(symbol_index[n], beats, h_i, h_q, rng);
        else begin
          int polarity;
          polarity   = ((seed_state >> 6) ^ (seed_state >> 3)) & 1;
          seed_state = ((seed_state << 1) | polarity) & 'h7F;
          data_tones(polarity, beats, pilot_entry, h_i, h_q, rng, n < n_complete);
          if (n < n_complete) data_count++;
        end
      end
      n_data = data_count;
    endfunction

    function void ltf_tones(int n, int beats, real h_i[], real h_q[], tb_random rng);
      for (int b = 0; b < beats; b++) begin
        int  k  = b / 2;
        int  a  = b % 2;
        real yi = 0.0;
        real yq = 0.0;
        if (!zero_ltf) begin
          if (kinds[k] != 0)
            for (int s = 0; s < n_streams; s++) begin
              real p = real'(p_sign(s, n));
              yi += p * h_i[(k * 2 + a) * 4 + s];
              yq += p * h_q[(k * 2 + a) * 4 + s];
            end
          yi += noise * (2.0 * rng.uniform() - 1.0);
          yq += noise * (2.0 * rng.uniform() - 1.0);
        end
        tones.push_back({quantize(yq), quantize(yi)});
      end
    endfunction

    function void data_tones(int polarity, int beats, int pilot_entry[1024], real h_i[], real h_q[],
                             tb_random rng, bit complete);
      real gain  = 0.9 + 0.2 * rng.uniform();
      real phase = TWO_PI * rng.uniform();
      real cpe_i = gain * $cos(phase);
      real cpe_q = gain * $sin(phase);
      real x_i[4];
      real x_q[4];
      logic [39:0] point;
      for (int b = 0; b < beats; b++) begin
        int  k  = b / 2;
        int  a  = b % 2;
        real si = 0.0;
        real sq = 0.0;
        real yi;
        real yq;
        if (a == 0 && kinds[k] == 2) begin
          for (int s = 0; s < 4; s++) begin
            int t = rng.range(0, 1023);
            point[10 * s +: 10] = 10'(t);
            if (s < n_streams) begin
              int bi;
              int bq;
              int kk;
              mod_table(cfg.modulation[s], bi, bq, kk);
              x_i[s] = real'(level(t & 31, bi) * kk) / 8192.0;
              x_q[s] = real'(level((t >> 5) & 31, bq) * kk) / 8192.0;
            end else begin
              x_i[s] = 0.0;
              x_q[s] = 0.0;
            end
          end
          if (complete) points.push_back(point);
        end
        if (kinds[k] == 2) begin
          for (int s = 0; s < n_streams; s++) begin
            int idx = (k * 2 + a) * 4 + s;
            si += h_i[idx] * x_i[s] - h_q[idx] * x_q[s];
            sq += h_i[idx] * x_q[s] + h_q[idx] * x_i[s];
          end
        end else if (kinds[k] == 1 && !zero_pilots) begin
          real q = ((((cfg.pilot_sign >> pilot_entry[k]) & 1) ^ polarity) != 0) ? -1.0 : 1.0;
          for (int s = 0; s < n_streams; s++) begin
            si += q * h_i[(k * 2 + a) * 4 + s];
            sq += q * h_q[(k * 2 + a) * 4 + s];
          end
        end
        yi = si * cpe_i - sq * cpe_q;
        yq = si * cpe_q + sq * cpe_i;
        if (!(kinds[k] == 1 && zero_pilots)) begin
          yi += noise * (2.0 * rng.uniform() - 1.0);
          yq += noise * (2.0 * rng.uniform() - 1.0);
        end
        tones.push_back({quantize(yq), quantize(yi)});
      end
    endfunction

    // ------------------------------------------------------------------------
    // Expected output from the reference model
    // ------------------------------------------------------------------------

    function void predict();
      cet_model    model = new();
      logic [23:0] complete_tones[$];
      buffered_tones(complete_tones);
      model.run_packet(cfg, complete_tones, points);
      expected   = model.beats;
      lambda_log = model.lambda_log;
      index_log  = model.index_log;
      gain_log   = model.gain_log;
      pilot_zero = model.pilot_zero_seen;
      grid_zero  = model.grid_zero_seen;
    endfunction

    // Output if the packet takes configuration c instead of its own
    function void predict_alternative(model_config_t c, int rule);
      cet_model    model = new();
      logic [23:0] complete_tones[$];
      buffered_tones(complete_tones);
      model.run_packet(c, complete_tones, points);
      alternative = model.beats;
      alt_rule    = rule;
    endfunction

    // A flipped word is only allowed where the pilot solve does not read
    // the buffer, so the stream and buffer tones differ in data bins only
    function void buffered_tones(ref logic [23:0] complete_tones[$]);
      complete_tones.delete();
      for (int i = 0; i < n_complete * 2048; i++)
        complete_tones.push_back(buffer_flip.exists(i) ? tones[i] ^ buffer_flip[i] : tones[i]);
    endfunction

    // Corrected tone of a buffer word read as word, in the output of data symbol d
    function logic [23:0] corrected_from(int d, int beat, logic [23:0] word);
      int     a      = beat % 2;
      int     packed_gain;
      longint gi;
      longint gq;
      longint yi     = longint'($signed(word[11:0]));
      longint yq     = longint'($signed(word[23:12]));
      logic [11:0] xi;
      logic [11:0] xq;
      packed_gain = gain_log[2 * d + a];
      gi = longint'($signed(packed_gain[15:0]));
      gq = longint'($signed(packed_gain[31:16]));
      xi = 12'(model_sat(model_rnd(yi * gi - yq * gq, 14), 12));
      xq = 12'(model_sat(model_rnd(yi * gq + yq * gi, 14), 12));
      return {xq, xi};
    endfunction

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function int p_sign(int s, int n);
      int p4[4][4] = '{'{1, -1, 1, 1}, '{1, 1, -1, 1}, '{1, 1, 1, -1}, '{-1, 1, 1, 1}};
      if (n_ltf == 1) return 1;
      if (n_ltf == 2) return (s == 0 && n == 1) ? -1 : 1;
      return p4[s][n];
    endfunction

    static function logic [11:0] quantize(real v);
      int r = $rtoi(v >= 0.0 ? v + 0.5 : v - 0.5);
      if (r > 2047) r = 2047;
      if (r < -2048) r = -2048;
      return 12'(r);
    endfunction

    static function int level(int t, int b);
      if (b == 0) return 0;
      return 2 * (t & ((1 << b) - 1)) - ((1 << b) - 1);
    endfunction

    static function void mod_table(int m, output int bi, output int bq, output int k);
      int code   = (m & 7) > 5 ? 5 : (m & 7);
      int tbi[6] = '{1, 1, 2, 3, 4, 5};
      int tbq[6] = '{0, 1, 2, 3, 4, 5};
      int tk[6]  = '{8192, 5793, 2591, 1264, 628, 314};
      bi = tbi[code];
      bq = tbq[code];
      k  = tk[code];
    endfunction

    // Tone index of beat 0 of data symbol d
    function int data_tone_base(int d);
      for (int n = 0; n < symbol_data.size(); n++)
        if (symbol_data[n] == 1 && symbol_index[n] == d) return n * 2048;
      return -1;
    endfunction

    // First data bin at or above k
    function int first_data_bin_after(int k);
      for (int j = k; j < 1024; j++)
        if (kinds[j] == 2) return j;
      return -1;
    endfunction

    // Scaled point of stream s for a data bin of data symbol d, 13 fraction bits
    function void scaled_point(int d, int k, int s, output longint xi, output longint xq);
      logic [39:0] point = points[d * d_bins + slot[k]];
      int          t     = int'(point[10 * s +: 10]);
      int          bi;
      int          bq;
      int          kk;
      mod_table(cfg.modulation[s], bi, bq, kk);
      xi = s < n_streams ? level(t & 31, bi) * kk : 0;
      xq = s < n_streams ? level((t >> 5) & 31, bq) * kk : 0;
    endfunction
  endclass

endpackage
