// ============================================================================
// pilot_solve.sv  Pilot accumulation and complex gain solve
// ============================================================================

module pilot_solve
  import giewont_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         acc_valid,
  input  logic         acc_antenna,
  input  logic         acc_negate,
  input  logic [23:0]  acc_tone,
  input  logic [127:0] acc_channel,
  input  logic         solve_start,
  output logic         done,
  output logic [31:0]  gain0,
  output logic [31:0]  gain1,
  output logic         zero_energy
);

  localparam int ANTENNAS      = 2;
  localparam int LANES         = 2 * ANTENNAS;
  localparam int DIVIDE_STEPS  = 2;
  localparam int DIVIDE_CYCLES = 16 / DIVIDE_STEPS;

  // Length in binary, 0 for 0
  function automatic logic [5:0] bit_length(input logic [39:0] value);
    bit_length = 6'd0;
    for (int b = 0; b < 40; b++) begin
      if (value[b]) begin
        bit_length = 6'(b + 1);
      end
    end
  endfunction

  // ==========================================================================
  // Solve sequence
  // ==========================================================================

  // The two antennas pass one cycle apart through one normaliser and through
  // the pilot multipliers, which are idle after the last pilot has drained.
  logic [6:0] solve_stage;
  logic       normalise_antenna;
  logic       scale_valid;
  logic       scale_antenna;
  logic       consume;
  logic [1:0] divide_load;
  logic       divide_active;
  logic [3:0] divide_count;
  logic       round_valid;
  logic       done_pending;

  assign normalise_antenna = solve_stage[3];
  assign scale_valid       = solve_stage[3] || solve_stage[4];
  assign scale_antenna     = solve_stage[4];
  assign consume           = solve_stage[4];
  assign divide_load       = solve_stage[6:5];
  assign round_valid       = divide_active && divide_count == 4'(DIVIDE_CYCLES + 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      solve_stage   <= '0;
      divide_active <= 1'b0;
      divide_count  <= '0;
      done_pending  <= 1'b0;
    end else if (!hold) begin
      solve_stage  <= {solve_stage[5:0], solve_start};
      done_pending <= round_valid;

      if (divide_load[0]) begin
        divide_active <= 1'b1;
        divide_count  <= '0;
      end else if (divide_active) begin
        divide_active <= !round_valid;
        divide_count  <= divide_count + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Pilot multiply-accumulate
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Pilot reference G and signed tone
  // --------------------------------------------------------------------------

  logic signed [17:0] reference_sum_i;
  logic signed [17:0] reference_sum_q;

  always_comb begin
    reference_sum_i = '0;
    reference_sum_q = '0;
    for (int s = 0; s < STREAMS; s++) begin
      reference_sum_i = reference_sum_i + 18'(signed'(acc_channel[32*s +: 16]));
      reference_sum_q = reference_sum_q + 18'(signed'(acc_channel[32*s+16 +: 16]));
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier operands
  // --------------------------------------------------------------------------

  // Pilot: a = q Y, b = G.  Solve: a_i = En, a_q = 0, b = |Sn|.
  logic [15:0]        scaled_energy;
  logic [15:0]        scaled_i;
  logic [15:0]        scaled_q;
  logic [5:0]         scaled_alignment;
  logic [1:0]         scaled_negative;
  logic               scaled_unity;

  logic               pilot_valid;
  logic               pilot_antenna;
  logic signed [16:0] operand_a_i;
  logic signed [12:0] operand_a_q;
  logic signed [17:0] operand_b_i;
  logic signed [17:0] operand_b_q;
  logic [5:0]         operand_alignment;
  logic [1:0]         operand_negative;
  logic               operand_unity;

  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_valid <= 1'b0;
    end else if (!hold) begin
      pilot_valid <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      pilot_antenna     <= acc_antenna;
      operand_alignment <= scaled_alignment;
      operand_negative  <= scaled_negative;
      operand_unity     <= scaled_unity;
      if (scale_valid) begin
        operand_a_i <= 17'(scaled_energy);
        operand_a_q <= '0;
        operand_b_i <= 18'(scaled_i);
        operand_b_q <= 18'(scaled_q);
      end else begin
        operand_a_i <= acc_negate ? -17'(signed'(acc_tone[11:0])) : 17'(signed'(acc_tone[11:0]));
        operand_a_q <= acc_negate ? -13'(signed'(acc_tone[23:12])) : 13'(signed'(acc_tone[23:12]));
        operand_b_i <= reference_sum_i;
        operand_b_q <= reference_sum_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  // product_ii and product_iq hold a 30-bit signed pilot product or a 31-bit
  // unsigned numerator, so bit 30 doubles as the sign of the former.
  logic               product_valid;
  logic               product_antenna;
  logic        [30:0] product_ii;
  logic        [30:0] product_iq;
  logic signed [29:0] product_qq;
  logic signed [29:0] product_qi;
  logic        [34:0] power_i;
  logic        [34:0] power_q;
  logic [5:0]         product_alignment;
  logic [1:0]         product_negative;
  logic               product_unity;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else if (!hold) begin
      product_valid <= pilot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      product_antenna   <= pilot_antenna;
      product_ii        <= 31'(operand_a_i * operand_b_i);
      product_iq        <= 31'(operand_a_i * operand_b_q);
      product_qq        <= 30'(operand_a_q * operand_b_q);
      product_qi        <= 30'(operand_a_q * operand_b_i);
      power_i           <= 35'(operand_b_i * operand_b_i);
      power_q           <= 35'(operand_b_q * operand_b_q);
      product_alignment <= operand_alignment;
      product_negative  <= operand_negative;
      product_unity     <= operand_unity;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators S and E per antenna
  // --------------------------------------------------------------------------

  logic [ANTENNAS-1:0][34:0] correlation_i;
  logic [ANTENNAS-1:0][34:0] correlation_q;
  logic [ANTENNAS-1:0][39:0] energy;

  always_ff @(posedge clk) begin
    if (rst) begin
      correlation_i <= '0;
      correlation_q <= '0;
      energy        <= '0;
    end else if (!hold) begin
      if (consume) begin
        correlation_i <= '0;
        correlation_q <= '0;
        energy        <= '0;
      end else if (product_valid) begin
        correlation_i[product_antenna] <= correlation_i[product_antenna] + 35'(signed'(product_ii)) + 35'(product_qq);
        correlation_q[product_antenna] <= correlation_q[product_antenna] + 35'(product_qi) - 35'(signed'(product_iq));
        energy[product_antenna]        <= energy[product_antenna] + 40'(power_i) + 40'(power_q);
      end
    end
  end

  // ==========================================================================
  // Normalisation
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Magnitudes and leading bits
  // --------------------------------------------------------------------------

  logic [34:0] selected_i;
  logic [34:0] selected_q;
  logic [39:0] selected_e;
  logic [34:0] absolute_i;
  logic [34:0] absolute_q;
  logic [5:0]  length_s;
  logic [5:0]  length_e;

  logic [34:0] magnitude_i;
  logic [34:0] magnitude_q;
  logic        sign_i;
  logic        sign_q;
  logic [4:0]  shift_s;
  logic [4:0]  shift_e;
  logic        unity;

  always_comb begin
    selected_i = correlation_i[normalise_antenna];
    selected_q = correlation_q[normalise_antenna];
    selected_e = energy[normalise_antenna];
    absolute_i = selected_i[34] ? -selected_i : selected_i;
    absolute_q = selected_q[34] ? -selected_q : selected_q;
    length_s   = bit_length(40'(absolute_i | absolute_q));
    length_e   = bit_length(selected_e);
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      magnitude_i <= absolute_i;
      magnitude_q <= absolute_q;
      sign_i      <= selected_i[34];
      sign_q      <= selected_q[34];
      shift_s     <= length_s > 6'd15 ? 5'(length_s - 6'd15) : 5'd0;
      shift_e     <= length_e > 6'd16 ? 5'(length_e - 6'd16) : 5'd0;
      unity       <= (absolute_i == '0 && absolute_q == '0) || selected_e == '0;
    end
  end

  // --------------------------------------------------------------------------
  // Sn = sat16(rnd(S, k_s)) and En = min(65535, rnd(E, k_e)) as magnitudes
  // --------------------------------------------------------------------------

  logic [35:0] half_i;
  logic [35:0] half_q;
  logic [40:0] half_e;
  logic        round_s;
  logic        round_e;
  logic [16:0] rounded_i;
  logic [16:0] rounded_q;
  logic [17:0] rounded_e;

  // The energy is read from the accumulator, which holds until consume
  always_comb begin
    half_i    = {magnitude_i, 1'b0} >> shift_s;
    half_q    = {magnitude_q, 1'b0} >> shift_s;
    half_e    = {energy[scale_antenna], 1'b0} >> shift_e;
    round_s   = shift_s != 5'd0;
    round_e   = shift_e != 5'd0;
    rounded_i = {1'b0, half_i[15:0]} + 17'(round_s);
    rounded_q = {1'b0, half_q[15:0]} + 17'(round_s);
    rounded_e = {1'b0, half_e[16:0]} + 18'(round_e);

    // A positive part of 32768 saturates, a negative one does not
    scaled_i         = (!sign_i && rounded_i[16]) ? 16'd32767 : rounded_i[16:1];
    scaled_q         = (!sign_q && rounded_q[16]) ? 16'd32767 : rounded_q[16:1];
    scaled_energy    = rounded_e[17] ? 16'd65535 : rounded_e[16:1];
    scaled_alignment = 6'(shift_e) - 6'(shift_s) + 6'd20;
    scaled_negative  = {!sign_q, sign_i};
    scaled_unity     = unity;
  end

  // ==========================================================================
  // Division
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Dividend X = floor(num * 2^(e+1)) split at bit 16
  // --------------------------------------------------------------------------

  logic [1:0][74:0] aligned;

  // aligned = X * 2^9, so that the smallest exponent, e + 1 = -9, is a left shift by zero
  assign aligned[0] = 75'(product_ii) << product_alignment;
  assign aligned[1] = 75'(product_iq) << product_alignment;

  // --------------------------------------------------------------------------
  // Restoring steps
  // --------------------------------------------------------------------------

  // The quotient register starts with the low dividend bits and shifts the
  // quotient bits in behind them, so after 16 steps it holds floor(2N'/D').
  logic [ANTENNAS-1:0][31:0] divisor;
  logic [LANES-1:0][30:0]    remainder;
  logic [LANES-1:0][15:0]    quotient;
  logic [LANES-1:0]          overflow;
  logic [LANES-1:0]          quotient_negative;
  logic [ANTENNAS-1:0]       quotient_unity;

  logic [LANES-1:0][30:0]    remainder_next;
  logic [LANES-1:0][15:0]    quotient_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [30:0] partial_remainder;
      logic [15:0] partial_quotient;
      logic [31:0] trial;
      logic [32:0] difference;

      partial_remainder = remainder[lane];
      partial_quotient  = quotient[lane];
      for (int step = 0; step < DIVIDE_STEPS; step++) begin
        trial             = {partial_remainder, partial_quotient[15]};
        difference        = {1'b0, trial} - {1'b0, divisor[lane/2]};
        partial_remainder = difference[32] ? trial[30:0] : difference[30:0];
        partial_quotient  = {partial_quotient[14:0], !difference[32]};
      end
      remainder_next[lane] = partial_remainder;
      quotient_next[lane]  = partial_quotient;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        if (divide_load[a]) begin
          divisor[a]        <= 32'(power_i) + 32'(power_q);
          quotient_unity[a] <= product_unity;
          for (int part = 0; part < 2; part++) begin
            remainder[2*a+part]         <= aligned[part][55:25];
            quotient[2*a+part]          <= aligned[part][24:9];
            overflow[2*a+part]          <= aligned[part][74:56] != '0;
            quotient_negative[2*a+part] <= product_negative[part];
          end
        end else if (divide_active && divide_count >= 4'(a) && divide_count < 4'(a + DIVIDE_CYCLES)) begin
          for (int part = 0; part < 2; part++) begin
            remainder[2*a+part] <= remainder_next[2*a+part];
            quotient[2*a+part]  <= quotient_next[2*a+part];
            if (divide_count == 4'(a) && 32'(remainder[2*a+part]) >= divisor[a]) begin
              overflow[2*a+part] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Rounding and gain
  // ==========================================================================

  logic [LANES-1:0][15:0] gain;
  logic                   zero_pending;

  always_ff @(posedge clk) begin
    if (!hold && round_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [16:0] half_up;
        logic [15:0] magnitude;

        half_up   = {1'b0, quotient[lane]} + 17'd1;
        magnitude = overflow[lane] ? 16'd32768 : half_up[16:1];

        if (quotient_unity[lane/2]) begin
          gain[lane] <= lane[0] ? 16'd0 : 16'd16384;
        end else if (quotient_negative[lane]) begin
          gain[lane] <= -magnitude;
        end else if (magnitude[15]) begin
          gain[lane] <= 16'd32767;
        end else begin
          gain[lane] <= magnitude;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_pending <= 1'b0;
    end else if (!hold) begin
      zero_pending <= round_valid && quotient_unity != '0;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign gain0       = {gain[1], gain[0]};
  assign gain1       = {gain[3], gain[2]};
  assign done        = done_pending & ~hold;
  assign zero_energy = zero_pending & ~hold;

endmodule
