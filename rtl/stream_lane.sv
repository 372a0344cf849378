// ============================================================================
// stream_lane.sv  Channel update lane for one stream at a time
// ============================================================================

module stream_lane
  import giewont_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic            clk,
  input  logic            hold,
  input  logic            run,
  input  logic            scan_en,
  input  logic [1:0][2:0] modulation,
  input  logic [1:0][2:0] shift,
  input  logic [8:0]      omega,
  input  logic            phase,
  input  logic [31:0]     channel,
  input  logic [5:0]      level_i,
  input  logic [5:0]      level_q,
  output logic [33:0]     product_i,
  output logic [33:0]     product_q,
  input  logic [31:0]     error,
  output logic [31:0]     channel_new
);

  // A tone-antenna passes the lane in TONE_CYCLES phases, one stream each.
  // Its error is complete once the products of its last phase are summed,
  // TONE_CYCLES - 1 cycles after those of its first.
  localparam int TONE_CYCLES   = STREAMS / LANES;

  // Level copies from stage 1 to the error products, phase copies to the
  // step, channel copies to the final add
  localparam int LEVEL_DELAY   = LAT_LANE_PRODUCT + LAT_SUM + TONE_CYCLES - 1;
  localparam int CHANNEL_DELAY = LAT_LANE + TONE_CYCLES - 2;

  // --------------------------------------------------------------------------
  // Lane clock
  // --------------------------------------------------------------------------

  logic lane_enable;
  logic lane_clk;

  assign lane_enable = run & ~hold;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Normalisation constant
  // --------------------------------------------------------------------------

  // The point x = l * K is never formed. K is real, so H * x = K * (H * l) and
  // e * conj(x) * omega = (K * omega) * (e * conj(l)). The small level
  // products come first and the wide factor is applied in two halves over two
  // stages. The largest |l * K| is 31 * 314 = 9734, which sets the widths of
  // the lane product and of the step.
  function automatic logic [13:0] norm_lookup(input logic [2:0] code);
    case (code)
      3'd0:    norm_lookup = 14'd8192;
      3'd1:    norm_lookup = 14'd5793;
      3'd2:    norm_lookup = 14'd2591;
      3'd3:    norm_lookup = 14'd1264;
      3'd4:    norm_lookup = 14'd628;
      default: norm_lookup = 14'd314;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: channel times level
  // --------------------------------------------------------------------------

  logic signed [15:0] channel_i;
  logic signed [15:0] channel_q;
  logic signed [5:0]  signed_level_i;
  logic signed [5:0]  signed_level_q;

  assign channel_i      = channel[15:0];
  assign channel_q      = channel[31:16];
  assign signed_level_i = level_i;
  assign signed_level_q = level_q;

  logic        [13:0]             norm;
  logic signed [22:0]             channel_level_i;
  logic signed [22:0]             channel_level_q;
  logic [LEVEL_DELAY-1:0][5:0]    level_delay_i;
  logic [LEVEL_DELAY-1:0][5:0]    level_delay_q;
  logic [LEVEL_DELAY+1:0]         phase_delay;
  logic [CHANNEL_DELAY-1:0][31:0] channel_delay;

  always_ff @(posedge lane_clk) begin
    norm             <= norm_lookup(modulation[phase]);
    channel_level_i  <= channel_i * signed_level_i - channel_q * signed_level_q;
    channel_level_q  <= channel_i * signed_level_q + channel_q * signed_level_i;
    level_delay_i[0] <= level_i;
    level_delay_q[0] <= level_q;
    phase_delay[0]   <= phase;
    channel_delay[0] <= channel;
    for (int k = 1; k < LEVEL_DELAY; k++) begin
      level_delay_i[k] <= level_delay_i[k-1];
      level_delay_q[k] <= level_delay_q[k-1];
    end
    for (int k = 1; k < LEVEL_DELAY + 2; k++) begin
      phase_delay[k] <= phase_delay[k-1];
    end
    for (int k = 1; k < CHANNEL_DELAY; k++) begin
      channel_delay[k] <= channel_delay[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: halves of K
  // --------------------------------------------------------------------------

  logic signed [29:0] product_low_i;
  logic signed [29:0] product_low_q;
  logic signed [29:0] product_high_i;
  logic signed [29:0] product_high_q;

  always_ff @(posedge lane_clk) begin
    product_low_i  <= channel_level_i * $signed({1'b0, norm[6:0]});
    product_low_q  <= channel_level_q * $signed({1'b0, norm[6:0]});
    product_high_i <= channel_level_i * $signed({1'b0, norm[13:7]});
    product_high_q <= channel_level_q * $signed({1'b0, norm[13:7]});
  end

  // --------------------------------------------------------------------------
  // Stage 3: lane product H * x
  // --------------------------------------------------------------------------

  logic signed [31:0] lane_product_i;
  logic signed [31:0] lane_product_q;

  always_ff @(posedge lane_clk) begin
    lane_product_i <= (product_high_i <<< 7) + product_low_i;
    lane_product_q <= (product_high_q <<< 7) + product_low_q;
  end

  assign product_i = 34'(lane_product_i);
  assign product_q = 34'(lane_product_q);

  // --------------------------------------------------------------------------
  // Update stage 1: error times conjugate level, K times omega
  // --------------------------------------------------------------------------

  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic signed [5:0]  late_level_i;
  logic signed [5:0]  late_level_q;
  logic               late_phase;

  assign error_i      = error[15:0];
  assign error_q      = error[31:16];
  assign late_level_i = level_delay_i[LEVEL_DELAY-1];
  assign late_level_q = level_delay_q[LEVEL_DELAY-1];
  assign late_phase   = phase_delay[LEVEL_DELAY-1];

  // The modulation and omega hold still through an update pass, so the weight
  // is formed each cycle, for the phase in hand, instead of travelling with
  // each tone.
  logic signed [22:0] error_level_i;
  logic signed [22:0] error_level_q;
  logic        [21:0] weight;

  always_ff @(posedge lane_clk) begin
    error_level_i <= error_i * late_level_i + error_q * late_level_q;
    error_level_q <= error_q * late_level_i - error_i * late_level_q;
    weight        <= norm_lookup(modulation[late_phase]) * omega;
  end

  // --------------------------------------------------------------------------
  // Update stage 2: halves of K * omega
  // --------------------------------------------------------------------------

  logic signed [33:0] step_low_i;
  logic signed [33:0] step_low_q;
  logic signed [33:0] step_high_i;
  logic signed [33:0] step_high_q;

  always_ff @(posedge lane_clk) begin
    step_low_i  <= error_level_i * $signed({1'b0, weight[10:0]});
    step_low_q  <= error_level_q * $signed({1'b0, weight[10:0]});
    step_high_i <= error_level_i * $signed({1'b0, weight[21:11]});
    step_high_q <= error_level_q * $signed({1'b0, weight[21:11]});
  end

  // --------------------------------------------------------------------------
  // Update stage 3: step e * conj(x) * omega
  // --------------------------------------------------------------------------

  // The stream's shift is registered beside the step, so that the phase
  // select stays off the final add.
  logic signed [41:0] step_i;
  logic signed [41:0] step_q;
  logic        [2:0]  step_shift;

  always_ff @(posedge lane_clk) begin
    step_i     <= (step_high_i <<< 11) + step_low_i;
    step_q     <= (step_high_q <<< 11) + step_low_q;
    step_shift <= shift[phase_delay[LEVEL_DELAY+1]];
  end

  // --------------------------------------------------------------------------
  // Update stage 4: round, add and saturate
  // --------------------------------------------------------------------------

  // With n = 21 + shift, rnd(v, n) equals floor((q + c) / 2) for q = v >>> (n - 1)
  // and c = 1, except c = 0 for a negative v whose low n - 1 bits are zero.
  // Adding q + c to twice the channel puts the rounding and the update into
  // one carry chain.
  logic        [41:0] low_mask;
  logic signed [21:0] quotient_i;
  logic signed [21:0] quotient_q;
  logic               carry_i;
  logic               carry_q;
  logic signed [15:0] old_channel_i;
  logic signed [15:0] old_channel_q;
  logic signed [22:0] doubled_i;
  logic signed [22:0] doubled_q;

  assign low_mask      = (42'd1 << (20 + step_shift)) - 42'd1;
  assign quotient_i    = $signed(step_i[41:20]) >>> step_shift;
  assign quotient_q    = $signed(step_q[41:20]) >>> step_shift;
  assign carry_i       = !(step_i[41] && (step_i & low_mask) == '0);
  assign carry_q       = !(step_q[41] && (step_q & low_mask) == '0);
  assign old_channel_i = channel_delay[CHANNEL_DELAY-1][15:0];
  assign old_channel_q = channel_delay[CHANNEL_DELAY-1][31:16];
  assign doubled_i     = $signed({old_channel_i, 1'b0}) + quotient_i + $signed({1'b0, carry_i});
  assign doubled_q     = $signed({old_channel_q, 1'b0}) + quotient_q + $signed({1'b0, carry_q});

  function automatic logic [15:0] saturate16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -22'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge lane_clk) begin
    channel_new[15:0]  <= saturate16(doubled_i[22:1]);
    channel_new[31:16] <= saturate16(doubled_q[22:1]);
  end

endmodule
