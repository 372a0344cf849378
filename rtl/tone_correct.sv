// ============================================================================
// tone_correct.sv  Complex gain correction of one tone
// ============================================================================

module tone_correct
  import giewont_pkg::*;
(
  input  logic        clk,
  input  logic        hold,
  input  logic [23:0] tone,
  input  logic [31:0] gain,
  output logic [23:0] corrected
);

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  logic signed [11:0] tone_i;
  logic signed [11:0] tone_q;
  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;

  assign tone_i = tone[11:0];
  assign tone_q = tone[23:12];
  assign gain_i = gain[15:0];
  assign gain_q = gain[31:16];

  // --------------------------------------------------------------------------
  // Stage 1: products
  // --------------------------------------------------------------------------

  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_iq;
  logic signed [27:0] product_qi;

  always_ff @(posedge clk) begin
    if (!hold) begin
      product_ii <= tone_i * gain_i;
      product_qq <= tone_q * gain_q;
      product_iq <= tone_i * gain_q;
      product_qi <= tone_q * gain_i;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: complex sum
  // --------------------------------------------------------------------------

  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;

  always_ff @(posedge clk) begin
    if (!hold) begin
      sum_i <= product_ii - product_qq;
      sum_q <= product_iq + product_qi;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: round and saturate
  // --------------------------------------------------------------------------

  // Adding 2^13 - 1, and one more for a non-negative sum, rounds ties away
  // from zero.
  logic signed [28:0] biased_i;
  logic signed [28:0] biased_q;
  logic signed [14:0] rounded_i;
  logic signed [14:0] rounded_q;

  assign biased_i  = sum_i + 29'sd8191 + 29'(!sum_i[28]);
  assign biased_q  = sum_q + 29'sd8191 + 29'(!sum_q[28]);
  assign rounded_i = biased_i[28:14];
  assign rounded_q = biased_q[28:14];

  function automatic logic [11:0] saturate12(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'h7FF;
    end
    if (value < -15'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!hold) begin
      corrected[11:0]  <= saturate12(rounded_i);
      corrected[23:12] <= saturate12(rounded_q);
    end
  end

endmodule
