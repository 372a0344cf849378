// ============================================================================
// ltf_despread.sv  HE-LTF despread by the P matrix
// ============================================================================

module ltf_despread
  import giewont_pkg::*;
(
  input  logic         clk,
  input  logic         hold,
  input  logic [1:0]   symbol,
  input  logic [1:0]   nltf,
  input  logic [2:0]   streams,
  input  logic [23:0]  tone,
  input  logic [127:0] partial,
  output logic [127:0] result
);

  // --------------------------------------------------------------------------
  // P matrix row signs
  // --------------------------------------------------------------------------

  logic                   four_symbols;
  logic                   two_symbols;
  logic                   first_symbol;
  logic                   last_symbol;
  logic [STREAMS-1:0]     negative;
  logic [STREAMS-1:0]     active;

  assign four_symbols = nltf[1];
  assign two_symbols  = (nltf == 2'd1);
  assign first_symbol = (symbol == 2'd0);
  assign last_symbol  = four_symbols ? (symbol == 2'd3) : two_symbols ? (symbol == 2'd1) : 1'b1;

  // The negative entry of row s sits in column s + 1 (mod 4) for N = 4
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      negative[s] = four_symbols ? (symbol == 2'((s + 1) % 4)) : (two_symbols && s == 0 && symbol == 2'd1);
      active[s]   = (3'(s) < streams);
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate
  // --------------------------------------------------------------------------

  logic signed [11:0]                   tone_i;
  logic signed [11:0]                   tone_q;
  logic        [STREAMS-1:0][1:0][16:0] sum;
  logic        [STREAMS-1:0][1:0][16:0] sum_next;
  logic                                 sum_last;
  logic        [2:0]                    sum_shift;
  logic        [STREAMS-1:0]            sum_active;

  assign tone_i = tone[11:0];
  assign tone_q = tone[23:12];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      logic signed [16:0] base_i;
      logic signed [16:0] base_q;

      base_i = first_symbol ? 17'sd0 : 17'(signed'(partial[32*s +: 16]));
      base_q = first_symbol ? 17'sd0 : 17'(signed'(partial[32*s+16 +: 16]));

      sum_next[s][0] = negative[s] ? base_i - 17'(tone_i) : base_i + 17'(tone_i);
      sum_next[s][1] = negative[s] ? base_q - 17'(tone_q) : base_q + 17'(tone_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      sum        <= sum_next;
      sum_last   <= last_symbol;
      sum_shift  <= four_symbols ? 3'd2 : two_symbols ? 3'd3 : 3'd4;
      sum_active <= active;
    end
  end

  // --------------------------------------------------------------------------
  // Scale by 16 / N and saturate
  // --------------------------------------------------------------------------

  logic [STREAMS-1:0][1:0][15:0] result_next;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [20:0] scaled;

        scaled = 21'(signed'(sum[s][part])) <<< sum_shift;

        if (!sum_active[s]) begin
          result_next[s][part] = 16'd0;
        end else if (!sum_last) begin
          result_next[s][part] = sum[s][part][15:0];
        end else if (scaled > 21'sd32767) begin
          result_next[s][part] = 16'h7fff;
        end else if (scaled < -21'sd32768) begin
          result_next[s][part] = 16'h8000;
        end else begin
          result_next[s][part] = scaled[15:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      result <= result_next;
    end
  end

endmodule
