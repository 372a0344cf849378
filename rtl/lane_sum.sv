// ============================================================================
// lane_sum.sv  Lane product sum and tone error
// ============================================================================

module lane_sum
  import giewont_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    hold,
  input  logic                    phase,
  input  logic [LANES-1:0][33:0]  product_i,
  input  logic [LANES-1:0][33:0]  product_q,
  input  logic [23:0]             corrected,
  output logic [31:0]             error
);

  // The products of one tone-antenna arrive over TONE_CYCLES cycles, one
  // phase a cycle, with the corrected tone in the first.
  localparam int TONE_CYCLES = STREAMS / LANES;

  // --------------------------------------------------------------------------
  // Stage 1: residual X * 2^17 - P, summed over the phases
  // --------------------------------------------------------------------------

  logic signed [36:0] difference_i;
  logic signed [36:0] difference_q;
  logic signed [36:0] residual_i;
  logic signed [36:0] residual_q;
  logic               residual_phase;

  always_comb begin
    if (phase) begin
      difference_i = residual_i;
      difference_q = residual_q;
    end else begin
      difference_i = $signed(corrected[11:0]) <<< 17;
      difference_q = $signed(corrected[23:12]) <<< 17;
    end
    for (int s = 0; s < LANES; s++) begin
      difference_i = difference_i - $signed(product_i[s]);
      difference_q = difference_q - $signed(product_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      residual_i     <= difference_i;
      residual_q     <= difference_q;
      residual_phase <= phase;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: round
  // --------------------------------------------------------------------------

  // Adding 2^12 - 1, and one more for a non-negative residual, rounds ties
  // away from zero.
  logic signed [36:0] biased_i;
  logic signed [36:0] biased_q;
  logic signed [23:0] rounded_i;
  logic signed [23:0] rounded_q;
  logic               rounded_phase;

  assign biased_i = residual_i + 37'sd4095 + 37'(!residual_i[36]);
  assign biased_q = residual_q + 37'sd4095 + 37'(!residual_q[36]);

  always_ff @(posedge clk) begin
    if (!hold) begin
      rounded_i     <= biased_i[36:13];
      rounded_q     <= biased_q[36:13];
      rounded_phase <= residual_phase;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: saturate, holding the error until the next tone-antenna's
  // --------------------------------------------------------------------------

  function automatic logic [15:0] saturate16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -24'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Only the last phase's sum is complete. Its error stays for every phase
  // of the tone-antenna in the lanes' update stages.
  always_ff @(posedge clk) begin
    if (!hold && rounded_phase == 1'(TONE_CYCLES - 1)) begin
      error[15:0]  <= saturate16(rounded_i);
      error[31:16] <= saturate16(rounded_q);
    end
  end

endmodule
