// ============================================================================
// cet_model_pkg.sv  Bit-exact transaction model of the channel tracker
// ============================================================================

package cet_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes and tables
  // --------------------------------------------------------------------------

  localparam int MODEL_STREAMS    = 4;
  localparam int MODEL_ANTENNAS   = 2;
  localparam int MODEL_BINS       = 1024;
  localparam int MODEL_BEATS      = 2048;
  localparam int MODEL_PILOTS     = 16;
  localparam int MODEL_GRID_BINS  = 64;
  localparam int MODEL_GRID_STEP  = 16;
  localparam int MODEL_UNITY_GAIN = 16384;

  localparam int MODEL_HE80_PILOTS [16] = '{  24,   92,  158,  226,  266,  334,  400,  468,
                                             556,  624,  690,  758,  798,  866,  932, 1000};

  // P matrices of the HE-LTF, row s of P_N at [N - 1][s]
  localparam int MODEL_LTF_P [4][4][4] = '{
    '{'{ 1,  0,  0,  0}, '{ 0,  0,  0,  0}, '{ 0,  0,  0,  0}, '{ 0,  0,  0,  0}},
    '{'{ 1, -1,  0,  0}, '{ 1,  1,  0,  0}, '{ 0,  0,  0,  0}, '{ 0,  0,  0,  0}},
    '{'{ 0,  0,  0,  0}, '{ 0,  0,  0,  0}, '{ 0,  0,  0,  0}, '{ 0,  0,  0,  0}},
    '{'{ 1, -1,  1,  1}, '{ 1,  1, -1,  1}, '{ 1,  1,  1, -1}, '{-1,  1,  1,  1}}
  };

  // Axis bits and normalisation by modulation code 0 to 5
  localparam int MODEL_BITS_I [6] = '{   1,    1,    2,    3,    4,    5};
  localparam int MODEL_BITS_Q [6] = '{   0,    1,    2,    3,    4,    5};
  localparam int MODEL_K      [6] = '{8192, 5793, 2591, 1264,  628,  314};

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  typedef struct {
    int nss_minus1;
    int nltf;
    int ff_init;
    int pilot_seed;
    int modulation [4];
    int shift      [4];
    int midamble_period;
    int dc_limit;
    int edge_limit;
    int pilot_sign;
    int pilot_bin  [16];
    int ff_table   [16];
  } model_config_t;

  function automatic model_config_t model_config_reset();
    model_config_t c;

    c.nss_minus1      = 3;
    c.nltf            = 2;
    c.ff_init         = 'hC0;
    c.pilot_seed      = 'h7F;
    c.midamble_period = 0;
    c.dc_limit        = 2;
    c.edge_limit      = 500;
    c.pilot_sign      = 0;
    for (int s = 0; s < MODEL_STREAMS; s++) begin
      c.modulation[s] = 0;
      c.shift[s]      = 0;
    end
    for (int p = 0; p < MODEL_PILOTS; p++) begin
      c.pilot_bin[p] = MODEL_HE80_PILOTS[p];
      c.ff_table[p]  = 16 * p;
    end
    return c;
  endfunction

  // Fields trimmed to their register widths, as the datapath latches them
  function automatic model_config_t model_config_fields(model_config_t c);
    model_config_t f;

    f.nss_minus1      = c.nss_minus1      & 'h3;
    f.nltf            = c.nltf            & 'h3;
    f.ff_init         = c.ff_init         & 'hFF;
    f.pilot_seed      = c.pilot_seed      & 'h7F;
    f.midamble_period = c.midamble_period & 'h3F;
    f.dc_limit        = c.dc_limit        & 'h3FF;
    f.edge_limit      = c.edge_limit      & 'h3FF;
    f.pilot_sign      = c.pilot_sign      & 'hFFFF;
    for (int s = 0; s < MODEL_STREAMS; s++) begin
      f.modulation[s] = c.modulation[s] & 'h7;
      f.shift[s]      = c.shift[s]      & 'h7;
    end
    for (int p = 0; p < MODEL_PILOTS; p++) begin
      f.pilot_bin[p] = c.pilot_bin[p] & 'h3FF;
      f.ff_table[p]  = c.ff_table[p]  & 'hFF;
    end
    return f;
  endfunction

  // --------------------------------------------------------------------------
  // Packet shape and tone map
  // --------------------------------------------------------------------------

  function automatic int model_ltf_count(model_config_t c);
    case (c.nltf & 'h3)
      0:       return 1;
      1:       return 2;
      default: return 4;
    endcase
  endfunction

  function automatic int model_streams(model_config_t c);
    int nss;
    int ltf_count;

    nss       = (c.nss_minus1 & 'h3) + 1;
    ltf_count = model_ltf_count(c);
    return (nss < ltf_count) ? nss : ltf_count;
  endfunction

  function automatic int model_bin_kind(model_config_t c, int bin);
    model_config_t f;
    int            frequency;
    int            magnitude;

    f = model_config_fields(c);

    for (int p = 0; p < MODEL_PILOTS; p++)
      if (f.pilot_bin[p] == bin)
        return 1;

    frequency = (bin < MODEL_BINS / 2) ? bin : bin - MODEL_BINS;
    magnitude = (frequency < 0) ? -frequency : frequency;
    if (magnitude <= f.dc_limit || magnitude > f.edge_limit)
      return 0;
    return 2;
  endfunction

  function automatic int model_data_bins(model_config_t c);
    int count;

    count = 0;
    for (int k = 0; k < MODEL_BINS; k++)
      if (model_bin_kind(c, k) == 2)
        count++;
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Rounding, saturation and the gain quotient
  // --------------------------------------------------------------------------

  function automatic longint model_rnd(longint value, int shift);
    longint magnitude;

    if (shift <= 0)
      return value;
    magnitude = (value < 0) ? -value : value;
    magnitude = (magnitude + (longint'(1) <<< (shift - 1))) >>> shift;
    return (value < 0) ? -magnitude : magnitude;
  endfunction

  function automatic longint model_sat(longint value, int width);
    longint high;
    longint low;

    high = (longint'(1) <<< (width - 1)) - 1;
    low  = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int model_bit_length(longint value);
    int length;

    length = 0;
    while (value > 0) begin
      value = value >>> 1;
      length++;
    end
    return length;
  endfunction

  // sat16(round(numerator * 2^exponent / denominator)), ties away from zero, denominator > 0
  function automatic int model_gain_quotient(longint numerator, int exponent, longint denominator);
    longint       absolute;
    logic [127:0] magnitude;
    logic [127:0] divisor;
    logic [127:0] quotient;
    bit           negative;

    negative  = numerator < 0;
    absolute  = negative ? -numerator : numerator;
    magnitude = 128'(absolute);
    divisor   = 128'(denominator);

    if (exponent >= 0)
      magnitude = magnitude << exponent;
    else
      divisor = divisor << (-exponent);

    quotient = (2 * magnitude + divisor) / (2 * divisor);

    if (negative)
      return (quotient > 128'd32768) ? -32768 : -int'(quotient);
    return (quotient > 128'd32767) ? 32767 : int'(quotient);
  endfunction

  // Pilot polarity register step, returns the new polarity bit
  function automatic bit model_polarity_step(ref bit [6:0] state);
    bit polarity;

    polarity = state[6] ^ state[3];
    state    = {state[5:0], polarity};
    return polarity;
  endfunction

  // ==========================================================================
  // Packet model
  // ==========================================================================

  class cet_model;

    logic [151:0] beats[$];
    int           lambda_log[$];
    int           index_log[$];
    int           gain_log[$];
    bit           verbose;

    // The two sticky bits keep their value across packets until the bench clears them, as STATUS does
    bit           pilot_zero_seen;
    bit           grid_zero_seen;

    protected model_config_t packet;
    protected int            ltf_count;
    protected int            stream_count;
    protected int            data_bins;
    protected int            kind        [MODEL_BINS];
    protected int            data_slot   [MODEL_BINS];
    protected int            pilot_owner [MODEL_BINS];
    protected int            lambda;

    protected longint        chan_i [MODEL_BINS][MODEL_ANTENNAS][MODEL_STREAMS];
    protected longint        chan_q [MODEL_BINS][MODEL_ANTENNAS][MODEL_STREAMS];
    protected longint        grid_i [MODEL_GRID_BINS][MODEL_ANTENNAS][MODEL_STREAMS];
    protected longint        grid_q [MODEL_GRID_BINS][MODEL_ANTENNAS][MODEL_STREAMS];

    protected int            symbol_start  [$];
    protected int            symbol_gain_i [$];
    protected int            symbol_gain_q [$];

    // ------------------------------------------------------------------------
    // Packet
    // ------------------------------------------------------------------------

    function void run_packet(model_config_t cfg, logic [23:0] tones[$], logic [39:0] points[$]);
      int       symbol_count;
      int       symbol;
      int       group;
      int       position;
      int       data_symbol;
      bit [6:0] polarity_state;
      bit       polarity;

      beats.delete();
      lambda_log.delete();
      index_log.delete();
      gain_log.delete();
      symbol_start.delete();
      symbol_gain_i.delete();
      symbol_gain_q.delete();

      packet       = model_config_fields(cfg);
      ltf_count    = model_ltf_count(packet);
      stream_count = model_streams(packet);
      build_tone_map();

      if (tones.size() % MODEL_BEATS != 0)
        $error("cet_model: %0d tone beats is not a whole number of symbols, the last %0d beats are ignored",
               tones.size(), tones.size() % MODEL_BEATS);
      for (int b = 0; b < tones.size(); b++)
        if ($isunknown(tones[b])) begin
          $error("cet_model: tone beat %0d is unknown (%h)", b, tones[b]);
          break;
        end
      for (int b = 0; b < points.size(); b++)
        if ($isunknown(points[b])) begin
          $error("cet_model: point beat %0d is unknown (%h)", b, points[b]);
          break;
        end

      symbol_count   = tones.size() / MODEL_BEATS;
      symbol         = 0;
      group          = 0;
      data_symbol    = 0;
      polarity_state = packet.pilot_seed[6:0];

      // A group cut short by the end of the packet is skipped, because no data symbol follows it
      while (symbol + ltf_count <= symbol_count) begin
        despread_group(symbol, tones);
        track_doppler(group == 0);
        symbol += ltf_count;
        group++;

        position = 0;
        while (symbol < symbol_count && (packet.midamble_period == 0 || position < packet.midamble_period)) begin
          polarity = model_polarity_step(polarity_state);
          symbol_start.push_back(symbol * MODEL_BEATS);

          if (position >= 2)
            update_symbol(data_symbol - 2, tones, points, data_symbol);

          solve_pilots(data_symbol, polarity, tones);
          output_symbol(data_symbol, tones);

          symbol++;
          data_symbol++;
          position++;
        end
      end

      if (verbose)
        $display("cet_model: %0d symbols, %0d groups, %0d data symbols, D %0d, S %0d, %0d beats",
                 symbol_count, group, data_symbol, data_bins, stream_count, beats.size());
    endfunction

    // ------------------------------------------------------------------------
    // Tone map
    // ------------------------------------------------------------------------

    protected function void build_tone_map();
      data_bins = 0;
      for (int k = 0; k < MODEL_BINS; k++) begin
        kind[k]        = model_bin_kind(packet, k);
        data_slot[k]   = -1;
        pilot_owner[k] = -1;
        if (kind[k] == 2) begin
          data_slot[k] = data_bins;
          data_bins++;
        end
      end

      // A bin named by several entries takes the sign of the lowest one
      for (int p = MODEL_PILOTS - 1; p >= 0; p--)
        pilot_owner[packet.pilot_bin[p]] = p;
    endfunction

    // ------------------------------------------------------------------------
    // HE-LTF despread
    // ------------------------------------------------------------------------

    protected function void despread_group(int first_symbol, ref logic [23:0] tones[$]);
      int     scale;
      longint sum_i;
      longint sum_q;
      int     beat;

      scale = 16 / ltf_count;
      for (int k = 0; k < MODEL_BINS; k++)
        for (int a = 0; a < MODEL_ANTENNAS; a++)
          for (int s = 0; s < MODEL_STREAMS; s++) begin
            sum_i = 0;
            sum_q = 0;
            if (s < stream_count)
              for (int n = 0; n < ltf_count; n++) begin
                beat  = (first_symbol + n) * MODEL_BEATS + 2 * k + a;
                sum_i += MODEL_LTF_P[ltf_count - 1][s][n] * tone_i(tones[beat]);
                sum_q += MODEL_LTF_P[ltf_count - 1][s][n] * tone_q(tones[beat]);
              end
            chan_i[k][a][s] = model_sat(scale * sum_i, 16);
            chan_q[k][a][s] = model_sat(scale * sum_q, 16);
          end
    endfunction

    // ------------------------------------------------------------------------
    // Doppler estimate
    // ------------------------------------------------------------------------

    protected function void track_doppler(bit preamble);
      longint correlation;
      longint energy;
      longint new_i;
      longint new_q;
      longint old_i;
      longint old_q;
      int     index;

      index = 0;
      if (preamble) begin
        lambda = packet.ff_init;
      end
      else begin
        correlation = 0;
        energy      = 0;
        for (int j = 0; j < MODEL_GRID_BINS; j++)
          for (int a = 0; a < MODEL_ANTENNAS; a++)
            for (int s = 0; s < MODEL_STREAMS; s++) begin
              new_i        = chan_i[MODEL_GRID_STEP * j][a][s];
              new_q        = chan_q[MODEL_GRID_STEP * j][a][s];
              old_i        = grid_i[j][a][s];
              old_q        = grid_q[j][a][s];
              correlation += new_i * old_i + new_q * old_q;
              energy      += new_i * new_i + new_q * new_q + old_i * old_i + old_q * old_q;
            end

        if (energy == 0)
          grid_zero_seen = 1'b1;
        else if (correlation > 0)
          index = int'((32 * correlation) / energy);
        if (index > 15)
          index = 15;
        lambda = packet.ff_table[index];
      end

      for (int j = 0; j < MODEL_GRID_BINS; j++)
        for (int a = 0; a < MODEL_ANTENNAS; a++)
          for (int s = 0; s < MODEL_STREAMS; s++) begin
            grid_i[j][a][s] = chan_i[MODEL_GRID_STEP * j][a][s];
            grid_q[j][a][s] = chan_q[MODEL_GRID_STEP * j][a][s];
          end

      lambda_log.push_back(lambda);
      index_log.push_back(index);
    endfunction

    // ------------------------------------------------------------------------
    // Pilot solve
    // ------------------------------------------------------------------------

    protected function void solve_pilots(int data_symbol, bit polarity, ref logic [23:0] tones[$]);
      int     start;
      int     k;
      longint sum_i;
      longint sum_q;
      longint energy;
      longint reference_i;
      longint reference_q;
      longint tone_value_i;
      longint tone_value_q;
      longint product_i;
      longint product_q;
      longint largest;
      longint magnitude_q;
      int     shift_s;
      int     shift_e;
      longint norm_i;
      longint norm_q;
      longint norm_e;
      longint denominator;
      int     exponent;
      int     gain_i;
      int     gain_q;

      start = symbol_start[data_symbol];
      for (int a = 0; a < MODEL_ANTENNAS; a++) begin

        // Pilot sums
        sum_i  = 0;
        sum_q  = 0;
        energy = 0;
        for (int p = 0; p < MODEL_PILOTS; p++) begin
          k = packet.pilot_bin[p];
          if (pilot_owner[k] != p)
            continue;

          reference_i = 0;
          reference_q = 0;
          for (int s = 0; s < MODEL_STREAMS; s++) begin
            reference_i += chan_i[k][a][s];
            reference_q += chan_q[k][a][s];
          end

          tone_value_i = tone_i(tones[start + 2 * k + a]);
          tone_value_q = tone_q(tones[start + 2 * k + a]);
          product_i    = tone_value_i * reference_i + tone_value_q * reference_q;
          product_q    = tone_value_q * reference_i - tone_value_i * reference_q;
          if (packet.pilot_sign[p] ^ polarity) begin
            sum_i -= product_i;
            sum_q -= product_q;
          end
          else begin
            sum_i += product_i;
            sum_q += product_q;
          end
          energy += reference_i * reference_i + reference_q * reference_q;
        end

        // Unity gain
        if ((sum_i == 0 && sum_q == 0) || energy == 0) begin
          pilot_zero_seen = 1'b1;
          gain_i          = MODEL_UNITY_GAIN;
          gain_q          = 0;
        end

        // Normalise and divide
        else begin
          largest     = (sum_i < 0) ? -sum_i : sum_i;
          magnitude_q = (sum_q < 0) ? -sum_q : sum_q;
          largest     = (magnitude_q > largest) ? magnitude_q : largest;
          shift_s     = model_bit_length(largest) - 15;
          shift_s     = (shift_s < 0) ? 0 : shift_s;
          norm_i      = model_sat(model_rnd(sum_i, shift_s), 16);
          norm_q      = model_sat(model_rnd(sum_q, shift_s), 16);

          shift_e     = model_bit_length(energy) - 16;
          shift_e     = (shift_e < 0) ? 0 : shift_e;
          norm_e      = model_rnd(energy, shift_e);
          norm_e      = (norm_e > 65535) ? 65535 : norm_e;

          denominator = norm_i * norm_i + norm_q * norm_q;
          exponent    = shift_e - shift_s + 10;
          gain_i      = model_gain_quotient(norm_e * norm_i, exponent, denominator);
          gain_q      = model_gain_quotient(-(norm_e * norm_q), exponent, denominator);
        end

        symbol_gain_i.push_back(gain_i);
        symbol_gain_q.push_back(gain_q);
        gain_log.push_back({gain_q[15:0], gain_i[15:0]});
      end
    endfunction

    // ------------------------------------------------------------------------
    // Tone correction
    // ------------------------------------------------------------------------

    protected function void correct(logic [23:0] tone, int gain_i, int gain_q, output int out_i, output int out_q);
      longint value_i;
      longint value_q;

      value_i = tone_i(tone);
      value_q = tone_q(tone);
      out_i   = int'(model_sat(model_rnd(value_i * gain_i - value_q * gain_q, 14), 12));
      out_q   = int'(model_sat(model_rnd(value_i * gain_q + value_q * gain_i, 14), 12));
    endfunction

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    protected function void output_symbol(int data_symbol, ref logic [23:0] tones[$]);
      int           start;
      int           k;
      int           a;
      int           corrected_i;
      int           corrected_q;
      logic [151:0] beat;

      start = symbol_start[data_symbol];
      for (int b = 0; b < MODEL_BEATS; b++) begin
        k = b / 2;
        a = b % 2;
        correct(tones[start + b], symbol_gain_i[2 * data_symbol + a], symbol_gain_q[2 * data_symbol + a],
                corrected_i, corrected_q);

        beat        = '0;
        beat[11:0]  = corrected_i[11:0];
        beat[23:12] = corrected_q[11:0];
        for (int s = 0; s < MODEL_STREAMS; s++) begin
          beat[32 * s + 24 +: 16] = chan_i[k][a][s][15:0];
          beat[32 * s + 40 +: 16] = chan_q[k][a][s][15:0];
        end
        beats.push_back(beat);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Channel update
    // ------------------------------------------------------------------------

    protected function void update_symbol(int data_symbol, ref logic [23:0] tones[$], ref logic [39:0] points[$],
                                          input int needed_by);
      int          start;
      int          modulation;
      int          weight;
      logic [39:0] point;
      int          index_i;
      int          index_q;
      int          level_i;
      int          level_q;
      longint      scaled_i [MODEL_STREAMS];
      longint      scaled_q [MODEL_STREAMS];
      int          corrected_i;
      int          corrected_q;
      longint      sum_i;
      longint      sum_q;
      longint      error_i;
      longint      error_q;
      longint      term_i;
      longint      term_q;
      longint      channel_i;
      longint      channel_q;

      if (points.size() < (data_symbol + 1) * data_bins) begin
        $error("cet_model: points of data symbol %0d are absent (%0d point beats given, %0d needed), %s %0d",
               data_symbol, points.size(), (data_symbol + 1) * data_bins,
               "its update is needed for the output of data symbol", needed_by);
        return;
      end

      start  = symbol_start[data_symbol];
      weight = 256 - lambda;
      for (int k = 0; k < MODEL_BINS; k++) begin
        if (kind[k] != 2)
          continue;

        // Scaled points
        point = points[data_symbol * data_bins + data_slot[k]];
        for (int s = 0; s < MODEL_STREAMS; s++) begin
          scaled_i[s] = 0;
          scaled_q[s] = 0;
          if (s < stream_count) begin
            modulation  = (packet.modulation[s] > 5) ? 5 : packet.modulation[s];
            index_i     = int'(point[10 * s +: 5]);
            index_q     = int'(point[10 * s + 5 +: 5]);
            level_i     = axis_level(index_i, MODEL_BITS_I[modulation]);
            level_q     = axis_level(index_q, MODEL_BITS_Q[modulation]);
            scaled_i[s] = level_i * MODEL_K[modulation];
            scaled_q[s] = level_q * MODEL_K[modulation];
          end
        end

        for (int a = 0; a < MODEL_ANTENNAS; a++) begin

          // Error
          correct(tones[start + 2 * k + a], symbol_gain_i[2 * data_symbol + a], symbol_gain_q[2 * data_symbol + a],
                  corrected_i, corrected_q);
          sum_i = 0;
          sum_q = 0;
          for (int s = 0; s < MODEL_STREAMS; s++) begin
            sum_i += chan_i[k][a][s] * scaled_i[s] - chan_q[k][a][s] * scaled_q[s];
            sum_q += chan_i[k][a][s] * scaled_q[s] + chan_q[k][a][s] * scaled_i[s];
          end
          error_i = model_sat(model_rnd((longint'(corrected_i) <<< 17) - sum_i, 13), 16);
          error_q = model_sat(model_rnd((longint'(corrected_q) <<< 17) - sum_q, 13), 16);

          // Stream updates
          for (int s = 0; s < stream_count; s++) begin
            term_i          = error_i * scaled_i[s] + error_q * scaled_q[s];
            term_q          = error_q * scaled_i[s] - error_i * scaled_q[s];
            channel_i       = chan_i[k][a][s] + model_rnd(term_i * weight, 21 + packet.shift[s]);
            channel_q       = chan_q[k][a][s] + model_rnd(term_q * weight, 21 + packet.shift[s]);
            chan_i[k][a][s] = model_sat(channel_i, 16);
            chan_q[k][a][s] = model_sat(channel_q, 16);
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Field access
    // ------------------------------------------------------------------------

    protected function int axis_level(int index, int width);
      if (width == 0)
        return 0;
      return 2 * (index % (1 << width)) - ((1 << width) - 1);
    endfunction

    protected function longint tone_i(logic [23:0] tone);
      return longint'($signed(tone[11:0]));
    endfunction

    protected function longint tone_q(logic [23:0] tone);
      return longint'($signed(tone[23:12]));
    endfunction

  endclass

endpackage
